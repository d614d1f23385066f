Crossbar congestion at the tile's global route
=============================================

The first global route of the tile after the clock tree (run "tile 1") overflowed in the middle
of the crossbar band. The tile's own logic fills about a tenth of the free core, and the
placement packs it at a target density of 0.6. The crossbar multiplexers connect to all four
columns, so the placer gathers them around the column boundary between partitions 1 and 2, and
every bus of both crossbars then runs into that spot and out again. All experiments below were
judged at global route with 75% of the tracks (layer adjustment 0.25, as in the floorplan's
boundary check), on the same placed database.

The log lines are kept in the tools folder, in the record "Tile layout log excerpts".

Candidates
----------

Two causes were tried against the map. Fencing the crossbar registers moves the buses to their
own columns: each bank group's request registers in a 12 um strip along the bottom of the band
in its column, and each port's return registers in a strip along the top of the band under the
port, followed by an incremental timing-driven placement. Lowering the placement density
instead spreads the gathered logic, and with it the pins and the short wires between the
multiplexers, over a wider part of the band.

==============================  ==========  ==================  ===============  ============
placement                       overflow    tightest gcell      die over 100%    WNS before
                                (75%)       (of what detailed                    repair (ps)
                                            routing can fill)
==============================  ==========  ==================  ===============  ============
density 0.6, as placed          1,237       113%                0.8%             n/a
crossbar registers fenced       10,188      200%                0.9%             -161
density 0.3                     340         110%                0.0%             -222
density 0.3, routability mode   340         110%                0.0%             -222
density 0.2                     18          102%                0.0%             -120
==============================  ==========  ==================  ===============  ============

The fences made the route far worse. The return register strips sit right under the
partitions' south pins, where the store and PCS wires of each port already leave the partition,
and the request strips draw the write multiplexers into a thin band above the macros. Over
2,700 units of vertical overflow gathered at the mouth of the channel between partitions 1 and
2, and cells pulled into the north strip added horizontal overflow over the partitions, where
only M7 is free. The fences were dropped. The routability mode of the placer changed nothing,
because the placement's own density overflow never reached the level at which it looks at
routes.

At a density of 0.2 the remaining overflow is one or two tracks in single gcells, all in the
columns of the M5 straps at x = 143.1, 186.3 and 197.1 um, whose via stacks down to M2 take
horizontal tracks on M2 and M4 in the busiest part of the band. The clock tree stage now places
the tile again from the present places at a density of 0.2 before the trunk is built, and
repairs setup against ideal clocks.

Not checked
-----------

Giving the router all tracks (no adjustment) removed the overflow of the first run as counted,
but left 3.2% of the die above what detailed routing can fill, so it was not taken. Timing of
the fenced and the 0.3 placements was read only before repair.

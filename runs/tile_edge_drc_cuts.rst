Partition edges: the edge check, the marker at u_port1 and the cuts in the abstract
=====================================================================================

The routing check of run tile 12 found one marker against a partition in its first series of
strips, the end of a tile wire on M4 just below ``u_port1``'s south edge. The layout was judged
again here with a check of its own along every partition edge, the cause was traced to the
abstract's pin covers, and a new abstract was tried by routing the tile again from the clock tree
of run tile 12. Every run below used copies of the saved layout of run tile 12 (its final DEF
and database, the partition's LEF and GDS). The partition was rebuilt from commit fc593e8, and
its LEF and GDS came out the same files as those saved with the layout.

The edge check
--------------

``make tile-edge-drc`` runs ``flow/tile/edge_drc.tcl`` on the tile's final DEF with the
partition's LEF. The script draws a band 6 um wide across each of the four edges of every
partition (3 um either side, corners included), joins bands that lie on one line or face each
other across a channel, and cuts them into windows of at most 200 um, nine windows on this tile.
It runs the router's checker in each window with gcells of 2.428 um, as the first series of the
routing check uses. Markers whose sources name a partition instance are counted apart from the
others. The check fails on any marker against a partition, on a window whose check stops or
writes no report, and on any report line that it cannot read. The nine windows took 26 minutes,
since each call of the checker builds its view of the whole tile again ("Tools", section
Partition edges).

The gcell size matters. The marker at ``u_port1`` is found with gcells of 2.428 um and not with
0.57 um or 1.0 um (the routed DEF's own grid is 0.57 um), in a window of 10 by 6 um around it.

===============================================  ==========  ===========================
Input                                            Verdict     Report
===============================================  ==========  ===========================
run tile 12, abstract of commit 44034bd          FAIL        1 against a partition, 4 others
same reports, one line garbled, one deleted      FAIL        1 window not checked, 2 lines not read
run tile 12, new abstract                        FAIL        26 against a partition, 4 others
tile routed again on the new abstract            PASS        0 against a partition, 16 others
===============================================  ==========  ===========================

The second row re-read the reports of the first (``EDGE_DRC_REPARSE=1``) after a comma in one
box had been replaced and the report of window 9 deleted::

    not checked: gcell 2.428 window 9 (376.080 143.880 382.080 316.200): no report written
    not read: .../gcell_2.428_window_5.rpt:3:   bbox = (10.5120; 224.9480) - (10.5360, 224.9610) on Layer M5
    FAIL: 1 markers against a partition, 1 windows not checked, 2 report lines not read

The first version of the script read a marker type only as one word and failed on every ``Min
Width`` marker (12 lines not read on run tile 12). The check that stops inside the checker was
not exercised.

Marker against the partition on run tile 12
-------------------------------------------

The edge check found the marker that sign-off had found, and no other against a partition::

    Lef58EolKeepOut M4 (182.9410, 146.8560) - (182.9520, 146.8800) net:net5098 inst:u_port1

``net5098`` leaves ``u_port1`` at ``pcs_tx_data[133]``, an M3 pin at x 77.112 to 77.130 um of
the partition, whose stub reaches 0.401 um into it and ends on a VIA23 down to M2 at y 0.387 um.
The tile reaches the pin with a VIA34 36 nm below the edge, so its M4 jog (y 146.832 to
146.856 um) ends just outside the outline. The side extension of M4's end-of-line keep-out
(24.25 nm) reaches 0.25 nm past the edge, where the lower left corner of the abstract's M4 cover
over that pin lies (``RECT 77.112 0 77.13 0.401``). The partition has no M4 there: its nearest M4
is the wire of ``pcs_tx_data[101]`` at y 0.048 to 0.072 um, and no V3 joins the pin. Of the
6,873 covers of that abstract, 2,139 stand over no metal of the partition at all, and at most
25% of their area lies over its metal.

The router saw no violation, and its own checker reports none in the same nine
windows. It counts such line ends only as a note ("Tools", section Partition edges), so a
cover's corner near the outline is not kept clear in routing.

Cuts in the band
----------------

The abstract carries no cut layers, while the tile's router places vias inside the partitions'
1 um band away from the pins (1,408 vias inside the outlines on run tile 12). The
partition's own cuts there (V2 to V5, 11,989 in the band) are hidden from it. A count of tile
signal vias against those cuts on the same layer, under the spacing of the technology LEF (V2
18 nm, V3 to V5 34 nm), gave:

==============  ================  ================
cut layer       run tile 12       routed again
==============  ================  ================
V2              0                 0
V3              19 (least 30 nm)  0
V4              6 (33.9 nm)       0
V5              0                 0
==============  ================  ================

The six V4 pairs meet corner to corner 24 nm apart in both directions, and a count under 33 nm,
as made for run tile 10, does not see them. The tile's supply vias were not counted. With the new
abstract on the wires of run tile 12, the edge check marks the same 25 pairs
(``Lef58CutSpacingTable``, 19 on V3 and 6 on V4), and one end-of-line keep-out on M4 where
``net62438`` ends 35 nm from the corner of a new cover beside a cut of ``u_port0``; the marker at
``u_port1`` is gone.

Change to the abstract
----------------------

``flow/abstract.tcl`` now writes the partition's cuts within 1 um of the outline as obstructions
on V2 to V5, and draws a cover on the metal layer beside a pin only where a cut joins the pin to
that layer or stands within 0.034 um of it, over the pin's part within 0.034 um of the cut. The
band's true metal was already in the abstract. On the partition of run tile 12 the abstract writer
reported::

    abstract: 1624 pin stubs moved into 1624 pins, 292 left as obstructions, 4414 pin covers beside cuts, 11989 cuts in the edge band

The pins are the same as before. Over ``pcs_tx_data[133]`` only an M2 cover remains, from y 0.344
to 0.401 um around its VIA23. The partition built at the head of the branch, whose constraints
differ, gave 1,697 stubs moved, 219 left, 4,332 covers and 13,251 cuts.

Tile routed again on the new abstract
-------------------------------------

The tile's route, ECO and final stages ran from the clock tree DEF of run tile 12 with the new
LEF and the partition's views of run tile 12. Global route left two gcells one track over, the
router ended with no violation, ``check_wiring`` found no fault, and the ECO read setup +5.51 ps
at SS and hold +11.21 ps at FF, and +10.10 ps after 4 swaps. The edge check passed with no marker
against a partition. Its 16 other markers lie on five single tile nets: three ``Min Width``
markers on M5 (four on run tile 12), and 13 on ``net52811`` (M4) and ``net58294`` (M6) in the
channels beside ``u_port2`` and ``u_port3``.

Open
----

- The routing check of sign-off was not run on the new layout, nor its other two series of
  gcell sizes. The edge check runs at 2.428 um only unless ``EDGE_DRC_GCELLS`` names more.
- The 13 new markers on two single tile nets were not traced. Sign-off was seen to keep only
  markers against a partition, which the check alone cannot confirm.
- The layout's GDS was merged but the kit's deck was not run on it.
- Tile wires that end inside the band near a partition shape's corner are not kept clear by the
  router, so markers against true metal there can still come.

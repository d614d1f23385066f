First route of the tile
=======================

The tile was taken from its placement through the clock tree (record "Trunk and trees of the
tile"), the spread crossbar (record "Crossbar congestion at the tile's global route"), global
and detailed routing, repair on extracted wires, fill and GDS. The partition is read through
the timing views, LEF and GDS of its first routed run (78.03 by 156.06 um), at SS and FF. The
tile's netlist is the one the tile was placed with, synthesized before the latest RTL changes.

Pin access
----------

The first detailed route stopped before its first pass:

The log lines are kept in the tools folder, in the record "Tile layout log excerpts".

The floorplan snaps the macros to the site grid (0.054 um). That puts every M3 pin of a
partition half a track off the tile's M3 tracks, and the SRAMs' M4 pins off the M4 tracks. The
clock tree stage now moves each partition left to the next multiple of 0.144 um (both M3 and M5
tracks) and down to a multiple of 0.192 um (M4 and M6), 0.054 to 0.108 um in x and 0.030 um in
y, which leaves the channels between partitions at 11.97 um. Each SRAM moves 0.012 or 0.018 um
down onto the M4 tracks. The power grid is laid again over the moved macros. The north pins
that the floorplan put over partition pins of the same name move with their partition, and 95
of them then step a track or more off the M5 straps and the supply vias on M3. The clock pin
goes onto its M4 track.

Moving only the 223 north pins of each partition that join a partition pin directly put pins
of neighbouring ports on one spot, and global routing refused the layout, so all
547 named pins move together.

Obstructions of the partition abstract
--------------------------------------

With the pins on track, detailed routing started, but its markers stayed near 10,000 (12,576,
10,710, 10,445, 8,948, 10,916, 10,707 in the first rounds), almost all shorts and spacing on
M3, M5 and M6 along the partitions' north and south edges. The partition's abstract covers the
whole block on M1 to M6 and reaches 23 nm past its outline, over the pins on its edges, so every
wire into a pin shorts to it. The route stage now reads a copy of the LEF whose obstructions stop
at the outline and leave a 50 nm band clear along the pin edges (north and south on M3 and M5,
east and west on M4 and M6), and takes the tree stage's layout as DEF, because a database keeps
the masters it was made with. The band is narrower than any wire with its spacing, so only
stubs into the pins can use it. The abstract itself belongs to the partition, and the fix should
move there.

Result
------

The first pass of detailed routing then closed with no marker. Repair on extracted wires left
22 spacing markers between north pins on M5, which the stage had moved, and the M5 straps, and
one at the clock pin, which the floorplan had left off its M4 track (run "tile 3"). With the
pins stepped off the straps and the clock pin on its track (run "tile 4"), routing and repair
ended with none:

The log lines are kept in the tools folder, in the record "Tile layout log excerpts".

=====================================  ==============  ==============
figure (route stage, both corners)     tile 3          tile 4
=====================================  ==============  ==============
setup slack, SS                        +4.5 ps         +7.2 ps
hold slack, FF / SS                    +12.8 / +38.4   +7.5 / +32.4
global route overflow                  0               0
router markers                         23              0
cells / cell area                      63,866 / 5,677  61,751 / 5,539 um2
SLVT share of cells                    5.3%            1.3%
=====================================  ==============  ==============

The trunk and clock gating reports on the final DEF of "tile 4", one corner a session with
extracted wires:

==========  ===================  ==========  ======  =====================  ==========
corner      port gates G0 to G3  store G4    spread  trunk report           enables
==========  ===================  ==========  ======  =====================  ==========
SS          228.3 to 231.9 ps    236.9 ps    8.6 ps  pass                   pass
FF          140.1 to 143.4 ps    144.4 ps    4.3 ps  fail (below 200 ps)    pass
TT          not timed                                fail (no routed view)
==========  ===================  ==========  ======  =====================  ==========

Clock arrivals on the same extracted wires, late with derates, over every ``core_clk`` clock
pin of the tile's registers and SRAMs and each partition's registers (its pin plus the latency
that its timing view gives at that pin's slew):

==========  ===============================  =========  =================================
corner      range                            spread     latest
==========  ===============================  =========  =================================
SS          355.9 to 409.8 ps                53.9 ps    a store request register
FF          220.8 to 258.9 ps                38.1 ps    a store return register
==========  ===============================  =========  =================================

The earliest pin at both corners is an SRAM of bank group 2, and the partitions' registers lie
at 377.0 to 380.5 ps (SS). ``pcs_clk`` reaches its registers within 238 ps (rising, SS) with
47 ps of skew (66 ps on the falling edge). Setup and hold met at both corners in these
sessions: +1.1 ps setup and +26.4 ps hold at SS, +153.9 ps setup and +1.8 ps hold at FF. These
figures come from sessions set up like the trunk report, not from sign-off.

The worst clock gating slacks are +222.9 ps setup and +316.6 ps hold at SS, and +552.5 ps setup
and +183.5 ps hold at FF. Each check starts at a register of ``u_clock_control``
(``gate_enable[N]`` for setup, ``port_force[N]`` for hold, ``store_clock_enable`` for G4).

Sign-off
--------

``signoff run signoff/llr_tile.toml --only timing`` was run twice, each time with the final DEF
and GDS copied to the paths that the configuration names. The configuration reads the partition's
LEF and Liberty from the partition's build folder, and those files were replaced by the new
partition's while the first run, on the layout of "tile 3", was going. That run was stopped
before its last groups (clocks, sdc, constrained, exceptions) ended. What it had printed:

::

   fail output_setup/func/SS: -0.047033 ns (at least 0), u_port1/pcs_tx_data[107] to
        pcs1_tx_data[107]; 11 of 2182 endpoints miss, by 0.1868 ns in all
   fail hold/func/FF: -0.004919 ns (at least 0), xbar1_tx_data[161] to
        u_port1/xbar_tx_data[161]; 20 of 8808 endpoints miss, by 0.03664 ns in all
   fail port_buffers: 104 ports meet logic with no buffer or pad between: xbar0_tx_data[118], ...
   fail slew/func/TT: 16 pins over; worst u_port3/core_clk 23.2 ns (at most 0.32)

Setup inside the tile at SS passed. The TT figures came from sessions that read the new
partition's views against this layout and are not taken as results. The second run, on the
layout of "tile 4", stopped at the start: the extraction, which reads the new partition LEF,
wrote a net whose wire no longer meets a pin with an empty connection list, and the timer
refused the file. Neither run judges this layout against the
views it was made with, so the tile has no sign-off figure yet.

Not checked
-----------

While this run went on, the partition was synthesized again from new RTL and routed to a new
outline of 78.3 by 156.6 um, and its views in the partition's build folder were replaced. This
tile does not fit them. Placing the tile again for the new partition stopped in the placement
stage on its constraint check (six reset inputs without an input delay, eleven unconstrained
synchronizer endpoints), so the tile has not been redone on the new partition.

The partition run that this tile was built on left no routed timing view at TT, so the trunk
report cannot run there and fails. The KLayout decks, LVS and the rest of sign-off other than timing were not run. The SRAM
cell in the GDS is an empty cell carrying the name only, because the kit ships no layout for
``fakeram_256x64``.

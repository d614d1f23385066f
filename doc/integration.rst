==============================
Mariazell-LLR chip integration
==============================

``llr_tile`` is the hard block of Mariazell-LLR, the link-level
retransmission and credit engine of a four-port InfiniBand HDR switch tile in
ASAP7, clocked at 1.0625 GHz. The switch places ten copies of it, one for
every four of its 40 ports. Each copy contains four instances of the port
partition ``llr_port`` (``u_port0`` to ``u_port3``) and the sixteen
``fakeram_256x64`` macros of the replay store. The protocol, floorplan and
budgets are specified in *Mariazell-LLR specification*, and every port in
*Mariazell-LLR ports and registers*.

The layout figures in this document are read from the routed layouts of run
port 13 and run tile 20, built from the RTL and scripts of commit 01b8323
(record "Layouts of the episode and FIFO reset repair: runs port 13 and tile
20"). The recorded sign-off run at commit 49d7829 ran on the same layouts,
byte for byte, and the one at commit d81110b on a rebuild of them from an
empty build folder, whose small hand-off views are byte for byte the same.
Both gave ``SIGNOFF PASS`` at both levels. The hand-off reports in
``views/reports/`` come from the run at commit d81110b.

Outline and orientation
=======================

The tile is 389.88 by 317.52 um (123,795 um²), with its origin at the lower
left corner. It holds 1,176 rows of 0.27 um, each 7,220 sites of 0.054 um
wide, beginning with an N row at y = 0. The row count is even, so VSS rails
lie on both the south and the north edge. The partitions stand in R0 at
y = 146.88 um and x = 10.80, 105.84, 200.88 and 295.92 um, each 83.16 by
166.32 um. The crossbar band runs from y = 91.68 to 146.88 um and the
bank-group clusters stand below it (run tile 20).

The specification fixes the partitions at R0 inside the tile and builds the
clock trunk from a pin on the west edge, but it names no orientation for the
tile. The tile is built, timed and checked in N only, and the specification
does not provide for flipped copies.

The trunk, the regional gates and the tile's own supply mesh move with the
tile under a mirror, so its internal timing and drop would be the same in FN,
FS and S. A turn by 90 degrees would run every layer across its preferred
direction and is not possible. A flip changes what the chip sees, as the
table below gives in the frame of the placed copy (origin at its lower left
corner). In every orientation each pin keeps its layer.

.. list-table::
   :header-rows: 1
   :widths: 8 22 14 28 28

   * - orientation
     - crossbar pins
     - PCS pins
     - west group and ``core_clk``
     - VSS strap centres, k = 0, 1, ...
   * - N
     - north, port 0 at the west end
     - south
     - west edge, as in section `Pins`_
     - M9 at x = 1.35 + 5.4 k, M8 at y = 1.35 + 5.4 k
   * - FN
     - north, port 3 at the west end, bits reversed within each group
     - south, port 3 at the west end
     - east edge in the same order, ``core_clk`` at its own y
     - M9 at x = 5.13 + 5.4 k, M8 as in N
   * - FS
     - south, port 0 at the west end
     - north
     - west edge in reversed order, ``core_clk`` 0.072 um lower
       (y = 158.724 um)
     - M9 as in N, M8 at y = 2.97 + 5.4 k
   * - S
     - south, port 3 at the west end, bits reversed within each group
     - north, port 3 at the west end
     - east edge in reversed order, ``core_clk`` as under FS
     - M9 at x = 5.13 + 5.4 k, M8 at y = 2.97 + 5.4 k

VDD straps lie halfway between VSS straps, so a flipped copy still meets a
mesh of the tile's pitch once its origin is moved by 1.62 um in x (FN) or by
3.78 um in y (FS) against that of an N copy. The routing tracks, however, do
not mirror onto themselves. The tile's clock stage stops when a partition
stands off its routing tracks, because the router finds no way into pins off
its tracks, and the chip's router meets the tile's pins in the same way. In
N a copy keeps every pin on the chip's M3 to M6 tracks at an origin on a
multiple of 0.144 um in x and 0.192 um in y, when the chip's tracks start
from its origin as the kit's track script lays them. Under FN the tile's M3
tracks move by half a track against its M5 tracks, and no x puts both on the
chip's tracks. Under FS the same holds for M4 and M6 in y.

With the chip's tracks, rows and M8 and M9 mesh laid from its origin as the
tile's are from the tile's (VSS strap centres 1.35 um from the origin), an N
copy keeps its pins on track, its rails on the chip's (VSS on multiples of
0.54 um) and its straps on the mesh at an origin on a multiple of 10.8 um in
x and 43.2 um in y (derived).

Pins
====

The signal pins stand on the north, south and west edges (run tile 20).

.. list-table::
   :header-rows: 1
   :widths: 8 42 8 8 8 8 8

   * - edge
     - signals
     - pins
     - M3
     - M4
     - M5
     - M6
   * - north
     - for each port N: ``xbarN_tx_*`` (277), ``xbarN_rx_*`` (270) and
       ``xbarN_rx_free_*`` (11), directly above partition N
     - 2,232
     - 1,425
     -
     - 807
     -
   * - south
     - for each port N: ``pcsN_rx_*`` (260), ``pcsN_tx_*`` (260),
       ``pcs_clkN`` and ``pcsN_rst_n``, under port N's PCS channel
     - 2,088
     - 1,289
     -
     - 799
     -
   * - west
     - ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``reg_*``
       (84), ``scan_en``, ``scan_in0`` to ``scan_in43`` and ``scan_out0`` to
       ``scan_out43``
     - 177
     -
     - 140
     -
     - 37
   * - east
     - none
     - 0
     -
     -
     -
     -

With VDD and VSS the tile has 4,499 pins. The groups take these spans of pin
centres.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - group
     - port 0
     - port 1 to 3
     - remark
   * - north, port N
     - x = 19.305 to 93.900 um
     - 95.04 um further east per port, port 3 from 295.929 to 379.260 um
     - ``xbarN_rx_free_*`` at the east end of the span, except
       ``xbar3_rx_free_valid`` at the west end of port 3's
   * - south, port N
     - x = 52.281 to 82.233 um
     - as for the north
     -
   * - west
     - y = 92.432 to 144.876 um, along the band
     -
     - ``core_clk`` apart, at the middle of the edge

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - pin
     - edge
     - layer
     - centre
   * - ``core_clk``
     - west
     - M4
     - y = 158.796 um
   * - ``cfg_clk``
     - west
     - M6
     - y = 139.664 um
   * - ``core_rst_n``
     - west
     - M4
     - y = 136.140 um
   * - ``cfg_rst_n``
     - west
     - M4
     - y = 136.332 um
   * - ``scan_en``
     - west
     - M4
     - y = 139.980 um
   * - ``pcs_clk0`` to ``pcs_clk3``
     - south
     - M3, M5, M5, M5
     - x = 52.281, 147.372, 242.412 and 337.452 um
   * - ``pcs0_rst_n`` to ``pcs3_rst_n``
     - south
     - M3
     - x = 54.009, 147.321, 242.361 and 337.401 um

The crossbar data and handshake pins stand over the partitions' own pins, on
the same layer and at the same x, and the ``xbarN_rx_free_*`` pins are placed
over partition N's span (``flow/tile/floorplan.tcl``). The clock stage moves
a north pin by one track at a time where a supply wire of its layer reaches
the edge (two pins in run tile 20). The placer puts the south and west pins
at least two tracks apart, at least 2 um from a corner and, on the south
edge, 0.2 um off the M5 straps that reach it (``flow/tile/place.tcl``). The
least pitch is therefore two tracks of each layer: 0.072 um on M3, 0.096 um
on M4 and M5 and 0.128 um on M6. Pin shapes are 0.018 by 0.037 um on M3
(0.018 by 0.038 um for the crossbar data and handshake pins), 0.084 by
0.024 um on M4 (0.200 by 0.024 um for ``core_clk`` and the chain pins),
0.024 by 0.084 um on M5 and 0.069 by 0.032 um on M6.

Supply
======

The chip connects to the tile's supply on M8 and M9 only. The tile's grid
script (``flow/tile/pdn.tcl``) lays both layers with straps 1.6 um wide at a
pitch of 5.4 um, 1.1 um between the straps of a pair, and the layout puts
them as follows (run tile 20).

.. list-table::
   :header-rows: 1
   :widths: 10 8 36 26 20

   * - layer
     - net
     - strap centres
     - extent
     - pin shapes
   * - M9
     - VSS
     - x = 1.35 + 5.4 k um, k = 0 to 71
     - the full height
     - every strap
   * - M9
     - VDD
     - x = 4.05 + 5.4 k um, k = 0 to 71
     - the full height
     - every strap
   * - M8
     - VSS
     - y = 1.35 + 5.4 k um, k = 0 to 58
     - the full width
     - strap ends, 0.04 um deep, at the east and west edges
   * - M8
     - VDD
     - y = 4.05 + 5.4 k um, k = 0 to 57
     - the full width
     - strap ends, 0.04 um deep, at the east and west edges
   * - M8
     - VDD
     - one strap 0.4 um wide at y = 316.916 um
     - x = 3.068 to 381.356 um
     - none

The chip lands on the M9 straps from above and continues them across the
north and south edges at the same x. Its M8 straps meet the tile's at the
east and west edges at the same y. A chip VDD strap continuing the 5.4 um
pitch above the tile would cross the north edge (y = 316.45 to 318.05 um in
the tile's frame).

Static IR drop is limited to 3% per rail over partition and tile together,
shared as 0.8% for the partition and 2.2% for the tile (5.6 mV and 15.4 mV at
TT). The tile's analyses take each SRAM at 4 mW, as the requirement gives.
The partition reads 0.177% on VDD and 0.178% on VSS (1.25 mV) at 29.60 mW in
the recorded runs at commits 49d7829 and d81110b. The tile read 1.86% on
VDD and 1.88% on VSS (13.1 mV) at 256.7 mW in the same runs. The
specification estimates the tile at 154 mW (220 mA). The feed model
of the sign-off's drop check is not given in the project's documents. The
placement stage's own analysis feeds each rail from bumps on a 50 um grid, at
12.5 um (VDD) and 37.5 um (VSS) from the origin, each on the nearest M9
strap, and takes each partition at the power of its own timing session. On
run tile 20 it read 3.34% on VDD and 3.65% on VSS of the SS supply at
198 mW, before the clock tree and with every net at 10% activity
(``build/tile/place.log``). It
takes the bumps as ideal sources, so the chip's own drop up to the M9 straps
is not in it. The drop inside the tile depends on where the chip feeds the M9
straps.

Keep-outs
=========

The tile routes its signals on M2 to M7 and its clocks on M4 to M7
(``flow/settings.tcl``), and its supply up to M9. Its sign-off limits name M7
as the top routing layer and M9 as the top supply layer
(``signoff/llr_tile.limits.toml``). The chip routes no signal over the tile.
The abstract closes M1 to M7 over the tile except within 1 um of the
outline, where it keeps the tile's own shapes so that the chip's router
reaches every pin from outside. M8 and M9 carry the tile's mesh, which the
chip's straps join. The gaps between strap pairs are not offered to chip
signals, because the tile was timed and its drop analysed with nothing
above it.

The documents specify no halo around the tile. Some supply shapes reach past
the outline: M5 straps by 23 nm and M3 by 17 nm at the north and south edges,
and the M9 straps and the M1 and M2 rails at y = 0 and y = 317.52 um by
9 nm. The rails on M1 and M2, the M6 straps and the M8 straps end at the east
and west edges. The chip keeps its own shapes on these layers clear of them
as of any other metal.

The left column of each bank-group cluster is placed FN (instances
``u_store.gen_group[G].gen_macro[0]`` and ``[1]``, each ``.u_sram.u_macro``)
and the right column N. The tile was routed to the kit's abstract of
``fakeram_256x64``, which is 16.72 by 42.0 um, closes M1 to M4 and has its
pins on M4. The tile's M5 to M9 run over the macros, so the memory's own
layout must keep within that footprint and those layers, with its pins where
the abstract has them.

Clocks
======

Every clock enters at its own pin and no clock is divided inside the tile.
In ``shift`` every clock pin is a scan clock.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - clock
     - period
     - setup uncertainty
     - clocks
   * - ``core_clk``
     - 0.941 ns
     - 28.2 ps
     - the partitions through regional gates G0 to G3, the store through G4,
       and the ungated branch (register port core side, register block,
       configuration, block-free totals, slot counter, synchronizers of
       ``pcsN_rx_link_up`` and ``pcsN_rst_n``)
   * - ``pcs_clk0`` to ``pcs_clk3``
     - 1.2047 ns
     - 36.1 ps
     - PCS side of port N's FIFOs and PCS registers, and the tile's reset
       synchronizer of ``pcsN_rst_n``
   * - ``cfg_clk``
     - 10 ns
     - 300 ps
     - the register port's front end
   * - every clock in ``shift``
     - 10 ns
     - 300 ps
     - as above, with every gate open

Hold uncertainty is 8 ps. Derates are 5% early and late on cells and nets,
and 10% on the arcs of ``fakeram_256x64``, whose only timing view is
typical. The views' corners are SS (0.63 V, 100 °C), TT (0.70 V, 25 °C) and
FF (0.77 V, 0 °C).

Insertion
---------

The project's own clock report on run tile 20 gives these late rising
arrivals, derates included, from the tile pin to every register and SRAM
clock pin. The limits are judged at SS, and TT and FF are figures only.
``cfg_clk`` is not in the report, and its insertion is not given.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 14 14 14

   * - clock and sinks
     - sinks
     - limit at SS
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``, all sinks
     - 44,363
     - insertion 595 ps, skew 100 ps
     - 370.8 to 425.5
     - 277.0 to 316.8
     - 228.2 to 264.7
   * - ``core_clk``, inside a partition
     - 10,256 each
     - skew 80 ps
     - 378.4 to 393.0
     - 284.8 to 301.4
     - 234.6 to 254.0
   * - ``pcs_clk0`` to ``pcs_clk3``
     - 2,698 each
     - insertion 350 ps, skew 80 ps
     - 219.5 to 235.6
     - 165.1 to 187.7
     - 133.7 to 163.0

The crossbar budgets count from the mean ``core_clk`` arrival at the tile's
registers, so the switch core's registers on those paths are balanced to that
mean. The stand-alone constraints name a register clock pin near the mean as
the reference of each such budget. At the clock stage of run tile 20 the
reference stood at 392.2 ps at SS and 240.5 ps at FF, against a mean of
386.0 ps and 241.9 ps on estimated wires. The mean on the routed tile is not
reported. The PCS budgets count from the edge at each ``pcs_clkN`` pin and
need no balancing against the tile's tree. The register port counts from the
mean ``cfg_clk`` arrival. The partition's timing views carry the latency of
its clock trees as minimum and maximum clock tree path arcs at its clock
pins, and the tile's views come from the same writer.

Asynchronous clocks
-------------------

``core_clk``, ``cfg_clk`` and each ``pcs_clkN`` are asynchronous to each
other. Each PCS clock reaches only its own port, and the constraints relate
no two of them. Every crossing passes a level, a Gray-coded FIFO pointer or
the Gray-coded episode number through two-flop synchronizers (``llr_sync``)
with its data held stable, and is constrained by a maximum delay of one
period of ``core_clk``, clock latency ignored, with its hold check dropped.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - from
     - to
     - crossing
   * - ``cfg_clk``
     - ``core_clk``
     - register request level, with address and write data held
   * - ``core_clk``
     - ``cfg_clk``
     - register done level, with read data and error held
   * - ``pcs_clkN``
     - ``core_clk``
     - ``pcsN_rx_link_up`` and ``pcsN_rst_n`` on the ungated branch, and
       the FIFO pointers and reset hand-over inside the partition
   * - ``core_clk``
     - ``pcs_clkN``
     - FIFO pointers, reset hand-over and the link's episode number inside
       the partition, bounded by the partition's constraints and, in flat
       timing, by ``constraints/llr_tile.flat.sdc``

In ``shift`` the same crossings are bounded by one shift period. The reset
hand-over of the clock-crossing FIFOs relies on two ``core_clk`` cycles
lasting longer than one ``pcs_clkN`` cycle, so ``core_clk`` must never run
at more than twice the frequency of a running ``pcs_clkN``.

Resets
======

The reset pins are active low and asynchronous at the pins. Each goes
straight into a two-flop synchronizer in its own clock, no flop has an
asynchronous reset, and each clock must run while its reset is asserted. The
constraints refer each pin to its own clock only so that its wire is timed,
bound the wire from the pin to one ``core_clk`` period and drop its hold
check.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - pin
     - clock
     - least low time
     - asserted alone
   * - ``core_rst_n``
     - ``core_clk``
     - 3.764 ns
     - clears every core-domain register of the tile and the partitions,
       configuration included. Every port is disabled and DOWN, both FIFOs
       of every port are reset, and every gate is forced on during the
       reset and for 8 cycles after it. ``reg_ack`` is 0 from the third
       ``cfg_clk`` edge after assertion.
   * - ``pcsN_rst_n``
     - ``pcs_clkN``
     - 4.819 ns
     - clears port N's PCS-side registers and resets both of its FIFOs.
       The port drains as for a link drop and keeps its table, sequence
       numbers and credit state. Gate N is forced on during the reset, for
       8 cycles after it and while ``fifo_busy`` is 1. The pin is also
       synchronized into ``core_clk``.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 40 ns
     - resets the register port's front end and aborts an access in
       progress. Configuration is kept.

A reset pin is held low for at least 4 cycles of its own clock with that
clock running (the low times above), and the clock keeps running for 8
cycles after the release. Pulses may follow each other at a spacing of one
cycle or more, and a series of such pulses acts as one reset that ends at
the last release. Both sides of each clock-crossing FIFO end their hand-over
(``fifo_busy`` = 0) within 14 ``pcs_clkN`` cycles of the last release. The
outputs take their reset values within 4 cycles of the reset's own clock
after the pin is asserted, and until then after power-up they hold whatever
the registers started with. No order between the reset pins is specified.

After the core reset the ports stay DOWN until software sets their enable
bits, which it does only after the switch core has returned every block of
that port. Each port's first INIT leaves no sooner than 2048 cycles of the
port's gated ``core_clk`` (1.93 us) after the core reset, and at once after the
enable when those cycles have passed. PCS words are taken only after both
FIFO sides have seen the release of ``pcsN_rst_n``. The outputs in reset and
the first transfers after each release are given in *Mariazell-LLR ports and
registers*, section Resets at the ports, and the state that each reset
clears in *Mariazell-LLR specification*, section Resets.

Scan
====

Every flop is a scan flop, in 44 chains held within one clock domain and one
level. The chain list with each chain's clock is
``constraints/llr_tile.scan_chains.tsv``, and the stitch of run tile 20 gave
these lengths, which the shift simulation of the final netlists checked on
all 44 chains.

.. list-table::
   :header-rows: 1
   :widths: 26 36 18 20

   * - chains
     - through
     - clock
     - flops each
   * - 0 to 6, 9 to 15, 18 to 24, 27 to 33
     - partition chains 0 to 6 of ``u_port0`` to ``u_port3``, nine tile
       chains per partition
     - ``core_clk``
     - 1,466 for partition chain 6, otherwise 1,465
   * - 7, 8, 16, 17, 25, 26, 34, 35
     - partition chains 7 and 8
     - ``pcs_clkN`` of that port
     - 1,348
   * - 36
     - the tile's register port front end
     - ``cfg_clk``
     - 126
   * - 37 to 39
     - the tile's core logic
     - ``core_clk``
     - 1,107, 1,108, 1,108
   * - 40 to 43
     - the PCS reset synchronizer of port 0 to 3
     - ``pcs_clk0`` to ``pcs_clk3``
     - 2

The chains hold 55,265 flops. Each flop feeds the next one's scan input from
its inverting output, so a chain of odd length delivers its data inverted at
``scan_outK``.

In ``shift`` the test controller drives every clock pin at 100 MHz and holds
``scan_en`` at 1, which also opens every regional clock gate. ``scan_en``
reaches the scan flops and gates through a buffer tree that the stitch
builds of ``BUFx4`` cells with at most 16 loads each. The later stages
resize and merge it, and on run tile 20 it keeps 212 of its 234 buffers,
``BUFx2`` to ``BUFx8``, with up to 31 loads each. In ``func`` the
constraints hold ``scan_en`` at 0, because the test controller changes it
only while every clock runs at the shift period. No capture or at-speed test
mode is constrained.

Port budgets
============

The budgets are outside delays, the time that the logic outside the tile
takes from its clock edge. Every minimum outside delay is 0. The
constraints drive every input with ``BUFx4_ASAP7_75t_R`` and load every
output with 5 fF, and the same driver and load stand in the tile's sign-off
configuration. The timing views are written without the driving cell, so the
chip's own driver is timed against the pin's capacitance.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - ports (``func``)
     - maximum, in and out
     - against
   * - ``xbarN_tx_*``, ``xbarN_rx_*``, ``xbarN_rx_free_*``
     - 612 ps
     - mean ``core_clk`` arrival at the tile's registers
   * - ``pcsN_rx_*``, ``pcsN_tx_*``
     - 540 ps
     - edge at the ``pcs_clkN`` pin
   * - ``reg_*``
     - 5.0 ns
     - mean ``cfg_clk`` arrival
   * - ``scan_inK``, ``scan_outK``
     - 30% of the chain clock's period (282.3 ps on ``core_clk``, 361.4 ps
       on ``pcs_clkN``, 3.0 ns on ``cfg_clk``)
     - mean arrival of the chain's own clock
   * - ``scan_en``
     - 30% of the ``core_clk`` period, held at 0 by case analysis
     - mean ``core_clk`` arrival
   * - reset pins
     - 0, with the wire bounded as in section `Resets`_
     - their own clock
   * - every port in ``shift``
     - 3.0 ns
     - mean arrival of the port's clock, ``core_clk`` for the chain ports

Within these budgets run tile 20 reads setup +13.9 ps at SS and hold
+10.7 ps at FF (sign-off ``--only``), and +19.9 ps at SS and +6.0 ps at FF
across both levels (the project's own flat timing). Shift setup is +5.9 ns.

The partition's budgets follow from the tile's with the top's wiring between
tile pin and partition pin, as derived in *Mariazell-LLR specification*,
section Budgets on the ports. They concern the chip only when it times the
tile from its netlist.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - ``llr_port`` ports (``func``)
     - maximum, in / out
     - against
   * - ``xbar_tx_*``, ``xbar_rx_*``
     - 672 / 672 ps
     - mean ``core_clk`` arrival
   * - ``pcs_rx_*`` and ``pcs_tx_ready`` in, the other ``pcs_tx_*`` out
     - 610 / 680 ps
     - ``pcs_clk`` pin
   * - ``pcs_rst_n``
     - 600 ps
     - ``pcs_clk`` pin
   * - ``store_*``, ``csr_*``, ``port_*``, ``fifo_busy``, ``cfg_*``,
       ``free_total``, ``core_rst_n``
     - 300 / 470 ps
     - mean ``core_clk`` arrival
   * - ``scan_inK``, ``scan_outK``
     - the tile's chain budget plus 350 ps
     - mean arrival of the chain's clock
   * - every port in ``shift``
     - as at the tile
     - mean arrival of the port's clock

Hand-off views
==============

The small views are committed under ``views/llr_tile/`` and
``views/llr_port/``. ``make handoff`` writes every view from the final
layouts into ``build/handoff/llr_tile/`` and ``build/handoff/llr_port/``,
with a ``SHA256SUMS`` in each folder that ``sha256sum -c SHA256SUMS`` checks
there. The partition's views carry the same names with ``llr_port``.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - view
     - contents
     - session
   * - ``llr_tile.lef``
     - outline, signal pins, the M8 and M9 supply pins, obstructions as in
       section `Keep-outs`_
     - the chip's floorplan, placement and routing, after the technology LEF
   * - ``llr_tile_ss.lib``, ``llr_tile_tt.lib``, ``llr_tile_ff.lib``
     - timing model of one corner each, written from the routed tile with
       its extracted parasitics, propagated clocks and the partitions' own
       views, from constraints without ``set_driving_cell``
     - the chip's timing, one corner a session, with the kit's libraries of
       that corner
   * - ``llr_tile.func.sdc``, ``llr_tile.shift.sdc``
     - the constraints written out stand-alone, with every reference clock
       pin named as a pin of the routed tile
     - a timing session that loads the tile's netlist and parasitics, and
       the statement of the budgets from which the chip's own constraints
       are made
   * - ``llr_tile.gds``
     - the tile's layout merged with the partitions'
     - the chip's stream-out, DRC and LVS
   * - ``llr_tile.v``, ``llr_tile.phys.v``
     - the routed netlist without and with the physical-only cells (taps
       and fillers)
     - ``.v`` for simulation, equivalence and timing, ``.phys.v`` for LVS
   * - ``llr_tile_ss.spef``, ``llr_tile_tt.spef``, ``llr_tile_ff.spef``
     - the tile's extracted parasitics, partitions as instances
     - timing from the netlist, in the session of the same corner

The kit ships no layout for ``fakeram_256x64``, so the GDS holds it as an
empty cell under that name, and the chip must replace it with the memory's
own layout. ``llr_tile.v`` instantiates ``llr_port`` four times and
``fakeram_256x64`` sixteen times without defining them, so a simulation or
LVS session also reads ``llr_port.v`` (``llr_port.phys.v`` for LVS) and the
memory's own model.

A session that times the tile from its netlist reads ``llr_tile.v`` and
``llr_port.v``, links ``llr_tile`` with its hierarchy, reads
``llr_tile_CORNER.spef`` and then ``llr_port_CORNER.spef`` once for each of
``u_port0`` to ``u_port3`` at that instance's path, and then the tile's
constraints, with ``constraints/llr_tile.flat.sdc`` after the functional
ones. The project's own flat timing is such a session
(``scripts/flat_session.tcl`` and ``scripts/flat_timing.tcl``). It reads the
kit's releases AO 211120, INVBUF 220122, OA 211120, SEQ 220123 and SIMPLE
211120 at every corner, because the kit also holds a later SIMPLE RVT
library at FF only.

The partition's LEF and Liberty views are the ones the tile was built with.
The chip needs them only to time or rebuild the tile from its netlist, since
the tile's views and GDS already contain the partitions.

``make check-views`` checks the views by use. The tile's Liberty view of each
corner gives every port's worst setup and hold slack per clock, and each
clock pin's insertion, within 1 ps plus 0.5% of the delay inside the tile of
the routed tile's own timing under the same port constraints (largest
difference 1.43 ps at SS, 0.91 ps at TT and 0.70 ps at FF, runs port 13 and
tile 20). A bound that ignores clock latency has no Liberty form, so the
views time the reset pins and ``pcsN_rx_link_up`` as ordinary synchronous
inputs of their synchronizers' clocks. The chip bounds the wire from such a
pin to the tile's pin as the tile's constraints bound it inside, to one
``core_clk`` period with its hold check dropped. The view writer also leaves
out the clock-to-clock bounds, which concern only paths inside the tile. The
abstracts of both levels agree with their GDS in outline, pin names, pin
shapes and layers.

Registers
=========

The register map and the outcome of each access are given in
*Mariazell-LLR ports and registers*, section Register map.

Open items and limits
=====================

Both levels gave ``SIGNOFF PASS`` in the recorded run at commit d81110b,
but the project's own check of the partition's Liberty view fails, so the
design is not signed off. Release 1.0, with its own recorded run and the
release bars of the sign-off command at each level, has not been made. These limits remain.

- The routing check's raw report on run tile 15 held one end-of-line
  keep-out marker at ``u_port2``'s south edge on M4, which the check did not
  keep. There an M4 pin cover of the partition's abstract reaches 34 nm below
  a V4 cut of the partition. The edge check, at gcells of 2.428 um only, did
  not see it.
- The tile's DRC and LVS ran with the SRAMs as empty cells. The memory's own
  layout is first checked in the chip's DRC and LVS.
- The SRAM's timing comes from a typical-only view, derated as given in
  section `Clocks`_.
- One reset hand-over mutant of the clock-crossing FIFOs, drawn in a
  receive FIFO, survives the tile's bench. Its hold runs on ``pcs_clkN``,
  which ``core_clk`` never misses, and its hand-over stays within the 14
  cycles given in section `Resets`_. ``make bench-fifo`` catches it with the transmit FIFO's
  clocks, but sign-off's mutant draw does not run that testbench.
  The test of the status counters' bit 26 presets them by a force, so
  sign-off's mutant draw cannot count it.
- The reset hand-over relies on the ratio of ``core_clk`` to ``pcs_clkN``
  given in section `Asynchronous clocks`_.
- The partition's 45,080 synthesized cells (run port 13) are above the
  requirement's estimate of 27,000.
- Flipped copies are not covered, and a flip leaves one pin layer off the
  chip's tracks (section `Outline and orientation`_).
- The insertion of ``cfg_clk``, the routed mean arrival of ``core_clk`` and
  the feed model of the sign-off's drop check are not given.
- The partition's Liberty view reads more setup slack than its layout on
  ``cfg_vl_size`` inputs. On run port 13, 10, 9 and 8 of 3,834 figures are
  beyond the tolerance at SS, TT and FF, the largest ``cfg_vl_size[38]`` by
  29.51 ps at SS. The view writer leaves out the kit's ``FAx1`` arc from
  ``CON`` to ``SN``, which the layout's own timing counts. The paths of run
  port 13 have not been traced to their arcs. Those pins are driven by the
  tile's own registers, so the tile's views are not affected, and the flat
  timing of both levels, which counts every arc, meets setup with +19.9 ps
  at SS. The tile's own timing by the partition's views reads those paths
  too well.

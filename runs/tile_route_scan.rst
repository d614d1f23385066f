Tile route with scan on the routed partition
============================================

Run tile 6 is the first tile routed on the views of a routed partition with
scan (run port 6), both from commit ef9a624. It reached a routed, filled
layout with no router marker. On the way it needed six changes, each found
by a failing stage or by a sign-off check on an earlier attempt.

Causes and fixes
----------------

The clock tree stage stopped with "no free track near the north pin
xbar0_tx_data[55]". The floorplan snapped partitions to sites only, so the
tile's M5 straps fell at a different place over each partition, and the
stage then moved macros onto their tracks and laid the grid again.
Partitions now stand on a 2.16 um grid in x (their own M5 strap pitch) and
8.64 um in y, the tile's M5 straps are offset onto the partitions' strap
positions, and the tree stage only checks the tracks. The first route after
this had 90 markers: south pins beside the strap ends at the die edge (pins
now keep 0.2 um off them) and north pins 0.2 um deep against straps that end
0.25 um below the edge (pins now take the partition's own pin depth).

A sign-off run on that layout (``--only timing,layout,logic``) failed the
grid on 2,988,620 supply pins without a net: the tree stage no longer laid
the grid again, and the global connections, which a DEF does not carry, were
lost when routing read the tree stage's DEF. Routing now declares them
again. It also failed ``port_buffers`` on 714 ports, so the tree stage now
buffers every switching port. Its routing check found spacing faults along
the partitions' south edges: the route had read a copy of the partition
abstract clipped at the outline, while the partition's rails and straps
reach 9 to 23 nm past it. The abstract now keeps the partition's true shapes
within 1 um of the outline and closes the rest of each layer, and routing
reads it unchanged.

With scan, the tree stage missed setup by 299 ps on ``scan_en`` to
``u_port3`` and by 212 ps on the pcs_clk3 chains' ports, which were timed as
core_clk to pcs_clk3 crossings. ``scan_en`` is now held at 0 in the tile's
functional constraints, and each chain port is timed at 30% of its own
chain's clock.

Global routing then overflowed in single gcells, one track over, first in
the band's middle and over the third bank group's left SRAM. At 85% of the
tracks (M4 90%) and with the SRAM grid's M6 straps at 21.6 um, two gcells
over that SRAM stay one M6 track over, with nets from logic beside the bank
group to its pin channel. A run with all 100 congestion rounds left the
same two, so the stage now goes on to detailed routing when at most four
gcells are each one track over. Detailed routing closed with no marker.

.. list-table::
   :header-rows: 1

   * - attempt
     - stopped at
     - figure
   * - floorplan on sites
     - clock tree
     - no free track for a north pin
   * - aligned floorplan
     - routing
     - 90 router markers
   * - pins off strap ends
     - sign-off, grid
     - 2,988,620 supply pins without a net, 714 ports without a buffer
   * - with scan
     - clock tree
     - setup -299 ps (``scan_en``), -212 ps (pcs_clk3 chain ports)
   * - scan_en held, chains at their clocks
     - global route
     - 2 gcells one track over
   * - run tile 6
     - routed, filled, GDS
     - 0 markers, setup +5.2 ps at SS, hold +11.1 ps at FF (flow's figures on
       extracted wires)

The figures of the last row are the flow's. Sign-off's figures for run
tile 6 are in the run table.

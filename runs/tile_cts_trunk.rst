Trunk and trees of the tile
===========================

``core_clk`` enters at the middle of the west edge, 7.5 um above the bottom of partition 0, so
the trunk drops to one row band three rows under the regional gates (y = 143.1 um) and runs
east on four 46 um segments of ``BUFx12f`` (SLVT) to a ``BUFx16f`` at the middle of the four
gates (x = 183.25 um). From there an H of two 90 um arms and four 45 um branches reaches G0 to
G3, which stay where the floorplan put them, just south of each partition's clock pin. The
store gate G4 moves one branch length below the split, and the ungated branch starts at the
split too. The trunk nets carry a rule of double width and spacing, and global routing keeps
clock nets that reach no register or macro pin on M6 and M7. The trees below G4, below the
ungated branch, and on ``cfg_clk`` and the four ``pcs_clk`` nets are built by the tree
builder on those nets alone. All figures are the flow's own, at placement with estimated
wires, late arrivals with derates, SS with the routed partition's timing views.

First run
---------

::

   gate output ss u_gate0.u_icg: 243.3 ps
   gate output ss u_gate4.u_icg: 206.7 ps
   network latency u_store.gen_group[3].gen_macro[2].u_sram.u_macro/clk  916.57

The store gate came 36 ps early. Its clock pin was 18 ps ahead of the port gates', because its
branch drove one gate where the others drive two, and the gate itself switched 18 ps sooner,
because it drives one tree buffer where a port gate drives a partition clock pin of 11.6 fF.
Two small stages now stand ahead of G4, and their sizes are chosen after the tree so that G4
meets the mean of the port gates at SS and FF.

The SRAM clock pins had been taken off the store net before the tree and hung on the nearest
leaf of the store tree after it. The store registers then sat in the middle of the band, so
eight macros shared one leaf 100 to 150 um away, with 25 fF each. Each bank group now gets a
``BUFx12f`` in its pin channel, fed from the root of the store tree or from a buffer beside G4,
whichever brings the group's mean arrival nearest to the store registers' mean.

The ungated branch came about 60 ps ahead of the partitions' registers, whose latency behind
their clock pin (about 148 ps at SS) the partition's timing view gives. ``BUFx4f`` stages go in
ahead of the branch until its mean meets the partitions' mean within 10 ps. Four were needed.

Result
------

After the spreading of the crossbar (record "Crossbar congestion at the tile's global route"),
the moves of the macros onto the routing tracks (record "First route of the tile") and these
changes, before repair, in run "tile 4":

====================================  ==============  ==============
late arrival (ps)                     SS              FF
====================================  ==============  ==============
G0 to G3 outputs                      242.1 to 242.8  150.5 to 151.2
G4 output                             242.7           148.3
spread of the five outputs            0.7             2.9
partition clock pins                  243.1 to 243.7  151.5 to 152.1
store registers                       405.8 to 417.6  252.1 to 265.0
SRAM clock pins                       375.1 to 412.6  243.6 to 277.8
ungated registers                     388.0 to 396.4  250.5 to 264.8
====================================  ==============  ==============

Three ``BUFx4f`` stages stand ahead of the ungated branch, and two ``BUFx2`` ahead of G4. The
partitions' own registers lie about 148 ps (SS) behind their pin, 391 ps in all, so the tile's
register and macro clock pins span 375 to 419 ps at SS, within the 100 ps skew limit and far
below the 595 ps insertion limit. The store registers come about 20 ps after the partitions'
mean. The outer bank group 3 stays 31 ps behind the store registers' mean: the store tree has
no early net near it, and its buffer is fed over about 150 um. Hold repair after the tree
inserted about 4,000 buffers. The worst hold figure left after the tree is at the crossbar
inputs of the partitions, where the session with both corners loaded takes a different mean
clock arrival than a session with FF alone. It was met after routing.

The trunk delay at FF (about 151 ps before routing, 140 to 144 ps after) lies below the 200 ps floor of the window. The trunk is
made of cells, and ASAP7 cells are about 0.62 times as fast at FF as at SS, so no buffered trunk
can keep one 60 ps window at both corners: 260 ps at SS gives about 160 ps at FF. The trunk is
set near the middle of the window at SS, the corner that sets the insertion and skew limits.

Scan insertion
==============

Runs port 5 and tile 5 are the first placements with scan. Both were made from
commit 0e4e2c4 with the scan flow added (``flow/scan_swap.tcl`` at the end of
each floorplan stage, ``flow/scan_stitch.tcl`` after each first global
placement), by ``make port-floorplan port-pdn port-place`` and ``make
tile-place``. For comparison the same commit was placed without the scan flow
in a scratch copy of the repository, at both levels.

The tile's functional constraints stop the placement on six reset inputs that
have no input delay. Both tile runs, with and without scan, used a copy of
``constraints/llr_tile.func.sdc`` outside the repository that adds a zero input
delay on each reset pin against its own clock. Nothing else differed from the
committed constraints.

Each flop became its scan twin (12,855 in the partition, 3,407 in the tile's
own logic), and the partition outline grew because the floorplan now counts
the scan flops' area:

::

   floorplan: cell area 8001.0 um2, south pins 1048 need 47.1 um, core 83.160 x 166.320 um, utilization 57.8%
   scan swap: 12855 flops swapped, 12855 test enables on scan_en (0 clock gates), 9 chain port pairs (core_clk 10215 flops in 7, pcs_clk 2640 flops in 2)
   scan stitch: 24 synchronizer first stages, each followed by its second stage
   scan stitch: scan_en tree level 0, 840 buffers for 12855 loads
   scan stitch: scan_en tree level 1, 60 buffers for 840 loads
   scan stitch: scan_en tree level 2, 6 buffers for 60 loads

Figures from each ``place.log`` (SS, estimated wires, ideal clocks):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - partition without scan
     - port 5
     - tile without scan
     - tile 5
   * - outline (um)
     - 78.30 x 156.60
     - 83.16 x 166.32
     - 369.20 x 305.64
     - 388.64 x 315.36
   * - WNS / TNS after ``repair_design`` (ps)
     - 0 / 0
     - -100.4 / -5,685
     - -637.3 / -44,501
     - -1,122.4 / -325,903
   * - WNS / TNS after ``repair_timing`` (ps)
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - cells
     - 48,039
     - 49,187
     - 55,951
     - 62,112
   * - standard cell area (um²)
     - 7,257.6
     - 8,293.3
     - 4,863.0
     - 5,629.3
   * - utilization of the free core
     - 59.2%
     - 60.0%
     - 9.3%
     - 10.1%

Both levels close after ``repair_timing``, but the tile's tightest core_clk
endpoint with scan is the partition pin ``u_port3/scan_en``, at +6.2 ps. The
functional constraints time ``scan_en`` as an input at 30% of the core period,
the wire from the west edge to the far partition takes about 280 ps, and the
partition's timing view asks for about 370 ps of setup at its pin (its own
``scan_en`` tree and the scan flops' ``SE`` setup). An earlier tile placement,
on partition views from before the synchronizer ordering was fixed, ended at
-348.3 ps (register block read data, a path without scan) with
``u_port3/scan_en`` at -82.4 ps in the path delay group and -135.3 ps in
core_clk. The ``scan_en`` timing at the tile is therefore marginal and must be
watched in the tile's clock tree and routing runs.

Early sign-off passed on both placements with the committed constraints
(``signoff run signoff/llr_port.toml -j 4 --early build/port/place.def`` and the
same for the tile on ``build/tile/place.def``): lock, placement, exceptions,
constrained and sdc, 5 of 5 groups at each level. ``make signoff-early-tile``,
which runs on the tile's synthesized netlist, passes only while the partition
has no timing view. Once the views of a scanned partition are built, it fails
``constrained`` in both modes on 40 unconstrained endpoints, the partitions'
``scan_en`` and ``scan_inN`` pins, which the synthesized tile leaves
unconnected because the tile connects them in its floorplan and placement. CI
builds no partition views, so its run is not affected.

Not run on these placements: hold, the clock trees, routing, and the
sign-off groups other than the early ones.

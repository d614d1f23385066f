Floorplan check on a faulty partition
=====================================

The floorplan check (``scripts/check_floorplan.tcl``, run by ``make check-floorplan``) was run
twice on the globally placed partition ``build/port/place.def`` that the placement flow had
written from a stand-in netlist with the final port list. The first run used the DEF as written.
For the second, a copy was edited by hand in two places: pin ``xbar_tx_data[0]`` was moved from
the north edge to the south edge (y from 129.558 to 0.042 um), and ``core_clk`` was moved along
the south edge from the middle (x 32.4 um) to x 5.4 um.

The faulty copy failed with exit code 1 and named both faults, together with the ``pcs_clk`` pin
that the clock move left stranded:

::

   FAIL  pin_sides: 1 pins on a wrong edge or height: {xbar_tx_data[0] (south)}
   FAIL  core_clk_middle: core_clk at x 5.40 um, middle of the south edge at 32.40 um
   FAIL  pcs_clk_beside: pcs_clk 27.96 um from core_clk
   floorplan check of port (build/syn/fault/place_bad.def): 9 passed, 3 failed

============================  ==========  ==========
Check                          As placed   Edited
============================  ==========  ==========
pin sides                      pass        fail
core_clk at the middle         pass        fail
pcs_clk beside core_clk        pass        fail
other nine checks              pass        pass
exit code                      0           1
============================  ==========  ==========

A third run named a DEF that does not exist, and the check stopped with exit code 1 (ORD-0003)
rather than passing.

The chain trace was tried on a small hand-written netlist of four scan flops in two chains, one
through a buffer and an inverter, the other mixing ``core_clk`` and ``pcs_clk``. Both chains were
traced to their ``scan_out`` ports, and the mixed one failed:

::

   chain scan_in[0]: 2 flops on core_clk, ends at scan_out[0]
   chain scan_in[1]: 2 flops on core_clk pcs_clk, ends at scan_out[1]
   FAIL  chains: 2 chains: {scan_in[1] spans clocks core_clk pcs_clk}

The tile checks ran once on the tile placement of the same day (``build/tile/place.def``), which
holds stand-in partitions. All passed but the channel width, a real miss of that floorplan:

::

   FAIL  channels: widest channel between partitions 12.04 um, limit 12.0

Not exercised by a faulty input: the aspect ratio, utilization, corner keep-out, layer and
supply-layer checks, the SRAM and partition orientation checks, and a chain that ends on a
synchronizer's first stage.

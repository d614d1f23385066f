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
supply-layer checks, and the SRAM and partition orientation checks.

Chains with scan
----------------

Once scan was inserted (runs port 5 and tile 5, record "Scan insertion"), the check passed on
both placements, after two changes to its chain trace. Its test for a synchronizer's first stage
had matched any name containing ``stage1``, which includes the transmit stamp pipeline's
``u_tx_stamp.stage1_*`` registers, and now matches only ``stage1`` or ``stage1[N]`` as the last
part of the name. At the tile, the walk now goes through a partition from its ``scan_inN`` pin to
its ``scan_outN`` pin, and follows up to 64 buffers on a net, because repair splits the wires from
the tile's west edge to the far partitions into more than the 8 that the walk had allowed.

Two faulty copies were written from the placed databases by a scratch script. In the partition
copy, the second stage of ``u_rx_fifo.u_write_to_read`` bit 0 was cut from the chain and the
first stage was joined to the output buffer of ``scan_out7``. In the tile copy, partition pin
``u_port1/scan_out3`` was left unconnected. Both failed with exit code 1:

::

   FAIL  chains: 9 chains: {scan_in3 ends on synchronizer stage u_rx_fifo.u_write_to_read.stage1\[0\]$_DFF_P_} {scan_in7 reaches no scan output}
   FAIL  full_scan: 12300 of 12855 flops on chains, 0 not scan flops
   floorplan check of port (/tmp/chain_fault/port_stage1_end.def): 12 passed, 2 failed

   FAIL  chains: 44 chains: {scan_in12 reaches no scan output}
   floorplan check of tile (/tmp/chain_fault/tile_partition_cut.def): 13 passed, 1 failed

The tile copy first stopped on a Tcl error at the unconnected pin, which counted as a failure
but named no fault. The walk now ends there as a chain without a scan output.

Own checks on the routed tile, and on faulty inputs
===================================================

The project's own checks cover what sign-off does not measure. Each script prints its
figures and ends with a PASS or FAIL line, and exits with 1 on a miss or when it cannot
run. Each has a make target, and ``make own-checks`` runs them all to the end.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - target
     - script
     - what it judges
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup WNS and TNS and hold WNS of the tile's final netlist with the four partition
       copies' final netlists and parasitics, at SS and FF, in ``func`` and ``shift``
   * - ``check-clocks``
     - ``scripts/clock_report.tcl``
     - ``core_clk`` and ``pcs_clkN`` insertion and skew, flat from the tile pins and for the
       partition alone from its own pins
   * - ``check-vt``
     - ``scripts/vt_share.py``
     - SLVT share of logic cells in the partition, the top logic and the whole tile
   * - ``check-outline``
     - ``scripts/check_floorplan.tcl``
     - partition outline, starting utilization and channels between partitions
   * - ``check-reset-x``
     - ``tb/llr_tile_reset_x_tb.sv``
     - four-state simulation of the tile's netlist around reset

Flat timing and the clock report read the parasitics that ``flow/spef.tcl`` extracts from
each level's final database, one file and session a corner (``make port-spef tile-spef``).
ASAP7 has one set of extraction rules, so the SS, FF and TT files hold the same values. Each
partition copy gets the partition's file by its instance path. Skew is the spread of the late
rising clock arrivals over the sinks, derates included, and the limits bind at SS, with FF and
TT printed. The SLVT share leaves fill and tap cells out. The starting utilization is the
synthesized cell area over the partition's core, a check added to the floorplan check because
that check already held the outline and channel targets. The reset simulation holds every
reset pin low from time 0 with its clock running, releases each at a time drawn from the seed
(120 to 160 ns), and samples 58 control outputs on 6 ``cfg_clk`` edges late in reset and on
400 ``core_clk`` edges after the last release. These are the tile's ``xbarN_tx_ready``,
``xbarN_tx_credit``, ``xbarN_rx_valid``, ``sop``, ``eop`` and ``error``, ``pcsN_tx_valid``,
``sop`` and ``eop``, ``reg_ack`` and ``reg_error``, and each partition's ``port_idle``,
``fifo_busy``, ``csr_ack``, ``store_req`` and ``store_we``. The simulation runs without
specify blocks, on the kit's cell models. The runs below sampled these 58 outputs only; the
testbench has since also required the 44 scan outputs low at every sample (record "Scan output
without a driver").

Runs on the routed layouts
--------------------------

The layouts are a build of commit c06264b, the partition routed and filled at 11:21 to 11:23
UTC and the tile at 11:38 to 11:42 UTC on 20 December. The input hashes of every stage match
that commit, and the checks read its constraints. The checks ran as ``make own-checks`` with
``PORT_FINAL_DIR``, ``TILE_FINAL_DIR``, ``PORT_PLACED_DEF``, ``TILE_PLACED_DEF`` and
``PORT_NETLIST`` naming that build's files. The reset simulation also ran on the two netlists
synthesized from the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 16

   * - figure
     - measured
     - limit
     - verdict
   * - setup, ``func``, SS, flat
     - WNS -623.1 ps, TNS -585,442 ps
     - 0 ps
     - fail
   * - setup, ``func``, FF, flat
     - WNS -326.4 ps, TNS -308,073 ps
     - 0 ps
     - fail
   * - setup, ``shift``, SS and FF, flat
     - +5,948.2 ps and +6,321.2 ps
     - 0 ps
     - pass
   * - hold, both modes, SS and FF, flat
     - +29.4 ps at SS, +10.0 ps at FF
     - 0 ps
     - pass
   * - ``core_clk`` insertion, tile pin to 44,193 register and SRAM clock pins, SS
     - 334.0 to 395.8 ps (FF 208.1 to 255.8, TT 251.3 to 301.0)
     - 595 ps
     - pass
   * - ``core_clk`` skew across the tile, SS
     - 61.8 ps (FF 47.6, TT 49.6)
     - 100 ps
     - pass
   * - ``core_clk`` skew inside each partition copy, SS
     - 9.7 ps in all four (FF 10.5, TT 10.0)
     - 80 ps
     - pass
   * - ``pcs_clkN`` insertion, tile pin to 2,642 sinks each, SS
     - 235.2 to 244.4 ps (FF 159.3 to 165.8, TT 183.0 to 191.9)
     - 350 ps
     - pass
   * - ``pcs_clkN`` skew, SS
     - 15.7 to 17.3 ps
     - 80 ps
     - pass
   * - partition alone from its pins, SS
     - ``core_clk`` 169.7 to 179.4 ps with 9.7 ps of skew, ``pcs_clk`` 142.3 to 150.8 ps with 8.4 ps
     - 595, 80, 350, 80 ps
     - pass
   * - SLVT share
     - partition 1.8% (934 of 51,451), top logic 6.1% (2,513 of 40,981), whole tile 2.5%
     - 32%
     - pass
   * - partition outline and start
     - 78.300 x 156.600 um, height over width 2.000, 57.6% (7,063.8 um² synthesized)
     - 1:2, 58%
     - pass
   * - widest channel between partitions
     - 10.26 um
     - 12 um
     - pass
   * - control outputs unknown around reset, seeds 1 to 3
     - 0 of 406 samples of 58 outputs, on both netlists
     - 0
     - pass

The setup misses are real. Every failing path runs inside a partition copy from the
transmit FIFO's words, written in ``core_clk``, to the PCS output register in ``pcs_clkN``:

::

   setup wns   -623.14 ps  tns -585442.16 ps MISS  u_port0/u_tx_fifo.memory[3][241]$_DFFE_PP_ to u_port0/u_pcs.pcs_tx_data[239]$_DFFE_PP_
   FAIL: 1 flat timing figures miss in func at ss

The partition's own constraints bound ``core_clk`` to ``pcs_clk`` by one core period and drop
hold. The tile's constraints bound ``core_clk`` to ``pcs_clkN`` only once scan chains exist,
so until then the flat tile times these crossings as if the clocks were related, and the
timer warns that the two clocks have no common period. Neither the tile flow, which sees the
partition through its timing view, nor the partition's sign-off sees these paths.

Behind them, one ``core_clk`` path misses setup at SS by 0.8 ps, from the crossbar input
``xbar3_rx_free_valid`` to ``u_free3.return_valid``. The tile flow's last report, with the
partition as a timing view, gave +14.0 ps of setup slack. The difference was not diagnosed.

Faulty inputs
-------------

Each check was run on a doctored copy of its input, with a tighter limit set through its
environment variable, or with an input missing.

.. list-table::
   :header-rows: 1
   :widths: 18 46 28 8

   * - check
     - input
     - result
     - exit
   * - flat timing
     - ``shift`` at FF with ``FLAT_MIN_SLACK=12``
     - hold 9.99 ps MISS
     - 1
   * - flat timing
     - tile parasitics cut down to the one net ``core_clk``
     - 40,078 loaded nets without wires, 1,897 boundary nets partly joined, MISS
     - 1
   * - flat timing
     - tile netlist missing
     - ``FAIL: cannot read``
     - 1
   * - clocks
     - tile at SS with ``CLOCK_CORE_INSERTION=380`` and ``CLOCK_TILE_SKEW=50``
     - 395.8 ps and 61.8 ps MISS
     - 1
   * - clocks
     - partition at SS with ``CLOCK_PORT_SKEW=5`` and ``CLOCK_PCS_INSERTION=120``
     - 9.7 ps and 150.8 ps MISS
     - 1
   * - SLVT share
     - ``VT_SLVT_LIMIT=5``
     - top logic 6.1% MISS
     - 1
   * - SLVT share
     - tile netlist missing
     - partition row printed, then ``FAIL: cannot read``
     - 1
   * - outline
     - tile placement with ``u_port1`` moved 2.16 um east
     - ``FAIL  channels: widest channel between partitions 12.42 um, limit 12.0``
     - 1
   * - outline
     - the routed partition netlist given as the synthesized one
     - ``FAIL  starting_utilization: ... fill 62.7% of the core``
     - 1
   * - reset
     - synthesized tile netlist with the D inputs of both first stages on ``core_rst_n``
       tied to 1
     - 19,416 unknown samples, ``FAIL``
     - 1
   * - reset
     - netlist missing
     - make stops, no rule for the file
     - 2

With the core reset cut, the simulation reported the crossbar outputs, ``port_idle``,
``store_req`` and ``store_we`` unknown from the first sample in reset:

::

   X   xbar0_tx_credit xxxxxxxx in reset, at 50.000 ns
   X   u_port0.store_req 0000000x in reset, at 50.000 ns
   406 samples of 58 control outputs, 19416 unknown
   FAIL: control outputs unknown around reset

Open and unchecked
------------------

The ``func`` setup misses stay open until the tile's constraints bound the crossings inside
the partitions with or without scan, and the 0.8 ps miss on ``xbar3_rx_free_valid`` is
mended. A build of commit 0e4e2c4 stopped at tile placement on its constraint check, and,
with the reset pins given an input delay in a copy of the constraints made for that run only,
at the tree stage ("no free track near the north pin"). That placement gave a widest channel of
11.99 um. Both stops are gone at c06264b.

Not checked: hold with a margin other than 0 ps, the clock figures' path-based skew (the
spread of arrivals is reported instead), whether the control outputs take their specified
reset values rather than just known ones, the reset of one pin alone, and a scan shift
simulation, since no chains exist yet. The simulation has no cell
delays, so it shows no X that arises only from timing.

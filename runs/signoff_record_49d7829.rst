Recorded sign-off run at commit 49d7829
=======================================

``make signoff SIGNOFF_ARGS=--record`` ran as one command in a fresh clone at commit 49d7829
from 12:05 to 16:59 (294 minutes): 77 minutes for the partition's whole run and
217 for the tile's, with the own checks beside them. The clone's build folder was a
copy of the one in which the same sources had built runs port 13 and tile 20 (record "Layouts of
the episode and FIFO reset repair: runs port 13 and tile 20"), so make rebuilt only the hand-off
views, whose SHA-256 sums came out equal to those of that build. Both levels gave ``SIGNOFF
PASS``: ``llr_port`` with 28 passed and ``llr_tile`` with 30 passed. The run wrote
``runs/signoff.csv``.

Every own check passed but the partition's Liberty view, which misses its layout in 10, 9 and
8 of 3,834 figures at SS, TT and FF (open item ``liberty_view_port``), so the make target
exited 1 after both sign-off runs had ended.

The two bench cases of the repair (commits b91f9fa and 7049691) came after commit 49d7829. At
commit 7049691, ``signoff run --only lock,design,bench,mutants,coverage`` passed all five checks
at both levels: partition bench 16 of 16, mutants 30 of 30 and 18 of 20 of control, lines
100%, branches 99.5%; tile bench 20 of 20, mutants 29 of 30 and 19 of 20 of control, lines
100%, branches 99.6%.

Partition
---------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  rebuilt      6 of 6 items passed, 16 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  lvs          7 of 7 items passed, 190 s
    PASS  grid         7 of 7 items passed, 1213 s
    PASS  parasitics   3 of 3 items passed, 1361 s
    PASS  electrical   13 of 13 items passed, 1362 s
    PASS  slack        30 of 30 items passed, 1363 s
    PASS  corners      11 of 11 items passed, 1363 s
    PASS  placement    4 of 4 items passed, 2360 s
    PASS  crossings    6 of 6 items passed, 2457 s
    PASS  rtl          6 of 6 items passed, 2855 s
    PASS  bench        16 of 16 items passed, 2952 s
    PASS  routing      6 of 6 items passed, 3083 s
    PASS  equiv        5 of 5 items passed, 3209 s
    PASS  coverage     3 of 3 items passed, 3628 s
    PASS  power        4 of 4 items passed, 3767 s
    PASS  drc          3 of 3 items passed, 3772 s
    PASS  ir           2 of 2 items passed, 4061 s
    PASS  exceptions   3 of 3 items passed, 4072 s
    PASS  clocks       16 of 16 items passed, 4073 s
    PASS  constrained  19 of 19 items passed, 4073 s
    PASS  sdc          21 of 21 items passed, 4076 s
    PASS  mutants      2 of 2 items passed, 4577 s
    PASS  gatesim      24 of 24 items passed, 4583 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

Setup +23.0 ps at SS (+86.8 TT, +119.1 FF), hold +6.2 ps at FF (+9.0 TT, +9.3 SS), shift
setup +6.02 ns; 199.7 Gb/s a port in the bench's workload; IR drop 0.178% (1.25 mV) at
29.60 mW; 45,080 synthesized cells with 12,952 registers; 54,074 placed cells at 64.6% of the
83.16 x 166.32 um outline; deck 0 violations. Mutants: 30 of 30, and 18 of 20 of control; the
survivors are ``llr_port_cdc_fifo.sv`` line 70 (``~read_ack_in_write`` inverted in the hold's
reset term of ``u_rx_fifo``) and the status counters' bit 26. Coverage: lines 100%, branches
99.5%.

Tile
----

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 20 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 106 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 865 s
    PASS  rtl          6 of 6 items passed, 865 s
    PASS  placement    4 of 4 items passed, 1765 s
    PASS  bench        20 of 20 items passed, 2645 s
    PASS  coverage     3 of 3 items passed, 2657 s
    PASS  gatesim      24 of 24 items passed, 3269 s
    PASS  crossings    7 of 7 items passed, 3939 s
    PASS  lvs          7 of 7 items passed, 4393 s
    PASS  mutants      2 of 2 items passed, 4431 s
    PASS  drc          3 of 3 items passed, 5843 s
    PASS  power        8 of 8 items passed, 5851 s
    PASS  parasitics   3 of 3 items passed, 6302 s
    PASS  electrical   13 of 13 items passed, 6303 s
    PASS  slack        36 of 36 items passed, 6304 s
    PASS  corners      11 of 11 items passed, 6304 s
    PASS  clocks       40 of 40 items passed, 9194 s
    PASS  exceptions   3 of 3 items passed, 9194 s
    PASS  constrained  19 of 19 items passed, 9196 s
    PASS  sdc          25 of 25 items passed, 9205 s
    PASS  grid         7 of 7 items passed, 10187 s
    PASS  ir           2 of 2 items passed, 10947 s
    PASS  macros       11 of 11 items passed, 11878 s
    PASS  routing      6 of 6 items passed, 13054 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS llr_tile: 30 passed; not applicable: frozen, antenna, faults, record

Setup +13.9 ps at SS (+101.5 TT, +144.3 FF), hold +10.7 ps at FF (+15.1 TT, +20.9 SS), shift
setup +5.89 ns, with the partitions timed by their views; IR drop 1.86% on VDD and 1.88% on VSS
(13.1 mV) at 256.7 mW; 13,814 synthesized cells of the top's own logic with 3,457 registers; die
389.88 x 317.52 um (123,795 um2, the goal's limit); deck 0 violations, LVS 7 of 7, routing 0 of
55,638 signal nets open. Mutants: 29 of 30, and 19 of 20 of control; the survivors are
``llr_tile_register_port.sv`` line 99 (``request_level`` held at 0 inside ``!request_level``)
and ``llr_port_cdc_fifo.sv`` line 86 (``write_ack_in_read`` held at 0 in the reset term of
``u_port2``'s receive FIFO read hold). Coverage: lines 100% and branches 99.59%.

Own checks beside the run
-------------------------

From ``build/own-layout-checks.log`` of the same run:

=====================================  ========================================================
Check                                  Result
=====================================  ========================================================
floorplan targets, partition and tile  partition 14 of 14 on its placement (15 of 15 with the
                                       synthesized netlist), tile 14 of 14
flat timing, func at SS                setup +19.89 ps, hold +6.88 ps
flat timing, func at FF                setup +149.51 ps, hold +5.96 ps
flat timing, shift at SS and FF        setup +5,907.38 and +6,281.50 ps, hold +6.88 and +5.96 ps
clock figures, both levels             PASS at SS, TT and FF
SLVT share                             partition 5.6%, tile top logic 18.3%, whole tile 8.0%
four-state reset simulation            3 seeds, 406 samples of 58 control outputs, 0 unknown
scan shift                             9 of 9 and 44 of 44 chains of the final netlists
trunk                                  PASS at SS (late 233.08 to 243.40 ps, spread 10.32 ps),
                                       PASS at TT (spread 5.24 ps) and FF (2.87 ps)
clock gating checks                    PASS at SS (least setup 201.77 ps) and FF (least hold
                                       181.55 ps)
partition edges (router's checker)     0 markers against a partition in 9 windows, 30 others
tile Liberty view by use               every figure matches at SS, TT and FF (largest 1.43 ps)
partition Liberty view by use          FAIL: 10, 9 and 8 of 3,834 figures beyond at SS, TT
                                       and FF, all on ``cfg_vl_size`` inputs (largest
                                       ``cfg_vl_size[38]``, +29.51 ps at SS)
LEF against GDS                        both levels match
=====================================  ========================================================

The partition view's misses on this layout were not traced. On run port 12 the same kind of
miss was traced to the ``FAx1`` arc from ``CON`` to ``SN`` that the view leaves out (record
"Recorded sign-off run at commit bda5dec").

The flat hold figure at FF, +5.96 ps from ``scan_in38`` to ``u_store.request_wdata[101]``, is
4.6 ps below that of the run at commit bda5dec (+10.54 ps).

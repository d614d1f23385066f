Recorded sign-off run at commit bda5dec
=======================================

``make signoff SIGNOFF_ARGS=--record`` ran as one command in a fresh clone at commit bda5dec,
from an empty build folder, from 01:46 to 07:13 (327 minutes): about 25 minutes to build
both levels from synthesis to the hand-off views, 72 for the partition's whole run and
232 for the tile's, with the own checks beside them. Its final DEFs are byte for byte
those of runs port 12 and tile 19, built from commit 24d2c3e, and so are all hand-off views of
the partition and the tile's LEF, Liberty, SDC, netlists and SPEF. The tile's GDS differs from
run tile 19's only in the date fields of its library and structure records (one ``BGNLIB`` and
264 ``BGNSTR``). Both levels gave ``SIGNOFF PASS``: ``llr_port`` with 28 passed and ``llr_tile`` with
30 passed. The run wrote ``runs/signoff.csv``.

Every own check passed but the partition's Liberty view, which misses its layout in 71, 64 and
60 of 3,834 figures at SS, TT and FF (open item ``liberty_view_port``), so the make target
exited 1 after both sign-off runs had ended.

Partition
---------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 20 s
    PASS  design       14 of 14 items passed, 22 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    6 of 6 items passed, 69 s
    PASS  lvs          7 of 7 items passed, 240 s
    PASS  equiv        5 of 5 items passed, 740 s
    PASS  placement    4 of 4 items passed, 771 s
    PASS  crossings    5 of 5 items passed, 831 s
    PASS  grid         7 of 7 items passed, 1038 s
    PASS  rtl          6 of 6 items passed, 2053 s
    PASS  parasitics   3 of 3 items passed, 2089 s
    PASS  electrical   13 of 13 items passed, 2090 s
    PASS  slack        30 of 30 items passed, 2095 s
    PASS  corners      11 of 11 items passed, 2095 s
    PASS  coverage     3 of 3 items passed, 2121 s
    PASS  bench        16 of 16 items passed, 3224 s
    PASS  routing      6 of 6 items passed, 3528 s
    PASS  drc          3 of 3 items passed, 3752 s
    PASS  exceptions   3 of 3 items passed, 3823 s
    PASS  clocks       16 of 16 items passed, 3823 s
    PASS  constrained  19 of 19 items passed, 3823 s
    PASS  sdc          21 of 21 items passed, 3826 s
    PASS  power        4 of 4 items passed, 4007 s
    PASS  gatesim      24 of 24 items passed, 4068 s
    PASS  mutants      2 of 2 items passed, 4213 s
    PASS  ir           2 of 2 items passed, 4318 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

Setup +33.4 ps at SS (+95.0 TT, +124.1 FF), hold +10.2 ps at FF (+16.9 TT, +24.9 SS), shift
setup +6.03 ns; 199.7 Gb/s a port in the bench's workload; IR drop 0.155% (1.085 mV) at
28.44 mW; 44,681 synthesized cells with 12,931 registers; 54,098 placed cells at 64.7% of the
83.16 x 166.32 um outline; deck 0 violations. Mutants: 30 of 30, and 17 of 20 of control; the
survivors are ``llr_port_tx_mux.sv`` line 202 (``~replay_blocking`` held at 1 in ``pick_ack``),
``llr_port_cdc_fifo.sv`` line 66 and the status counters' bit 26. Coverage: lines 100%,
branches 99.5%.

Tile
----

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 19 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  design       14 of 14 items passed, 116 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 682 s
    PASS  rtl          6 of 6 items passed, 712 s
    PASS  bench        20 of 20 items passed, 723 s
    PASS  coverage     3 of 3 items passed, 2621 s
    PASS  gatesim      24 of 24 items passed, 2709 s
    PASS  placement    4 of 4 items passed, 2863 s
    PASS  mutants      2 of 2 items passed, 3070 s
    PASS  grid         7 of 7 items passed, 3115 s
    PASS  crossings    7 of 7 items passed, 3270 s
    PASS  power        8 of 8 items passed, 5481 s
    PASS  parasitics   3 of 3 items passed, 5998 s
    PASS  electrical   13 of 13 items passed, 5998 s
    PASS  slack        36 of 36 items passed, 5998 s
    PASS  corners      11 of 11 items passed, 5998 s
    PASS  macros       11 of 11 items passed, 6325 s
    PASS  drc          3 of 3 items passed, 7548 s
    PASS  lvs          7 of 7 items passed, 7779 s
    PASS  exceptions   3 of 3 items passed, 9337 s
    PASS  clocks       40 of 40 items passed, 9337 s
    PASS  constrained  19 of 19 items passed, 9338 s
    PASS  sdc          25 of 25 items passed, 9344 s
    PASS  ir           2 of 2 items passed, 10527 s
    PASS  routing      6 of 6 items passed, 13949 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS llr_tile: 30 passed; not applicable: frozen, antenna, faults, record

Setup +26.1 ps at SS (+117.2 TT, +154.4 FF), hold +10.2 ps at FF (+12.3 TT, +14.8 SS), shift
setup +5.92 ns, with the partitions timed by their views; IR drop 1.86% on VDD and 1.88% on VSS
(13.1 mV) at 251.7 mW; 13,814 synthesized cells of the top's own logic with 3,457 registers; die
389.88 x 317.52 um (123,795 um2, the goal's limit); deck 0 violations, LVS 7 of 7, routing 0 of
54,921 signal nets open. Mutants: 29 of 30, and 18 of 20 of control; the survivors are
``llr_tile_register_port.sv`` line 99 (``request_level`` held at 0 inside ``!request_level``),
``llr_port_cdc_fifo.sv`` line 82 and ``llr_port_status.sv`` line 85 (bit 0 of a counter's sum
inverted in ``u_port2``). Coverage: lines 99.66% and branches 99.19%; the lines not reached are the
register port's repeat of an answered write (lines 109 to 112).

Own checks beside the run
-------------------------

From ``build/own-layout-checks.log`` of the same run:

=====================================  ========================================================
Check                                  Result
=====================================  ========================================================
floorplan targets, partition and tile  partition 14 of 14 on its placement (15 of 15 with the
                                       synthesized netlist), tile 14 of 14
flat timing, func at SS                setup +25.98 ps, hold +15.48 ps
flat timing, func at FF                setup +154.32 ps, hold +10.54 ps
flat timing, shift at SS and FF        setup +5,918.13 and +6,288.30 ps, hold +15.48 and +10.54 ps
clock figures, both levels             PASS at SS, TT and FF
SLVT share                             partition 5.4%, tile top logic 15.7%, whole tile 7.3%
four-state reset simulation            3 seeds, 406 samples of 58 control outputs, 0 unknown
scan shift                             9 of 9 and 44 of 44 chains of the final netlists
trunk                                  PASS at SS (late 235.26 to 238.00 ps, spread 2.74 ps),
                                       PASS at TT and FF
clock gating checks                    PASS at SS (least setup 204.07 ps) and FF
partition edges (router's checker)     0 markers against a partition in 9 windows, 39 others
tile Liberty view by use               every figure matches at SS, TT and FF
partition Liberty view by use          FAIL: 71, 64 and 60 of 3,834 figures beyond at SS, TT
                                       and FF (largest ``free_total[92]``, +33.33 ps at SS)
LEF against GDS                        both levels match
=====================================  ========================================================

The partition view's misses were traced on this layout: the worst path from ``free_total[92]``
passes an ``FAx1`` from ``B`` through ``CON`` to ``SN`` (45.20 ps at SS in the ``CON``-to-``SN``
arc, which the timing-model writer leaves out), and the path from ``cfg_vl_size[5]`` passes two.
The tile's sign-off timing reads that view; the flat timing above, which counts the arcs, is
the tile's own check of the same paths.

After the run
-------------

The hand-off reports in ``views/reports/`` were written from this run's logs by ``make
handoff-reports``. Three bench cases were added after commit bda5dec and are not part of this
run: the ACK order at a NAK (in the ``replay_nak`` run), writes answered just before a core
reset and status counters on a quiet link (both in the ``registers`` run). ``signoff run --only
mutants`` gave the partition 18 of 20 of control at commit 67aa278, which holds the first two
(survivors ``llr_port_cdc_fifo.sv`` line 66 and the status counters' bit 26), and at commit
a85b239, which holds all three, the partition again 18 of 20 and the tile 19 of 20 (survivors
line 99 of the register port and line 82 of the FIFO). CI (``.ci/run`` in a fresh clone with an
empty home folder) passed 11 of 11 steps at commit a85b239 in 82 minutes.

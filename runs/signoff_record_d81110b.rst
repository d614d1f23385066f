Recorded sign-off run at commit d81110b
=======================================

``make signoff SIGNOFF_ARGS=--record`` ran as one command in a fresh clone at commit d81110b,
with an empty build folder, on a build machine new to the project, from 20:24 to 23:32 (188
minutes): 12 minutes to build both levels to GDS with the ECO and the hand-off views, 46 for the
partition's whole run and 130 for the tile's, with the own checks beside them. The RTL and the
scripts are those of commit 49d7829, and the rebuild gave runs port 13 and tile 20 again: every
small hand-off view (LEF, Liberty at SS, TT and FF, and the constraints of both modes at both
levels) is byte for byte the committed one, so the ``rebuilt`` check passed with no difference.
Both levels gave ``SIGNOFF PASS``: ``llr_port`` with 28 passed and ``llr_tile`` with 30 passed.
The figures in ``runs/signoff.csv`` came out unchanged.

Every own check passed but the partition's Liberty view, which again misses its layout in 10, 9
and 8 of 3,834 figures at SS, TT and FF (open item ``liberty_view_port``), so the make target
exited 2 after both sign-off runs had ended.

Partition
---------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 15 s
    PASS  design       14 of 14 items passed, 22 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  lvs          7 of 7 items passed, 171 s
    PASS  equiv        5 of 5 items passed, 505 s
    PASS  crossings    6 of 6 items passed, 677 s
    PASS  rtl          6 of 6 items passed, 862 s
    PASS  grid         7 of 7 items passed, 895 s
    PASS  electrical   13 of 13 items passed, 930 s
    PASS  parasitics   3 of 3 items passed, 934 s
    PASS  corners      11 of 11 items passed, 936 s
    PASS  placement    4 of 4 items passed, 936 s
    PASS  slack        30 of 30 items passed, 937 s
    PASS  bench        16 of 16 items passed, 1767 s
    PASS  coverage     3 of 3 items passed, 2052 s
    PASS  power        4 of 4 items passed, 2086 s
    PASS  routing      6 of 6 items passed, 2144 s
    PASS  drc          3 of 3 items passed, 2195 s
    PASS  ir           2 of 2 items passed, 2362 s
    PASS  gatesim      24 of 24 items passed, 2665 s
    PASS  exceptions   3 of 3 items passed, 2668 s
    PASS  constrained  19 of 19 items passed, 2669 s
    PASS  clocks       16 of 16 items passed, 2669 s
    PASS  sdc          21 of 21 items passed, 2670 s
    PASS  mutants      2 of 2 items passed, 2735 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

Setup +23.0 ps at SS (+86.8 TT, +119.1 FF), hold +6.2 ps at FF (+9.0 TT, +9.3 SS), shift
setup +6.02 ns; 199.7 Gb/s a port in the bench's workload; IR drop 0.178% (1.25 mV) at
29.60 mW; 45,080 synthesized cells; deck 0 violations; routing 0 of 55,788 signal nets open.
Mutants: 30 of 30, and 18 of 20 of control; the survivors are ``llr_port_cdc_fifo.sv`` line 70
(``~read_ack_in_write`` inverted in the hold's reset term of ``u_rx_fifo``) and the status
counters' bit 26. Coverage: lines 100%, branches 99.48%.

Tile
----

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 15 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  design       14 of 14 items passed, 68 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 528 s
    PASS  bench        20 of 20 items passed, 557 s
    PASS  coverage     3 of 3 items passed, 558 s
    PASS  gatesim      24 of 24 items passed, 1804 s
    PASS  grid         7 of 7 items passed, 2176 s
    PASS  crossings    7 of 7 items passed, 2382 s
    PASS  mutants      2 of 2 items passed, 2631 s
    PASS  power        8 of 8 items passed, 3313 s
    PASS  drc          3 of 3 items passed, 3522 s
    PASS  lvs          7 of 7 items passed, 3585 s
    PASS  placement    4 of 4 items passed, 3596 s
    PASS  macros       11 of 11 items passed, 4027 s
    PASS  ir           2 of 2 items passed, 4915 s
    PASS  parasitics   3 of 3 items passed, 5266 s
    PASS  electrical   13 of 13 items passed, 5266 s
    PASS  slack        36 of 36 items passed, 5267 s
    PASS  corners      11 of 11 items passed, 5267 s
    PASS  clocks       40 of 40 items passed, 7062 s
    PASS  exceptions   3 of 3 items passed, 7063 s
    PASS  constrained  19 of 19 items passed, 7063 s
    PASS  sdc          25 of 25 items passed, 7069 s
    PASS  routing      6 of 6 items passed, 7828 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS llr_tile: 30 passed; not applicable: frozen, antenna, faults, record

Setup +13.9 ps at SS (+101.5 TT, +144.3 FF), hold +10.7 ps at FF (+15.1 TT, +20.9 SS), shift
setup +5.89 ns, with the partitions timed by their views; IR drop 1.86% on VDD and 1.88% on VSS
(13.1 mV) at 256.7 mW; 13,814 synthesized cells of the top's own logic; die 389.88 x 317.52 um
(123,795 um2); deck 0 violations, LVS 7 of 7, routing 0 of 55,638 signal nets open. Mutants: 29
of 30 (one set aside by the command's rule), and 19 of 20 of control; the survivors are
``llr_tile_register_port.sv`` line 99 (``request_level`` held at 0 inside ``!request_level``)
and ``llr_port_cdc_fifo.sv`` line 86 (``write_ack_in_read`` held at 0 in the reset term of
``u_port2``'s receive FIFO read hold). Coverage: lines 100% and branches 99.59%.

Own checks beside the run
-------------------------

From ``build/own-layout-checks.log`` of the same run; every figure equals that of the recorded
run at commit 49d7829:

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

The worst miss of the partition's view was traced on this build. The path from
``cfg_vl_size[38]`` to ``u_credit.fc_limit[43]`` passes one ``FAx1`` from ``CI`` through ``CON``
to ``SN``, with 35.57 ps in the ``CON``-to-``SN`` arc at SS. The layout's timing reads 199.94 ps
of slack, and 229.45 ps with that arc disabled, which is exactly the view's figure.

Routing check's raw reports
---------------------------

The raw reports of the tile's routing check in this run (ten windows of the router's checker,
187 markers, none kept by the check) hold no marker on M4 at a partition's south edge. They
hold markers at two places within 1 um of ``u_port2``'s west edge, each from one net alone: an
end-of-line keep-out and spacing marker on M6 at (201.707, 148.928), inside the outline, and one
on M5 at (199.920, 168.747), outside it. They were not traced further.

Later commits
-------------

The reset pulse pairs of the tile bench (commit cb61a81) and the FIFO testbench's 14-cycle bound
with late handshake bits (commits bdc7604 and aff8afe) came after commit d81110b and change
neither the RTL nor the layouts. At commit f050f73, ``signoff run --only
lock,design,bench,mutants,coverage`` passed all five checks at both levels: partition bench 16
of 16, mutants 30 of 30 and 18 of 20 of control (the same two survivors), lines 100%, branches
99.48%; tile bench 20 of 20, mutants 29 of 30 and 20 of 20 of control (line 86 caught by the
``reset_core`` run, line 99 of the register port left), lines 100%, branches 99.59%.

Recorded sign-off run at commit 6fc38ef
=======================================

``make signoff SIGNOFF_ARGS=--record`` ran as one command in a fresh clone at commit 6fc38ef,
from an empty build folder, from 19:03 to 23:41 (278 minutes): 17 minutes to build both levels
from synthesis to GDS, 58 for the partition's whole run and 204 for the tile's, with the own
checks beside them. Its final DEFs are byte for byte those of runs port 10 and tile 15, whose
tree is that of commit 491454f. Both levels gave ``SIGNOFF PASS``, every own check passed, and
the run wrote ``runs/signoff.csv``.

The tile's DRC deck ran on 250 of the die's 1,248 windows (the partition's on 36 of 153), as the
command draws them; 165,354 markers (partition: 29,137) lie in 13 rules that stock blocks break
too and are not judged.

Partition
---------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    6 of 6 items passed, 55 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  equiv        5 of 5 items passed, 490 s
    PASS  crossings    5 of 5 items passed, 585 s
    PASS  placement    4 of 4 items passed, 1287 s
    PASS  bench        16 of 16 items passed, 1322 s
    PASS  grid         7 of 7 items passed, 1341 s
    PASS  lvs          7 of 7 items passed, 1532 s
    PASS  power        4 of 4 items passed, 1578 s
    PASS  rtl          6 of 6 items passed, 1623 s
    PASS  parasitics   3 of 3 items passed, 1745 s
    PASS  electrical   13 of 13 items passed, 1746 s
    PASS  corners      11 of 11 items passed, 1748 s
    PASS  slack        30 of 30 items passed, 1748 s
    PASS  coverage     3 of 3 items passed, 1822 s
    PASS  routing      6 of 6 items passed, 2113 s
    PASS  ir           2 of 2 items passed, 2566 s
    PASS  gatesim      24 of 24 items passed, 2628 s
    PASS  drc          3 of 3 items passed, 2646 s
    PASS  mutants      2 of 2 items passed, 2823 s
    PASS  exceptions   3 of 3 items passed, 3398 s
    PASS  clocks       16 of 16 items passed, 3399 s
    PASS  constrained  19 of 19 items passed, 3399 s
    PASS  sdc          21 of 21 items passed, 3403 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS llr_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Tile
----

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 108 s
    PASS  structure    7 of 7 items passed, 120 s
    PASS  design       14 of 14 items passed, 125 s
    PASS  rtl          6 of 6 items passed, 319 s
    PASS  equiv        6 of 6 items passed, 321 s
    PASS  bench        20 of 20 items passed, 1036 s
    PASS  coverage     3 of 3 items passed, 1087 s
    PASS  gatesim      24 of 24 items passed, 1202 s
    PASS  crossings    7 of 7 items passed, 1321 s
    N/A   antenna      the kit has no antenna rules
    PASS  mutants      2 of 2 items passed, 1756 s
    PASS  placement    4 of 4 items passed, 3089 s
    PASS  power        8 of 8 items passed, 3339 s
    PASS  grid         7 of 7 items passed, 3800 s
    PASS  parasitics   3 of 3 items passed, 4619 s
    PASS  electrical   13 of 13 items passed, 4619 s
    PASS  slack        36 of 36 items passed, 4620 s
    PASS  corners      11 of 11 items passed, 4620 s
    PASS  drc          3 of 3 items passed, 5534 s
    PASS  ir           2 of 2 items passed, 6647 s
    PASS  macros       11 of 11 items passed, 6656 s
    PASS  lvs          7 of 7 items passed, 7187 s
    PASS  clocks       40 of 40 items passed, 8316 s
    PASS  exceptions   3 of 3 items passed, 8316 s
    PASS  constrained  19 of 19 items passed, 8318 s
    PASS  sdc          25 of 25 items passed, 8327 s
    PASS  routing      6 of 6 items passed, 12269 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS llr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks beside the run
-------------------------

From ``build/own-layout-checks.log`` of the same run:

=====================================  ========================================================
Check                                  Result
=====================================  ========================================================
floorplan targets, partition and tile  partition 14 of 14 on its placement (15 of 15 with the
                                       synthesized netlist), tile 14 of 14
flat timing, func at SS                setup +17.79 ps, hold +6.55 ps
flat timing, func at FF                setup +147.03 ps, hold +6.57 ps
flat timing, shift at SS and FF        setup +5,909.19 and +6,267.75 ps, hold +6.55 and +6.57 ps
clock figures, both levels             PASS at SS, TT and FF
SLVT share                             PASS at every level
four-state reset simulation            3 seeds, 406 samples of 58 control outputs, 0 unknown
scan shift                             9 of 9 and 44 of 44 chains of the final netlists
trunk                                  PASS at SS (window and spread 11.78 ps), spread 6.00 ps
                                       at TT and 4.20 ps at FF
clock gating checks                    PASS at SS and FF
partition edges (router's checker)     0 markers against a partition in 9 windows, 38 others
=====================================  ========================================================

The hand-off reports in ``views/reports/`` were written from this run's logs by ``make
handoff-reports``. The hand-off views themselves were not part of commit 6fc38ef; they were
written from copies of the same layouts (record "Hand-off views of runs port 10 and tile 15,
and their checks by use").

Runs
====

Each row is a layout run that decided something, and the record named in its last column gives
the paths, the diagnosis and the change that followed. Setup slack is at the slow corner (SS)
and hold slack at the fast corner (FF). Slacks, area and router markers are sign-off's figures
where sign-off ran on the run's final DEF, otherwise the flow's own on extracted wires. DRC
counts the router's markers, and the KLayout deck where the ``decks`` group ran.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 7 8 8 10 10 10 15

   * - run
     - stage reached
     - worst setup slack (ps)
     - TNS (ps)
     - worst hold slack (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
     - record
   * - port 1
     - routed, filled, GDS
     - +29.4
     - 0
     - +6.1
     - 0
     - 0 router, deck not run
     - 7,551.5
     - 62.5%
     - First route of the port partition
   * - port 2
     - routed, filled, GDS
     - +25.7
     - 0
     - +14.2
     - 0
     - 0 router, 0 deck
     - 7,680.8
     - 63.6%
     - Port buffers ahead of the clock tree
   * - tile 1
     - global route
     - -14.5
     - -22.1
     - -8.0
     - 1,237
     - not routed
     - 5,436.3
     - 58%
     - Crossbar congestion at the tile's global route
   * - tile 2
     - global route
     - -161 (placement, before repair)
     - n/a
     - n/a
     - 10,188
     - not routed
     - n/a
     - n/a
     - Crossbar congestion at the tile's global route (fenced crossbar registers)
   * - tile 3
     - routed, filled, GDS
     - +4.5
     - 0
     - +12.8
     - 0
     - 23 router, deck not run
     - 5,676.8
     - 58%
     - First route of the tile
   * - tile 4
     - routed, filled, GDS
     - +1.1
     - 0
     - +1.8
     - 0
     - 0 router, deck not run
     - 5,539.4
     - 58%
     - First route of the tile
   * - port 3
     - routed, filled, GDS, whole sign-off
     - +26.1
     - 0
     - +9.1
     - 0
     - 0 (sign-off drc passed)
     - 7,704.2
     - 63.3%
     - First whole sign-off of the port partition
   * - port 4
     - routed, filled, GDS, whole sign-off
     - +19.6
     - 0
     - +9.7
     - 0
     - 0 (sign-off drc passed)
     - 7,689.4
     - 63.2%
     - Second whole sign-off of the port partition
   * - port 5
     - placed, with scan
     - 0.0
     - 0
     - not timed
     - not routed
     - not routed
     - 8,293.3
     - 60.0%
     - Scan insertion
   * - tile 5
     - placed, with scan
     - 0.0
     - 0
     - not timed
     - not routed
     - not routed
     - 5,629.3
     - 10.1%
     - Scan insertion
   * - port 6
     - routed, filled, GDS, whole sign-off, with scan
     - +25.4
     - 0
     - +10.8
     - 0
     - 0 (sign-off drc passed)
     - 8,655.1
     - 63.0%
     - Whole sign-off of the partition with scan
   * - tile 6
     - routed, filled, GDS, whole sign-off, with scan
     - +7.9
     - 0
     - +7.6
     - 2 gcells one track over
     - 0 router; sign-off drc not finished when the session ended
     - 5,943.2
     - 10.4% of the free core
     - Tile route with scan on the routed partition
   * - port 7
     - routed, filled, GDS, whole sign-off, scan ports in the RTL
     - +27.1
     - 0
     - +12.5
     - 0
     - 0 (sign-off drc passed)
     - 8,751.3
     - 63.3%
     - Partition sign-off with the scan ports in the RTL
   * - tile 7
     - routed, filled, GDS, whole sign-off, scan ports in the RTL
     - -2.0 (5 endpoints)
     - -4.7
     - +12.6
     - 5 gcells one track over
     - 0 router, 0 deck (sign-off drc passed)
     - 5,678.9
     - 9.9% of the free core
     - Tile with the scan ports in the RTL, and its whole sign-off
   * - tile 7 ECO
     - ECO on the tile 7 route, filled, GDS; sign-off slack and electrical only
     - +1.8
     - 0
     - +12.6
     - (route of tile 7)
     - not run on the ECO layout
     - 5,678.9
     - 9.9% of the free core
     - Tile with the scan ports in the RTL, and its whole sign-off
   * - tile 8
     - routed, filled, GDS; whole sign-off stopped after drc (routing check in its second strip)
     - -22.7 (420 endpoints)
     - -3,288
     - (not read)
     - 5 gcells one track over
     - 0 router, 74 V4 and 15 V5 deck faults in sampled windows
     - 6,177.2
     - 10.8% of the free core
     - Partition pin stubs, the port budget reference and a clean build
   * - tile 9
     - routed, filled, GDS; whole sign-off running (routing check unfinished), slack from an ``--only`` run
     - +10.9
     - 0
     - +7.7
     - 5 gcells one track over
     - 0 router, 0 deck (sign-off drc passed)
     - 6,093.3
     - 10.6% of the free core
     - Partition pin stubs, the port budget reference and a clean build
   * - tile 9 (record)
     - rebuilt from a clean checkout by ``make signoff``, whole sign-off with ``--record``
     - +10.9
     - 0
     - +7.7
     - 5 gcells one track over
     - 0 router, 0 deck (sign-off drc passed); routing check: 4,488 end-of-line keep-out markers at the partitions' pins
     - 6,093.3
     - 10.6% of the free core
     - Pin covers in the abstract, the top row, and the record run of tile 9
   * - tile 10
     - routed, filled, GDS, on the abstract with pin covers; ``--only`` stopped before drc and routing ended
     - passed (36 of 36)
     - 0
     - passed
     - 3 gcells one track over
     - 0 router; 0 markers at the partitions in 4 strips of the routing check; IR failed (2.94% VSS)
     - not read
     - not read
     - Pin covers in the abstract, the top row, and the record run of tile 9
   * - tile 11
     - scratch build: tile 10 with the top row kept free; ``--only`` runs
     - +20.7
     - 0
     - +10.5
     - not read
     - 0 router; 0 markers at the partitions in 4 strips; electrical failed (port buffer of ``cfg_rst_n``)
     - not read
     - not read
     - Pin covers in the abstract, the top row, and the record run of tile 9
   * - tile 12
     - routed, filled, GDS, with the port buffers kept; ``--only`` runs
     - +3.5
     - 0
     - +8.0
     - 1 gcell one track over
     - 0 router; 84 markers in the routing check's first 5 strips, 1 against a partition; deck not run
     - 5,557.8
     - not read
     - Pin covers in the abstract, the top row, and the record run of tile 9
   * - port 8
     - routed, filled, GDS, views; sign-off ``--only`` slack, electrical, parasitics, corners
     - +20.7 (flow)
     - 0
     - +12.6 (flow)
     - 0
     - 0 router; deck not run
     - not read
     - not read
     - Budget latencies, partition constraints and the new abstract: runs port 8 to 10 and tile 13 to 15
   * - port 9
     - routed, filled, GDS, views; sign-off ``--only`` timing, placement, electrical
     - passed (30 of 30)
     - 0
     - passed
     - 0
     - 0 router; electrical failed (port buffer of ``cfg_store_rows[5]``)
     - not read
     - not read
     - Budget latencies, partition constraints and the new abstract: runs port 8 to 10 and tile 13 to 15
   * - port 10
     - routed, filled, GDS, views; whole sign-off, all but the record check passed; ``SIGNOFF PASS`` in the recorded run at commit 6fc38ef
     - +17.3
     - 0
     - +11.9
     - 0
     - 0 (sign-off drc passed)
     - 8,787.1
     - 64.0%
     - Budget latencies, partition constraints and the new abstract: runs port 8 to 10 and tile 13 to 15
   * - tile 13
     - on port 9; stopped at the ECO stage (``scan_out33``)
     - -33.2 at placement, +0.9 after route (flow)
     - -33.2
     - +9.0 (flow)
     - not read
     - 0 router
     - not read
     - not read
     - Budget latencies, partition constraints and the new abstract: runs port 8 to 10 and tile 13 to 15
   * - tile 15
     - on port 10 and the abstract with cut obstructions; routed, filled, GDS; ``SIGNOFF PASS`` in the recorded run at commit 6fc38ef
     - +18.9
     - 0
     - +9.3
     - 4 gcells one track over
     - 0 (sign-off routing and drc passed); edge check 0 markers against a partition
     - 5,656.8
     - 10.7% of the free core
     - Budget latencies, partition constraints and the new abstract: runs port 8 to 10 and tile 13 to 15
   * - port 11
     - routed, filled, GDS; outline derived from the repaired RTL, 83.43 x 166.86 um
     - +28.0 (flow)
     - 0
     - +11.9 (flow)
     - 0
     - 0 router; sign-off failed only its die-area goal
     - n/a
     - n/a
     - Layouts of the repaired RTL: runs port 11 and 12, tile 16 to 19
   * - tile 16 to 18
     - on port 11; routed, ECO, GDS
     - +22.6, stopped, +13.3 (ECO, flow)
     - 0
     - +10.1 to +9.6 (ECO, flow)
     - 0
     - 0 router
     - n/a
     - n/a
     - Layouts of the repaired RTL: runs port 11 and 12, tile 16 to 19
   * - port 12
     - routed, filled, GDS; the frozen outline 83.16 x 166.32 um; ``SIGNOFF PASS`` in the recorded run at commit bda5dec
     - +33.0 (flow)
     - 0
     - +10.9 (flow)
     - 0
     - 0 router
     - n/a
     - 60.6% placed
     - Layouts of the repaired RTL: runs port 11 and 12, tile 16 to 19
   * - tile 19
     - on port 12; routed, ECO, GDS; ``SIGNOFF PASS`` in the recorded run at commit bda5dec
     - +24.5 (ECO, flow)
     - 0
     - +10.5 (ECO, flow)
     - 0
     - 0 router
     - n/a
     - n/a
     - Layouts of the repaired RTL: runs port 11 and 12, tile 16 to 19
   * - port 13
     - routed, filled, GDS; the frozen outline; ``SIGNOFF PASS`` in the recorded runs at commits 49d7829 and d81110b (rebuilt)
     - +23.0
     - 0
     - +6.2
     - 0
     - 0 router
     - 8,934.4
     - 64.6%
     - Layouts of the episode and FIFO reset repair: runs port 13 and tile 20
   * - tile 20
     - on port 13; routed, ECO, GDS; ``SIGNOFF PASS`` in the recorded runs at commits 49d7829 and d81110b (rebuilt)
     - +13.9
     - 0
     - +10.7
     - 0
     - 0 router
     - 6,000.3 outside the macros
     - n/a
     - Layouts of the episode and FIFO reset repair: runs port 13 and tile 20

The runs port 1, port 2 and tile 1 to tile 4 were made on netlists synthesized
from RTL that was not yet committed (about 06:55, before commit 55ccfe7), with
the scripts of their records. Port 3 was made from commit 983bafa and port 4 from commit a3b60b9 (RTL of
571dc57). Port 5 and tile 5 were made from commit 0e4e2c4 with the scan flow
added, and their slacks are the placement's own, on estimated wires with ideal
clocks. Port 6 and tile 6 were made from commit ef9a624 (RTL of 8dd470a); the
whole runs' verdict lines are in "Whole sign-off of the partition with scan"
and "Whole sign-off of the tile with scan". Port 7 was made from commit ffdd0a7
and tile 7 from commit 49bd9a0 (RTL of b1203c7, which declares the scan ports);
their records are "Partition sign-off with the scan ports in the RTL" and
"Tile with the scan ports in the RTL, and its whole sign-off". Tile 8 was
made from commit eaa86a5 and tile 9 from commit e9d60f0, whose timing figures
come from the constraints of commit 1d78904 on the same layout; their record
is "Partition pin stubs, the port budget reference and a clean build". The record run of
tile 9 is the whole run of ``make signoff`` at commit 459ad50, on a build
from an empty folder that gave the same final DEF and netlist files as run
tile 9. Tile 10 was made from commit 44034bd, tile 11 in a scratch clone
from commit 44034bd with the top-row blockage of commit 9cabfd7 (the same
code, under an earlier wording of its comment), and tile 12 from commit
baa4686; their record is "Pin covers in the abstract, the top row, and the
record run of tile 9". Ports 8 to 10 and tiles 13 to 15 were built in one
working tree whose RTL was that of commit 491454f: port 8 with the scripts of
commit bf1975f, port 9 of commit 59adb94, port 10 of commit 2ace6e2, tile 13
of commit 59adb94 and tile 15 of commit 2ace6e2, which with the RTL is the tree of
commit 491454f (tile 14, stopped in its clock
stage for the new abstract, is not listed); their record is "Budget latencies, partition constraints and the new abstract: runs port 8 to 10 and tile 13 to 15".
Port 13 was made from commit 89e72e5, and tile 20 from commit 01b8323 on
port 13 (its first build, from commit 89e72e5, stopped in the ECO stage);
their slacks are sign-off's slack check on their final DEFs.

Synthesis runs are recorded in "Trial synthesis and table depth".

Bench and gate-level simulation faults are recorded in "Transmit stall in the error run" and
"Far-end CRC error in gate-level model cases", the first mutant runs in "First mutant runs", and
the reset series and timer cases in "Reset pulse series, timer changes and four survivors", and
the reset pulse pairs of the tile bench in "Reset pulse pairs in the tile bench", and the
lint and scan-output checks that a partition scan output without a driver needed in "Scan output
without a driver".
The partition edge check and the abstract's cut obstructions are recorded in "Partition edges:
the edge check, the marker at u_port1 and the cuts in the abstract". The hand-off views and
their checks are recorded in "Hand-off views of runs port 10 and tile 15, and their checks by
use", and the recorded runs of both levels in "Recorded sign-off run at commit 6fc38ef" and
"Recorded sign-off run at commit bda5dec".

RTL freeze and later changes
----------------------------

RTL freeze is declared at RTL commit 8dd470a: the design file lists and the
partition's file list are unchanged since, and a later RTL change needs a
reason from a report, a review or a failing test. Coverage is in CI from this
freeze on. Three changes followed. At commit b1203c7 the scan ports are declared
in the RTL of both levels (outputs held low until the chains are stitched),
because the tile's sign-off (run tile 6) found the partition's LEF pins missing
from its RTL model, partition inputs that only the layout connected, and a
final tile netlist that the gate simulation could not build; in the same
commit the store's write-buffer assertion starts at the first reset, since it
fired in gate simulation before reset. No functional logic changed. At commit
491454f, with failing bench runs for its reason, a reset release holds the
clock-crossing FIFO's hand-over low for two cycles, so that a series of reset
pulses acts as one reset, and each of the three timers expires once its count
reaches the programmed period, so that a period lowered below the count
applies at once. At commit 2b9d7ba six faults seen at the ports were
repaired, each with a bench case that failed before (record "Layouts of the
repaired RTL: runs port 11 and 12, tile 16 to 19").

The partition outline is 83.16 by 166.32 um (13,831 um2), computed at 58%
utilization and a height of twice the width from the synthesized cell area
with each flop counted at the size of its scan flop (8,001.0 um2 against
7,063.8 um2 before scan). The tile outline follows from its floorplan
(``flow/tile/floorplan.tcl``): 389.88 by 317.52 um (123,795 um2). Runs port 1
to port 4 and tile 1 to tile 4 used smaller outlines from the area before
scan.

Recorded sign-off runs
----------------------

``make signoff SIGNOFF_ARGS=--record`` has been run end to end as one command
in a fresh clone from an empty build folder four times:

- at commit 459ad50 (layouts of runs port 7 and tile 9), in 307 minutes: 13.5
  to build both levels to GDS, 55 for the partition's whole run and 239 for
  the tile's. The partition was ``SIGNOFF PASS`` and the tile ``SIGNOFF
  OPEN`` on its routing check, with 4,488 end-of-line keep-out markers at the
  partitions' pins;
- at commit 6fc38ef (a clean rebuild equal, byte for byte in its final DEFs,
  to runs port 10 and tile 15), in 278 minutes: 17 to build both levels, 58
  for the partition's whole run and 204 for the tile's. Both levels were
  ``SIGNOFF PASS`` and every own check passed (record "Recorded sign-off run
  at commit 6fc38ef");
- at commit bda5dec (the repaired RTL; a clean rebuild equal to runs port 12
  and tile 19, byte for byte but for the date fields of the tile's GDS), in
  327 minutes: about 25 to build both levels, 72 for the partition's
  whole run and 232 for the tile's. Both levels were ``SIGNOFF
  PASS``; every own check passed but the partition's Liberty view, so the
  target exited 1 (record "Recorded sign-off run at commit bda5dec");
- at commit d81110b (the RTL and scripts of commit 49d7829; a rebuild of
  runs port 13 and tile 20 on a build machine new to the project, whose
  small hand-off views are byte for byte the committed ones), in 188
  minutes: 12 to build both levels, 46 for the partition's whole run and
  130 for the tile's. Both levels were ``SIGNOFF PASS``; every own check
  passed but the partition's Liberty view, so the target exited 2 (record
  "Recorded sign-off run at commit d81110b").

``make signoff SIGNOFF_ARGS=--record`` also ran at commit 49d7829 (runs port 13 and tile 20) as
one command in a fresh clone, in 294 minutes: 77 for the partition's whole run and 217 for the
tile's. Its build folder was a copy of the one that had built those layouts from the same
sources, so it is not a build from an empty folder. Both levels were ``SIGNOFF PASS``; every own
check passed but the partition's Liberty view (record "Recorded sign-off run at commit
49d7829").

CI (``.ci/run`` in a fresh clone with an empty home folder) passed 9 of 9
steps in 39 minutes at commit d7f594c, again at commit 4893f07 and in 38
minutes at commit 1d78904, 10 of 10 steps (with ``make bench-status``) in
about 37 minutes at commit 52dbcdc, and 9 of 10 at commit 429c877, where the
floorplan target check failed on the frozen-outline form of the partition's
floorplan script; with the script as before (commit 83ba381) that check
passed. It passed 11 of 11 steps in 41 minutes at commit d81110b and in 38
minutes at commit dddd5b4, and 13 of 13 (with ``make lint`` and ``make
bench-reset-x``) in 41 minutes at commit ef0c9ec.

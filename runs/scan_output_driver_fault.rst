Scan output without a driver
============================

The fault
---------

The partition's RTL holds its nine scan outputs low until the chains are
stitched to them after placement (``rtl/llr_port.sv``, the assignments at the
end of the module). With the line ``assign scan_out3 = 1'b0;`` removed, the
partition's ``scan_out3`` has no driver. In the tile it is chain 3 of each
partition copy, so the tile pins ``scan_out3``, ``scan_out12``, ``scan_out21``
and ``scan_out30`` (``u_port0`` to ``u_port3``) carry it.

The fault was applied to a scratch clone of commit 6421fb9 that also held the
testbench and make targets of this record, with its own build folder.

What each level shows of it
---------------------------

- Sign-off's bench runs in Verilator, in two states. A variable with no
  driver starts at 0 there, the same value that the RTL holds. A small
  trial in Verilator 5.046 (one module with an undriven output, outside the
  project) read 0 without run-time options and 1 with
  ``+verilator+rand+reset+1``. The bench can't require the scan outputs low
  either: at the gate level sign-off also runs it on the final netlist,
  where the stitched chains drive them with data.
- Synthesis warns that ``scan_out3`` is read without a driver and ties it low
  with a tie cell, as it does for the held outputs. Both synthesized
  netlists of the faulty RTL are byte for byte those of the unchanged RTL,
  so the equivalence proof (which compares the functional ports only), the
  gate-level runs, the layouts and the four-state reset simulation of the
  netlists cannot show the fault.
- In a four-state simulation of the RTL the undriven output reads X at the
  four tile pins.

The tests added
---------------

- ``make lint`` reads the RTL of each level under the rules for hand-written
  chip RTL and fails on an undriven or multiply driven signal, a loop or a
  latch. It passes on the unchanged RTL of both levels.
- ``tb/llr_tile_reset_x_tb.sv`` also requires each of the 44 scan outputs to be
  0 at every sample, in reset and after the release (``NOT LOW`` lines).
  ``make bench-reset-x`` runs it on the tile's RTL in four states, seeds 1 to
  3, where a lost driver reads X; ``make check-reset-x`` runs it on the
  synthesized netlists, which still hold the outputs low by tie cells. A
  stitched netlist drives the scan outputs from its chains and is not run.

Both new targets are steps of ``make check``, and so of CI.

Runs
----

Seed 1, on the unchanged and on the faulty RTL, in the scratch clone (the
unchanged figures also in the working copy, with seeds 2 and 3):

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - check
     - unchanged RTL
     - ``scan_out3`` assignment removed
   * - ``make lint``, ``llr_port``
     - pass
     - fail: 1 problem, ``llr_port.scan_out3`` used but without a driver
   * - the same lint, ``llr_tile``
     - pass
     - fail: 4 problems, ``u_port0.scan_out3`` to ``u_port3.scan_out3``
   * - ``make bench-reset-x``
     - pass: 406 samples of 58 control outputs and 44 scan outputs, 0
       misses (seeds 1 to 3)
     - fail: 1,624 misses, ``scan_out3``, ``scan_out12``, ``scan_out21`` and
       ``scan_out30`` at X in each of the 406 samples, from 50 ns in reset
       and on after the release
   * - ``make check-reset-x`` (synthesized netlists)
     - pass, 0 misses (seeds 1 to 3)
     - pass, 0 misses: the netlists are the unchanged ones
   * - sign-off ``design`` and ``bench`` of ``llr_tile``
     - passed in CI at commit dddd5b4
     - pass: ``signoff run signoff/llr_tile.toml --only design,bench`` in
       the scratch clone, 14 of 14 design items and 20 of 20 bench items
       passed (599 s)

First lines of the faulty RTL run (seed 1)::

   NOT LOW   scan_out3 x in reset, at 50.000 ns
   NOT LOW   scan_out12 x in reset, at 50.000 ns
   NOT LOW   scan_out21 x in reset, at 50.000 ns
   NOT LOW   scan_out30 x in reset, at 50.000 ns
   ...
   406 samples of 58 control outputs and 44 scan outputs, 1624 misses
   FAIL: control outputs unknown or scan outputs not low around reset

No RTL was changed for these tests.

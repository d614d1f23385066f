Whole sign-off of the partition with scan
=========================================

Run port 6 is the partition with full scan (nine chains), an outline counted
with the scan flops (83.16 x 166.32 um), routed, filled and streamed from
commit ef9a624, whose RTL is that of 8dd470a. ``signoff run
signoff/llr_port.toml`` ran whole on it in 76 minutes at ``-j 4``.

=========================  ============================
figure                     value
=========================  ============================
setup slack SS / TT / FF   +25.4 / +88.9 / +117.3 ps
hold slack FF / TT / SS    +10.8 / +17.5 / +20.8 ps
shift setup slack SS       +6.0 ns
clock skew                 9.3 ps
clock latency              165 ps behind the pin
port register skew         5.7 ps
static IR drop             0.18% (1.24 mV)
power, workload            28.3 mW
synthesized cells          44,251
placed cells               51,514
cell area, utilization     8,655.1 um2, 63.0%
mutants                    90% of all, 80% of control
coverage                   100% of lines, 99.5% of branches
=========================  ============================

Every check passed on its own items. The verdict lines, as printed::

    PASS  crossings    5 of 5 items passed, 448 s
    PASS  lvs          7 of 7 items passed, 565 s
    PASS  equiv        5 of 5 items passed, 827 s
    PASS  rtl          6 of 6 items passed, 1614 s
    PASS  slack        30 of 30 items passed, 1627 s
    PASS  ir           2 of 2 items passed, 1988 s
    PASS  routing      6 of 6 items passed, 2624 s
    PASS  bench        16 of 16 items passed, 2873 s
    PASS  drc          3 of 3 items passed, 3987 s
    FAIL  gatesim      24 of 25 items passed, 4254 s
            fail pending/*: nothing fails under the pending row llr_port:gatesim: remove the row
    PASS  mutants      2 of 2 items passed, 4577 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL llr_port (not signed off): 25 passed; failed: gatesim; open: record

Gate simulation passed every run on the synthesized and the final netlist;
the check failed only because the pending list still held the row written
before the testbench fault behind it was found. The row is gone. The run was
made without ``--record``, so ``record`` stays open until a whole run with
``--record`` writes the partition's row in ``runs/signoff.csv``.

Two more whole runs followed on the same layout. The second, with
``--record``, wrote the partition's figures to ``runs/signoff.csv`` and failed
only on the ``record`` row of the pending list, written before it. With that
row gone, the third passed::

    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS llr_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures equal those of the first run above.

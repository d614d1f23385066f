Reset pulse pairs in the tile bench
===================================

A series of reset pulses at one pin must act as a single reset, and both
sides of each clock-crossing FIFO must end their reset hand-over within 14
``pcs_clkN`` cycles of the last release (*Mariazell-LLR ports and
registers*, section Clocks, resets and test). The series of the
``reset_core`` and ``reset_pcs`` runs have high times of 1, 2, 3 and 5
cycles, each at one phase of the clocks. Two survivors of sign-off's draw in
``llr_port_cdc_fifo.sv`` let a released hold rise again at once under a new
reset: line 70 on the write side, drawn in ``u_port0``'s receive FIFO at the
partition level, and line 86 on the read side, drawn in ``u_port2``'s
receive FIFO at the tile level. Only a second pulse on the edge right after
the release can show them, and only at some phases, so sweeps of pulse pairs
went into the two runs. The bench keeps its twelve runs, and the RTL was not
changed.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run
     - case
     - check
   * - ``reset_core``
     - after the nine quiet core series, 32 pairs at ``core_rst_n`` with
       every enable bit at 0: "20 low, 1 high, 4 low" at each twelfth of
       the ``pcs_clk0`` period, then "4 low, N high, 4 low" for N = 1 to 20
       with the phase moved on by five twelfths at each step
     - GATE_STATUS [4:0] is 0 at the first read after the release, which
       the register block answers no sooner than 28 core cycles after it
   * - ``reset_pcs``
     - after the nine series with every port gated off, the same 32 pairs
       at all four ``pcsN_rst_n`` at once, each pin on its own clock
     - GATE_STATUS [4:0] is 0 at a read started 13 ns after the last
       release, whose sample lies past 14 ``pcs_clk`` cycles

Before each pair the bench waits for a falling ``core_clk`` edge that lies
in the wanted twelfth (0.10 ns) of the ``pcs_clk0`` period after its rise,
and the pair starts at the next falling edge of its pin's clock. The clocks of
ports 1 to 3 lag ``pcs_clk0`` by 0.29, 0.58 and 0.87 ns, so each pair meets
four phases. A failed pair is printed and is followed by one PCS reset at
every port, which ends a hung hand-over, and the sweep fails once at its
end with the count and the first failed pair. The bring-up and traffic that
already follow each sweep check that the ports work afterwards.

Results on the RTL at the head
------------------------------

``signoff run signoff/llr_tile.toml -j 4 --only lock,design,bench`` on the
testbench of commit cb61a81 (first written on a side branch, then applied
unchanged) passed lock, design and bench ("bench 20 of 20 items passed,
547 s", most of it the build) and ended ``SIGNOFF PARTIAL``, as it does when
checks are left out. Times are from the run logs, with end times rounded to
1 us by Verilator:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - simulated time
     - wall time
   * - ``workload``
     - BENCH PASS
     - 19 us
     - 0.89 s
   * - ``replay_nak``
     - BENCH PASS
     - 62 us
     - 2.20 s
   * - ``errors``
     - BENCH PASS
     - 27 us
     - 0.52 s
   * - ``credit``
     - BENCH PASS
     - 42 us
     - 1.04 s
   * - ``reset_core``
     - BENCH PASS
     - 40 us
     - 0.90 s
   * - ``reset_pcs``
     - BENCH PASS
     - 44 us
     - 1.30 s
   * - ``reset_cfg``
     - BENCH PASS
     - 45 us
     - 1.09 s
   * - ``link_down``
     - BENCH PASS
     - 57 us
     - 1.13 s
   * - ``registers``
     - BENCH PASS
     - 132 us
     - 2.80 s
   * - ``gating_link``
     - BENCH PASS
     - 39 us
     - 1.26 s
   * - ``gating_software``
     - BENCH PASS
     - 51 us
     - 1.02 s
   * - ``model_cases``
     - BENCH PASS
     - 43 us
     - 0.99 s

The twelve runs took 15.1 s together. The same bench, built in a scratch
folder with Verilator 5.046 (``--timing``, ``--timescale 1ns/1ps``,
``--x-initial unique``, ``-O1``), passed all twelve runs with
``+verilator+seed+1``, and both extended runs also passed with seeds 2 to 4
from random starts and with seed 1 from all ones. The mutants below were
built and run the same way, with ``+period_ns=0.941``.

Cost
----

Before is the bench at commit d81110b and after the one of commit cb61a81,
each built in the scratch folder and run 24 times in turn with the other.

.. list-table::
   :header-rows: 1

   * - run
     - simulated time, before and after
     - of which the pairs
     - wall time, fastest run, before and after
   * - ``reset_core``
     - 35 us, 40 us
     - 4.40 us (about 13%)
     - 0.63 s, 0.67 s
   * - ``reset_pcs``
     - 39 us, 44 us
     - 4.75 us (about 12%)
     - 0.91 s, 0.92 s

The medians of the same 24 runs were 1.12 s and 0.99 s for ``reset_core``
and 1.27 s and 1.38 s for ``reset_pcs``, which is within the spread of the
machine. A pair costs about 140 ns, most of it the register read.

Mutants by hand
---------------

Each mutant was made in a scratch copy of the RTL, as a renamed copy of the
FIFO module instantiated only as ``u_rx_fifo`` of one renamed copy of
``llr_port``, which the tile instantiates at one port alone. Each copy was
built and run as above.

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - mutant
     - instance
     - ``reset_core``
     - ``reset_pcs``
   * - line 86, ``write_ack_in_read`` held at 0 in the read hold's reset
       term
     - ``u_port2.u_rx_fifo`` (tile draw)
     - BENCH FAIL, 3 checks, first "core reset pairs: gates left on after 4
       of 32 pairs, first 20 low, 1 high, 4 low, pcs_clk0 rise 0.210 ns
       before the start: GATE_STATUS 0xf0f14"
     - BENCH PASS
   * - line 86, as above
     - ``u_port0.u_rx_fifo``
     - BENCH FAIL, 2 checks, first "core reset series 20 low, 1 high, 4 low:
       GATE_STATUS 0xf0f11 100 ns after the last release", then the pairs
       at 3 of 32
     - BENCH PASS
   * - line 70, ``~read_ack_in_write`` inverted in the write hold's reset
       term
     - ``u_port0.u_rx_fifo`` (partition draw)
     - BENCH PASS
     - BENCH PASS
   * - line 70, as above
     - ``u_port2.u_rx_fifo``
     - BENCH PASS
     - BENCH PASS

At ``u_port2`` the pairs that hung were "20 low, 1 high, 4 low" with
``pcs_clk0`` rising 0.210 and 0.328 ns before the start, "4 low, 7 high, 4
low" at 1.141 ns and "4 low, 8 high, 4 low" at 0.427 ns. At ``u_port0`` they
were the first kind at 0.780, 0.855 and 0.973 ns. The failure of the
traffic series that follows in the ``u_port2`` run comes from the same
fault.

Line 70 is not caught in the receive FIFO, where its hold is the write
side's and runs on ``pcs_clk``. The read side samples it on ``core_clk``
every 0.941 ns, so it never misses the single low cycle of 1.205 ns, and the
port's gate is then forced on, because the second pulse reaches the force
counter through two ``core_clk`` flops before it reaches the write side
through two ``pcs_clk`` flops. In the runs of the scratch model below, the
hand-over then ended at most about one ``pcs_clk`` cycle later than with the
unchanged FIFO, well within the 14 cycles. The same change in ``make
bench-fifo`` (built in Verilator from a scratch copy) hung in none of the
2,420 pairs of the receive arrangement and in 30 of those of the transmit arrangement,
where the write side is on ``core_clk``, so the figure of 30 belongs to the
transmit FIFO and not to the instance of the draw. Line 86 hung in 39 pairs
of the receive arrangement's read-side resets.

A scratch model of the tile's reset path (the reset synchronizers, clock
control and gates and both FIFOs of every port, from the RTL files) gave the
same picture. Pairs with a first pulse of 4 to 20 cycles, spacings of 1 to
20 and 24 phases (3,840 at each kind of pin) hung 49 times with line 86 at
``u_port2`` and 45 times at ``u_port0``, all at ``core_rst_n``, and never
with line 70 at either port. With line 70 the longest hand-over after a PCS
pair was 9.61 ``pcs_clk`` cycles at ``u_port0`` and 9.62 at ``u_port2``,
against 8.60 for the unchanged FIFO. In
12,000 random series of 2 to 4 pulses at ``pcs0_rst_n``, two thirds of them
with a core series at the same time, line 70 at ``u_port0`` never hung and
its longest hand-over was 9.77 cycles, as for the unchanged FIFO. With a
20-cycle first pulse, line 86 hung only at a spacing of 1 and at about 5 of
the 24 phases, and with a 4-cycle first pulse only at spacings of 7 and 8.
The model is not part of the repository.

Misses and weaknesses
---------------------

- Line 70 in the receive FIFO survives the extended runs and is not proved
  equivalent. No check that keeps to the specification's 14-cycle bound can
  see a hand-over that ends one ``pcs_clk`` cycle later.
- A pair is judged by one register read. By the cycles of the register
  port and block, its sample lies about 30 to 39 ns after a core pair's
  release and 32 to 43 ns after a PCS pair's, against 16.9 ns for 14
  ``pcs_clk`` cycles. A hand-over that ends between the bound and the
  sample passes, so the sweeps catch a hung hand-over and not a slow one.
  No pin shows ``fifo_busy`` more closely.
- The spacing sweep meets each spacing at one phase only. It caught line 86
  at ``u_port2`` at spacings 7 and 8, but it did not meet the phases at
  which ``u_port0`` hangs after a 4-cycle first pulse, where only the phase
  sweep caught it. The phase sweep puts 2 or 3 of its steps into the
  window of each port (0.26 ns wide).
- The PCS pairs catch neither mutant. In this clock ratio no hold on
  ``pcs_clk`` can be missed by the ``core_clk`` side, and the pairs stand for
  the rule at the PCS pins.
- All runs used ``+period_ns=0.941``. The phase steps assume that a core
  cycle moves the phase against ``pcs_clk0``. A search that finds no edge in
  the wanted bin within 200 cycles fails the run (commit dddd5b4).
- The mutant verdicts above are by hand. Sign-off's mutant and coverage
  checks ran on this bench later, at commit f050f73, with ``signoff run
  --only lock,design,bench,mutants,coverage`` at both levels: the tile's
  draw then caught line 86 in the ``reset_core`` run (20 of 20 of control),
  and the partition's draw left line 70 and the status counters' bit 26
  (record "Recorded sign-off run at commit d81110b", section Later commits).
  Sign-off's gate-level check has not run on this bench.

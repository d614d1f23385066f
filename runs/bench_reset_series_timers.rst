Reset pulse series, timer changes and four survivors
====================================================

*Mariazell-LLR ports and registers* now says that a series of reset pulses at
one pin acts as a single reset ending at the last release (section Clocks,
resets and test), and that a change of TIMERS or PERIODS applies to the count
in progress (section Top registers). Directed cases for both went into the
existing bench runs, because the bench already has the twelve runs that
sign-off allows, together with cases aimed at the four survivors of the last
draw. The RTL was not changed. Two runs fail on it and stay in as listed
misses (``signoff/pending``) until the RTL meets the two rules.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - case
     - checks
   * - ``reset_core``
     - nine ``core_rst_n`` series with no traffic (one pulse alone, high
       times of 5, 3, 2 and 1 cycles after a 20-cycle pulse and of 1 and 2
       after a 4-cycle one, two mixed series), then one mixed series in
       traffic
     - ID read right after the release, GATE_STATUS [4:0] is 0 100 ns
       after it, reset values of the port registers after the series in
       traffic, INIT hold-off, then traffic without a lost or repeated packet
   * - ``reset_pcs``
     - two mixed series at all four ``pcsN_rst_n`` at once in traffic, then
       the nine series with every port gated off
     - INIT as each port's first word, ACTIVE again, no CRC error at the far
       end, GATE_STATUS [4:0] is 0 100 ns after the release, then traffic
       without a lost or repeated packet
   * - ``reset_cfg``
     - the nine series at ``cfg_rst_n`` between accesses, then four cutting
       an access
     - an ID read sampled in the first cycle after the release, TIMERS kept,
       links ACTIVE, gates on
   * - ``registers``
     - FC period (port 1), NAK timeout (port 2) and replay timeout (port 3),
       each at 40 units, lowered to 24 and raised to 64 at 150 ns into the
       count, then lowered to 2 at 500 ns into it
     - next word within 40 ns of the period programmed at that moment, and
       within 40 ns of the write's acknowledge for the period below the count
   * - ``gating_software``
     - the clearing write of each port, the four side by side, with the
       port's link drop placed 8 to 0 core cycles before the first core edge
       that samples the request level
     - CRC_ERRORS cleared exactly when the write returns no ``reg_error``
   * - ``make bench-status``
     - all thirteen status counters preset just below bit 26 by a force in
       their own testbench, 24 events, read back over the CSR bus
     - each reads the preset plus its events, and a clearing write clears it

Results on the RTL at the head
------------------------------

``signoff run signoff/llr_tile.toml --only lock,design,bench`` and the same
through ``signoff/llr_port.toml``:

.. list-table::
   :header-rows: 1

   * - run
     - tile
     - partition
     - simulated time
   * - ``reset_core``
     - BENCH FAIL, 4 checks
     - BENCH FAIL, 4 checks
     - 36 us
   * - ``registers``
     - BENCH FAIL, 3 checks
     - BENCH FAIL, 3 checks
     - 66 us
   * - ``reset_pcs``, ``reset_cfg``, ``gating_software``
     - pass
     - pass
     - 30, 16, 40 us
   * - the other seven runs
     - pass
     - pass
     -

Lines from the tile-level logs::

   19500.0 ns CHECK FAILED: core reset series 20 low, 1 high, 4 low: GATE_STATUS 0xf0f14 100 ns after the last release
   20420.0 ns CHECK FAILED: core reset series 20 low, 1 high, 4 low, 3 high, 6 low, 2 high, 4 low: GATE_STATUS 0xf0f14 100 ns after the last release
   24820.0 ns CHECK FAILED: core reset series 20 low, 1 high, 4 low, 3 high, 6 low, 2 high, 4 low in traffic: GATE_STATUS 0xf0f18 100 ns after the last release
   29644.6 ns CHECK FAILED: port 3 sent its first INIT 1684.6 ns after its enable, hold-off 2048 cycles

   port 1 FC timer set to 24 units 150 ns into the count: next word after 362.7 ns, expected 361.3 ns
   port 1 FC timer set to 64 units 150 ns into the count: next word after 964.0 ns, expected 963.6 ns
   50500.0 ns CHECK FAILED: port 1 FC timer set to 2 units 500 ns into the count: no word within 254 ns of the write
   53670.0 ns CHECK FAILED: port 2 NAK timer set to 2 units 500 ns into the count: no word within 256 ns of the write
   57710.0 ns CHECK FAILED: port 3 replay timer set to 2 units 500 ns into the count: no word within 255 ns of the write

The core series fail wherever a high time of one cycle follows a pulse long
enough for the reset hand-over of a FIFO to finish. By reading
``llr_port_cdc_fifo.sv``, the core side then releases its hold for one core
cycle (0.94 ns), which the PCS side, sampling at 1.205 ns, does not always
see. The PCS side keeps its acknowledge high, and the core side, back in
hold, waits for that acknowledge to fall, so ``fifo_busy`` stays 1 and forces
the gate on. Which ports hang depends on the phase of their PCS clock: the
series "4 low, 1 high, 4 low" passed in this run. The late INIT is the same
fault, since the hanging gate lets the hold-off count run before the port
is enabled. The bench ends each failed series with one PCS reset at every
port, which clears the hand-over, so that each series is judged on its own.

The three timers behave alike. Each compares its count for equality with the
period, so a count that has passed a newly written, lower period runs on to
2\ :sup:`16` and wraps. In a scratch copy of the bench that waited 80 us for
the word, the next FC, NAK and replayed word left 61.26, 61.26 and 61.28 us
after the write. Periods lowered above the count and raised ones were timed
correctly by all three.

A scratch copy of the RTL with ``>=`` in the three compares and each hold
level held low for two cycles of its own clock toward the other side passed
all twelve runs, in the simulator and in sign-off's mutant check with no
mutant on, so the new cases do not fail a design that keeps the two rules.
That copy is not part of the repository.

Survivors
---------

Each mutant was made by hand in a scratch copy of the RTL and run in the
simulator, and the bit-26 bench also in Verilator:

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - mutant and change by hand
     - run
     - RTL as it is
     - with the mutant
   * - ``llr_port_status.sv`` line 79, bit 26 of counter 6 (DUPLICATES) held
       at 0
     - ``make bench-status``
     - BENCH PASS
     - BENCH FAIL, "counter at 0x028 reads 0x00000011, expected 0x04000011"
   * - ``llr_tile_register_block.sv`` line 140, ``csr_stage[0]`` taken as 0
       in ``port_access_busy`` of every port
     - ``gating_software``
     - BENCH PASS, ``reg_error`` at offsets -8 to -5 and data from -4 on, at
       every port
     - BENCH FAIL, 8 checks, at offsets -4 and -3 of every port, "port 0
       CRC_ERRORS went from 1 to 0 across a clearing write that returned
       reg_error 1"
   * - ``llr_port_cdc_fifo.sv`` line 87, ``!write_ack_in_read`` inverted, in
       the transmit FIFO of every port
     - ``reset_pcs``, ``reset_core``
     - pass, and 4 failed checks
     - pass, and the same 4 failed checks
   * - ``llr_port_cdc_fifo.sv`` line 126, ``write_binary`` of the receive
       FIFO not cleared by ``write_rst_n``
     - ``reset_pcs``, ``reset_core``
     - pass, and 4 failed checks
     - pass, and the same 4 failed checks

The aligned sweep is deterministic because the link drop is counted in core
cycles from the core edge after E1, and a quiet port drains in a fixed number
of cycles. One offset places the port's idle in the cycle after the write's
decode, which is why the earlier sweep in 0.15 ns steps caught the mutant
only by the phase of the clocks. Sign-off's draw changes the term for one
port only, because its netlist has the loop over the ports unrolled, and in
this draw it is the busy term of port 2. A first version of the sweep
covered port 0 alone, and sign-off's mutant run left the mutant surviving.
With the sweep at every port, ``signoff run signoff/llr_tile.toml --only
mutants`` in a scratch copy of the repository with the scratch RTL above
caught it in ``gating_software``:

.. list-table::
   :header-rows: 1

   * - scratch mutant run
     - all modules
     - control logic
     - survivors
   * - tile
     - 29 of 30 (1 set aside)
     - 19 of 20
     - FIFO lines 87 and 126 (93 and 132 in the scratch RTL)
   * - partition
     - 30 of 30 (2 proved equivalent)
     - 19 of 20
     - bit 26 of DUPLICATES

The two FIFO mutants were not caught. A copy with a print at the mutated
condition showed it taking effect 7 times in ``reset_pcs``: each time the
PCS side left its hold one PCS cycle later, on a fresh acknowledge, so the
hand-over ended one PCS cycle later on both sides, which no rule bounds that
closely. A stale acknowledge could release that side early only if the core
side took longer than a 4-cycle PCS reset to drop it, which the clock ratio
does not allow. For line 126 the pointer differed 31 times in
``reset_pcs``, each time only in the first reset cycle, while the hold
already masks it and clears it one cycle later. Neither mutant was proved
equivalent.

Open points
-----------

- Sign-off's design check rejects any reference inside the design from the
  tile bench (a trial with the force there gave "fail bench/inside: 2 places
  where the bench reaches inside the design"), and its mutated netlist is
  flat with generated names. The bit-26 case therefore runs only in ``make
  bench-status`` and in CI, and sign-off's mutant run cannot count it.
- While ``reset_core`` and ``registers`` fail, sign-off's coverage and mutant
  checks stop with "with no mutant on, run test=reset_core of llr_tile_tb does
  not pass". The mutant figures above come from the scratch RTL, and the
  gate simulation was not run.
- The twelve runs took 16.8 to 19.5 s of CPU in three runs of the tile's
  bench check on a shared machine. Run one
  after another against the sign-off build of commit 1e369fd on the same
  machine, they took 16.3 s against 14.4 s. A wait on an edge of
  ``pcs_clk[p]`` with a variable index had first made every run about 60%
  slower in the sign-off build, since such a trigger is evaluated in every
  time step; the new tasks wait on constant indices, and the nine such waits
  in the older tasks were left as they were.
- The timer cases bound the word after a period below the count at 40 ns
  from the acknowledge. The specification gives no figure for the wait of a
  due control word in traffic, so the FC case runs with no new packets on
  its port, where the FC word leaves about 20 ns before the acknowledge.

After the RTL change
--------------------

Commit 491454f changed the RTL for the two failing runs: a released hold
stays low for a second cycle even under a new reset, and each timer compares
its count for at least the period. Sign-off ``--only
lock,design,bench,coverage,mutants`` on that RTL:

=========  ===========  ==================  ==========  ============
level      bench runs   mutants, control    lines       branches
=========  ===========  ==================  ==========  ============
llr_tile   12 of 12     30/30, 19/20        1123/1123   467/469
llr_port   12 of 12     30/30, 18/20        852/852     372/374
=========  ===========  ==================  ==========  ============

Both runs ended ``SIGNOFF FAIL`` only on the pending rows of
``reset_core`` and ``registers``, under which nothing failed any more; the
rows left ``signoff/pending`` in the same commit. The survivors:

- tile: ``llr_port_cdc_fifo.sv`` line 123, ``write_rst_n`` stuck at 1 in the
  receive FIFO's write pointer (line 126 before the change, as above);
- partition: line 66, the new hold term's ``~read_ack_in_write`` inverted on
  the receive FIFO's write side (PCS clock). It brings back the old hold on a
  new reset, which harms only where the far side can miss a one-cycle low;
  the core side samples a ``pcs_clk`` cycle (1.20 ns) every 0.94 ns, and
  every PCS series of the bench passed with it. It was not proved
  equivalent;
- partition: ``llr_port_status.sv`` line 79, bit 26 of a counter, which
  ``make bench-status`` catches outside sign-off.

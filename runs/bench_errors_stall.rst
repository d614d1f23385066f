Transmit stall in the error run
===============================

The bench run ``test=errors`` failed at both levels (``signoff run
signoff/llr_tile.toml --only design,bench`` and the same through
``signoff/llr_port.toml``). Port 2 took no packet from ``xbar2_tx`` from
11.34 us to 25.74 us, the check that every port corrupts one packet each way
timed out, and the drain then found one entry left in the table of port 2.

Cause
-----

The first word waiting at ``xbar2_tx`` was a 4-block packet on VL 6, and the
credit check failed on it with 2 blocks left (FCTBS 126, FCCL_tx 128). The
credit limit of 128 blocks was the far end's first advertisement after INIT.
No FC word was applied on port 2 from 2.7 us to 25.7 us, and only five were
applied on all four ports from 3 us to 25 us. Port 2 saw 16 FC words before
25.7 us. At each one a NAK was
outstanding and ``expected`` was 15 to 63 packets behind the word's sequence
number, so the receive check ignored it, as the specification requires.

The receive side stayed behind because of the switch-core model. The run
lets the sink hold ``xbar2_rx_ready`` at 0 for 20 to 39 cycles in 0.5% of the
cycles (one such stall about every 240 ns), added to the run at commit
8dd470a. Each one overflows the receive FIFO and costs a go-back-N round trip
of more than 600 ns, so the receive direction was never back in order when an
FC word arrived. These stalls went on after the line faults stopped, for the
whole run. The other three ports passed only because none of their VLs used
up its 128 blocks before the burst ended.

The packet that was replayed every 800 ns afterwards is a result of the first
failure and not a second fault. When the 8 us wait timed out, the bench left
``out_corrupt_data`` of port 2 at 100%, so every copy of sequence number 1228
reached the far end with a bad CRC, and the far end sent a NAK each time its
800 ns NAK timer expired (the replays had ``count_timeout`` at 0, so the
replay timer was not involved).

The design follows the specification here, and the bench did not, because it
expected transmit progress while the receive direction never came back in
order. The specification did not say that transmit credit depends on the
receive direction. A paragraph was added to *Mariazell-LLR specification*,
section Credits.

Fix
---

The testbench changed and the RTL did not. In ``test_errors`` the long sink
stalls stop with the line faults at the end of the 12 us burst, so the
receive FIFO overflows only during the burst. The corruption rates of every
port are cleared after the 8 us wait whether it timed out or not, so that a
timeout cannot corrupt the later replays.

With the change, port 2 still stops on VL 6 credit during the burst, from
11.3 us to 16.7 us. The first FC words after the burst are applied at
15.9 us (port 3) and 16.7 us (port 2), and then about once per microsecond on
every port.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - ``test=errors``, tile level
     - BENCH FAIL, 3 failed checks
     - BENCH PASS
   * - ``test=errors``, partition level
     - BENCH FAIL
     - BENCH PASS
   * - other 11 runs, both levels
     - pass
     - pass
   * - longest ``xbar2_tx`` gap in the run
     - 14.4 us
     - 5.4 us
   * - FC words applied, all ports, 3 to 25 us
     - 5
     - 32
   * - port 2 far end CRC errors
     - 20
     - 6
   * - simulated time of the run
     - 40 us
     - 25 us

Lines from the tile-level run log before the change::

   23080.0 ns CHECK FAILED: a port had no packet to corrupt in 8000 ns
   31080.0 ns CHECK FAILED: port 2 still holds traffic after 8000 ns: 1 tx packets undelivered, 0 rx packets undelivered, 0 unacked at the far end
   31710.0 ns CHECK FAILED: 0x3008 reads 0x00080001, expected 0x00000000 under mask 0x0000003f
   port 2: tx 228 packets checked at the far end, rx 386 good and 34 error-marked at the switch core, far end: 20 crc errors, 0 duplicates, 26 naks sent, 41 replays, 2 timeouts
   BENCH FAIL: 3 failed checks, first: a port had no packet to corrupt in 8000 ns

and after it, from the tile-level run of the final testbench, which also
carries the checks of the record "First mutant runs"::

   port 2: tx 233 packets checked at the far end, rx 280 good and 17 error-marked at the switch core, far end: 6 crc errors, 0 duplicates, 12 naks sent, 21 replays, 2 timeouts
   register accesses: 55, core cycles: 25966
   BENCH PASS

The FC and stall times come from a separate Verilator build of the bench
with monitor prints added. That build is not kept.

Open points
-----------

- A receive direction that keeps overflowing stops transmit on any VL whose
  advertised credit runs out, for as long as the overflows go on. That is the
  specified behaviour and is now written down, but no bench run checks the
  recovery time, and the message model was not run against it.
- The bench does not show that the error run still fails with the stalls left
  on through the whole run and a different draw of VLs, only that this draw
  failed.

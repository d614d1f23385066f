Far-end CRC error in gate-level model cases
===========================================

Gate-level simulation of the synthesized partition (``signoff run
signoff/llr_port.toml --only gatesim``) failed the run ``test=model_cases``
from random start 3 and from the all-ones start. At the end of the run a far
end had counted one CRC error, on ports 1 and 2 from seed 3 and on all four
ports from all ones. The RTL shows the same failure in Verilator with
``+verilator+rand+reset+2 +verilator+seed+3``, so it is not a synthesis
fault.

Cause
-----

The model case run sets ``link_up`` before it releases the resets, so the
link partner watches ``pcsN_tx_*`` from time zero. The PCS reset reaches the
port's output register only after the two synchronizer stages of the tile,
at the third ``pcs_clk`` edge. Until then the register holds its start value.
In the RTL run from seed 3, port 0 started with a valid word with sop and eop
set, which its far end took at 3.1 ns and counted as a control word of
reserved type 10 with a bad CRC. No other run checks the far end's CRC count at zero, so only this run
failed.

The design meets *Mariazell-LLR ports and registers*, section Resets at the
ports, where ``pcsN_tx_valid`` is 0 in reset, once the reset has acted. The
section did not say how soon, and the testbench already allowed 4 cycles for
the crossbar and register port models but not for the link partner.

Fix
---

The testbench changed and the RTL did not. The link partner takes no word
while ``pcsN_rst_n`` is low. The reset section of *Mariazell-LLR ports and
registers* now gives the 4 cycles in which the outputs reach their reset
values and says that no transfer is taken while the reset is low.

.. list-table::
   :header-rows: 1

   * - start
     - before (synthesized netlist)
     - after (synthesized netlist)
   * - zeros, seeds 1 and 2
     - pass
     - pass
   * - seed 3
     - BENCH FAIL, ports 1 and 2 far end counted 1 crc errors
     - BENCH PASS
   * - all ones
     - BENCH FAIL, ports 0 to 3 far end counted 1 crc errors
     - BENCH PASS
   * - other 11 runs, all starts
     - pass
     - pass

Line from the log before the change, seed 3::

   38850.0 ns CHECK FAILED: port 1 far end counted 1 crc errors

Open points
-----------

- The final netlist of the partition (``build/port/final.def``) is not in
  this worktree, so its half of the check did not run.
- In Verilator from the all-ones start, the RTL stops at time zero on the
  write buffer assertion in ``llr_port_store``, which is gated by the
  synchronized reset and so fires before that reset has acted. Gate-level
  simulation has no assertions and sign-off starts the RTL from zeros, so no
  check sees it.

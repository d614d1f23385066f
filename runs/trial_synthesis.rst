Trial synthesis and table depth
===============================

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with RVT
cells, from the RTL of commit 983bafa, by ``make synth-port`` and
``make synth-tile``. The tile keeps the partition as a black box, so its count
is the top's own logic.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - estimated slack at 941 ps
     - plan estimate
   * - ``llr_port``
     - 44,473
     - 12,854
     - 7,072.9
     - -42 ps (``xbar_rx_ready`` to the delivery registers)
     - 27,000 cells, 4,900 um2
   * - ``llr_tile`` own logic
     - 13,681 and 16 SRAMs
     - 3,407
     - 12,977.3 with the SRAMs
     - met
     - 17,000 cells
   * - whole tile
     - 191,573 and 16 SRAMs
     - 54,823
     -
     -
     - about 125,000 cells

The partition is 65% above the estimate. Its registers explain most of it.
The two clock-crossing FIFOs hold 2,110 registers each, the store interface
1,609 (its four-word write buffer), and the receive delivery and transmit
input stages about 1,350 each. The registers of 256-bit words serve the
function and the pipeline for 941 ps, so none was removed to reach the
estimate.

``REPLAY_ENTRIES`` is set between 32 and 48 to come nearest 27,000 cells per
partition, and never below 32. At 32 the partition already lies above the
estimate, and every further entry adds cells, so the value stays at 32. The
workload run keeps line rate with it (``FIGURE port_gbps`` 199.7 and
TABLE_FULL 0 on every port, bench run of the same commit), because the store
share of 64 rows holds exactly 32 packets of 256 bytes and the acknowledge
loop measured in the bench stays under the 327.7 ns that 32 packets cover.

The locked planned size of the partition is 54,000 cells, twice the 27,000 of
the requirement statement, and the 44,473 cells lie within 1.5 times the
locked figure but above 1.5 times 27,000 (40,500). This is listed in
``signoff/pending`` under ``size_estimate``.

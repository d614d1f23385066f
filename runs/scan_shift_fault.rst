Scan shift on a broken chain
============================

The scan shift simulation (``make scan-shift-port``, ``scripts/scan_shift.py``)
was run on the placed partition of run port 5 (``build/port/place.v`` and its
chain list ``build/port/scan_chains.tsv``), then on a copy of that netlist with
one serial input cut. In the copy, the ``SI`` pin of
``u_tx_stamp.stage2_data[100]`` was left unconnected (``.SI()`` in place of
``.SI(_010933_)``), and nothing else was changed. The copy was run by
``make scan-shift-port SCAN_SHIFT_PORT_NETLIST=FILE`` with a scratch output
folder.

The intact netlist passed every chain. The cut one failed on the chain that
holds the flop, whose output stayed unknown for every bit checked, and the
make target stopped with the simulator's exit code 1:

::

   mismatch scan_out2 at shift 1459: x, expected 0
   mismatch scan_out2 at shift 1460: x, expected 1
   chain scan_in2 to scan_out2 (core_clk, 1459 flops): 66 bits checked, 66 wrong
   scan shift: 8 of 9 chains passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - result
     - as placed
     - ``SI`` cut
   * - chains passed
     - 9 of 9
     - 8 of 9
   * - bits wrong on ``scan_out2``
     - 0 of 66
     - 66 of 66
   * - exit code of the make target
     - 0
     - 2 (simulator exit 1)

Two faults of the chain list were also tried on the intact netlist. A list
without the rows of ``scan_in7`` and ``scan_in8`` stopped the script before
simulation (exit 1, "chain ports not in the list"). A list giving chain
``scan_in1`` one flop more than it holds failed that chain with 35 of 65 bits
wrong, because both the delay and the expected inversion moved.

The tile's 44 chains passed the same simulation on run tile 5, with the
partition netlist of run port 5 in place of each partition. No fault was put
into the tile netlist.

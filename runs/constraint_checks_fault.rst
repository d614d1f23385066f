Constraint checks of the placement flow
=======================================

The placement scripts of both levels read the functional constraints through
``read_sdc_strict`` and then run ``check_constraints`` (both in
``flow/settings.tcl``). The timer reports a name that matches nothing and an
untimed endpoint only as warnings, so these two procedures turn either into an
error and the placement stage stops before it writes its database.

Both were run once on a bad input, on the partition's power-grid database of
commit 0a081cc with ``PORT_SDC`` pointing at a changed copy of
``constraints/llr_port.func.sdc``:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - an extra ``set_input_delay`` on a port that does not exist
     - stage stopped (exit 1), the unmatched port named
   * - ``fifo_busy`` left out of the output delays
     - stage stopped (exit 1), ``fifo_busy`` named as a missing output delay
       and an unconstrained endpoint

The unchanged constraints pass both checks (``make port-place`` at the same
commit). The supply check of the power-grid stage and the legality check of
placement stop the flow on their own; neither was run on a bad input here.
The log lines are kept in the tools folder, in the record "Constraint checks
of the placement flow".

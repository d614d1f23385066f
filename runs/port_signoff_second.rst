Second whole sign-off of the port partition
===========================================

The partition was rebuilt from commit a3b60b9, whose RTL (571dc57) finishes a
taken packet ahead of replays, keeps the replay cursor on a freed packet and
indexes the VL size fields by constants, and ``signoff run
signoff/llr_port.toml`` ran whole on it, with the pending list of run port 3
still in place.

=========================  ============================
figure                     value
=========================  ============================
setup slack SS / TT / FF   +19.6 / +84.3 / +116.6 ps
hold slack FF / TT / SS    +9.7 / +17.3 / +27.0 ps
clock skew                 10.0 ps
clock latency              160 ps behind the pin
port register skew         5.4 ps
static IR drop             0.22% (1.57 mV)
power, workload            27.2 mW
synthesized cells          44,251
placed cells               51,451
cell area, utilization     7,689.4 um2, 63.2%
=========================  ============================

As in run port 3, every layout, timing and decks check passed on its own
items, and printed FAIL only for pending rows that had nothing under them; the
list was rewritten after run port 3. What still fails on the design:

- ``bench`` and ``gatesim``: the error run (a transmit stall of port 2,
  listed in ``signoff/pending``). In gate simulation the model cases also fail
  from two of the four starts (seed 3 and all ones), where a far end counted
  one CRC error. Not diagnosed.
- ``mutants``: not drawn, because the error run fails with no mutant on.

The credit and model case runs, and the workload on the synthesized netlist,
which failed in run port 3, now pass.

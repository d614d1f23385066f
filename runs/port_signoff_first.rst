First whole sign-off of the port partition
==========================================

The partition was rebuilt from the RTL of commit 983bafa (synthesis, placement,
clock tree, routing, fill, GDS in about 4 minutes) and ``signoff run
signoff/llr_port.toml`` ran whole on it, in 45 minutes on 8 jobs. The testbench
files in the tree at that time were those later committed as 8dd470a, except
for the last changes to the error run.

Every layout, timing and decks check passed on its own items. Each of them
still printed FAIL, because its row in ``signoff/pending`` (written before any
layout existed) no longer had anything under it:

::

   FAIL  slack        30 of 31 items passed
           fail pending/*: nothing fails under the pending row llr_port:slack: remove the row

The figures of the run:

=========================  ==================
figure                     value
=========================  ==================
setup slack, worst corner  +26.1 ps
hold slack, worst corner   +9.1 ps
timed endpoints            27,384
synthesized cells          44,473
cell area                  7,704.2 um2
die                        12,262 um2
wire length                300,310 um
power, workload            27.3 mW
=========================  ==================

What failed on the design:

- ``bench``: runs ``credit`` and ``model_cases``. The credit run counted a
  packet still held at the pins for credit as missing, which the next bench
  version fixed. The model case of a NAK merged into a running replay found a
  fault in the replay sequencer: an acknowledge that freed the packet being
  replayed moved the replay cursor twice, so the NAKed packet was skipped. It
  was fixed in commit 571dc57.
- ``gatesim``: the same two runs, plus ``errors`` (a packet stalled after its
  first word, fixed in 571dc57) and ``workload`` on the synthesized netlist
  from two of the random starts, where FC_SENT read 13 against 14. The last
  one was not diagnosed.
- ``mutants`` and ``coverage`` could not run, because the credit run failed on
  the RTL as the mutation tool reads it: the VL size fields of the
  configuration slice, indexed by a product of the register offset, read 0
  there. They use constant indices since 571dc57.

The pending list was rewritten after this run. A second whole run, on the RTL
of 571dc57, was started and is recorded in the run table when it ends.

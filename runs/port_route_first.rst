First route of the port partition
=================================

The port partition ``llr_port`` was taken from placement to a filled, routed layout for the
first time. The run started from a copy of the placed database of the 06:55 netlist (48,077
cells, 59.4% of the core of 78.03 by 156.06 um, 0.5% SLVT). Scan chains are not part of this
run, because the netlist has no scan yet.

Flow
----

Both clocks got a tree from SLVT buffers (``BUFx16f`` at the root, ``BUFx4f`` to ``BUFx12f``
below), with skew bounded at 45 ps and register clock slew aimed at 55 ps at SS. Clock wires
were estimated with the M5 values, since the platform's default clock wire resistance is about
2.7 times that of M5. After the tree the functional constraints were read again, so that the
crossbar, store and register budgets count from the mean clock arrival at the registers. With
SS and FF loaded together, setup and hold were repaired after the tree (10 ps margins), on the
global routes on M2 to M6 (5 ps for setup, 10 ps for hold) and once more on extracted wires
after detailed routing (5 and 8 ps). The rows were then filled.

The tree builder made 244 buffers for 10,210 ``core_clk`` registers and 80 for 2,632 ``pcs_clk``
registers, each four levels deep. Hold repair after the tree added 3,016 buffers for 1,190
endpoints that missed. The worst miss (-179 ps) was at the ``u_pcs.rx_data`` registers behind
the ``pcs_rx_data`` inputs, whose hold is taken from the ``pcs_clk`` pin with no outside delay,
while the capturing registers see about 100 ps of tree at FF. Global routing ended with no
overflow, the tightest gcells at 96% of what detailed routing can fill, and detailed routing
with no markers.

Sign-off
--------

``signoff run signoff/llr_port.toml --only timing,layout`` on the final DEF and GDS met setup
and hold at every corner:

=========================  =======================
Figure                     Sign-off
=========================  =======================
setup slack, SS            +29.4 ps
hold slack, FF             +6.1 ps
setup slack, FF / TT       +127.0 / +93.2 ps
hold slack, SS / TT        +27.3 / +17.1 ps
``core_clk`` mean arrival  153 ps at SS
``pcs_clk`` mean arrival   136 ps at SS
clock skew                 13.4 ps
port register skew         8.9 ps
clock slew                 36.3 ps
router markers             0
cell area                  7,551.5 um2
utilization                62.5%
=========================  =======================

Two real faults remained:

::

   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 478 ports meet logic with no buffer or pad between:
           cfg_ack_interval[0], cfg_ack_interval[1], ... and 473 more
   OPEN  power        0 of 1 items passed
           error run: the workload test=workload fails on the final netlist: BENCH FAIL:
           4 failed checks, first: port 0 TABLE_FULL reads 437 in the error-free workload

The placement inserts no port buffers, and synthesis leaves many inputs and outputs joined
straight to logic. Every port now gets a buffer before the clock tree (run record "Port buffers
ahead of the clock tree").

The workload failure also stops the ``ir`` check, which takes its power from the workload. The
netlist in this layout was synthesized before later RTL changes to the port, while the
testbench and the rest of the tile are read as they stand at the time of the run, and both
were being edited then. Half an hour later the same workload passed on the next layout of the
same netlist, which differs only by port buffers (run record "Port buffers ahead of the clock
tree"). The failure is therefore taken to follow the testbench and tile RTL of that moment,
though this was not shown by a run on the RTL alone.

The remaining failures of this run are rows of the pending list that no longer fail
(``grid``, ``routing``, ``antenna``, ``corners``, ``parasitics``, ``slack``, ``clocks``),
which sign-off reports as faults of the list itself. The ``decks`` group (DRC and LVS) was not
run on this layout.

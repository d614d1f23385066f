Port buffers ahead of the clock tree
====================================

The first route of ``llr_port`` met timing but left 478 ports joined straight to logic, which
sign-off's electrical check fails (run record "First route of the port partition"). In this run
every switching port gets a buffer before the clock tree is built: 976 inputs and 838 outputs,
each with a ``BUFx3`` SLVT cell, which the placer legalizes next to its pin. The rest of the
flow is unchanged, and the run is the one that ``make port-final`` gives
(``PORT_STAGE_DIR=build/port_be3``, from the same placed database of the 06:55 netlist). Scan
chains are not part of it, because the netlist has no scan yet.

Results
-------

The clock trees kept their shape (304 buffers on ``core_clk``, 79 on ``pcs_clk``). Hold repair
after the tree needed 2,365 buffers, about 650 fewer than before, because the port buffers already
delay the ``pcs_rx_*`` inputs. Global routing again ended with no overflow (tightest gcells at
97%), and detailed routing with no markers. Figures from sign-off
(``--only timing,layout``) on the final DEF and GDS:

==========================  ================  ================
Figure                      First route       Port buffers
==========================  ================  ================
setup slack, SS             +29.4 ps          +25.7 ps
setup slack, TT / FF        +93.2 / +127.0    +87.0 / +120.2
hold slack, FF              +6.1 ps           +14.2 ps
hold slack, TT / SS         +17.1 / +27.3     +22.4 / +35.4
``core_clk`` mean arrival   153 ps            156 ps
``pcs_clk`` mean arrival    136 ps            139 ps
clock skew                  13.4 ps           15.1 ps
port register skew          8.9 ps            8.5 ps
clock slew (TT)             36.3 ps           37.5 ps
ports without a buffer      478               0
router markers              0                 0
placed cells                49,590            51,517
cell area                   7,551.5 um2       7,680.8 um2
utilization                 62.5%             63.6%
SLVT share (flow's count)   0.8%              1.6%
power (TT, workload)        workload failed   28.5 mW
static IR drop              workload failed   0.18% (1.24 mV)
==========================  ================  ================

Mean arrivals are at SS. The flow's own figures at SS on extracted wires were +25.75 ps of
setup and, at FF, +13.94 ps of hold, so they track sign-off within 0.3 ps. The clock latency at
the registers spans 136 to 177 ps for ``core_clk`` and 119 to 154 ps for ``pcs_clk`` at SS,
with the early and late derates applied. The latest register is therefore reached within the
partition's planned share of insertion for both clocks (250 ps for ``core_clk``, 180 ps for
``pcs_clk``), and skew stays below the 50 ps target.

The worst setup path starts at ``xbar_rx_ready`` and ends at the enable of
``u_rx_deliver.xbar_rx_data[240]`` (the path that synthesis already reported as the tightest).
Its first cell is a hold buffer of 37 ps, put at the port because some of the 31 registers that
the input fans out to are clocked later than the reference register. Hold buffers at those
registers alone would give this path about 35 ps more. The change was not made, since the path
meets with 25.7 ps.

Every group of the run passed on the design. The failures it still prints are rows of the
pending list that no longer fail (``grid``, ``routing``, ``antenna``, ``power``, ``ir``,
``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``), which sign-off counts as
faults of the list.

``signoff run signoff/llr_port.toml --only decks`` then ran on the same GDS. LVS traced every
wire and via to the cells' pins without an open, short or missing port. DRC ran on 36 of the
die's 128 windows of 10 um and found no marker in a rule that stock blocks keep clean:

::

   FAIL  drc          3 of 4 items passed, 840 s
           fail pending/*: nothing fails under the pending row llr_port:drc: remove the row
           note: the deck ran on 36 of the die's 128 windows; --seed draws others
           note: 30981 markers lie in 9 rules that stock blocks break too, and are not judged

The other 92 windows were not checked.

Not checked
-----------

The RTL of the port changed after the 06:55 netlist, and this layout does not follow those
changes. Sign-off's ``lock``, ``design``, ``bench``, ``equiv``, ``rtl``, ``gatesim`` and
``crossings`` checks were not run on it. The static IR drop above rests on the workload power
at TT. The timing views that the tile reads were not written from this layout.

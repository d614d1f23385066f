Budget latencies, partition constraints and the new abstract: runs port 8 to 10 and tile 13 to 15
=================================================================================================

These runs rebuilt both levels on 2026-12-21 for four faults of the last
layout (run tile 12): the own flat hold at FF, the least setup slack of the
tile on the free-return inputs, the partition's functional constraints, and
the one routing marker against a partition. Every run used the RTL with the
timer and reset hand-over fixes that the bench record "Reset pulse series,
timer changes and four survivors" asks for; that RTL landed after the runs
(see the commit history), unchanged.

Partition: runs port 8 to 10
----------------------------

Run port 8 held ``scan_en`` at 0 in the functional mode and timed each chain
port against its own chain's clock, read from
``constraints/llr_port.scan_chains.tsv`` (commit bf1975f). Before, every scan
port was timed against both clocks with ``scan_en`` live. On the tile built
from it (the first run tile 13, stopped at its ECO stage) the partition's
``scan_out6`` had 484 ps from its clock pin to the output at SS (302 ps on run
tile 12), and the tile's 300 um wire from ``u_port3`` to ``scan_out33`` on
the west edge missed setup by 33 ps at placement::

    scan_out33 (output)                   994.83 1028.05  -33.22 (VIOLATED)

The chain ports' budgets at the partition now leave 350 ps for that wire
(commit 59adb94), and ``scan_out6`` came back to 288 ps (run port 9). Sign-off
``--only timing,goals,placement,electrical`` on run port 9 failed one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_store_rows[5]

a port buffer removed by a later repair, as on run tile 11. The partition's
clock tree stage now keeps each port buffer (commit 2ace6e2): run port 10.

Whole sign-off run of run port 10, without ``--record``::

    SIGNOFF FAIL llr_port (not signed off): 27 passed; failed: record

Every check passed but ``record``, which compares the run's figures with
``runs/signoff.csv`` and found four that moved by more than 2%: excepted
endpoints 2,204 (recorded 27,950), timed endpoints 53,114 (65,969),
exceptions 10 (9) and power 29.75 mW (28.65). The first two are the change of
the constraints. Setup +17.3 ps at SS, hold +11.9 ps; electrical 13 of 13,
DRC 3 of 3, LVS 7 of 7, bench 16 of 16, gate simulation 24 of 24, mutants and
coverage passed; 44,203 synthesized cells.

The sign-off timing audit counts these endpoints under each exception:

================================================================  ======  ======
exception                                                         func    shift
================================================================  ======  ======
set_max_delay, core_clk to pcs_clk (FIFO pointers, hand-over)     270     279
set_false_path -hold, core_clk to pcs_clk                         270     279
set_max_delay, pcs_clk to core_clk                                272     281
set_false_path -hold, pcs_clk to core_clk                         272     281
================================================================  ======  ======

Tile: runs tile 13 to 15
------------------------

The tile's clock tree stage now hangs two groups of registers on their own
buffers (commit 3a969fb).

The 44 free-return capture registers (``u_freeN.return_*``) stood in the
channels about 75 um below their pins on the ungated tree. On run tile 12
they came about 25 ps early at SS and 35 ps late at FF against the register
from which the crossbar budgets count, so hold repair put five buffers on
each input, and those paths held the tile's least setup slack (+5.8 ps at
SS in a probe, +1.8 to +10.9 ps on the records). They now stand at the top of
the channel beside their pins, on a chain of repeaters at most 50 um apart
from the ungated branch's root. A first try with one feed buffer at the
channel's foot put a long wire on the ungated branch, which then came 87 ps
late; a second with the feed at the root left an unbuffered 370 um wire, whose
delay is the same at every corner, and missed by up to 135 ps. With the
repeaters, run tile 15's clock stage reads (``build/tile/cts.log``)::

    free_capture_0: 11 registers from clock_ungated_delay_272549 through 7 of BUFx6f_ASAP7_75t_SL, 0 stages and BUFx4f_ASAP7_75t_SL: ss -6.6 ps from 378.6, ff -0.1 ps from 240.9
    free_capture_3: 11 registers from clock_split through 8 of BUFx6f_ASAP7_75t_SL, 0 stages and BUFx4f_ASAP7_75t_SL: ss -8.1 ps from 378.6, ff +2.6 ps from 240.9

The two stages of each PCS reset synchronizer are the tile's only registers
on their ``pcs_clk``, so the tile measured ``scan_in40``'s budget from them,
while flat timing measured it from the partition's registers, 34 ps earlier
at FF. They now hang behind three to five delay stages from the net at the
partition's pin, sized to the partition's mean arrival that the partition's
own session writes (``llr_port_CORNER.clock_means``)::

    pcs_sync_0: 2 registers from clknet_leaf_0_pcs_clk0 through 1 of BUFx12f_ASAP7_75t_L, 4 stages and BUFx8_ASAP7_75t_SL: ss +7.5 ps from 213.0, ff -9.5 ps from 145.9

Run tile 13 (on run port 9) missed at its ECO stage as above. Run tile 14 (on
run port 10) was stopped for the new abstract. Run tile 15 is the layout on
run port 10 with the abstract of commit 153dda4 ("Partition edges: the edge
check, the marker at u_port1 and the cuts in the abstract"): global route
without overflow, the router reported no violation, and the ECO stage read
setup +16.45 ps at SS and hold +10.73 ps at FF and made no swap.

Sign-off ``--only slack,electrical,parasitics,corners`` on run tile 15: 4
passed, slack 36 of 36, electrical 13 of 13.

=========  ===========================  ==========================
corner     setup (func)                 hold (func)
=========  ===========================  ==========================
SS         +18.9 ps (tile 12: +3.5)     +12.6 ps (tile 12: +21.4)
TT         +103.9 ps (+105.4)           +13.3 ps (+14.7)
FF         +143.4 ps (+148.8)           +9.3 ps (+8.0)
=========  ===========================  ==========================

Shift setup +5.9 ns. The 20 least setup slacks at SS are all crossbar inputs
into a partition pin: ``xbarN_tx_valid`` (4, +18.9 to +21.7 ps),
``xbarN_rx_ready`` (4, +21.5 to +24.4 ps) and ``xbarN_tx_data`` (12, +27.6
to +30.4 ps); of the 200 least, 188 are ``xbarN_tx_data``. The free-return
inputs start at +48.2 ps (``xbar2_rx_free_valid``), and their paths hold
the port buffer and two repair buffers, with no hold buffer, and 31 to 70 ps
of hold slack at FF.

The own checks on run tile 15: flat timing in the functional mode, setup
+17.8 ps at SS (worst ``u_port3`` to ``xbar3_rx_data[164]``) and hold
+6.6 ps at FF (``xbar1_tx_data[186]`` into ``u_port1``), where run tile 12
missed by 4.01 ps; ``core_clk`` 361.5 to 425.3 ps with 63.8 ps of skew at
SS, ``pcs_clk`` skew 17.1 to 17.7 ps (22.4 to 33.2 on run tile 12, whose
reset synchronizers were the latest sinks), the SLVT share and the clock
figures of both levels passed.
The scan shift simulation passed 9 of 9 and 44 of 44 chains of the final
netlists, the four-state reset simulation and the outline and floorplan
checks passed, and the enable report's least slacks are 204.4 ps (setup at
SS) and 194.2 ps (hold at FF). SLVT: partition 5.6%, top logic 17.4%, whole
tile 7.8%.

Trunk report
------------

The trunk report now judges the 200 to 260 ps window at SS only, checks the
20 ps spread at SS, TT and FF, and reports the FF and TT delays (commit
03be313). It was seen to fail on bad input on the layout of run tile 12, and
its first version wrongly failed FF on the reported delays; the count of
misses now takes only a judged item::

    trunk delay at ss, window 300.0 to 360.0 ps, spread at most 20.0 ps   (TRUNK_WINDOW="300 360")
    FAIL: 5 trunk figures miss at ss
    trunk delay at ff, window judged at ss and reported here, spread at most 2.0 ps   (TRUNK_SPREAD=2)
      spread 3.44 ps  MISS
    FAIL: 1 trunk figures miss at ff

On run tile 15, late delays at the five gate outputs:

======  ===================  ========  =======
corner  late delay           spread    verdict
======  ===================  ========  =======
SS      238.6 to 250.4 ps    11.8 ps   window and spread met
TT      180.1 to 186.1 ps    6.0 ps    spread met
FF      149.0 to 153.2 ps    4.2 ps    spread met
======  ===================  ========  =======

Partition edges
---------------

The edge check (``make tile-edge-drc``) on run tile 15 passed: no marker
against a partition in its nine windows, 38 markers on single tile nets.

Sign-off ``--only routing`` on run tile 15 took 88 minutes (two series of
five strips, at gcells of 2.428 and 3 um) and found::

    pass rules : 0 violations
    pass opens : 0 of 56739 signal nets open
    pass shorts : 0 shorts
    fail pending/* : nothing fails under the pending row llr_tile:routing: remove the row

so the row left ``signoff/pending``. The checker's raw reports held 10, 77,
56, 15 and 8 markers in the first series and 1, 25, 26, 17 and 5 in the
second, all but one on single tile nets. The one against a partition, which
the check did not keep::

    violation type: Lef58EolKeepOut
        srcs: net:net37238 inst:u_port2
        bbox = (272.7970, 146.8560) - (272.8100, 146.8940) on Layer M4

lies at ``u_port2``'s south edge, where the abstract's M4 cover beside the
V4 cut of ``pcs_rx_data[61]`` (x 71.904 to 71.928 um in the partition) starts
at y 0.014 um, 34 nm below the cut and so below the partition's real M4
(0.048 to 0.072 um), and a tile M4 wire ends just outside the outline. The
edge check, at gcells of 2.428 um only, did not see it.

A second ``--only`` run on run tile 15 of every check but routing and the
project group passed lock, design, size, structure, equivalence, RTL match,
coverage, crossings, bench (12 of 12 runs), gate simulation (24 of 24),
placement, power, mutants (30 of 30, 19 of 20 of control), LVS (7 of 7),
grid, parasitics, electrical, slack (36 of 36, as above), corners and IR
(1.86% on VDD, 1.88% on VSS). It was stopped at landing after 2 hours 55
minutes, with the kit's DRC deck in 176 of its 250 windows, and macros,
clocks, sdc, constrained, exceptions, goals and levels not judged. No whole
run has been made on run tile 15.

Pin covers in the abstract, the top row, and the record run of tile 9
====================================================================

Three layouts of the tile were judged on 2026-12-21: run tile 9 again, rebuilt
from a clean checkout by ``make signoff`` for the record; run tile 10, on a
new partition abstract; and run tile 11, which keeps the top row of the die
free of cells.

Record run of tile 9 (``make signoff``)
---------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone at commit 459ad50
with an empty build folder, as one command. It built both levels from
synthesis to GDS in 13.5 minutes (06:29 to 06:43 UTC); the partition's and the
tile's final DEF and netlist were the same files as those of runs port 7 and
tile 9. The partition's whole run took 55 minutes and ended::

    SIGNOFF PASS llr_port: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The own checks ran beside it and took about 20 minutes: flat timing (both
modes, SS and FF), clock figures at every corner, SLVT share, reset
four-state simulation, scan shift (9 of 9 and 44 of 44 chains), outline and
floorplan checks and the enable report passed; the trunk report failed at FF
and TT as before (``trunk_ff``, ``trunk_tt``). All their figures equal run
tile 9's.

The tile's whole run started at 07:38 and took 239 minutes, most of them in
the routing check (14,316 s: 15 strips at three gcell sizes, each strip
waiting for the other tool runs of the same process)::

    SIGNOFF OPEN llr_tile (not signed off): 28 passed; open: routing;
    not applicable: frozen, antenna, rebuilt, faults, record

    fail rules/Lef58EolKeepOut/M4: 1296 ... _03674_ and inst:u_port3 at 296.004 222.432 um
    fail rules/Lef58EolKeepOut/M5: 2678 ... _03409_ and inst:u_port3 at 305.232 146.964 um
    fail rules/Lef58EolKeepOut/M6: 514 ... _03685_ and inst:u_port3 at 295.996 229.312 um

Every marker that the check kept lies between a tile net and a partition;
inside, opens (0 of 55,642 nets) and shorts passed. The other checks passed:
slack 36 of 36 (setup +10.9 ps at SS, hold +7.7 ps at FF, shift setup
+5.9 ns), drc 3 of 3, lvs 7 of 7, ir (1.86% on VDD, 1.88% on VSS), clocks 40
of 40, crossings 7 of 7, bench 20 of 20, gate simulation 24 of 24, mutants,
coverage, equivalence and the rest. ``--record`` wrote the tile's 27
figures to ``runs/signoff.csv``; the partition's rows came out unchanged.
The whole command took 307 minutes and exited with status 1 for the trunk
report.

Run tile 10: pin covers in the abstract
---------------------------------------

The markers of the routing check at the partitions' pins (run tile 9: 759 of
the first strip's markers, 935 of the second's, all against a partition)
came from the partition's own wire on each pin, which the abstract carried
as an obstruction on the pin's layer; for most pins it is the pin's exact
shape, so a foreign shape met the end of every tile wire on a pin. Run tile 8
had moved those stubs into the pins' ports, which removed the markers but let
the router drop vias onto the pins beside the partition's hidden vias.
Commit 44034bd moves the stubs again (1,624 of 1,916; 292 that run on into
the partition stay obstructions) and also draws each signal pin's shapes as
obstructions on the metal layers just below and above it (6,873 rectangles,
M1 to M6), so that no via can land on a pin and the router reaches each pin on
its own layer from outside the outline.

The tile was rebuilt from its floorplan on that abstract (commit 44034bd,
with the ECO fix of commit bbd6ed9, whose hold guard had stopped on an
output port among the endpoints). The router reported no violation; global
route left three gcells one track over; the ECO read setup +6.31 ps at SS and
hold +10.31 ps at FF and made 14 swaps (+10.13 ps).

Probes on the routed tile, outside sign-off:

- the router's checker on 16 windows 6 um wide across every partition edge
  (gcell 2.428 um, as the routing check uses): no marker against a partition;
  6 markers on two tile nets, one of which was gone at a gcell of 3.0 um;
- cut pairs closer than 33 nm within 1 um of the partitions' outlines in the
  merged GDS: V4 0 of 8,921 and V5 0 of 3,698 (run tile 8: 31 on V4 and 49 on
  V5).

Sign-off ``--only timing,layout,decks,macros`` (``build/signoff-runs/tile10``)
was stopped at 10:20 UTC, with drc and routing unfinished, to give its cores
to the runs below. Before that it passed grid, power, lvs (7 of 7), placement,
macros (11 of 11), parasitics, electrical (13 of 13), slack (36 of 36),
corners, clocks (40 of 40), constrained, exceptions and sdc, and failed ir::

    fail drop/VSS: 2.9399 % (at most 2.2), 20.6 mV at hold2921 (243.945, 317.52)

The routing check's first four strips (x below about 310 um, gcell 2.428 um)
held 11, 46, 38 and 36 markers, none of them against a partition (run tile 9:
759 and 1,008 in its first two strips).

The own checks on tile 10 passed except flat timing in the functional mode
at FF, where hold missed by 0.51 ps from ``scan_in40`` into
``u_pcs0_reset_sync.u_sync.stage1`` (run tile 9: +11.24 ps on the same
path): the capture clock of that synchronizer came 5 ps later and its hold
buffer 2.7 ps faster. ``pcs_clk`` skew across the tile rose to 31.2 to
32.7 ps (run tile 9: 12.5 to 19.4 ps), the tile's reset synchronizers being
its latest sinks.

The drop lay along the VSS rail on the die's north edge (y = 317.52 um),
which feeds the top row. Its drop rose towards the middle of each partition's
span, to 20.6 mV above ``u_port2``, while the rail one row below stayed
under 1.3 mV. Over the partitions that rail has via stacks up to the M5
straps only at x = 11.88, 65.88, 76.68, 87.48, 109.08, 130.68, 184.68,
206.28, 281.88, 303.48 and 357.48 um (tile 10's final DEF), with gaps of 54
to 75.6 um, where the straps stand every 10.8 um. Run tile 10 placed 772 cells in the top row, 746 of
them hold buffers, against 143 (136) on run tile 9, whose ir check passed in
the record run.

Run tile 11: the top row kept free
----------------------------------

The tile's placement puts a blockage over the top row between its 17 end and
tap cells, so that no cell draws current from that rail. Run tile 11 is the
tile rebuilt from its placement with this change on the abstract of run tile
10. The ECO read setup -0.68 ps at SS and hold +11.00 ps at FF before its 4
swaps on 2 endpoints, and +17.29 ps after. The top row holds only its 17
fixed cells, and 1,035 hold buffers stand above the partitions (1,546 on
tile 10).

Sign-off ``--only power,ir,slack,electrical,parasitics,corners``
(``build/signoff-runs/tile11`` of the scratch build) passed ir (1.85% on
VDD, 1.91% on VSS), power, slack 36 of 36 (setup +20.7 ps at SS, hold
+10.5 ps at FF, shift setup +5.9 ns), parasitics and corners, and failed
electrical::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rst_n

A repair after ``buffer_ports`` had taken that port's buffer out, so that
the pin met its synchronizer directly (run tile 9 had a repair buffer
there). The own flat timing passed (func setup +11.3 ps at SS, hold
+11.0 ps at FF). A routing-only ``--only`` run finished four strips of the
gcell-2.428 um series, with 0, 27, 40 and 30 markers and none against a
partition, before it was stopped for run tile 12.

Run tile 12: port buffers kept
------------------------------

Commit baa4686 marks each buffer on a signal port ``dont_touch`` right
after ``buffer_ports`` (4,494 cells), and the tile was rebuilt from its
placement at that commit with commit 9cabfd7's blockage. Global route left
one gcell one track over, the router reported no violation, and the ECO
stage read setup +12.44 ps at SS and hold +8.36 ps at FF and made no swap.
``cfg_rst_n`` now reaches its synchronizer through a buffer.

Sign-off ``--only electrical,slack,parasitics,corners,power,ir,placement``
(``build/signoff-runs/tile12``) passed placement, parasitics, electrical
(13 of 13), slack (36 of 36: setup +3.5 ps at SS, +105.4 TT, +148.8 FF;
hold +8.0 ps at FF, +14.7 TT, +21.4 SS; shift setup +5.9 ns), corners and
power, and ir (1.86% on VDD, 1.88% on VSS)::

    SIGNOFF PARTIAL llr_tile (not signed off): 7 passed; not run: lock, design, ...

A routing-only run (``build/signoff-runs/tile12r``) finished the first
series of five strips (gcell 2.428 um) before landing, with 10, 28, 32, 10
and 4 markers. One lies against a partition::

    violation type: Lef58EolKeepOut
        srcs: net:net5098 inst:u_port1
        bbox = (182.9410, 146.8560) - (182.9520, 146.8800) on Layer M4

the end of a tile wire on M4 just below ``u_port1``'s south edge, where the
new covers on M4 stand over the partition's M3 and M5 pins. The rest lie on
single tile nets, as on every earlier run; which markers the check keeps
(it leaves out the checker's false markers at its own tile edges) was not
reached, and the other two series of strips did not run.

The own checks on tile 12: scan shift 9 of 9 and 44 of 44, floorplan and
outline checks, reset four-state simulation, SLVT share (2.8%, 20.1%,
6.0%), clock figures (``core_clk`` 362.7 to 416.9 ps, skew 54.2 ps;
``pcs_clk`` 222.6 to 258.7 ps, skew 22.4 to 33.2 ps) and the enable report
(least setup 202.0 ps at SS, least hold 184.8 ps at FF) passed; the trunk
report met SS (238.5 to 248.4 ps late, spread 9.9 ps) and missed FF and TT
as before. Flat timing missed hold in the functional mode at FF::

    hold  wns     -4.01 ps   MISS  scan_in40 to u_pcs0_reset_sync.u_sync.stage1$_DFF_P_

The scan input's budget counts from the partition registers' mean clock
arrival (135.9 ps at FF in the flat timing), and the synchronizer, a
tile register on ``pcs_clk0``, is clocked at 170.1 ps; the path's two
buffers give 37.3 ps. The flow's repairs time the tile on the partitions'
views and read +8.36 ps as the worst hold. Functional setup was +11.9 ps at
SS. The miss stands as ``flat_hold_ff``; run tile 9's layout met it.

Partition pin stubs, the port budget reference and a clean build
================================================================

Runs tile 8 and tile 9 rebuilt the tile on the views of run port 7. Tile 8
(commit eaa86a5) tried a new partition abstract against the routing check's
markers. Its sign-off found the reference of the port budgets misplaced in the
flow, and a build from a clean checkout found that the tile's constraints
depended on the last build. Tile 9 (commit e9d60f0) carries both fixes, on
the abstract of run tile 7.

Pin stubs in the abstract
-------------------------

The routing check of run tile 7 reported 4,738 end-of-line keep-out markers
(``Lef58EolKeepOut``) in the strips that it finished. All 4,476 that came
out the same at two gcell sizes lay between a tile net and a partition, at
the inner end of a partition pin. The abstract's edge band carries the
partition's wire on each pin's layer as an obstruction, and that wire covers
the pin, so to the checker a foreign shape meets every pin's end::

    violation type: Lef58EolKeepOut
        srcs: net:net61226 inst:u_port1
        bbox = (106.0400, 148.8960) - (106.0400, 148.8960) on Layer M4

Of 1,916 signal pins, 1,624 carry such a stub that touches no other
obstruction; the other 292 run on into the partition and drew no marker.
Commit f1e977d moved those 1,624 stubs into their pins' ports. A check of
two windows along the partitions' edges on the routed tile 7 found 505
markers with the old abstract and none against a partition with the new one,
and the first strip of the routing check on tile 8 ended with no marker.

The kit's deck then failed tile 8: 74 V4 and 15 V5 spacing faults in its 250
sampled windows, those listed at the partitions' lower edge (y = 146.92 um).
With the pin open, the router dropped vias onto it, beside the partition's
own via at the stub's inner end, which the abstract does not carry. A count
of cut pairs under 33 nm within 1 um of the partitions' outlines in the GDS
gave 31 on V4 and 49 on V5 for tile 8. Two repairs were tried on a scratch
build:

- cut obstructions over each pin: the router still placed its vias there
  and its own final count read 7,762 cut shorts;
- the stub kept as an obstruction 2 nm inside the pin's metal: no V4 or V5
  pair under 33 nm, but the markers came back at the pins' ends (3,268 with
  a partition in four windows along the partitions' edges), since the
  keep-out also covers the end of the pin itself.

The abstract is therefore as on run tile 7 (commit 54bdfda), and the routing
check's markers stay open (``llr_tile:routing``). A correct model needs the
partition's cuts in the edge band, so that pins can be opened without
hiding the vias beside them.

Port budget reference
---------------------

Tile 8's sign-off missed setup at SS by 22.7 ps on 420 endpoints (-3.29 ns),
while the flow's own timing after routing read +5.2 ps::

    fail setup/func/SS: -0.022701 ns (at least 0), xbar1_rx_ready to
    u_port1/xbar_rx_ready; 420 of 12267 endpoints miss, by 3.288 ns in all

In sign-off the input budget of ``xbar1_rx_ready`` counted from
``u_store.port_rdata[757]`` clocked at 410.5 ps, in the flow's route stage
from a register clocked at 372.5 ps. The constraints choose the register
nearest the mean clock arrival when they are read, and each stage read them
too early: the clock tree stage before the ungated branch had its six
stages, the route and ECO stages before any wire existed. Hold repair against
the earlier reference put about 65 ps of hold buffers on such crossbar
inputs, which the true reference cannot afford. Commit fba7646 reads the
constraints again before each repair, once the tree is finished and the
wires are estimated or extracted.

The same run failed the slew limit on 29 scan enable pins at SS (worst
0.386 ns at ``u_free2.free_total[13]``, limit 0.32 ns), on the enable tree's
routed wires. The route stage now also repairs slew and load on the global
routes, with a 20% slew margin.

Build from a clean checkout
---------------------------

``make final-port final-tile`` in a fresh clone with an empty build folder
first stopped at the tile's ECO stamp, which hashed the partition's views
before they existed; the tile's stage stamps now depend on the files they
hash (commit c332426). The next clean build gave the partition's netlist,
layout, views and GDS identical to the incremental build, but another tile
placement (18.0% against 13.3% SLVT). The tile's constraints took each scan
chain's clock from the chain list of the last placement in the build folder,
and timed every chain on ``core_clk`` where it was missing. The list now
stands in ``constraints/llr_tile.scan_chains.tsv`` (commit 95f2959), the
layout scripts and sign-off name it, synthesis keeps every scan port on
``core_clk`` as before, and the stitch fails where its chains differ from
the list. The stitch's check failed on a list with one chain's clock changed
(``scan stitch: built scan_in40 scan_out40 pcs_clk0, the chain list gives
scan_in40 scan_out40 pcs_clk1``) and the constraints on a list with a chain
left out.

A rebuild in that clone with the list, in which synthesis and every stage
of both levels ran again, then matched the incremental build file for file: synthesis of both levels, every partition stage, the
tile's floorplan, placement, clock tree, final DEF and netlist; the tile's
GDS differs only in its date records (262 of 27,214,456 records). Run tile 9
was rebuilt stage by stage in that clone at commit e9d60f0, and its whole
sign-off run was made there.

That run showed that sign-off passes its own variables, not the
configuration's ``[vars]``, to the sessions that read the constraints, so
the chain list named there was never read and every scan port was timed on
``core_clk``. Its crossings check failed on 20 unlisted crossings (from
``scan_in16`` into ``u_port1.scan_in7`` on ``pcs_clk1`` and the like) and on
``scan_out36`` taking register port data out of ``cfg_clk``. Since commit
1d78904 the constraints read the list in every session but synthesis, which
the synthesis script marks; the synthesized netlist stays the same file.
An ``--only`` run with those constraints on the tile 9 layout passed all it
ran: crossings (7 of 7), parasitics, electrical (13 of 13), slack (36 of
36), corners, clocks (40 of 40), constrained (19 of 19), exceptions and sdc
(25 of 25)::

    figures: setup_slack_ns=0.010858 hold_slack_ns=0.007708 clock_skew_ns=0.043025
    port_skew_ns=0.0236675 clock_slew_ps=38.379 timed_endpoints=28986

Tile 9
------

Flow figures: global route with five gcells one track over, detailed
routing with no marker, setup +5.1 ps at SS and hold +10.4 ps at FF after the
post-route repair; the ECO stage read +6.2 ps and moved 10 buffers to LVT
(+10.1 ps).

Mutant survivors
----------------

The draws of runs port 7 and tile 7 left 15 survivors. Directed cases for
twelve of them went into the existing bench runs (commit 47459e6); each was
seen to fail with its mutant applied by hand to a copy of the RTL and to pass
on the RTL as it is. With them, ``--only lock,design,bench,mutants,coverage,gatesim``
caught on the partition 30 of 30 mutants and 19 of 20 control mutants
(lines 100%, branches 99.5%, bench 16 of 16, gate simulation 24 of 24), and
on the tile 28 of 30 and 19 of 20 (lines 100%, branches 99.6%, bench 20 of
20, gate simulation 24 of 24). The twelve runs take about 14 s together (11
to 12 s before).

On the tile the counter-clearing write sweep did not catch
``llr_tile_register_block.sv`` line 140 (``csr_stage[0]`` stuck at 0 in
``port_access_busy``), although it failed twelve times against the same
change made by hand in a scratch build. The sweep hits the gate's edge by
clock phase, and the cause of the difference has not been found; the
mutant stays a survivor. Three more survivors have no test:

- bit 26 of a 32-bit status counter (``llr_port_status.sv`` line 79), which
  no short run reaches and no register presets; it survived the new draw
  too;
- ``llr_port_cdc_fifo.sv`` line 87 (the stale acknowledge in the transmit
  FIFO's reset hand-over) and line 126 (the receive FIFO's write pointer
  kept through its own reset): in scratch runs over 48 PCS reset pairs one
  or two cycles apart the first never reached the stale state, and all
  twelve runs pass with the second. By reading the RTL, the reset hold
  crosses with the same two-flop delay as the pointer, so neither changes
  what the FIFO's ports show; this was not proved.

Two behaviours of the RTL as it is turned up in those scratch runs and are
not in the bench, since every run must pass on the RTL:

- after two core resets one cycle apart, GATE_STATUS still showed the gates
  forced on 100 ns later in 39 of 40 trials (none at gaps of two or three
  cycles). By reading the FIFO RTL, the PCS side never sees a one-cycle
  release of the core side's reset, so the reset hand-over waits. The
  specification names no least time between reset pulses;
- with the FC period lowered from 67 to 2 while the port ran, the next FC
  word came 61.09 us later, where "Mariazell-LLR ports and registers"
  (section Top registers) lets a running period end with either value (at
  most 1,008.8 ns). The NAK and replay timers compare the same way by
  reading and may behave alike.

Slack from the ``--only`` run with the constraints of commit 1d78904
(worst over the reports of each corner):

=============  ==============  ==============
corner         setup (func)    hold (func)
=============  ==============  ==============
SS             +10.9 ps        +26.9 ps
TT             +109.2 ps       +16.3 ps
FF             +146.7 ps       +7.7 ps
=============  ==============  ==============

Shift setup is +5.9 ns at SS. The worst setup path runs from
``xbar2_rx_free_valid`` into the free accumulator ``u_free2``. Against run
tile 8 (-22.7 ps on 420 endpoints) the crossbar inputs into the partitions
carry fewer hold buffers, and flat timing agrees with the view-based figures.

Own checks on tile 9: flat timing meets func setup at SS by 3.7 ps and hold
at FF by 10.4 ps (both modes pass; run tile 7 missed setup by 16.5 ps);
core_clk 355.0 to 420.9 ps, skew 65.8 ps across the tile and 8.1 ps inside a
partition; pcs_clk 224.0 to 245.1 ps, skew 12.5 to 19.4 ps; SLVT 2.8%,
15.4% and 5.1%; outline and channels, four-state reset simulation, scan
shift (9 of 9, 44 of 44) and the enable report (least setup 199.9 ps at SS,
least hold 201.0 ps at FF) pass. The trunk meets its window at SS (243.6 to
250.7 ps late, spread 7.1 ps) and misses it at FF and TT as before.

Whole run on run tile 9 (commit e9d60f0, ``-j 8 --record``), as far as it
had reported at this record::

    PASS  size         2 of 2 items passed, 105 s
    PASS  structure    7 of 7 items passed, 115 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  rtl          6 of 6 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 350 s
    PASS  bench        20 of 20 items passed, 354 s
    PASS  gatesim      24 of 24 items passed, 856 s
    PASS  placement    4 of 4 items passed, 947 s
    FAIL  crossings    5 of 7 items passed, 1207 s
    PASS  mutants      2 of 2 items passed, 1338 s
    PASS  lvs          7 of 7 items passed, 1957 s
    PASS  grid         7 of 7 items passed, 2272 s
    PASS  macros       11 of 11 items passed, 5700 s
    PASS  drc          3 of 3 items passed, 5860 s
    PASS  parasitics   3 of 3 items passed, 5947 s
    PASS  electrical   13 of 13 items passed, 5947 s
    FAIL  slack        32 of 36 items passed, 5949 s
            fail setup/func/SS: -1.113 ns (at least 0), scan_in35 to u_port3/scan_in8;
            12 of 12267 endpoints miss, by 11.21 ns in all
            fail output_setup/func/SS: -0.074723 ns (at least 0), u_port3/scan_out7
            to scan_out34; 4 of 2226 endpoints miss
    PASS  corners      11 of 11 items passed, 5950 s
    PASS  power        8 of 8 items passed, 6159 s

Both failures are those of the constraints without the chain list: the
partitions' PCS chain ports were timed on ``core_clk``. The ``--only`` run
with the constraints of commit 1d78904 passes crossings and slack on the
same layout, as above. The mutants check drew the same eight tile survivors
as run tile 7, since the bench of this commit is the one before the new
cases. The first strip of the routing check holds 759 markers, 756 of them
end-of-line keep-out markers at the partitions' pins (``llr_tile:routing``);
ir, exceptions, clocks, constrained, sdc and the rest of the routing check
had not reported at this record.

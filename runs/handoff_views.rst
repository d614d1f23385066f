Hand-off views of runs port 10 and tile 15, and their checks by use
====================================================================

``make handoff`` was run in a scratch clone on copies of the final layouts of runs port 10 and
tile 15 (the RTL and scripts of commit 491454f; the clean rebuild of the recorded sign-off run
at commit 6fc38ef gave the same final DEFs, byte for byte). It took 4 minutes 21 seconds,
SPEF included. The partition's abstract, now written through ``flow/abstract_edge.tcl`` with its
layers given by the caller, came out equal to the one that the tile was built with, at SS,
clock means and power included.

=====================  =============  =========================================================
View                   Size           Written by
=====================  =============  =========================================================
``llr_tile.lef``       4.7 MB         ``flow/tile/abstract.tcl``, in the SS session
``llr_tile_*.lib``     11.5-12.2 MB   ``flow/tile/abstract.tcl``, one corner a session
``llr_tile.*.sdc``     1.7, 2.0 MB    ``flow/handoff_sdc.tcl``, func and shift
``llr_tile.gds``       276 MB         the tile flow's merge, copied
``llr_tile.v``         5.1 MB         ``flow/handoff_netlist.tcl``, fillers and taps left out
``llr_tile.phys.v``    70.7 MB        ``flow/handoff_netlist.tcl``
``llr_tile_*.spef``    149 MB         ``flow/spef.tcl``, one corner a session
``llr_port.lef``       3.9 MB         ``flow/abstract.tcl`` (as the tile used it)
``llr_port_*.lib``     5.1-5.3 MB     ``flow/abstract.tcl`` (as the tile used it)
=====================  =============  =========================================================

The tile's abstract keeps the true shapes within 1 um of the outline and closes M1 to M7
inside: 2,662 pin stubs moved into their pins, 1,825 left as obstructions, 5,940 pin covers
beside cuts and 12,141 cuts of V2 to V6 in the edge band. Its supply pins are the M8 and M9
straps; 4,772 rail ends below M8 that the writer gives the supply pins became obstructions.
The writer warns that it leaves out path exceptions with ``-through`` or ``-to``, which are
the clock-to-clock bounds of the functional constraints.

Liberty against the layout
--------------------------

``make check-liberty-tile`` and ``make check-liberty-port`` (``scripts/check_liberty.tcl``)
time the routed layout and the view alone, in a wrapper netlist, with the same port-level
constraints made from the functional ones, and compare every port's worst setup and hold slack
per clock and each clock pin's insertion. The tolerance is 1 ps plus 0.5% of the delay inside
the block. Bounds that ignore clock latency (the reset pins, ``pcsN_rx_link_up`` and the
clock-to-clock bounds) have no Liberty form and are left out on both sides. Before that rule,
15 figures at SS failed on them, ``pcs1_rx_link_up`` by 343.05 ps: the layout timed the bound
without latency and the view's check arc against the latency.

==========  ==========  =========  ==========================================================
Level       Corner      Verdict    Figures, largest difference
==========  ==========  =========  ==========================================================
llr_tile    SS          PASS       8,987 of 8,987, 1.20 ps (``scan_out20`` output setup)
llr_tile    TT          PASS       8,987 of 8,987, 0.92 ps (``scan_out20`` output setup)
llr_tile    FF          PASS       8,987 of 8,987, 0.74 ps (``scan_out20`` output setup)
llr_port    SS          FAIL       14 of 3,834 beyond tolerance, ``cfg_vl_size[6]`` +24.94 ps
llr_port    TT          FAIL       18 of 3,834 beyond tolerance, ``cfg_vl_size[6]`` +16.83 ps
llr_port    FF          FAIL       16 of 3,834 beyond tolerance
==========  ==========  =========  ==========================================================

The partition's view is optimistic on the setup of 15 ``cfg_vl_size`` inputs and, at FF,
``free_total[77]``. Each such port's worst path in the layout passes a full adder
(``FAx1``) from its carry output ``CON`` to its sum output ``SN``. The kit's Liberty gives
``SN`` an arc from ``CON`` besides those from the inputs. The router's timer counts that arc,
and its timing-model writer leaves it out of the view. OpenSTA drops the arc when it reads
the library (STA-1212, timing group from an output port), so OpenROAD's writer cannot hold it
either; a view that OpenROAD wrote as a trial from the same DEF, parasitics and constraints
(with its VDD and VSS pins taken out, which it declares as inputs) missed 2,979 of the 3,834
figures, by up to 46.6 ps. The tile's sign-off timing uses the view, so
it reads up to 24.9 ps too much slack on paths into these pins. The flat timing of both levels
from their netlists, which counts the arc, gives +17.8 ps at SS over every path of the tile.
A trial barred ``FAx1`` from synthesis and repair at both levels (``set_dont_use`` in the
synthesis script and in ``flow/settings.tcl``), so that no view needs the arc, in a scratch
clone from an empty build folder:

=============================================  ======================  ==========================
Figure                                         runs port 10, tile 15   trial
=============================================  ======================  ==========================
partition, synthesized cells and area          44,203, 7,043.1 um2     45,494, 7,157.3 um2
partition, routed setup and hold (the flow's)  +16.48 ps, +12.30 ps    +22.94 ps, +12.07 ps
partition, routed cell area                    8,850.1 um2 (64.0%)     8,958.7 um2 (64.8%)
partition view against its layout at SS        FAIL, 14 figures        PASS, largest 0.68 ps
tile, synthesized cells                        13,664                  13,821
tile, overflowing regions at global route      4, each 1 track over    2, one of them 2 tracks
=============================================  ======================  ==========================

The partition's view then matches its layout, which shows the arc as the cause. The tile's
routing stage stopped, as its rule requires for an overflow of more than one track, at the
centre of the crossbar band (200.6 to 202.9 um, 84.4 to 86.6 um, 120% of what detailed
routing can fill, and below ``u_port2``'s south-west corner). The partition's side pins had
moved with its new placement (1,902 of 1,918 pin lines differ), and the band's centre, which
run tile 15 also routed with four regions one track over, took the difference. The synthesis
setting also grows the cell area from which the floorplan derives the partition's outline, to
83.70 by 167.40 um against the frozen 83.16 by 166.32 um that the die-area goal holds; the
trial's layouts above were made with the outline held at the frozen size (58.5% at the
floorplan), a change that was not kept, since the CI floorplan check reads the starting
utilization from the floorplan script. The trial was not taken further, and the views of runs
port 10 and tile 15 are the ones committed.

``scan_en`` has no figure on either side (held at 0). At the tile, the unread register bits
(``reg_addr[1:0]``, ``reg_wdata[15:12]`` and ``[31:28]``) have none either.

Checks seen to fail
-------------------

=====================================================  =============================================
Bad input                                              Result
=====================================================  =============================================
tile's FF view against its SS layout                   FAIL, 8,974 figures
partition's FF view against its SS layout              FAIL, 3,758 figures
``csr_ack`` late arcs of the partition's view x 1.03   FAIL, ``csr_ack`` output setup -9.62 ps
hold arc of ``csr_write`` removed                      FAIL, ``csr_write`` hold on the layout only
parasitics file missing                                FAIL, cannot read it
=====================================================  =============================================

LEF against GDS
---------------

``make check-lef-tile`` and ``make check-lef-port`` (``scripts/check_lef_gds.py``) compare the
outline of the LEF with the GDS boundary and the DEF, every LEF pin rectangle with the labelled
pin shapes of the GDS (or wire joined to them), every GDS pin shape with the LEF, and the pin
layers with those allowed for the level.

=========  =======  ===================================================================
Level      Verdict  Figures
=========  =======  ===================================================================
llr_tile   PASS     4,499 pins (M3 2,698, M4 139, M5 1,622, M6 38; supply on M8, M9),
                    7,537 rectangles, outline 389.88 by 317.52 um in LEF, GDS and DEF
llr_port   PASS     1,918 pins, 6,279 rectangles, outline 83.16 by 166.32 um
=========  =======  ===================================================================

On the partition's LEF each of these failed: one pin moved by 0.1 um, one pin on M3 in place of
M4, one pin on M7, an unread line, an empty file, and supply layers limited to M6.

Not checked here: the obstructions against the GDS, pin direction and use against the DEF,
and the SRAM, which the GDS holds as an empty cell.

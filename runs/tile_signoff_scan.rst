Whole sign-off of the tile with scan
====================================

Run tile 6 (commit ef9a624, on the views of run port 6) was signed off in
parts. A whole run with ``--record`` was stopped after 35 minutes, once its
first sixteen checks had reported, so that the partition's whole run could
follow it on the machine; the remaining groups then ran with ``--only
timing,crossings,macros,routing,drc,lvs``. The structure and crossings
checks were run again with ``--only`` after the configuration fixes below.

Results of the first part::

    PASS  size         2 of 2 items passed, 94 s
    FAIL  structure    5 of 6 items passed, 98 s
            fail unread_input: 10 unread inputs not listed under [[allow]] ...
    FAIL  equiv        5 of 6 items passed, 190 s
            fail macros: 40 of 5476 macro inputs differ from the synthesised netlist: u_port3/scan_en, ...
    PASS  rtl          6 of 6 items passed, 312 s
    PASS  bench        20 of 20 items passed, 511 s
    PASS  placement    4 of 4 items passed, 535 s
    PASS  coverage     3 of 3 items passed, 546 s
    FAIL  gatesim      0 of 13 items passed, 705 s
            error final/build: the bench does not build: %Error-PINNOTFOUND: ... Pin not found: 'scan_en'
    ERROR power        0 of 1 items passed, 1749 s
    ERROR ir           0 of 1 items passed, 1750 s
    PASS  grid         7 of 7 items passed, 2033 s

Results of the second part::

    FAIL  crossings    7 of 8 items passed, 1077 s
            fail other/core_rst_n: ... matches no crossing that an earlier entry has not taken
    PASS  lvs          7 of 7 items passed, 3895 s
    FAIL  macros       10 of 11 items passed, 3967 s
            fail model/llr_port: 19 differences from the LEF: the model lacks scan_en, ...
    PASS  parasitics   3 of 3 items passed, 4454 s
    PASS  electrical   13 of 13 items passed, 4454 s
    PASS  slack        36 of 36 items passed, 4455 s
    PASS  corners      11 of 11 items passed, 4456 s
    (exceptions, clocks, constrained, sdc, routing and drc were still running at this record)

Worst slacks, from the sign-off reports of the second part:

=============  ==============  ==============
corner         setup (func)    hold (func)
=============  ==============  ==============
SS             +7.9 ps         +19.5 ps
TT             +95.2 ps        +13.2 ps
FF             +135.0 ps       +7.6 ps
=============  ==============  ==============

Shift setup at SS is +5.9 ns.

Fixed in the configuration after the run, each confirmed by its own
``--only`` run: the ten register port bits that no register reads
(``reg_addr[1:0]``, ``reg_wdata[15:12]`` and ``[31:28]``) are listed under
``[[allow]]`` (structure 7 of 7), and the shift-mode entry for the reset
pins, which matches nothing since shift mode only moves scan chains, is gone
(crossings 7 of 7).

Open, in ``signoff/pending``:

- equiv: the 40 partition scan inputs (``scan_en``, ``scan_in0`` to
  ``scan_in8`` of each copy) are connected at layout only, and the
  macro-input item does not take the ``[[inserted]]`` holds on instance pins.
- macros: the partition's model, its RTL, lacks the 19 scan ports of its
  LEF.
- gatesim, power and ir: at the top the partition is simulated as its RTL,
  which has no scan ports, so the final netlist and the activity run do not
  build. On the synthesized netlist every run fails from seed 2 and all ones
  on the store's write-buffer assertion, which fires in the first cycles
  before the core reset reaches the partition, and passes from seeds 1 and 3.
  Declaring the partition's scan ports in its RTL (outputs tied low), and
  connecting them in the tile's RTL, answers the first part; the second
  needs the assertion to wait for a reset.

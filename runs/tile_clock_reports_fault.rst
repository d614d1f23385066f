Trunk and clock gating reports on tightened targets
===================================================

The trunk report (``scripts/trunk_report.tcl``) and the clock gating report
(``scripts/enable_report.tcl``) were run on the final DEF of run "tile 4", one corner a session,
first with the targets of the specification and then with targets tightened through their
environment variables, so that figures which pass the real targets had to miss.

Trunk report at SS with ``TRUNK_WINDOW="230 260"`` and ``TRUNK_SPREAD=5``:

::

   trunk delay at ss, window 230.0 to 260.0 ps, spread at most 5.0 ps
     u_gate2.u_icg    early  198.87  late  228.49 ps  MISS
     u_gate3.u_icg    early  198.74  late  228.30 ps  MISS
     spread 8.60 ps  MISS
   FAIL: 3 trunk figures miss at ss

Clock gating report at FF with ``ENABLE_MIN_SLACK=200``:

::

   clock gating checks at ff, least slack 200.0 ps
     u_gate1.u_icg    hold    183.50 ps  from u_clock_control.port_force[1]$_SDFF_PP1_  MISS
     u_gate2.u_icg    hold    192.25 ps  from u_clock_control.port_force[2]$_SDFF_PP1_  MISS
   FAIL: 2 clock gating figures miss at ff

=====================  ==================  ==================
run                    trunk report        clock gating report
=====================  ==================  ==================
targets as specified   SS pass, FF fail    SS pass, FF pass
tightened targets      SS fail             FF fail
exit code, tightened   1                   1
=====================  ==================  ==================

Both scripts also fail when they cannot time the layout. On the tree stage's DEF, whose nets
have no wires yet, extraction refused the layout and the trunk report stopped with
exit code 1. At TT, where the partition has no routed timing view, reading the view fails
and so does the report. The first version of the clock gating report read the
checks as JSON through a package that the timing session does not provide, and stopped with
exit code 1 before reporting anything. An early version of both scripts took arrivals from an
extraction that the timer never read, and the trunk came out 70 ps short at SS with every port
gate equal; the scripts now write the extracted parasitics and read them back before timing.

Layouts of the repaired RTL: runs port 11 and 12, tile 16 to 19
================================================================

The RTL repair of commit 2b9d7ba (replay cursor, sop blocking around a
replay request, INIT_ACK order at the PCS pins, the FC rule, the register
port across a core reset and the FIFO pointer clear) changes both levels, so
both were laid out again from synthesis. This record covers the layouts
made on the way and what each one changed.

Partition
---------

Run port 11 is the partition of commit 2b9d7ba with the outline derived as
before. The repair added 35 um2 of cell area with scan twins (8,036.0
against 8,001.0 um2), and the outline took one more step of five sites:
83.43 x 166.86 um. The flow's routed timing was +28.03 ps setup at SS and
+11.89 ps hold at FF, with 0 router violations. The whole sign-off run on it
(at commit ced108b, whose bench lists the new cases inside the twelve runs)
passed 27 checks and failed one goal::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2/max: 13921 (at most 13831)
    SIGNOFF FAIL llr_port (not signed off): 27 passed; failed: goals; ...

The goal holds the die at the outline of the RTL freeze. Commit 24d2c3e keeps
the outline at 1540 sites by 616 rows (83.16 x 166.32 um), which starts the
repaired design at 58.1%. That layout is run port 12.

The bench runs of that sign-off run also showed that sign-off allows at most
12 bench runs a level; the new cases had been given runs of their own (18 at
the tile, 14 at the partition), and the design check failed on them in CI
and in the first start of ``make signoff``, which was stopped. Commit
ced108b runs each case after an existing test.

Tile
----

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 40

   * - run
     - inputs
     - ECO result
     - what followed
   * - tile 16
     - port 11, RTL without the register port's write repeat
     - setup +22.61 ps at SS, hold +10.09 ps at FF, 0 swaps
     - the register port gained the write repeat
   * - tile 17
     - port 11, commit 2b9d7ba
     - stopped: -29.16 ps at SS into ``u_free3.return_valid``, no data
       buffer left to swap
     - capture-clock rebalance in the ECO (commit 666be5a)
   * - tile 17, ECO of commit 666be5a
     - as tile 17
     - setup +13.28 ps at SS, hold +9.58 ps at FF
     - flat timing missed hold at SS by 5.01 ps, commit cd3d213
   * - tile 18
     - as tile 17, ECO of commit cd3d213
     - setup +13.25 ps at SS, hold +9.61 ps at FF
     - flat timing +12.98 ps setup and +8.90 ps hold at SS; the partition
       outline then went back to the frozen one
   * - tile 19
     - port 12, commit 24d2c3e
     - setup +24.54 ps at SS before the swaps and after them, hold
       +10.54 ps at FF; groups 4, 0, 3 and 4 swaps
     - the layout of the repaired RTL

In tile 17 the path from ``xbar3_rx_free_valid`` to the free-return capture
register of port 3 missed by 38.07 ps after repair at the route stage. The
capture clock arrived at 309.3 ps at SS, against 398.99 ps for the register
that the constraints take as the mean arrival::

    trunk_4/Y (BUFx16f_ASAP7_75t_SL)                       128.00
    free_capture_3_repeater_0/Y ... _repeater_8/Y          +9 stages, 21 to 23 ps each
    u_free3.return_valid$_SDFF_PP0_/CLK                   1250.29 (309.3 after the edge)

The clock tree stage had set this chain to 371 ps on estimated wires
(``free_capture_3: ... ss -7.9 ps from 379.0``); on the routed wires each of
its nine repeaters was some 7 ps faster. The ECO stage now rebalances each
capture group on the routed wires by moving its repeaters to slower
threshold flavours of the same footprint, one at a time, until the group is
within 2 ps of the reference, and takes back a swap that leaves hold into
the group under 15 ps at SS or FF. The first form of the stage, without the
hold bound, put group 2 4.2 ps past the reference, and the flat timing of
both levels (own check) then read hold at SS of -5.01 ps from
``xbar2_rx_free_count[4]``; the ECO session had read that path some 9 ps
higher.

Runs port 12 and tile 19
------------------------

Both were built by ``make final-port final-tile handoff handoff-views`` at
commit 24d2c3e, with the views committed in c3cd840. The partition starts
at 58.1% in the frozen outline and routes at 64.7%. Its whole sign-off run
at commit c3cd840 (76 minutes on a loaded machine)::

    PASS  rebuilt      6 of 6 items passed
    PASS  slack        30 of 30 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

with setup +33.4 ps at SS, hold +10.2 ps at FF, 199.7 Gb/s in the bench,
lines 100% and branches 99.5%, and 30 of 30 mutants (17 of 20 of control)
caught. The survivors are ``llr_port_tx_mux.sv`` line 202, ``~replay_blocking``
held at 1 in ``pick_ack``, new with the repair, the reset hand-over at
``llr_port_cdc_fifo.sv`` line 66 and the status counters' bit 26, both
listed before. The run wrote its figures into ``runs/signoff.csv``; that file
is kept as the recorded run at commit 6fc38ef wrote it, since its tile rows
have no run on the repaired RTL yet.

On tile 19, ``signoff run --only slack,electrical`` passed both (setup
+26.1 ps at SS, hold +10.2 ps at FF), and the own checks of ``make signoff``
run by hand on the same build gave::

    flat timing   func setup +25.98 ps, hold +15.48 ps at SS; hold +10.54 ps at FF
    clocks        core_clk 372.1 to 410.0 ps at SS, skew 37.9 ps; inside a partition 10.3 ps
    trunk         235.3 to 238.0 ps late at SS, spread 2.74 ps
    enables       least setup 204.07 ps at SS, least hold 178.89 ps at FF
    SLVT          partition 5.4%, top logic 15.7%, whole tile 7.3%
    edge check    no marker against a partition in 9 windows, 39 other markers
    scan shift    9 of 9 and 44 of 44 chains
    reset         every control output known in reset and after the release
    views         tile Liberty and both LEFs PASS; partition Liberty FAIL,
                  71, 64 and 60 of 3,834 figures at SS, TT and FF,
                  largest free_total[92] +33.33 ps at SS

The partition's Liberty view is the open item ``liberty_view_port``; on this
layout its misses have not been traced to their arcs.

Not done here
-------------

The tile's whole sign-off run on the repaired RTL was not made: it takes
about 3.4 hours, and the layouts changed three times after the first start
of ``make signoff``, which was stopped. A recorded run of ``make signoff`` of
both levels is also still to be made. The tile figures above come from a
partial run and own checks, which are not a sign-off.

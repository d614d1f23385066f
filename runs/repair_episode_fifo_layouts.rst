Layouts of the episode and FIFO reset repair: runs port 13 and tile 20
======================================================================

Commit 89e72e5 clears the PCS side's record of a left INIT at every new
episode (a 3-bit Gray-coded episode number synchronized into ``pcs_clk``) and
clears each FIFO pointer two cycles after the hold that orders it, with the
acknowledge two cycles after the clear. Both levels were laid out again from
synthesis with the flow of that commit, as runs port 13 and tile 20. The
outlines, floorplans and flow settings are those of runs port 12 and tile 19.

Partition
---------

Synthesis gave 45,080 cells with 12,952 registers (run port 12: 44,681).
The routed partition holds 56,233 cells of 8,934.4 um2, 64.6% of the free
core, with 0 router violations and 0 antenna violations. Sign-off's slack and
electrical checks on its final DEF (``signoff run --only slack,electrical``)
passed::

    PASS  electrical   13 of 13 items passed, 471 s
    PASS  slack        30 of 30 items passed, 472 s
    figures: period_ns=0.941 setup_slack_ns=0.023031 hold_slack_ns=0.00624

The least hold slack, +6.2 ps at FF (run port 12: +10.2 ps), is on input
paths from ``xbar_tx_data`` and ``store_rdata`` to their first registers; the
flow's own reading of the same paths was +9.75 ps.

Tile
----

The tile's ECO stage stopped on the first build, with no buffer left to
speed up on the path to ``u_port3/xbar_rx_ready`` (the router's log lines are
in ``tools/tile_layout_log.rst``)::

    eco: before, setup 9.41 ps at ss, hold 10.86 ps at ff

The path is the tile pin ``xbar3_rx_ready``, its port buffer (already
``BUFx6f_ASAP7_75t_SL``) and the partition pin, so no swap can help it. Its
slack fell from +24.5 ps (run tile 19) for two reasons. The partition's view
asks 61 ps of setup at ``xbar_rx_ready`` at SS against 44 ps before, because
the partition's own path from that pin came out longer, and the store tree
came out later, which moves the mean register arrival that the port budgets
count from:

.. list-table::
   :header-rows: 1

   * - at SS, clock tree stage
     - run tile 19
     - run tile 20
   * - store registers, mean late arrival
     - 395.9 ps
     - 425.1 ps
   * - ungated registers, mean late arrival
     - 403.4 ps
     - 401.2 ps
   * - partition clock pins
     - 247.7 ps
     - 246.3 ps
   * - ECO, setup before the swaps
     - +24.54 ps
     - +9.41 ps

The ECO now lists such an endpoint and leaves it to sign-off (commit
01b8323); its guard that setup and hold stay positive is unchanged. The
second build ended with::

    eco: left u_port3/xbar_rx_ready, setup 9.41 ps at ss, hold 18.35 ps at ff
    eco: left u_port2/xbar_rx_ready, setup 9.64 ps at ss, hold 18.19 ps at ff
    eco: after 0 swaps on 0 endpoints, setup 9.41 ps at ss, hold 10.86 ps at ff

Sign-off's slack and electrical checks on the tile's final DEF passed with
``setup_slack_ns=0.013855 hold_slack_ns=0.010731``, and the project's flat
timing of both levels (``make check-flat-timing``) passed at SS (setup
+19.89 ps from ``u_port3/u_rx_deliver.xbar_rx_vl[2]`` to ``xbar3_rx_vl[2]``,
hold +6.88 ps) and at FF (hold +5.96 ps, setup +149.51 ps). The routed tile
holds 64,508 cells of 6,000.3 um2 outside the macros, with 0 router
violations.

The store tree's latency is the tree builder's, inside the skew and slew
bounds that the flow gives it; nothing in the flow aims it at the
partitions' registers, so the crossbar inputs' margin into the partitions
moves with it from run to run. Aligning it was not tried.

Not checked here
----------------

The whole sign-off runs and the own checks of these layouts are in the record
of the recorded run that followed; this record holds only the slack and
electrical checks above.

First mutant runs
=================

Mutants were drawn once the twelve bench runs passed at both levels, with
``signoff run signoff/llr_port.toml --only mutants`` and the same for
``signoff/llr_tile.toml``, on the default draw. The partition's draw covers
the partition RTL. The tile's draw covers the tile RTL with its four
partition instances, so a mutant there sits in one instance only. Coverage
was run with ``--only coverage`` at both levels on the same testbench.

The first partition draw caught 24 of 30 mutants against a bar of 26. Each
survivor that a bench run could reach got a check, and the tile draw was run
after these checks and two more.

.. list-table::
   :header-rows: 1

   * - check added
     - mutant it answers
     - seen to fail on
   * - the first stand-alone ACK for a lone packet leaves at least the ACK
       interval after the packet's last word reaches the tile
       (``model_cases``, port 2)
     - port 6, ACK timer cleared to 64
     - the same change by hand, ACK after 15.7 ns against 30.1 ns
   * - TABLE_FULL counts while port 3's table is full and a first word waits
       (``model_cases``)
     - port 17, ``pin_waiting`` inverted in ``sop_waiting``
     - the same change by hand, TABLE_FULL 0 (27,166 on the unchanged design)
   * - an empty table also reads 0 store words in TABLE [25:16], at every
       drain check
     - port 31, ``store_used[5]`` stuck at 1
     - the same change by hand, 0x00200000 read
   * - REPLAYS is at most NAK_RECEIVED plus TIMEOUTS (``replay_nak`` and
       ``errors``, every port)
     - tile 1, the replay restart condition inverted in ``u_port2``
     - tile draw, caught in ``replay_nak``
   * - the switch core stalls for 24 cycles across each link drop, and the
       open delivery must still close within 88 cycles (``link_down``)
     - tile 25, ``close_request`` cleared after one cycle in ``u_port2``
     - the same change by hand, closed only after 2,000 ns; tile draw, caught
       in ``link_down``

"By hand" means a copy of the RTL with the one change, built with Verilator
in a scratch folder and run on the changed bench. A try with short switch-core
stalls in the workload, aimed at partition mutant 26, was dropped: the
receive FIFO then overflowed twice in 8 us, which the interface allows, and
the workload's zero-error checks failed on the unchanged design.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - tile
   * - mutants, all modules (bar 26 of 30)
     - 27 of 30 (90%), 2 more proved equivalent and redrawn
     - 26 of 30 (86.7%), 1 more set aside and redrawn
   * - mutants, control logic (bar 14 of 20)
     - 16 of 20 (80%)
     - 16 of 20 (80%)
   * - lines
     - 853 of 853 (100%)
     - 1,124 of 1,124 (100%)
   * - branches
     - 374 of 376 (99.5%)
     - 469 of 471 (99.6%)
   * - run time, mutants
     - 9 min 53 s
     - 14 min 38 s
   * - run time, coverage
     - 3 min 16 s
     - 3 min 29 s
   * - run time, design and bench
     - 2 min 33 s
     - 3 min 7 s

Run times are wall times of the sign-off command with ``-j 4``, with other
runs sharing the machine, so they are upper figures. The twelve bench runs
take 17.8 s of simulation together in the tile run, against 40 s.

The two branches not reached at either level are the store word count of a
full 256-row share (``llr_port_replay``) and a word held at the pins outside
a packet (``llr_port_tx_input``, the rest of a cut packet). The first is
also a mismatch that no run checks: the RTL reads a full share as 0x3FF in
TABLE [25:16], where *Mariazell-LLR ports and registers*, section Port
status block, says it reads as 0. Neither was changed here.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - why no run sees it
   * - partition all
     - 4, stale acknowledge guard of the receive FIFO reset (``read_hold``
       term)
     - It matters only when one FIFO side is reset again within about 5
       cycles of the other side's release. No run pulses resets that close.
   * - partition all
     - 10, ``peer_kept_episode`` updated from every word
     - It shows only if a word with the flag bit at 0 passes the receive
       check during an INIT episode of a port with ``kept`` = 1. The far-end
       model sends no data during an episode, and the line is emptied at a
       link drop.
   * - partition all
     - 26, the header check not held in the FIFO output register
     - It shows only when a DATA first word waits there, behind a full
       delivery queue or an INIT_ACK. Only the error run stalls the switch
       core that long, and it accepts header errors.
   * - partition control
     - 90, ACK picked ahead of a due FC word
     - Needs an FC word and an ACK due at one boundary, with an order check.
   * - partition control
     - 91, ``issue_pending`` never set
     - The two settle cycles after each issue cover the same window in the
       runs.
   * - partition control
     - 103, ACK words applied outside ACTIVE and DRAIN
     - The far-end model sends no ACK outside ACTIVE.
   * - partition control
     - 108, bit 26 of a status counter
     - Needs 2\ :sup:`26` events.
   * - tile all
     - 2, stale acknowledge guard of ``u_port0.u_tx_fifo`` inverted
     - As partition mutant 4.
   * - tile all
     - 3, VL15 test of ``u_port1``'s credit check with bit 1 of the VL
       stuck at 0
     - VL 15 is then checked against VL 7 credit and VL 13 passes unchecked.
       Neither packet met too little credit in port 1's runs.
   * - tile all
     - 19, first register stage left out of ``port_access_busy``
     - Needs a port register access that starts in the cycle that gate's
       enable would clear.
   * - tile all
     - 23, test enable of gate 3 inverted
     - Gate 3 then never stops its clock. No output changes, and the bench
       cannot see a clock inside the tile.
   * - tile control
     - 96, ``dropping`` never set in ``u_port2``'s PCS input
     - The rest of a cut packet is then written once the FIFO has room and
       fails its CRC instead of being truncated. Only the error run overflows
       the FIFO, and it accepts both.
   * - tile control
     - 97, receive FIFO write pointer not cleared by its own reset
     - The hold of the reset handshake clears it as well.
   * - tile control
     - 101, register block starts a request while one is active
     - The four-phase handshake never raises a request while one is active.
   * - tile control
     - 103, receive check of ``u_port0`` always idle
     - A drain can then end with a delivery open, but the close follows in
       DOWN as soon as the delivery queue has room.

The tile's bar is met with no mutant to spare.

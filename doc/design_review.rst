=============
Design review
=============

The plan was reviewed against the requirements before design work began, by
readers who had no part in writing it. Each row below is a fault that was
shown with a concrete case, together with the change made to the plan and the
test or run that covers it. Rows DR-01 to DR-11 come from that review. Rows
R2-1 to R2-5 come from a second review of the changed plan, which also worked
by reading and ran nothing. Each result names the run and commit that produced it.

.. list-table::
   :header-rows: 1
   :widths: 7 7 24 26 24 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - DR-01
     - high
     - A NAK arrives while 256-byte packets stream back to back. The packet
       in progress still drains into the store, which competes with the
       replay reads for one access per cycle. A buffered word is overwritten,
       or the first replayed word reaches the transmit FIFO 13 to 19 cycles
       after the decision, against 12.
     - Replay decision only at a packet boundary, with all words of the
       last packet in the write buffer or the store. Reads take the slot
       before drains, and a read that hits the write buffer is served from
       it. Worst case 10 cycles.
     - Cycle model of the replay sequencer and store interface (one access
       per bank group per cycle, no write buffer overwrite, at most 12
       cycles). Testbench run with the NAK at each word position and slot
       phase, checking the same bound.
     - Cycle model passes at a bound of 10 cycles and fails at 9 (run
       ``cycle_bound10``). Bench ``replay_nak`` passes at commit 8dd470a: 128
       NAKs over all 32 word and slot bins, worst 9.9 ns past the line delay
       against 14.9 ns.
   * - DR-02
     - high
     - One packet is corrupted and the flow-control period is shorter than
       the round trip. The far end takes a received total that already
       counts the packets go-back-N will drop, then counts their replays
       again, and its credit limit ends 120 blocks above its real space.
     - Each FC word carries the sequence number of the last data packet
       its totals include. It is applied only when that number is the last
       packet accepted.
     - FC words in the message model with a no-overflow invariant on the
       receiver's VL buffers. Testbench run with one corrupted packet and a
       short FC period, checking received blocks and buffer occupancy.
     - Message model passes, and fails with the sequence check left out.
       Bench ``credit`` passes at commit 8dd470a.
   * - DR-03
     - high
     - All four ports stream 256-byte packets. An appended CRC word makes
       each packet 9 words and an ACK word per packet makes 10, so the port
       carries 170 to 189 Gb/s, under the 190 Gb/s goal.
     - The switch core delivers packets with empty header and CRC fields,
       so 256 bytes are 8 words. Acknowledges ride in data headers, with
       stand-alone ACK words only on an idle interval and one NAK per gap.
     - Workload run, ``FIGURE port_gbps`` at least 190, with data, ACK and
       FC words counted per port.
     - Bench ``workload`` at commit 8dd470a: 199.7 Gb/s, 8 FC words and no
       stand-alone ACK per 6,241 data words on each port.
   * - DR-04
     - medium
     - The first synthesis comes out large and the sizing rule picks 16 or
       24 table entries. A port then carries at most 101 or 151 Gb/s over
       the 300 ns round trip.
     - ``REPLAY_ENTRIES`` has a floor of 32 from the acknowledge loop and
       may be set from 32 to 48, never lower.
     - Workload run at the chosen value, with the TABLE_FULL counter at 0
       in the error-free workload.
     - ``REPLAY_ENTRIES`` is 32. TABLE_FULL reads 0 on every port in
       ``workload`` at commit 8dd470a.
   * - DR-05
     - high
     - ``pcs0_rst_n`` alone is asserted with both FIFOs partly full. The PCS
       pointers drop to 0 in one edge, the core side reads five stale words,
       and the PCS side of the transmit FIFO sees more words than its depth.
     - Each clock-crossing FIFO is reset as a unit. Each side's reset is
       synchronized into the other side, and both stay cleared and idle
       until both have seen the release.
     - Testbench runs asserting each reset alone at random points with both
       FIFOs partly full, with scoreboards for stale and repeated words, an
       assertion that a synchronized Gray pointer changes by at most one bit
       per source edge, and an access in the first cycle after each release.
     - Bench ``reset_pcs`` passes at commit 8dd470a. The one-bit-per-edge
       check of the synchronized Gray pointer is inside the design and was
       not made.
   * - DR-06
     - high
     - ``core_rst_n`` alone is pulsed in mid-traffic while the far end keeps
       its state. Sequence numbers restart at 0 against the far end's 700
       and 1,000, nothing is delivered, a cumulative ACK frees entries never
       delivered, and the far end's credit overruns its buffers.
     - Each bring-up runs an INIT and INIT_ACK exchange. After a core reset
       the port adopts the far end's sequence numbers, and the far end
       discards its unacknowledged packets and counts them (resync rules as
       changed by R2-1).
     - Re-initialization in the message model. Testbench run with a core
       reset alone in mid-traffic against a partner that keeps its state,
       checking resync within a bound, in-order delivery without repeats and
       no far-end overflow.
     - Message model run ``link_reset`` passes. Bench ``reset_core`` passes
       at commit 8dd470a, each port ACTIVE 2.24 us after its enable.
   * - DR-07
     - high
     - ``pcs0_rx_link_up`` falls after word 40 of a 128-word packet being
       delivered. The drain waits for a packet that never ends, the gate
       never closes, and the switch core holds an open packet that later
       words would join.
     - On link down an open receive packet is closed with an error-marked
       last word, the transmit pipeline is flushed, and the port then
       reports idle. The rest of a half-accepted transmit packet is taken
       into the store (as changed by R2-1).
     - Testbench run dropping link up at several word positions in each
       direction, checking the error-marked last word, ``port_idle``, the
       gate closing, and clean traffic after the next bring-up.
     - Bench ``link_down`` passes at commit 8dd470a.
   * - DR-08
     - high
     - Port 2's link is down and its gate is off. Writes of its store share
       and VL sizes fail, so bring-up runs on defaults. A status read issued
       in the cycle the port reports idle never returns and the register
       port hangs.
     - Bring-up configuration lives in a slice per port on the ungated
       branch. Status reads of a gated port complete with an error. The gate
       enable clears only with no access to its port outstanding, decided in
       one cycle.
     - Testbench run programming and reading back each bring-up register
       with the link down, then checking store addresses and the first FC
       word. Run sweeping a status read across each cycle around gate-off
       and after a core reset, each completing with data or an error.
     - Bench ``registers`` passes at commit 8dd470a. The sweep completed 29
       reads with data and 19 with ``reg_error``.
   * - DR-09
     - high
     - Port 1 is gated off while the switch core holds 40 of its VL 2
       blocks. The returns arrive without a ready and the gated credit unit
       misses them, so the advertised credit shrinks by 40 blocks at each
       gating.
     - Block-free returns are summed per port and VL at the top on the
       ungated branch and read by the partition while it runs.
     - Testbench run gating a port off and on while the switch-core model
       returns blocks, comparing the advertised credit limit with the
       expected one.
     - Bench ``gating_link`` and ``gating_software`` pass at commit 8dd470a.
   * - DR-10
     - high
     - At the middle column boundary the crossbars need about 2,100
       east-west wires, 2,250 with the trunk and register bus, against about
       2,100 tracks in a 40 um band with M6 over the macros.
     - The band grows to 55 um, the register bus is narrow (about 70 wires),
       and a global route of the tile with placed macros and partition
       abstracts checks each column boundary before the outline is frozen.
     - Tile global route before RTL freeze, with the overflow at each column
       boundary in a run record.
     - First tile global route: 1,237 overflow at the middle of the band.
       With the crossbar placed at a density of 0.2 the overflow is 0 and the
       tile routes with no marker, on the first routed partition views (runs
       tile 1 to tile 4). With scan and the wider partitions (run tile 6,
       commit ef9a624) two single gcells over the third bank group's left
       SRAM stay one M6 track over, none at a column boundary, and detailed
       routing ends with no marker. With the scan ports in the RTL and the
       strip strap of the grid (run tile 7, commit 49bd9a0) five single
       gcells at and beside that spot are one track over, none at a column
       boundary; detailed routing ends with no marker, and the sign-off DRC
       passes. Run tile 9 (commit e9d60f0) again has five single gcells one
       track over and no router marker.
   * - DR-11
     - high
     - With the partitions at the south edge, a crossbar output travels 150
       to 190 um to its north pin, 266 to 306 ps at the slow corner against
       237 to 277 ps of room.
     - Partitions move to the north edge, leaving about 20 um, and the PCS
       interface, which has 629 ps, takes the long route. Crossbar registers
       sit at the north edge within 15 ps of the mean clock arrival, and the
       partition's constraints carry the split of each budget.
     - Partition timing with the split budgets at the slow corner with 5%
       OCV, flat timing of the tile on all crossbar and PCS paths, and the
       sign-off port budget check of the tile.
     - Partition timing with the split budgets meets setup at SS in its
       sign-off run (+25.4 ps, run port 6; +27.1 ps, run port 7). Flat
       timing of the tile with the partitions' netlists and parasitics met
       setup at SS by 12.3 ps and hold at FF by 11.1 ps on run tile 6
       (commit ef9a624), and missed setup at SS by 16.5 ps on run tile 7
       (commit 49bd9a0) on crossbar inputs into the partitions, where hold
       buffers cost more than the budgets left. The flow had chosen the
       reference register of the port budgets before the tree was finished
       and before any wire existed, 38 ps before the finished tree's mean;
       with the budgets taken again before each repair (commit fba7646), flat
       timing of run tile 9 meets setup at SS by 3.7 ps and hold at FF by
       10.4 ps. The tile's sign-off slack check passed in run tile 6 (setup
       +7.9 ps at SS, hold +7.6 ps at FF), missed setup by 2.0 ps in run
       tile 7 and by 22.7 ps in run tile 8 (the misplaced reference), and
       passes in run tile 9 (setup +10.9 ps at SS, hold +7.7 ps at FF, from
       an ``--only`` run with the constraints of commit 1d78904).
   * - R2-1
     - high
     - A link drops with packets 10 to 14 unacknowledged (10 to 12 received,
       their ACKs lost) and packet 15 half taken from the switch core. An
       INIT that clears sequence numbers makes a replay of 10 to 14 either
       repeat 10 to 12 or lose 13 and 14, and 15 is lost in every case.
     - INIT and INIT_ACK carry the next transmit and expected sequence
       numbers and a ``kept`` flag, and the resync frees and replays by
       them, with the episode rules and the hold-off after a core reset
       that the message model settled (CE-1 to CE-4). The rest of a
       half-accepted packet is stamped into the store and keeps its entry.
     - Re-initialization with link drops and lost ACKs in the message model.
       Testbench run gating a port off mid-packet after lost ACKs, checking
       that no word is lost or repeated at either switch core, and directed
       runs of the model counterexamples.
     - Message model run ``link_drop`` passes. Bench ``gating_link`` and
       ``model_cases`` pass at commit 8dd470a.
   * - R2-2
     - high
     - The PCS ports carried no packet marks. A bit error in one length
       field shifts every later boundary onto payload, alignment never
       returns, and a payload word that looks like a good ACK frees
       undelivered packets.
     - sop and eop on both PCS ports, carried through both FIFOs. Decoding
       starts only at a sop, and a new sop abandons an open packet.
     - Testbench run corrupting header lengths and dropping words in mid-
       packet, checking that only the hit packet is replayed, and a run with
       payload words shaped like control words.
     - Bench ``errors`` corrupts headers and drops words on every port. It
       passes at both levels with the testbench change of the record
       "Transmit stall in the error run", where the stall of port 2 at commit
       8dd470a is traced to the bench and not to the design.
   * - R2-3
     - medium
     - The loop from a packet's first word to a trusted acknowledge is 340
       to 351 ns when the far end needs the whole carrying packet, so 32
       entries give 187 to 193 Gb/s. More entries do not help, because an
       equal store share holds exactly 32 packets of 8 words.
     - The DATA header has its own CRC-8 check and its acknowledge is
       applied when the header arrives. The whole loop is budgeted in the
       specification, section Acknowledge loop and table depth.
     - Workload run with the 300 ns link partner, ``FIGURE port_gbps`` at
       least 190 and TABLE_FULL at 0.
     - Loop measured in ``workload`` at 319 ns mean and 348 ns worst before
       commit 983bafa, TABLE_FULL 0 at commit 8dd470a.
   * - R2-4
     - high
     - Port 2 is gated off with its FIFO pointers at 5 and ``pcs2_rst_n`` is
       pulsed. The PCS side clears, the unclocked core side keeps 5, and
       after the gate opens both FIFOs send or decode old words.
     - ``pcsN_rst_n`` is synchronized on the ungated branch and forces gate N
       on until both sides of both FIFOs are clean (``fifo_busy`` = 0).
     - Testbench run pulsing a PCS reset while the port is gated off,
       checking empty FIFOs and no stale word on either side after bring-up.
     - Bench ``reset_pcs`` passes at commit 8dd470a, including a PCS reset of
       a gated port.
   * - R2-5
     - high
     - 40 of VL 0's 64 blocks are still held in the switch core when the
       link drops and returns. INIT clears the totals, the port advertises
       64 free blocks, the receive FIFO overflows, and the late returns give
       the far end credit for 104 blocks from then on.
     - Occupied blocks per VL survive INIT, and the port advertises buffer
       size less occupied. After a core reset the enable bit is 0 and
       block-free returns are discarded until software re-enables the port
       once the switch core has emptied its buffers.
     - Testbench run holding blocks in the switch-core model across a link
       drop and across a core reset, comparing the advertised credit with
       the free space and checking that no buffer overflows.
     - Bench ``gating_software`` passes at commit 8dd470a. The message model
       keeps occupied blocks across INIT.

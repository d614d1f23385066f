===========================
Mariazell-LLR specification
===========================

Mariazell-LLR is the link-level retransmission and credit engine of a
four-port InfiniBand HDR switch tile in ASAP7, clocked at 1.0625 GHz. It is
one hard block, ``llr_tile``, which the switch places ten times for its 40
ports. The tile contains four identical port partitions (``llr_port``,
instances ``u_port0`` to ``u_port3``) and a shared replay store of sixteen
``fakeram_256x64`` macros.

Each port moves one 256-bit word per core cycle in each direction (272 Gb/s)
against a 200 Gb/s line. In the receive direction a port takes words from its
PCS through a clock-crossing FIFO, checks the link CRC and the sequence number
of each packet, and passes good packets to the switch core. In the transmit
direction it takes packets from the switch core when the far end has
advertised buffer space for them, stamps a link sequence number and an
acknowledge into the header, appends the CRC and hands the words to its PCS.
Each transmitted data packet is also written to the replay store and kept in
a table until the far end acknowledges it. A NAK or a timeout replays the
unacknowledged packets from the store, oldest first. Flow-control words with
absolute credit totals go out periodically, and with them the far end
recovers its credit state after an error burst.

Bit positions, handshakes and registers are specified in *Mariazell-LLR ports
and registers*.

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 18 20 32 30

   * - level
     - module
     - instances
     - hardened as
   * - tile
     - ``llr_tile``
     - 1 per tile position, 10 in the switch
     - top level with the store, crossbars, register port and clock gates
   * - port partition
     - ``llr_port``
     - ``u_port0`` to ``u_port3``, all in R0 orientation
     - hardened once, placed four times, no parameter override

``llr_port`` has one sizing parameter, ``REPLAY_ENTRIES``, the depth of the
table of unacknowledged packets. Its default is 32 and its legal range is 32
to 48. The floor of 32 comes from the acknowledge loop (section
`Acknowledge loop and table depth`_). Within the legal range it is set after
the first synthesis to bring the partition nearest its cell estimate. Shared
constants and field positions are kept in the package ``llr_pkg``.

Macros, clock gates and synchronizers are used only through wrappers.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - wrapper
     - contains
     - use
   * - ``llr_sram_256x64``
     - ``fakeram_256x64``
     - one store macro, 256 rows of 64 bits, read data registered in the
       macro and valid in the cycle after the access
   * - ``llr_clock_gate``
     - ``ICGx2_ASAP7_75t_R``
     - the five regional clock gates, test enable tied to ``scan_en``
   * - ``llr_sync``
     - two flops
     - level synchronizer, one independent bit per instance
   * - ``llr_reset_sync``
     - ``llr_sync``
     - turns a raw reset pin into the synchronous reset of its domain

Clocks and modes
================

The design has two modes, ``func`` and ``shift``. The three kinds of clock are
asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 14 30

   * - clock
     - pin
     - period
     - setup uncertainty
     - clocks
   * - ``core_clk``
     - west edge, middle
     - 0.941 ns
     - 28.2 ps
     - everything not listed below
   * - ``pcs_clk0`` to ``pcs_clk3`` (partition pin ``pcs_clk``)
     - south edge, in port N's PCS channel
     - 1.2047 ns
     - 36.1 ps
     - PCS side of both clock-crossing FIFOs, PCS port registers, the PCS
       reset synchronizer
   * - ``cfg_clk``
     - west edge
     - 10 ns
     - 300 ps
     - register port front end

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps. Timing
uses derates of 5% early and late on cells and nets. In ``shift`` each clock
pin is driven at 10 ns by the test controller and ``scan_en`` is 1. No clock
is divided inside the tile.

Resets
======

The reset pins ``core_rst_n`` and ``cfg_rst_n`` (west edge) and ``pcs0_rst_n``
to ``pcs3_rst_n`` (south edge) are active low and asynchronous at the pins.
Each pin goes straight into a two-flop synchronizer in its own clock, and the
output is the synchronous reset of that domain. No flop in the
design has an asynchronous reset, and each clock must run while its reset is
asserted (pulse rules in *Mariazell-LLR ports and registers*, section Clocks,
resets and test).

Each PCS reset is also synchronized into ``core_clk`` on the ungated branch,
where it forces the port's clock gate on (section `Clock gating`_). The core
reset is synchronized once at the top and distributed to the partitions as
their ``core_rst_n``, and each PCS reset is synchronized in ``pcs_clkN`` and
distributed as the partition's ``pcs_rst_n``.

Each clock-crossing FIFO is reset as a unit. The reset of each side is
synchronized into the other side, and both sides keep their pointers cleared
and their interfaces idle until both have seen the release. The core side
reports this state on ``fifo_busy``.

While the logic behind a port is in reset, that port accepts no transfer. Its
ready, valid and acknowledge outputs are 0, as listed in *Mariazell-LLR ports
and registers*, section Resets at the ports. The table below gives the effect
on the design's state of each reset asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - reset alone
     - state cleared
     - after the release
   * - ``core_rst_n``
     - all core-domain registers of the tile and the partitions,
       configuration included. The port enable bits are 0, the links are
       DOWN with ``kept`` = 0, the table, sequence numbers, credit totals,
       delivered-block counts and block-free totals are 0, and both FIFOs of
       all ports are reset as units. All clock gates are forced on for the
       reset and 8 cycles after it.
     - Ports stay DOWN until software sets their enable bits, which it does
       only after the switch core has returned every block of that port. The
       next INIT adopts the far end's sequence numbers, and the far end
       discards its unacknowledged packets and counts them.
   * - ``pcsN_rst_n``
     - port N's PCS-side registers. Both FIFOs of port N are reset as units.
       The core side treats the link as down and the port drains as for a
       link drop. Table, sequence numbers and credit state are kept with
       ``kept`` = 1. Gate N is forced on for the reset, 8 cycles after it and
       while ``fifo_busy`` is 1.
     - When the link returns, INIT resumes from the exchanged sequence
       numbers, so no packet is lost or repeated.
   * - ``cfg_rst_n``
     - the register port front end. Configuration is in the core domain and
       is kept.
     - An access in progress is aborted. The core side completes it and drops
       the answer, and a new request waits until the core side's done level
       is low again.

Port partition
==============

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - receive FIFO
     - 8 words of 256 bits plus sop and eop, Gray-coded pointers through
       ``llr_sync``. The PCS side writes while ``pcs_rx_link_up`` is 1 and,
       when the FIFO is full, drops the rest of the packet up to the next
       sop. The core side reads one word per cycle.
   * - receive check
     - decodes only whole packets between sop and eop. It checks the header
       check of DATA headers and the CRC-16 of each packet, compares the
       sequence number with the expected one and applies received
       acknowledges, NAKs, flow-control words and INIT words.
   * - receive delivery
     - passes the packet with the expected sequence number to ``xbar_rx``
       cut-through, marks the last word with ``error`` when the packet is
       bad, and counts delivered blocks per VL.
   * - credit
     - per data VL, the total blocks sent (FCTBS), the credit limit from the
       far end (FCCL_tx), the adjusted blocks received (ABR), the delivered
       blocks and the occupied blocks. It decides the transmit credit check
       in one cycle and builds the flow-control words.
   * - transmit stamp
     - takes packets from ``xbar_tx`` after the check, writes type, VL,
       sequence number, acknowledge, header check and trailer, and sends each
       word both to the transmit mux and to the store writer.
   * - replay sequencer
     - the table of ``REPLAY_ENTRIES`` unacknowledged packets {sequence
       number, start word address, length, VL}, the replay and NAK timers,
       and the replay decision.
   * - store interface
     - the 4-entry write buffer, the read issue in the port's slots and the
       return path from the store.
   * - transmit mux
     - merges control words, replayed packets and new packets into the
       transmit FIFO at packet boundaries.
   * - transmit FIFO
     - 8 words plus sop and eop. The core side writes, and the PCS side reads
       on ``pcs_tx_ready`` and discards words while ``pcs_rx_link_up`` is 0.
   * - link control
     - link state DOWN, INIT, ACTIVE and DRAIN, the INIT exchange and resync,
       the drain on link down, and ``port_idle``.
   * - status block
     - the counters and status registers, read and cleared over the CSR bus.
       Configuration is not held in the partition.

Pipeline
--------

The stages below are planned. Only the credit check (one cycle) and the replay
latency (section `Replay latency`_) are fixed by the requirements.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - direction
     - stage
     - work
   * - receive
     - PCS input register
     - captures ``pcs_rx_*`` in ``pcs_clk`` and writes the receive FIFO
   * - receive
     - FIFO read
     - reads one word per core cycle when the synchronized write pointer
       shows one
   * - receive
     - decode
     - header check, type decode, sequence compare, CRC-16 over the word
   * - receive
     - apply
     - table free on an acknowledge, replay request on a NAK, credit update
       on a flow-control word, accept or reject at eop
   * - receive
     - delivery register
     - drives ``xbar_rx_*`` from a register, held while ``xbar_rx_ready`` is 0
   * - transmit
     - input register
     - captures ``xbar_tx_*`` with no logic before it
   * - transmit
     - check
     - credit, table and store checks on the registered sop word, one cycle
   * - transmit
     - stamp
     - header fields and header check, CRC-16 accumulation, trailer
   * - transmit
     - mux
     - control words, replayed words or new words into the transmit FIFO,
       new words also into the write buffer
   * - transmit
     - PCS output register
     - drives ``pcs_tx_*`` in ``pcs_clk``

In the planned pipeline the sop word is checked from its input register, so a
new packet is transferred no earlier than the second cycle after its sop is
first presented. With 8-word packets back to back this gives at most 10 core
cycles per packet, 217.6 Gb/s at the core clock, which is above the
212.5 Gb/s that the PCS can take at its peak.

Link words and protocol
=======================

Link words
----------

A link packet is 1 to 128 words of 256 bits, marked by sop on its first word
and eop on its last, on both the crossbar and the PCS interfaces. The first
word of a packet carries the link header in its upper bits, and the last
word carries the trailer with the CRC-16 in its lower bits. A 256-byte packet
is 8 words on all interfaces and on the line, because the switch core leaves
room for the header fields and the trailer and the tile fills them.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - type
     - use
   * - DATA
     - a data packet with its VL, length, sequence number, a cumulative
       acknowledge and a header check of its own
   * - ACK
     - one word, cumulative acknowledge of the last packet accepted in order
   * - NAK
     - one word, the sequence number expected next. It acknowledges
       everything before that number and asks for a replay from it.
   * - FC
     - one word, the absolute totals FCTBS and FCCL of the eight data VLs and
       the sequence number of the last data packet that those totals include
   * - INIT, INIT_ACK
     - one word each, the sender's next transmit sequence number, next
       expected receive sequence number, and the ``kept`` flag

Bit positions, the CRC-16 and header check definitions and the trailer are
given in *Mariazell-LLR ports and registers*, section Link word formats.

Sequence numbers are 12 bits. A number *a* is before *b* when (*b* - *a*) mod
4096 lies in 1 to 2047. Blocks are 64 bytes, and a data packet of *n* words
uses ceil(*n*/2) blocks.

Transmit in normal operation
----------------------------

A packet's first word is transferred from ``xbar_tx`` only when the packet
passes the checks for a new packet: the link is ACTIVE, its VL has credit
(section `Credits`_), a table entry is free, the store share has free words for
its whole length, and the transmit path (transmit FIFO, stamp pipeline and
input buffer) holds fewer than 11 words. ``xbar_tx_ready`` comes from a
register, so the check is made on the first word while it waits in the input
register, from registered state, and the word is transferred no earlier than
the second cycle after it is first presented. The pacing keeps about 12 ns of
words ahead of the line, so a packet takes its table entry shortly before it
leaves and the acknowledge loop stays short. Once the first word is
transferred, the rest of the packet is taken at one word per cycle whenever
it is valid, unless the transmit path is full.

The stamp writes type DATA, the VL from ``xbar_tx_vl``, sequence number
``tx_next`` (which then advances by one), acknowledge ``expected`` - 1 with
``ack_valid`` = 1, and the header check. In the last word it writes the byte
count from ``xbar_tx_bytes`` and the CRC-16. The table receives {sequence
number, start word address, length, VL}, and FCTBS of the packet's VL advances
by its blocks.

Control words are inserted only between packets. When several are due at one
boundary the order is INIT, INIT_ACK, NAK, replay, FC, ACK and new data. The
port's own INIT goes first because two ports that each answered before
sending could restart their episodes without end. A packet whose first word
has been taken at the pins goes ahead of a replay, FC and ACK words, because
the switch core is already sending its rest, and no new first word is taken
while a replay is pending or running. No FC
or stand-alone ACK word is sent while a replay is pending or running, so after
a completion that starts a replay the FC word follows the replay, and an ACK
that falls due in the cycle of a replay request waits for the replay's end.

Acknowledges ride in the header of each outgoing DATA packet. A stand-alone
ACK word is owed when a packet has been accepted or a duplicate has been
dropped, and it is sent when no outgoing header has carried the acknowledge
(``expected`` - 1) within ``cfg_ack_interval`` cycles. An FC word is sent
every ``cfg_fc_period`` x 16 cycles and once right after the link enters
ACTIVE. Its sequence number (``tx_next`` - 1 as the stream stands) and its
FCTBS totals cover exactly the data packets written into the transmit FIFO
ahead of it. A packet already accepted but not yet in the FIFO must not be
counted, because the far end would then never find the FC word's number equal
to its last accepted packet and would ignore all FC words under load.

Receive in normal operation
---------------------------

Only words between a sop and its eop are decoded. A DATA header with a good
header check has its acknowledge applied at once, when ``ack_valid`` is 1 and
the acknowledged number lies within the unacknowledged entries. The table then
frees all entries up to and including it. This happens even if the packet's
CRC-16 later fails, which keeps the acknowledge loop short (section
`Acknowledge loop and table depth`_).

A DATA packet whose sequence number equals ``expected`` is delivered
cut-through to ``xbar_rx``. A good CRC-16 at its eop accepts it. ``expected``
then advances by one, ABR and the delivered-block count of its VL advance by
its blocks, and an outstanding NAK is cleared. The delivered packet keeps its
header and trailer, ``xbar_rx_vl`` is the header VL and ``xbar_rx_bytes`` is
the trailer byte count.

An ACK word with a good CRC-16 applies its cumulative acknowledge. An FC word
with a good CRC-16 is applied only when its sequence number equals
``expected`` - 1. Applying it sets ABR of each data
VL to the received FCTBS and FCCL_tx to the received FCCL. Otherwise it is
ignored.

Errors
------

A duplicate, a gap and a bad header check are decided at the header, and a
bad CRC-16 at the eop. A NAK already issued is sent even if its packet is
accepted before it leaves.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - action
   * - DATA with the expected number, bad CRC-16
     - last word delivered with ``error`` = 1, NAK sent unless one is
       outstanding, CRC error counted
   * - DATA header check bad
     - packet dropped without delivery, CRC error counted, NAK as for a gap
   * - DATA before ``expected``, good header check
     - duplicate, dropped without delivery, counted. It also makes a
       stand-alone ACK owed, so that an acknowledge lost on an idle link is
       sent again.
   * - DATA after ``expected``
     - gap, dropped, one NAK with ``expected`` per gap. The NAK is sent again
       when the NAK timer (``cfg_nak_timeout`` x 16 cycles) expires while it
       is still outstanding. The NAK timer starts when the NAK is decided and
       restarts each time it expires.
   * - control word with bad CRC-16, or type 0 or 7 to 15
     - dropped, counted as a CRC error
   * - sop while a packet is open
     - the open packet is abandoned. If it was being delivered, its
       delivery is closed with an error-marked last word. The drop is
       counted.
   * - word with no open packet and no sop
     - dropped
   * - receive FIFO full at the PCS side
     - the rest of the packet up to the next sop is dropped, and the core
       side sees a truncated packet that the next sop abandons
   * - any word other than INIT or INIT_ACK while not ACTIVE
     - dropped

Replays
-------

A replay is requested by a NAK word with a good CRC-16, which first
acknowledges everything before its number *e* and then asks for a replay from
*e*, or by the replay timer, when the oldest entry has waited
``cfg_replay_timeout`` x 16 cycles since it was last sent without any
acknowledge progress. A NAK whose number is outside the unacknowledged
entries frees what it acknowledges and starts no replay. The replay timer is
ignored while a replay is pending or running.

A request makes a replay pending, and no new sop is accepted from then on. The
request is the cycle in which a NAK is decoded, an episode completes with a
replay, or the replay timer expires. The replay decision is taken in the first
cycle in which no packet is open in the stamp and every first word already
taken at the pins has been issued. A packet already open is finished first, with each of its words going
into the write buffer, so all words of the last packet are in the write buffer
or the store at the decision. The replay then sends the stored words
unchanged, from the requested entry through the newest. New data is stamped
again only when no replay is pending or running and no replay read is still in
flight, and new and replayed words therefore never reach the transmit FIFO in
the same cycle. The old acknowledge fields in replayed headers are harmless
because acknowledges are cumulative and stale ones are ignored. A replayed
packet does not advance FCTBS.

Acknowledges (ACK words, DATA headers and the acknowledge part of a NAK) free
entries at once, also during a replay. The reads of the packet being read
continue, because its store words cannot be rewritten while no new packet is
stamped. A NAK for *e* that arrives while a replay is pending or running makes
*e* the oldest entry, and then:

* If the replay has not yet issued the first store read of *e*, the NAK is
  merged and nothing else changes.
* If it has, the replay restarts from *e* at the next packet boundary of the
  replay stream, after the last read of the packet being read. A restart is a
  new replay decision with its own 12-cycle budget.

Link control
------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - state
     - behaviour
   * - DOWN
     - ``port_run`` is 0 and the port is idle. All received words are
       dropped.
   * - INIT
     - entered when ``port_run`` rises, or from ACTIVE when an INIT arrives.
       Each entry starts a new INIT episode, in which the port forgets the
       far end's fields of earlier episodes and counts its own INIT as
       neither sent nor acknowledged. The port sends its INIT and repeats it
       every 1024 cycles until it is acknowledged. An owed INIT_ACK is sent
       at the next packet boundary.
   * - ACTIVE
     - normal operation
   * - DRAIN
     - entered when ``port_run`` falls. An open receive packet being
       delivered is closed with an error-marked last word. The rest of a
       half-accepted ``xbar_tx`` packet (its first word transferred) is
       taken, stamped, written to the store and kept in the table, but not
       sent. No new first word is transferred. The transmit pipeline is
       flushed, and words that have not reached the transmit FIFO are
       discarded, so a packet on the line can end without its eop. The far
       end abandons it at its next sop, and the resync's replay sends it
       whole. ``port_idle`` rises when this is done and no store or CSR
       access is in flight, and the state becomes DOWN. Table, sequence
       numbers and credit state are kept.

INIT and INIT_ACK carry the sender's ``tx_next``, its ``expected`` and its
``kept`` flag as they stand when the word enters the transmit FIFO. An
INIT_ACK issued as an episode completes can therefore carry the values that
the completion sets, and ``tx_next`` does not count a packet taken at the pins
that waits for ACTIVE. Received INIT and INIT_ACK words are handled as
follows.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - word
     - state
     - action
   * - INIT
     - INIT or ACTIVE
     - In ACTIVE a new episode starts first. The far end's fields are
       recorded, and an INIT_ACK is owed.
   * - INIT_ACK
     - INIT
     - Obeyed only if it arrived after an INIT of this episode left the
       port: the PCS receive pins sampled it (``pcsN_rx_valid`` = 1) at a
       ``pcs_clkN`` edge later than the edge at which that INIT was
       transferred at the PCS transmit pins (``pcsN_tx_valid`` and
       ``pcsN_tx_ready`` = 1). The far end's fields are then recorded and
       the own INIT counts as acknowledged. An INIT_ACK that arrived
       earlier is dropped, even when it is decoded after the INIT was
       sent.
   * - INIT_ACK
     - ACTIVE
     - dropped as stale

Recording takes *ptx* and *prx* from the latest recorded word. The far end's
flag *pkept* is the AND of the ``kept`` flags of all words recorded in the
episode, so a lost state reported once stays reported. When a recorded word
has ``kept`` = 0 while the port's own ``kept`` is 1, the port at once discards
all unacknowledged entries (counted in DISCARDED) and clears FCTBS, ABR and
FCCL_tx. It does not wait for the episode to complete, because a link drop
before completion would lose the information.

The episode completes when the own INIT has been acknowledged and the far
end's fields are recorded.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - own ``kept``
     - *pkept*
     - at completion
   * - 1
     - 1
     - Entries before *prx* are freed (acknowledge *prx* - 1) and a replay
       starts from *prx* if entries remain. This includes a half-accepted
       packet that was stored during a drain but never sent. ``tx_next``,
       ``expected`` and the credit totals are kept. A *prx* after ``tx_next``
       cannot occur between two ports that keep these rules.
   * - 1
     - 0
     - nothing more, because the discard and the credit clear were done when
       the word arrived. ``tx_next`` and ``expected`` are kept.
   * - 0
     - any
     - ``tx_next`` takes *prx* and ``expected`` takes *ptx*. The table is
       empty and the credit totals are 0.

In every case ``kept`` then becomes 1, the outstanding NAK is cleared, no NAK
or stand-alone ACK is owed, the state becomes ACTIVE and an FC word follows at
once, or after the replay when the completion starts one. ``kept`` is cleared only by the core reset, and INIT does not clear the
delivered-block counts.

After a core reset the port must stay DOWN until every word that it sent on
the link before the reset, and any INIT_ACK that answers such a word, has
arrived. Such an INIT_ACK would otherwise look exactly like the answer to the
new INIT. The wait is two flight times of the link plus two packets of
maximum length, well under 1 us for a 300 ns round trip. The port enforces
it: its first INIT leaves no sooner than 2048 cycles of its own clock
(1.93 us) after the core reset, and at once after the enable when those cycles
have passed. Cycles in which the gate is forced on, after the core reset or for
a PCS reset and its FIFO hand-over, count as well, and all of them lie after
the reset. The bring-up
sequence waits longer anyway, for the switch core to return all blocks of the
port before it sets the enable bit.

Replay store
============

Organization
------------

The store is sixteen ``fakeram_256x64`` macros in four bank groups of four
macros. A bank group holds one 256-bit word per row, with macro *k* holding
bits 64\ *k* + 63 to 64\ *k*. Each port owns a share of contiguous rows, set by
its STORE_SHARE register while its gate is off (64 rows, 8 KB, by default),
and uses it as a circular buffer of ``cfg_store_rows`` x 4 words. Word address
*w* maps to row ``cfg_store_base`` + (*w* >> 2) and bank group *w* mod 4, so
consecutive words fall in consecutive bank groups.

Slot rotation
-------------

A two-bit slot counter *s* on the ungated branch advances every cycle. In each
cycle port *p* owns bank group (*p* + *s*) mod 4 for one read or one write, so
two ports never meet on one bank group. The top tells each port its bank group
of the next cycle on ``store_bank``. A request that a port presents in cycle
*t* goes to the bank group that ``store_bank`` showed in cycle *t* - 1. The top
holds one request register per bank group (the write crossbar output) and one
return register per port (the read crossbar output). Read data reaches the
partition pins in cycle *t* + 3.

Write buffer and read priority
------------------------------

Stamped words enter a 4-entry write buffer, entry *g* holding one word for bank
group *g*. An entry that drains in a cycle takes a new stamped word in the
same cycle. A stamped word waits only while its entry stays full, and
``xbar_tx`` then stalls. In the port's slot for bank group *g* a waiting
replay read is issued first, and otherwise a full entry *g* is written to the
store. The two never share a slot.

A replay read is issued only when the transmit FIFO has room for its word,
that is, when the words in the FIFO and the replay reads in flight are fewer
than 8. Otherwise a read could return into a full FIFO.

A read whose address is held in write buffer entry *g* is served from that
entry in the read's own slot, without a store access and with the same
latency as a store read. The entry stays and drains in a later slot. The store
would return a stale word for such a read. Because the replay decision waits
for a packet boundary and reads take the slot before drains, one access per
port per cycle is enough. At most four written words wait during a replay, and
they drain after it.

Replay latency
--------------

The requirement allows 12 core cycles from the replay decision to the first
replayed word written into the transmit FIFO. The planned path takes 10 in the
worst case. Edges are counted from the edge that registers the decision. The
bound holds while the transmit FIFO can take words (the PCS side pulling) and
is not defined while the FIFO room holds the first read back.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - step
   * - 0
     - replay decision registered at a packet boundary
   * - 1
     - table entry of the first packet to replay registered (start word
       address, giving bank group *g* and row)
   * - 2 to 5
     - read request registered at the partition pins in the first cycle that
       owns bank group *g*, at most 3 cycles of wait (edge *t*)
   * - *t* + 1
     - request register at the bank group captures the request and drives
       the macros
   * - *t* + 2
     - macros capture the read
   * - *t* + 3
     - read crossbar into the port's return register, data at the partition
       pins
   * - *t* + 4
     - partition input register
   * - *t* + 5
     - word written into the transmit FIFO, at the latest at edge 10

The best case is edge 7. A read served from the write buffer returns at the
same edge. The two spare cycles are kept for a pipeline stage that timing
closure may add. The cycle model (section `Protocol models`_) passes with the
bound at 10 and fails at 9 (runs ``cycle_bound10`` and ``cycle_bound9`` of
``make model``), so 10 cycles is the exact worst case of these rules.

Credits
=======

Credit is kept per data VL 0 to 7 in 64-byte blocks with 12-bit totals. VL15
is not flow-controlled and needs no credit. A packet on VL 8 to 14 is counted
against data VL (*vl* mod 8) everywhere.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - quantity
     - rule
   * - FCTBS[v]
     - advances by the blocks of each new packet accepted, not for replays
   * - FCCL_tx[v]
     - set from a received FC word that is applied
   * - ABR[v]
     - advances by the blocks of each packet accepted. Set from the
       received FCTBS when an FC word is applied.
   * - delivered[v]
     - advances with ABR but is cleared only by the core reset
   * - free_total[v]
     - running total of blocks returned by the switch core, summed at the top
       on the ungated branch
   * - occupied[v]
     - (delivered[v] - free_total[v]) mod 4096
   * - FCCL_rx[v]
     - (ABR[v] + ``cfg_vl_size``\ [v] - occupied[v]) mod 4096, sent in FC
       words

A packet of *b* blocks on data VL *v* passes the credit check when
(FCCL_tx[v] - (FCTBS[v] + *b*)) mod 4096 is at most 2048. The check, including
the eight-way VL select, is decided in one core cycle from registered state.
``xbar_tx_credit[v]`` is 1 when (FCCL_tx[v] - FCTBS[v]) mod 4096 lies in 1 to
2048.

An FC word is applied only when its sequence number equals the last packet
accepted, whatever NAK is outstanding. The link is in order, so such a word
was sent before any packet after that one, and the totals it carries cannot
include a packet that go-back-N will make the receiver drop and accept again.
A replayed packet is thus counted once. A NAK that no packet clears, for
example one caused by a control word whose type was corrupted into DATA on a
link that carries data one way, therefore does not stop flow control.

When the receive direction keeps losing packets, for example because the
switch core holds ``xbar_rx_ready`` at 0 longer than the receive FIFO absorbs,
again and again, FC words sent after a lost packet carry a later number and
are ignored. The port then sends on the credit last advertised and stops
taking packets on a VL whose credit is used up. It resumes with the first FC
word whose number equals the last packet accepted.

Because occupied blocks survive INIT, a port does not advertise buffer space
that the switch core still holds. After a core reset the delivered counts are
0, and block-free returns for packets delivered before the reset must not be
counted. For this reason the block-free totals of a port stay at 0, and
returns are discarded, from a core reset until its enable bit is first set.
Software sets the enable bit only after the switch core has returned every
block of that port. From then on every return is added whatever the enable
bit, so occupied[v] stays exact when a port that has run is disabled and
enabled again.

``cfg_vl_size`` must not exceed 2048 blocks, because the modular check covers
2048 blocks. A VL that carries the whole line needs at least the blocks that
arrive during one flow-control period plus one acknowledge loop, about
(1009 + 324) ns x 200 Gb/s / 512 bits = 521 blocks at the reset values (an
estimate, from the loop below). The reset value of 1024 blocks covers it.

Protocol models
===============

The replay and link rules above were model-checked in Murphi before the
replay sequencer's RTL was written. The message model has two ports facing
each other over a link that loses words and corrupts the CRC of data packets,
with link drops and core resets. It checks that no packet is delivered twice,
out of order or lost without a counted discard, that no entry is freed before
its packet is delivered, that acknowledges and NAKs name only numbers that
were sent, and that no receive VL buffer overflows. It also checks that every
packet finally settles, delivered or counted as discarded.

The cycle model follows one port's replay sequencer and store interface cycle
by cycle, with the slot rotation, the write buffer and its bypass, the
transmit FIFO and the stalls described above. It checks one store access per
port per cycle, no stale word from the store, no write buffer entry
overwritten before it drains, no transmit FIFO overflow, no read that misses
its slot, no NAKed packet left unsent at the end of a replay, no new and
replayed words in one cycle, and the 12-cycle bound while the FIFO can take
words.

Each model has switches that select a deliberately wrong rule, and each check
is run once against such a rule to show that it fires. With the FC sequence
check switched off, the message model must find the DR-02 overflow, a replay
counted twice. On an in-order link the sequence check alone keeps ABR exact,
and FC words are applied on it alone, also while a NAK is outstanding.

The message model found four faults in the first resync rules and one in the
acknowledge rules. Each was fixed in the rules given above, and each
counterexample is also a directed case for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - case
     - failing sequence
     - fix
   * - CE-1
     - B owes A an INIT_ACK when A's core is reset and A is enabled again at
       once. The INIT_ACK reaches A before A sends its new INIT, A completes
       with ``kept`` = 0, B never learns that A lost its state, and a packet
       of A's old session leaves B's ``expected`` one ahead of A's
       ``tx_next``.
     - the hold-off after a core reset. An INIT_ACK is also obeyed only
       after the own INIT of the same episode has been sent.
   * - CE-2
     - A sends INIT with ``kept`` = 1, its core is reset, and its new INIT
       with ``kept`` = 0 is lost. B answers the old INIT, A takes that answer
       as the acknowledge of its new INIT, and B completes as if both kept
       their state and frees an unacknowledged packet as delivered.
     - the hold-off after a core reset. CE-1 and CE-2 are one fault, a reset
       port coming back before its old words have arrived, and an echo of
       the ``kept`` flag in INIT_ACK does not remove it.
   * - CE-3
     - B records a ``kept`` = 0 word of A and later, in the same episode, a
       ``kept`` = 1 word. With the latest word deciding, B completes as if A
       kept its state and frees a packet sent after A's reset that A never
       received.
     - *pkept* is the AND of all recorded flags in the episode.
   * - CE-4
     - B records A's INIT with ``kept`` = 0 and the link drops before B
       completes. The next episode sees A with ``kept`` = 1, and B frees
       undelivered entries as acknowledged.
     - discard and credit clear at once when a ``kept`` = 0 word is recorded
   * - CE-5
     - A sends its last packet to an otherwise idle B, and B's stand-alone
       ACK is lost. A's replay timer resends the packet, B drops it as a
       duplicate and owes no ACK, and A resends it forever without freeing
       its entry.
     - a duplicate with a good header check makes a stand-alone ACK owed

The cycle model settled three further rules. Replay reads need room in the
transmit FIFO, a read that hits the write buffer must be served from it, and a
NAK that arrives after the first read of its packet restarts the replay.

Both models run outside CI with ``make model``, each configuration within
five minutes. The runs, their sizes and the known weaknesses of the models are
listed in the model directory's *Protocol models*, sections Results and Known
weaknesses. The models are cut down to sizes at which the rules still collide,
and they leave the following out.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - model
     - size
     - left out
   * - message
     - two ports, a table of 2 entries, 8 sequence numbers, one to two
       packets from each port, one word in flight each way (two in a run
       with fewer packets), one data VL with a 1-block buffer and totals
       mod 8, at most one link drop and one core reset
     - packets of more than one word and cut-through delivery, header check
       failures as a case of their own (a packet with a bad header check
       behaves as a lost word), timer values (timers fire at any time), the
       sequence wrap at 4096, more VLs, the FIFOs and PCS resets, clock
       gating, the store and all cycle timing
   * - cycle
     - one port, a store share of 8 words (two rows), a table of 2 entries,
       packets of 1 to 4 words, an 8-word transmit FIFO, NAKs, acknowledges
       and timeouts arriving from outside
     - the receive path, link control, credit, the other ports (only the
       slot rotation is kept), and the values of the words beyond whether
       each is current

Throughput
==========

The performance goal is a packet data rate of at least 190 Gb/s (95% of the
line) on each port in both directions with 256-byte packets, as the workload
run of the testbench measures it. The PCS takes 256 bits at 830.08 MHz, 212.5
Gb/s at its peak and 200 Gb/s on average. The line is therefore the limit, and
the core side, at 272 Gb/s less the sop check, keeps ahead of it. Under load
the link carries one FC word per period (0.13% of the line at the reset value
of 1009 ns), no stand-alone ACK words when data flows both ways, and NAK words
only after errors.

Acknowledge loop and table depth
================================

An entry is held from the cycle its sop is accepted until the acknowledge that
frees it has been checked. With 256-byte packets back to back, a port holds
the line when ``REPLAY_ENTRIES`` packets last at least as long as that loop.
The round trip of 300 ns is taken as the link partner of the testbench gives
it, from the last word of a packet leaving the PCS port to the header that
acknowledges it arriving at the PCS port. It contains the far end's CRC check
and its wait for an outgoing header.

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - step
     - time
     - basis
   * - sop accepted to first word written into the transmit FIFO (3 core
       cycles)
     - 2.8 ns
     - estimate, planned pipeline
   * - transmit FIFO crossing to the PCS port (4 PCS cycles)
     - 4.8 ns
     - estimate
   * - remaining 7 words of the packet at 200 Gb/s
     - 9.0 ns
     - derived
   * - round trip outside the tile
     - 300.0 ns
     - testbench link partner
   * - PCS input register and receive FIFO write (2 PCS cycles), pointer
       synchronizer, FIFO read, header check and table free (5 core cycles)
     - 7.1 ns
     - estimate
   * - loop
     - 323.7 ns
     -

A 256-byte packet lasts 10.24 ns on the 200 Gb/s line, so 32 entries cover
327.7 ns. This leaves 4.0 ns (1.2%) of margin, and the table alone would allow
32 x 2048 bits / 323.7 ns = 202 Gb/s. At equal shares the store holds
64 rows x 4 = 256 words, which is also 32 packets of 8 words. A
deeper table does not help unless the store share grows with it.

Applying the acknowledge when the header arrives, instead of after the CRC-16
of the whole carrying packet, saves one packet time (10.24 ns) from the loop.
Without it the loop would be 334 ns and 32 entries would fall below line
rate.

The margins depend on the definition of the round trip.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - case
     - round trip
     - loop
     - rate at 32 entries
   * - testbench link partner
     - 300 ns
     - 323.7 ns
     - 200 Gb/s (line)
   * - largest round trip that holds the line
     - 304 ns
     - 327.7 ns
     - 200 Gb/s
   * - largest round trip that meets the 190 Gb/s goal
     - 321 ns
     - 344.9 ns
     - 190 Gb/s
   * - far end of this design behind a 300 ns medium, adding its receive
       path, a wait of up to one packet for its next header and its transmit
       path (about 25 ns, estimate)
     - 325 ns
     - 349 ns
     - 188 Gb/s

With traffic in one direction only, the far end acknowledges with stand-alone
ACK words after up to its ``cfg_ack_interval``. At the reset value of 32 cycles
(30.1 ns) this adds up to 30 ns to the loop, and links that carry mostly
one-way traffic are run with a shorter interval.

Clock gating
============

``core_clk`` reaches five regional clock gates, G0 to G3 for the partitions
and G4 for the store (macros, bank group request registers, port return
registers). An ungated branch clocks the register port's core side, the
register block, the per-port configuration slices, the block-free
accumulators, the slot counter, the gate enable registers and the
synchronizers of ``pcsN_rx_link_up`` and ``pcsN_rst_n``. Bring-up
configuration therefore stays writable while a port is gated off, and no
block-free return is lost.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - signal
     - rule
   * - ``port_run`` N
     - enable bit N and the synchronized ``pcsN_rx_link_up``
   * - gate N enable register
     - set when ``port_run`` N is 1. Cleared only when ``port_run`` N is 0,
       ``port_idle`` N is 1 and no register access to port N is outstanding.
       The register block decides in one cycle to start a port access or to
       let the enable clear, never both.
   * - gate N forced on
     - while the core reset is asserted and 8 cycles after, while the
       synchronized ``pcsN_rst_n`` is asserted and 8 cycles after, and while
       ``fifo_busy`` N is 1
   * - G4 enable
     - any port gate on, the store enable bit, or the core reset forcing

While a port is gated off, words from its PCS are not acknowledged, so the far
end replays them after the link returns and the sequence check removes any
duplicate. The replay table, sequence numbers and credit state are kept
across the off period, so a port gated off and back on loses and repeats no
word at the switch core. A PCS reset during the off period forces the gate on
until both FIFO sides are clean, and the core side of the FIFOs cannot keep
stale pointers.

Register port
=============

The register port is a four-phase request and acknowledge handshake in
``cfg_clk`` with a 16-bit byte address and 32-bit data. The front end captures
the request in ``cfg_clk`` flops, and the request level crosses into
``core_clk`` through a synchronizer with address and data held stable. The
register block answers with a done level that crosses back the same way, with
read data and error held stable. The register block sits at the west end of
the crossbar band and reaches the four configuration slices and the four port
status blocks over a narrow core-domain bus (about 70 wires). The
configuration slices drive the partitions' static configuration inputs.

Port status is read only while the port's gate is on, and the bring-up
settings are written only while it is off. The register map and the outcome
of each access are given in *Mariazell-LLR ports and registers*, section
Register map.

Scan
====

The design has full scan. Each flop is a scan flop with synchronous reset.
Chains stay within one clock domain and one level and hold at most 1,500
flops each. ``scan_en`` drives the test enable of every scan flop and of all
clock gates, and gated branches shift with the rest. The partitions bring
their chains to their own ``scan_inN`` and ``scan_outN`` pins, and the top
connects each of them to a pair of tile pins. The tile's own flops form chains
of their own. The RTL of both levels declares the scan ports, so that each
level's RTL and layout views have the same pins: the partition holds its
``scan_out0`` to ``scan_out8`` low, and the tile joins the partitions' chain
pins to tile pins 0 to 35 and holds its own ``scan_out36`` to ``scan_out43``
low. Each held output gets a tie cell of its own in synthesis.

Synthesis maps every register to a ``DFFHQNx1`` to ``DFFHQNx3``. At the end of
the floorplan stage each one is replaced by the ``SDFHx1`` to ``SDFHx3`` of the
same drive, under the same name and on the same nets. Both cells drive only
``QN``, so function and polarity are unchanged. In the chain each ``QN`` feeds
the next ``SI`` directly, so a chain of *n* flops delivers its data inverted
when *n* is odd. The same stage checks that the RTL declares as many chain
ports as the flops need chains, and creates any that are missing.

The chains are stitched after the first global placement. The flops of each
clock are ordered by placed row, alternating direction from row to row, and cut
into equal parts. The second stage of each synchronizer (``llr_sync``, also
inside ``llr_reset_sync``) is placed in the chain directly after its first
stage, so that no chain ends on a first stage and the first stage feeds only
its second stage in both modes. Each chain ends in a buffer that drives its
``scan_out`` pin in place of the tie cell, which the stitch removes; a pin
that the RTL already joins to its chain port stays as it is, and one joined
elsewhere stops the stage. ``scan_en`` gets a buffer tree built by location from
``BUFx4`` cells with at most 16 loads each, and the placer's repair leaves the
net alone until then.

``scan_en`` is 1 in ``shift``. In the partition's ``func`` constraints it is
left free and timed as an input at 30% of the core period, like the chain
ports. At the tile ``func`` holds it at 0 by case analysis, because the test
controller changes it only with every clock at the shift period, and it
would otherwise have to cross the whole tile to the far partition within
the core period. Each chain port is timed at 30% of the period of the chain's
own clock, which the stitching stage lists with every chain, so a ``pcs_clkN``
chain is timed at ``pcs_clkN`` and crosses no clock at the tile. The
equivalence proof and sign-off compare functional mode with ``scan_en`` held
at 0.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 36

   * - domain
     - flops
     - chains
     - flops per chain
   * - partition ``core_clk``
     - 10,215
     - 7
     - 1,459 or 1,460
   * - partition ``pcs_clk``
     - 2,640
     - 2
     - 1,320
   * - tile, partition chains
     - 4 x 12,855
     - 36
     - as in the partition
   * - tile ``core_clk``
     - 3,317
     - 3
     - 1,105 or 1,106
   * - tile ``cfg_clk``
     - 82
     - 1
     - 82
   * - tile ``pcs_clkN`` (reset synchronizer)
     - 2 each
     - 1 each, 4 in all
     - 2
   * - tile total
     - 54,827
     - 44
     -

The figures come from the placements with scan, runs port 5 and tile 5. Chains
are numbered in the order of the list above. At the tile, ``scan_in0`` to
``scan_in35`` reach partition ``u_port0`` to ``u_port3`` (nine each, in the
partition's own order), and ``scan_in36`` to ``scan_in43`` are the tile's own
chains in the order ``cfg_clk``, ``core_clk``, ``pcs_clk0`` to ``pcs_clk3``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - level
     - pins
     - layer
     - place
   * - partition
     - ``scan_en``, ``scan_in0`` to ``scan_in8``, ``scan_out0`` to ``scan_out8``
     - M4
     - west edge, lower half (2.0 to 83.1 um in run port 5)
   * - tile
     - ``scan_en``, ``scan_in0`` to ``scan_in43``, ``scan_out0`` to
       ``scan_out43``
     - M4
     - west edge, along the band (92.1 to 143.0 um in run tile 5)

The chain pins go on the edge that the pin plan gives ``scan_en``, each on the
free M4 track nearest to the end of its chain. Every chain is checked by a
shift simulation of the placed netlist (``scan_shift.py``), which shifts a
random pattern through each chain for its length plus 64 cycles and compares
every bit at ``scan_out``, and by the floorplan check, which traces each chain
and its clock in the placed layout. Before the stitch, the held outputs are
checked by the four-state simulation of the tile around reset, which requires
every ``scan_out`` pin low on the RTL (``make bench-reset-x``) and on the
synthesized netlists, and by the RTL lint (``make lint``), which refuses an
undriven output.

Floorplan
=========

The partitions stand in a row along the north edge, with their crossbar pins
directly under the tile's ``xbarN_`` pins, because the crossbar interface has
the least room on its ports (section `Budgets on the ports`_). A crossbar band
below them holds the clock trunk and gates, the write and read crossbars, the
slot counter, the configuration slices and the register block. Below the band
each bank group stands under its own partition as a 2 by 2 cluster of macros,
and beside each cluster a channel carries the port's PCS interface from the
south edge up to the partition.

Partition outline
-----------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - value
     - basis
   * - cells
     - 44,251
     - synthesis of commit 0e4e2c4 (the requirement's estimate was 27,000)
   * - of which registers
     - 12,855
     - synthesis of commit 0e4e2c4
   * - cell area
     - 7,063.8 um²
     - synthesis of commit 0e4e2c4, before scan
   * - cell area with every flop at the size of its scan twin
     - 8,001.0 um²
     - derived
   * - core area at 58% utilization
     - 13,795 um²
     - derived
   * - outline, 1:2 tall, rounded up to 5 sites by 2 rows
     - 83.16 by 166.32 um (1,540 sites, 616 rows), 57.8% utilization
     - derived, used by run port 5
   * - utilization after placement, with the ``scan_en`` tree and repair
     - 60.0%
     - run port 5
   * - narrowest outline that the south pins allow
     - 47.1 um
     - derived

The outline is computed from the synthesized cell area at 58% utilization and
a height of twice the width, and is fixed at RTL freeze. Each flop is counted
at the size of the scan flop that replaces it in the floorplan stage, because
``SDFHx1`` is 0.27 um wider than ``DFFHQNx1`` and the 12,855 flops add
937 um², 13% of the synthesized area. Placement then starts at 58% of the
cells that are actually placed. A width in multiples
of 5 sites (0.27 um) makes the height an exact number of rows. The south edge
sets a lower bound on the width. At two-track spacing M3 and M5 give
1 / (2 x 0.036) + 1 / (2 x 0.048) = 24.3 slots per um, so its 1,047 pins need
1,047 / 24.3 = 43.1 um, plus 2 um kept free at each corner.

Partition pins
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 14 14

   * - edge
     - pins
     - count
     - slots
     - use
   * - north
     - ``xbar_tx_*`` (277), ``xbar_rx_*`` (270)
     - 547
     - 2,021 on M3 and M5
     - 27%
   * - south
     - ``pcs_rx_*`` (260), ``pcs_tx_*`` (260), ``store_*`` (525),
       ``core_clk`` at the middle and ``pcs_clk`` beside it
     - 1,047
     - 2,021 on M3 and M5
     - 52%
   * - east and west, lower halves
     - ``cfg_*`` (157), ``free_total`` (96), ``csr_*`` (45), ``port_run``,
       ``port_idle``, ``fifo_busy``, ``core_rst_n``, ``pcs_rst_n``, ``scan_*``
       (19, on the west edge)
     - 322
     - 3,026 on M4 and M6
     - 11%

Slots are counted at two-track spacing, M3 0.072 um, M4 and M5 0.096 um and M6
0.128 um, over the 83.16 um edges and the lower 83 um of the side edges. On the
south edge the PCS pins sit toward the east end, above the port's PCS
channel, and the store pins on the rest.

Tile outline
------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - value
     - basis
   * - bank group cluster, 2 x 16.72 um macros and an 8 um pin channel wide,
       two 42.0 um macros 45.36 um apart tall
     - 42 by 87.36 um
     - derived
   * - column pitch, partition and channel to the next, a multiple of 2.16 um
     - 95.04 um (83.16 + 11.88)
     - derived
   * - PCS channel beside the cluster
     - 30 um (the column pitch leaves 53.6 um beside the 41.44 um cluster)
     - derived
   * - tile width, 10.80 um side margins, four partitions and three channels
     - 389.88 um
     - derived
   * - tile height, south strip 4.32, cluster 87.36, band 55.20, partition
       166.32, north strip 4 (um), rounded up to an even number of rows
     - 317.52 um
     - derived
   * - tile area
     - 123,795 um²
     - derived

Tile size
---------

The requirement estimates about 125,000 placed cells with the sixteen SRAMs,
from 27,000 cells per partition and 17,000 for the top's own logic. The
synthesized design is larger, because each partition holds its transmit and
receive FIFOs, the unacknowledged-packet table and the status counters in
flops.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - estimate
     - synthesized
     - placed and routed
   * - four partitions
     - 108,000
     - 177,172 (4 x 44,293)
     - 219,932 (4 x 54,983)
   * - the top's own logic
     - 17,000
     - 13,664
     - 56,994
   * - SRAM macros
     - 16
     - 16
     - 16
   * - tile
     - about 125,000
     - 190,852
     - 276,942

Synthesized figures are from the RTL of commit b1203c7, which later commits
leave unchanged. Placed and routed figures are from run tile 12 and count
every instance that the layout holds, tap cells, scan, clock tree, repair and
port buffers included. The top's placed count is four times its synthesized
count, mostly 15,643 tap cells and
the buffers that placement's repair puts on the crossbar's long wires (about
25,000 at placement in run tile 12). The limits files carry twice the estimate as a ceiling for the size
check, and the planned size is the one given here.

Partitions stand on a 2.16 um grid in x and an 8.64 um grid in y. In x this
is the pitch of the partition's M5 straps and a whole number of sites and of
M1, M3 and M5 tracks, and the tile's M5 straps (10.8 um pitch) are offset to
fall on the partition's own strap positions, which its north pins avoid. In y
it is a whole number of rows and of M2, M4 and M6 tracks. SRAMs stand on
multiples of 2.16 um in y, which puts their M4 pins on tracks. The first
routed tiles (runs tile 1 to 4) had 368.118 x 305.100 um with 11.988 um
channels, before scan, and needed their macros moved onto tracks after
placement.

In each cluster the left column of macros is mirrored so that both columns
face the shared pin channel, which holds the address, data and hold buffers of
the bank group. The strips along the north and south edges hold the port
buffers, and the west strip holds the buffers of the register port, the clock
pin and the scan pins.

Band and channels
-----------------

The write crossbar sends each port's 266-bit request to all bank groups, and
the read crossbar sends each bank group's 256-bit word to all ports' return
register. Across the middle column boundary this is 2 x 266 + 2 x 266 +
2 x 256 + 2 x 256 = 2,088 east-west wires, and about 2,250 with the clock
trunk, the register bus and local routing. The partitions block M1 to M6, so
these wires run in the band and over the clusters.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - route
     - tracks at 75%
     - basis
   * - band, 55 um on M4 (0.048 um) and M6 (0.064 um)
     - 1,504
     - derived
   * - over the clusters, 86 um on M6
     - 1,008
     - derived
   * - supply against 2,250 wires
     - 2,512 (90% used)
     - derived
   * - band height for 2,250 wires alone
     - 45.5 um
     - derived

The band is 55 um rather than 45.5 um to leave room for the trunk's wider
wires, the band's supply straps and overflow. A global route of the tile with
placed macros and partition abstracts checks each column boundary before the
outline is frozen, and the band grows if one overflows.

The channels between partitions carry the side pins of two partitions (322
wires) down to the band. An 11.88 um channel gives 572 vertical tracks at 75% on
M3, M5 and M7 and is 56% used. The PCS channel carries 522 wires of port N
(data, marks, valid, ready, link up, clock and reset) and gives 1,493 tracks at
75%, 35% used. It is wider than its wiring needs because the column pitch
sets it, and it also holds the PCS repeaters and hold buffers.

Tile pins
---------

.. list-table::
   :header-rows: 1
   :widths: 12 46 12 16 14

   * - edge
     - pins
     - count
     - slots
     - use
   * - north
     - per port ``xbarN_tx_*`` (277), ``xbarN_rx_*`` (270), ``xbarN_rx_free_*``
       (11), above partition N
     - 4 x 558
     - 2,021 per partition width on M3 and M5
     - 28%
   * - south
     - per port ``pcsN_rx_*`` (260), ``pcsN_tx_*`` (260), ``pcs_clkN``,
       ``pcsN_rst_n``, under cluster N and its channel
     - 4 x 522
     - 1,750 per 72 um on M3 and M5
     - 30%
   * - west, along the band
     - ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``reg_*`` (84),
       ``scan_en``, ``scan_inN`` and ``scan_outN`` (88)
     - 177
     - 1,002 over 55 um on M4 and M6
     - 18%
   * - east
     - none
     - 0
     -
     -

Clocking
========

Trunk and gates
---------------

``core_clk`` enters at the middle of the west edge, 11.9 um above the band. A
trunk on M6 and M7 with a non-default rule runs 158 um east to the point
between partitions 1 and 2 and splits there as an H: 77 um to each half and
38.5 um more to each partition's gate. G0 to G3 stand in the band just south of
their partition's ``core_clk`` pin, 273.5 um of trunk from the pin. G4 and the
ungated branch start at the split point and are delayed to match. Each
partition builds its own tree from its pin, and the top balances G4's branch
and the ungated branch against the partitions' pin-to-register latency from
their timing views.

Each gate's enable comes from a flop next to the gate, clocked from the same
trunk tap, and the enable path is timed as a clock-gating check against the
gate's early clock at both corners.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 18 22 20

   * - budget
     - limit
     - planned
     - basis
   * - ``core_clk`` insertion, pin to any flop or macro clock pin
     - 595 ps
     - 480 ps (trunk 230, partition tree 250)
     - estimate
   * - trunk delay at each gate output, at SS
     - 200 to 260 ps
     - 230 ps
     - estimate
   * - spread of the five gate outputs after routing, at SS, TT and FF
     - 20 ps
     - 20 ps
     - requirement
   * - ``core_clk`` skew inside a partition
     - 80 ps
     - 50 ps
     - plan
   * - ``core_clk`` skew across the tile
     - 100 ps
     - 80 ps
     - derived below
   * - ``pcs_clk`` insertion
     - 350 ps
     - 180 ps (top wire 70, partition tree 110)
     - estimate
   * - ``pcs_clk`` skew
     - 80 ps
     - 50 ps
     - plan
   * - crossbar port registers about the mean ``core_clk`` arrival
     -
     - within 15 ps
     - plan

The requirement gives the trunk window without a corner. It is judged at SS,
the sign-off setup corner, at which the insertion limit is also judged. A
buffer trunk in this library runs at about 0.62 times its SS delay at FF and
0.75 times at TT (runs tile 9 and 12), so no trunk could hold one window at
every corner. The spread of 20 ps is judged at SS, TT and FF on the routed
tile, and the trunk report gives the FF and TT delays as well.

Each branch (a partition, the store, the ungated logic) keeps its registers
within a 50 ps range, 25 ps either side of its own mean. The branch means,
which include the 20 ps spread of the gate outputs, stay within 30 ps of each
other. The worst pair of registers on different branches is then 30 + 25 + 25
= 80 ps apart, within the 100 ps limit. The replay read path crosses the
store, both crossbars and a partition under this one budget.

Two small groups of the tile's own registers take a port budget directly and
are clocked apart from the trees. The 44 registers that capture the
``xbarN_rx_free_*`` returns stand at the top of the channel beside their pins
and hang on a repeater chain from the ungated branch's root, sized so that
they meet the register from which the crossbar budgets count, at SS and FF,
within 15 ps. The two stages of each PCS reset synchronizer are the tile's
only registers on that ``pcs_clk``, so the tile measures the scan port's
budget from them alone, while timing across both levels measures it from the
partition's registers. They are clocked at the partition's mean arrival,
which the partition's own session writes beside its timing views.

``pcs_clk`` is planned at 180 ps rather than the 350 ps allowed, because the
PCS input budget is measured from the clock pin and its hold check grows with
the insertion delay (section `Budgets on the ports`_).

Budgets on the ports
====================

The crossbar ports are timed against the mean ``core_clk`` arrival at the
tile's registers, and the PCS ports against the edge at their ``pcs_clk`` pin.
The register port has 10 - 5 - 0.3 = 4.7 ns and needs no split.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - crossbar interface, each direction
     - ps
     - basis
   * - period less outside delay (612) and setup uncertainty (28.2)
     - 300.8
     - derived
   * - clock derate, 5% of 480 ps insertion
     - -24
     - derived
   * - register spread about the mean arrival
     - -15
     - plan
   * - room from tile pin to port register, or back
     - 261.8
     - derived
   * - tile share, edge buffer, about 5 um of wire and the offset between
       branch means
     - 60
     - plan, in the partition's constraints
   * - partition share, about 15 um of wire and the register
     - 201.8
     - derived

The partition's constraints therefore put 612 + 60 = 672 ps outside each
crossbar pin, against the mean clock arrival. Placing the partitions at the
north edge keeps this route at about 20 um. With the partitions at the south
edge, 150 to 190 um of wire would take 266 to 306 ps at the slow corner,
against 237 to 277 ps of room.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - PCS interface
     - input ps
     - output ps
     - basis
   * - period less outside delay (540) and setup uncertainty (36.1)
     - 628.6
     - 628.6
     - derived
   * - clock insertion, derated (180 ps planned)
     - +171
     - -189
     - derived
   * - room from tile pin to register, or back
     - 799.6
     - 439.6
     - derived
   * - tile share, about 150 um through the PCS channel and the band
     - 70
     - 70
     - plan
   * - ``pcs_clk`` wire from tile pin to partition pin
     -
     - 70
     - plan
   * - partition constraint outside each pin, against its own ``pcs_clk``
     - 610
     - 680
     - plan

Hold limits the PCS inputs, not setup. The minimum outside delay is 0, and the
capture clock arrives up to 180 x 1.05 + 8 = 197 ps after the pin edge, so
every PCS input needs about 207 ps of minimum delay from the tile pin to its
register at the slow corner, flop hold time included. The channel route gives
about 90 ps, and the remaining 117 ps per input is made up by hold buffers in
the PCS channel, about three per input bit and about 3,100 cells for the four
ports (estimate). A 250 ps insertion would raise that by about 60%.

Ports between the levels that stay inside the tile (store, configuration, CSR
bus, gate handshake, block-free totals) are registered on the partition side
and get 470 ps outside the partition pin, about half the period. The
synchronized PCS reset gets 600 ps outside, about half the PCS period. The
store paths have the most wire, up to about 290 um from a port to the farthest
bank group. Their slack at the slow corner is about 300 ps (estimate), with
the macro's 218 ps clock-to-output taken from its typical-only timing view.

Power
=====

Each partition has M1 rails, M2 followpins and M5 and M6 straps at 4.32 um
pitch, with its supply pins on M6. The top adds M5 straps over each macro's M4
supply pins, M7 connections and an M8 and M9 mesh fed at the bump locations.
The partitions stop 4.32 um below the tile's north edge; no M6 strap of the
tile's 21.6 um pitch falls in that strip, so one M6 pair runs along its
middle and joins the strip's M5 stubs to the M7 straps. Without it the
topmost VSS rail, fed only through the rails from the channels, dropped 3.4%
at the middle of each partition's span.

Static IR drop is limited to 3% per rail over the two levels together, because
their drops add. The partition takes 0.8% (5.6 mV at 0.70 V) and the tile 2.2%
(15.4 mV). The partition is small and fed from straps over its whole area,
while the tile carries the current of all four partitions and the sixteen
macros over the longest paths.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - load
     - power
     - basis
   * - one partition at full load
     - 20 mW
     - estimate, to be replaced by the workload's activity
   * - top logic and clock
     - 10 mW
     - estimate
   * - sixteen macros at 4 mW
     - 64 mW
     - requirement
   * - tile
     - 154 mW, 220 mA at 0.70 V
     - estimate

==================================
Mariazell-LLR ports and registers
==================================

``llr_tile`` has four identical ports. Each has a crossbar interface to the
switch core on the north edge and a PCS interface on the south edge. The
register port, the core clock and the scan pins are on the west edge. The
protocol rules that decide the contents of the words are given in
*Mariazell-LLR specification*. In the tables N is a port number from 0 to 3,
and a cycle is a cycle of the port's own clock.

Tile ports
==========

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs are loaded
with 5 fF. The budgets are outside delays, the time that the logic outside the
tile takes from the clock edge. The crossbar interface is timed against the
mean arrival of ``core_clk`` at the tile's registers, the PCS interfaces
against the edge at their own ``pcs_clkN`` pin, and the register port against
the mean arrival of ``cfg_clk``. In ``shift`` all ports have 3.0 ns in and
out. Scan ports have 30% of the period in both modes.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - port
     - dir
     - width
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     - west, middle
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous at the pin
   * - ``cfg_clk``
     - in
     - 1
     - west
     - register port clock
   * - ``cfg_rst_n``
     - in
     - 1
     - west
     - register port reset, active low, asynchronous at the pin
   * - ``pcs_clkN``
     - in
     - 1
     - south
     - port N PCS clock
   * - ``pcsN_rst_n``
     - in
     - 1
     - south
     - port N PCS-domain reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, also the test enable of the clock gates. 0 in
       ``func``.
   * - ``scan_inK``, ``scan_outK``
     - in, out
     - 1 each, K = 0 to 43
     - west
     - scan chains. Chains 0 to 35 pass through the partitions, nine for
       each in instance order (``u_port0`` first); 36 to 43 are the
       tile's own. The RTL declares them and holds the outputs low; the
       chains are stitched to them after placement.

A reset pin is held low for at least 4 cycles of its own clock with that
clock running, and the clock keeps running for 8 cycles after the release.
Pulses may follow each other at any spacing of one cycle or more. Any series
of such pulses at one pin, each low for at least 4 cycles, has the effect of a
single reset that ends at the last release: the outputs and registers after
it are the same, no clock gate stays forced on, and both sides of each
clock-crossing FIFO end their reset hand-over (``fifo_busy`` = 0) within 14
``pcs_clkN`` cycles of the last release, as after a single reset.

Crossbar interface, transmit (switch core to tile)
--------------------------------------------------

``core_clk``, north edge above partition N, 612 ps in and out.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - description
   * - ``xbarN_tx_data``
     - in
     - 256
     - packet word. The sop word carries the length in words in [247:240].
   * - ``xbarN_tx_valid``
     - in
     - 1
     - a word is presented
   * - ``xbarN_tx_ready``
     - out
     - 1
     - the tile takes the word presented in this cycle. Driven from a
       register.
   * - ``xbarN_tx_sop``
     - in
     - 1
     - first word of a packet
   * - ``xbarN_tx_eop``
     - in
     - 1
     - last word of a packet
   * - ``xbarN_tx_bytes``
     - in
     - 5
     - valid bytes in the last word, 0 meaning 32. Valid with eop.
   * - ``xbarN_tx_vl``
     - in
     - 4
     - VL of the packet. Valid with sop.
   * - ``xbarN_tx_credit``
     - out
     - 8
     - bit *v* is 1 while data VL *v* has at least one block of credit.
       Driven from a register and updated every cycle.

Crossbar interface, receive (tile to switch core)
-------------------------------------------------

``core_clk``, north edge above partition N, 612 ps in and out.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - description
   * - ``xbarN_rx_data``
     - out
     - 256
     - packet word, header and trailer included, as received
   * - ``xbarN_rx_valid``
     - out
     - 1
     - a word is presented
   * - ``xbarN_rx_ready``
     - in
     - 1
     - the switch core takes the word presented in this cycle
   * - ``xbarN_rx_sop``
     - out
     - 1
     - first word of a packet
   * - ``xbarN_rx_eop``
     - out
     - 1
     - last word of a packet
   * - ``xbarN_rx_bytes``
     - out
     - 5
     - trailer byte count [20:16] of the last word, 0 meaning 32. Valid with
       eop.
   * - ``xbarN_rx_vl``
     - out
     - 4
     - header VL. Valid with sop.
   * - ``xbarN_rx_error``
     - out
     - 1
     - with eop, the packet is bad (CRC error, truncated, or cut by a link
       drop) and the switch core discards it. 0 on other words.
   * - ``xbarN_rx_free_valid``
     - in
     - 1
     - a block-free return is presented. There is no ready.
   * - ``xbarN_rx_free_vl``
     - in
     - 3
     - data VL 0 to 7 of the returned blocks
   * - ``xbarN_rx_free_count``
     - in
     - 7
     - blocks returned, 1 to 64

PCS interfaces
--------------

``pcs_clkN``, south edge, 540 ps in and out against the ``pcs_clkN`` pin.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - description
   * - ``pcsN_rx_data``
     - in
     - 256
     - word from the PCS
   * - ``pcsN_rx_valid``
     - in
     - 1
     - a word is presented. There is no ready.
   * - ``pcsN_rx_sop``
     - in
     - 1
     - first word of a link packet
   * - ``pcsN_rx_eop``
     - in
     - 1
     - last word of a link packet
   * - ``pcsN_rx_link_up``
     - in
     - 1
     - level, the PCS reports the link up
   * - ``pcsN_tx_data``
     - out
     - 256
     - word to the PCS
   * - ``pcsN_tx_valid``
     - out
     - 1
     - a word is presented
   * - ``pcsN_tx_sop``
     - out
     - 1
     - first word of a link packet
   * - ``pcsN_tx_eop``
     - out
     - 1
     - last word of a link packet
   * - ``pcsN_tx_ready``
     - in
     - 1
     - the PCS takes the word presented in this cycle

Register port
-------------

``cfg_clk``, west edge, 5 ns in and out.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - description
   * - ``reg_req``
     - in
     - 1
     - four-phase request
   * - ``reg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 16
     - byte address. Bits 1:0 are ignored.
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is 1, 0 for a write
   * - ``reg_error``
     - out
     - 1
     - the access failed, valid while ``reg_ack`` is 1

Handshakes
==========

Crossbar transmit
-----------------

A word is transferred in each cycle in which ``xbarN_tx_valid`` and
``xbarN_tx_ready`` are both 1. Once the switch core presents a word, it keeps
valid at 1 and the word and its marks unchanged until the word is transferred.
``xbarN_tx_ready`` does not depend on ``xbarN_tx_valid`` in the same cycle.
The length field of the sop word equals the number of words from sop to eop,
1 to 128, and the marks agree with it.

The tile transfers a sop word only when the packet passes the checks for a
new packet (link ACTIVE, a free table entry, enough free store words, and
credit for its VL), and it checks the sop word from its input register, so a
sop word is transferred no earlier than the second cycle after it is first
presented. After the sop, each later word of the packet is transferred in the
cycle it is valid, unless the write buffer entry for its bank group or the
transmit FIFO is full. Rules for the checks are in *Mariazell-LLR
specification*, sections Transmit in normal operation and Credits.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - cycle
     - valid
     - ready
     - event (8-word packets back to back, credit available, planned
       pipeline)
   * - 0
     - 1
     - 0
     - sop of packet A presented
   * - 1
     - 1
     - 0
     - sop word in the input register, check decided
   * - 2
     - 1
     - 1
     - sop of A transferred
   * - 3 to 9
     - 1
     - 1
     - words 2 to 8 of A transferred, eop in cycle 9
   * - 10
     - 1
     - 0
     - sop of packet B presented
   * - 11
     - 1
     - 0
     - check of B
   * - 12
     - 1
     - 1
     - sop of B transferred

``xbarN_tx_credit`` is a level. The switch core uses it to pick a VL but must
still expect ``xbarN_tx_ready`` to stay 0 for a packet longer than the
remaining credit.

Crossbar receive
----------------

A word is transferred in each cycle in which ``xbarN_rx_valid`` and
``xbarN_rx_ready`` are both 1. The tile holds the word and its marks while
``xbarN_rx_ready`` is 0. Because delivery is cut-through, ``xbarN_rx_valid``
can be 0 between the sop and the eop of a packet. A packet that starts at
``xbarN_rx`` always ends with an eop, with ``xbarN_rx_error`` = 1 when it is
bad.

The receive FIFO absorbs ``xbarN_rx_ready`` at 0 for up to 4 cycles at line
rate. A longer stall overflows it at the PCS side, which drops the rest of the
packet. The far end replays it.

Block-free returns
------------------

A return is taken in each cycle in which ``xbarN_rx_free_valid`` is 1,
whatever the state of the port. It adds ``xbarN_rx_free_count``
blocks to the running total of port N and data VL ``xbarN_rx_free_vl``. The
switch core returns blocks only for packets delivered with
``xbarN_rx_error`` = 0 on VL 0 to 14, and counts a packet on VL 8 to 14
against data VL (*vl* mod 8). From a core reset until port N's enable bit is
first set, its totals are held at 0 and returns are discarded. From then on
every return is added, whatever the enable bit.

PCS receive
-----------

A word is taken in each cycle in which ``pcsN_rx_valid`` is 1 and
``pcsN_rx_link_up`` is 1. ``pcsN_rx_valid`` may be 0 between the sop and the
eop of a packet. Words are discarded while ``pcsN_rx_link_up`` is 0, while
either side of the receive FIFO is in reset or waits for the other side's
release, and, when the FIFO is full, up to the next sop.

PCS transmit
------------

A word is transferred in each cycle in which ``pcsN_tx_valid`` and
``pcsN_tx_ready`` are both 1. The tile holds the word while ``pcsN_tx_ready``
is 0. ``pcsN_tx_valid`` can be 0 between the sop and the eop of a packet,
because new packets are sent cut-through from the switch core and replayed
packets from the store. While ``pcsN_rx_link_up`` is 0 the transmit FIFO
discards its words at the PCS side. ``pcsN_tx_valid`` is 0 from the second
``pcs_clkN`` edge after ``pcsN_rx_link_up`` falls.

Register port
-------------

The handshake is four-phase. The requester raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` valid, and holds all four until
``reg_ack`` is 1. It then lowers ``reg_req``, and raises it again for the next
access only after ``reg_ack`` is 0. Edges below are rising edges of
``cfg_clk``, with E0 the first edge that samples ``reg_req`` at 1.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - E0
     - request, address and data captured in ``cfg_clk`` flops
   * - E1
     - request level raised toward the core side, where it passes a
       synchronizer. The core side performs the access within 8 core cycles
       and raises its done level.
   * - E4
     - the done level seen, the answer taken
   * - E7
     - ``reg_ack`` rises, with ``reg_rdata`` and ``reg_error``, if the done
       level stayed high at E5 to E7. Everything is one edge later when the
       done level reaches the synchronizer too late for E2.
   * - F0
     - first edge that samples ``reg_req`` at 0
   * - F0 + 1
     - ``reg_ack`` falls

A request sampled while the core side still shows the done level of the
previous access waits until it clears, which takes up to 3 edges after
``reg_ack`` falls. A request also waits until 5 edges have passed since a
write was answered (section `Resets at the ports`_). ``reg_rdata`` and ``reg_error`` change only at the edge at
which ``reg_ack`` rises. ``reg_ack`` is 0 while the core domain is in reset
(seen through a synchronizer in ``cfg_clk``) and while the ``cfg_clk``
domain is in reset.

Link word formats
=================

Words are 256 bits. In CRCs bit 255 of a word is taken first. The first
word of a link packet carries the header.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - header field
   * - [255:252]
     - type: 1 DATA, 2 ACK, 3 NAK, 4 FC, 5 INIT, 6 INIT_ACK. Types 0 and 7 to
       15 are reserved. A packet whose first word has a reserved type is
       dropped whole and counted once as a CRC error.
   * - [251:248]
     - VL (DATA). 0 in control words, and ignored in them on receive.
   * - [247:240]
     - length in words, 1 to 128 (DATA). 1 in control words.
   * - [239:228]
     - seq. DATA its sequence number, FC the last data sequence number its
       totals include, INIT and INIT_ACK the sender's next transmit sequence
       number. 0 in ACK and NAK.
   * - [227:216]
     - ack. DATA and ACK the last sequence number accepted in order, NAK the
       expected sequence number, INIT and INIT_ACK the sender's next expected
       receive sequence number. 0 in FC.
   * - [215]
     - ``ack_valid`` in DATA and ACK, always 1 as sent by the tile. ``kept``
       in INIT and INIT_ACK, 1 when the sender's state has survived since its
       last completed INIT. Not used in NAK and FC, sent as 0.
   * - [214:208]
     - reserved, sent as 0 and ignored on receive
   * - [207:200]
     - DATA only, header check. CRC-8 with polynomial 0x07 and initial value
       0x00 over bits [255:208] (48 bits, bit 255 first), no final
       inversion.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - trailer field, in the last word of a packet
   * - [31:21]
     - DATA only, reserved, sent as 0
   * - [20:16]
     - DATA only, valid bytes in the last word as given by
       ``xbarN_tx_bytes``, 0 meaning 32
   * - [15:0]
     - CRC-16, all packets

The CRC-16 has polynomial 0x100B and initial value 0xFFFF and no final
inversion. It runs over all words of the packet from the first, each word
from bit 255, with bits [15:0] of the last word taken as zero, and the result
is placed in bits [15:0] of the last word. Control words are single words with
the same CRC-16 and no header check. A one-word DATA packet has header and
trailer in the same word.

The FC word carries data VL *v* (0 to 7) in bits [207 - 24\ *v* : 184 -
24\ *v*] as {FCTBS[11:0], FCCL[11:0]}, VL 0 at [207:184] and VL 7 at [39:16].
ACK, NAK, INIT and INIT_ACK carry 0 in bits [207:16].

At ``xbarN_tx`` the switch core fills the length in [247:240] and leaves
[255:248], [239:200] and bits [31:0] of the last word at 0. The tile writes
type, VL, seq, ack, ``ack_valid``, header check, trailer byte count and
CRC-16. At ``xbarN_rx`` the tile delivers the packet exactly as it arrived.

Register map
============

Addresses are byte addresses of 32-bit registers. Bits not listed read 0 and
are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 28 44

   * - access
     - read
     - write
     - ``reg_error``
     - notes
   * - RO
     - value
     - ignored
     - 0
     -
   * - RW
     - value
     - sets the fields
     - 0
     -
   * - RW*
     - value
     - sets the fields while the port's gate enable register is 0
     - 1 for a write while the port's gate enable register is 1, which then
       changes nothing
     - bring-up settings
   * - WC
     - value
     - any write clears the counter to 0
     - 0
     - status counters, 32 bits, wrap at 2\ :sup:`32`

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 16 42

   * - address
     - name
     - access
     - reset value
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x4C4C5231
     -
   * - 0x0004
     - STORE_CTRL
     - RW
     - 0x00000000
     - [0] store gate enable, keeps G4 on
   * - 0x0008
     - GATE_STATUS
     - RO
     - live
     - [3:0] gates G0 to G3 on (enable register or forced), [4] G4 on,
       [11:8] synchronized ``pcsN_rx_link_up``, [15:12] ``port_run``,
       [19:16] ``port_idle``
   * - 0x0100 + 0x40\ *p*
     - PORT_CTRL *p*
     - RW
     - 0x00000000
     - [0] enable
   * - 0x0104 + 0x40\ *p*
     - STORE_SHARE *p*
     - RW*
     - 0x00400000 + 0x40\ *p*
     - [7:0] first row, [24:16] rows, 32 to 256
   * - 0x0108 + 0x40\ *p*
     - TIMERS *p*
     - RW
     - 0x00400100
     - [11:0] replay timeout, [27:16] NAK timeout, both in units of 16
       cycles (reset 256 and 64)
   * - 0x010C + 0x40\ *p*
     - PERIODS *p*
     - RW
     - 0x00200043
     - [11:0] FC period in units of 16 cycles, [23:16] ACK interval in
       cycles (reset 67 and 32)
   * - 0x0110 + 0x40\ *p* + 4\ *k*, *k* = 0 to 3
     - VL_SIZE *p*, *k*
     - RW*
     - 0x04000400
     - [11:0] buffer size of data VL 2\ *k*, [27:16] of VL 2\ *k* + 1, in
       64-byte blocks (reset 1024)
   * - other addresses below 0x1000, and 0x5000 and above
     -
     -
     -
     - ``reg_error`` = 1, ``reg_rdata`` = 0, write ignored
   * - 0x1000 + 0x1000\ *p* + offset
     - port *p* status
     -
     -
     - forwarded to port *p* while its gate enable register is 1. Otherwise
       the access completes at once with ``reg_error`` = 1 and
       ``reg_rdata`` = 0.

Software keeps the store shares of the four ports disjoint and within the 256
rows (first row + rows at most 256), and each VL size at most 2048. The tile
does not check either. A share must be moved only while its port holds no
packet for replay, that is, after a core reset and before the port's enable
bit is first set, because a replay reads the rows of the current share. A
change of TIMERS or PERIODS applies to the count in progress. Each timer
counts cycles from its last start and expires when its count reaches the
period that is programmed at that moment. A timer whose count has already
reached a newly written, lower period expires in the next cycle, and a raised
period extends the count in progress.

Port status block
-----------------

The offsets are in the port window. An access to the window completes with
``reg_error`` = 0. Offsets not listed read 0, and writes to them and to RO
registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - LINK
     - RO
     - [1:0] state (0 DOWN, 1 INIT, 2 ACTIVE, 3 DRAIN), [2] ``kept``, [3] NAK
       outstanding, [4] replay active
   * - 0x004
     - SEQ
     - RO
     - [11:0] ``tx_next``, [27:16] ``expected``
   * - 0x008
     - TABLE
     - RO
     - [5:0] table entries in use, [25:16] store words in use. The word
       count saturates, so a full 256-row share (1024 words) reads as 0x3FF
       in [25:16].
   * - 0x010
     - TX_PACKETS
     - WC
     - new data packets sent, replays not included. A packet stored during
       a drain and first sent by a replay is not counted.
   * - 0x014
     - RX_PACKETS
     - WC
     - data packets accepted
   * - 0x018
     - REPLAYS
     - WC
     - replays started, by NAK or by timer
   * - 0x01C
     - NAK_SENT
     - WC
     - NAK words sent, repeats included
   * - 0x020
     - NAK_RECEIVED
     - WC
     - NAK words received with a good CRC-16
   * - 0x024
     - CRC_ERRORS
     - WC
     - DATA packets with the expected number and a bad CRC-16, DATA headers
       with a bad header check, control words with a bad CRC-16, words of a
       reserved type. Duplicates and gaps are not checked for their CRC-16.
   * - 0x028
     - DUPLICATES
     - WC
     - DATA packets before ``expected``
   * - 0x02C
     - RX_DROPS
     - WC
     - packets abandoned by a sop or truncated
   * - 0x030
     - TABLE_FULL
     - WC
     - cycles in which the first word at the head of the transmit input has
       credit and room in the transmit path but waits for a free table entry
       or for store space
   * - 0x034
     - DISCARDED
     - WC
     - unacknowledged packets discarded at a resync
   * - 0x038
     - ACK_SENT
     - WC
     - stand-alone ACK words sent
   * - 0x03C
     - FC_SENT
     - WC
     - FC words sent
   * - 0x040
     - TIMEOUTS
     - WC
     - replays started by the replay timer
   * - 0x080 + 4\ *v*
     - TX_CREDIT *v*
     - RO
     - [11:0] FCCL_tx, [27:16] FCTBS of data VL *v*
   * - 0x0A0 + 4\ *v*
     - RX_CREDIT *v*
     - RO
     - [11:0] ABR, [27:16] occupied blocks of data VL *v*

Partition ports
===============

``llr_port`` has the crossbar and PCS ports of the tile without the port
number (``xbar_tx_*``, ``xbar_rx_*`` except the block-free returns,
``pcs_rx_*``, ``pcs_tx_*``), with the same widths and handshakes. Its outside
delays are derived from the tile's budgets in *Mariazell-LLR specification*,
section Budgets on the ports. The crossbar pins are on the north edge, the PCS
and store pins and both clocks on the south edge, and the other pins on the
lower halves of the east and west edges.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 55

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - the port's gated core clock, south edge middle
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - synchronized core reset, active low
   * - ``pcs_clk``
     - in
     - 1
     -
     - PCS clock, south edge beside ``core_clk``
   * - ``pcs_rst_n``
     - in
     - 1
     - ``pcs_clk``
     - PCS reset synchronized at the top, active low
   * - ``free_total``
     - in
     - 96
     - ``core_clk``
     - running total of returned blocks of data VL *v* in [12\ *v* + 11 :
       12\ *v*], mod 4096
   * - ``store_bank``
     - in
     - 2
     - ``core_clk``
     - bank group that the port owns in the next cycle
   * - ``store_req``
     - out
     - 1
     - ``core_clk``
     - from a flop, an access to the bank group shown on ``store_bank`` in
       the previous cycle
   * - ``store_we``
     - out
     - 1
     - ``core_clk``
     - with ``store_req``, 1 write and 0 read
   * - ``store_row``
     - out
     - 8
     - ``core_clk``
     - with ``store_req``, macro row
   * - ``store_wdata``
     - out
     - 256
     - ``core_clk``
     - with a write
   * - ``store_rdata``
     - in
     - 256
     - ``core_clk``
     - read data of a request presented in cycle *t*, in cycle *t* + 3
   * - ``store_rvalid``
     - in
     - 1
     - ``core_clk``
     - 1 in cycle *t* + 3 for a read presented in cycle *t*
   * - ``cfg_store_base``
     - in
     - 8
     - ``core_clk``
     - first row of the share
   * - ``cfg_store_rows``
     - in
     - 9
     - ``core_clk``
     - rows in the share, 32 to 256
   * - ``cfg_vl_size``
     - in
     - 96
     - ``core_clk``
     - switch-core buffer size of data VL *v* in blocks, [12\ *v* + 11 :
       12\ *v*]
   * - ``cfg_replay_timeout``
     - in
     - 12
     - ``core_clk``
     - units of 16 cycles
   * - ``cfg_nak_timeout``
     - in
     - 12
     - ``core_clk``
     - units of 16 cycles
   * - ``cfg_fc_period``
     - in
     - 12
     - ``core_clk``
     - units of 16 cycles
   * - ``cfg_ack_interval``
     - in
     - 8
     - ``core_clk``
     - cycles
   * - ``csr_req``
     - in
     - 1
     - ``core_clk``
     - one-cycle pulse, one access
   * - ``csr_write``
     - in
     - 1
     - ``core_clk``
     - with ``csr_req``, 1 write
   * - ``csr_addr``
     - in
     - 10
     - ``core_clk``
     - with ``csr_req``, word address in the port window (byte address bits
       11:2)
   * - ``csr_ack``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse exactly 2 cycles after ``csr_req``
   * - ``csr_rdata``
     - out
     - 32
     - ``core_clk``
     - with ``csr_ack``, read data. For a write, the value before the
       write, which the register block ignores.
   * - ``port_run``
     - in
     - 1
     - ``core_clk``
     - enable bit and synchronized link up
   * - ``port_idle``
     - out
     - 1
     - ``core_clk``
     - 1 when ``port_run`` is 0 and the drain is complete
   * - ``fifo_busy``
     - out
     - 1
     - ``core_clk``
     - 1 while either FIFO is in reset or waits for the other side's
       release
   * - ``scan_en``, ``scan_inK``, ``scan_outK``
     - in, in, out
     - 1, 1 each, K = 0 to 8
     - ``core_clk``, ``pcs_clk``
     - scan. The RTL declares the ports and holds the outputs low; the
       flops become scan flops after synthesis and are stitched into
       chains between these ports after placement, 0 to 6 on
       ``core_clk`` and 7 and 8 on ``pcs_clk``.

The ``cfg_*`` inputs are timed as ordinary ``core_clk`` paths and have no
timing exception, because TIMERS and PERIODS can change while the port runs.

Store interface
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - event for one read
   * - *t* - 1
     - ``store_bank`` shows bank group *g*, the port registers its request
   * - *t*
     - ``store_req`` = 1, ``store_we`` = 0, ``store_row`` presented. The top
       registers it beside bank group *g*.
   * - *t* + 1
     - the request register drives the four macros of bank group *g*
   * - *t* + 2
     - macro read data valid, read crossbar into the port's return register
   * - *t* + 3
     - ``store_rdata`` valid with ``store_rvalid`` = 1

A write presents ``store_we`` = 1 and ``store_wdata`` in cycle *t*, and the
macros write in cycle *t* + 1. The port presents at most one request per
cycle.

CSR bus
-------

The register block raises ``csr_req`` of one port for one cycle with
``csr_write`` and ``csr_addr``. The port answers with ``csr_ack`` and
``csr_rdata`` exactly 2 cycles later. A write clears the addressed counter,
or does nothing at any other offset. Only one CSR access is in flight at a
time over the four ports.

Gate handshake
--------------

``port_run`` falls when the enable bit or the synchronized link up falls. The
port then drains and raises ``port_idle``. The top clears the gate enable
register at the first edge after a cycle in which it sees ``port_idle`` = 1,
``port_run`` = 0 and no CSR access outstanding, and the gated clock has no
edge after that one. When ``port_run`` rises, the gate enable register sets at
the next edge and the gated clock resumes at the edge after it.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two ports and one bank group
     - cannot happen, because port *p* owns bank group
       (*p* + *s*) mod 4 in slot *s*
   * - one port's replay read and a write buffer drain for the same slot
     - the read takes the slot, and the drain waits 4 cycles for the next
       turn of that bank group
   * - replay read of a word still in the write buffer
     - served from the buffer entry in the read's own slot, without a store
       access and with the latency of a store read. The entry drains in a
       later slot.
   * - a cumulative acknowledge and a NAK reach the table in one cycle
     - both apply. The table frees through the later of the two
       acknowledged numbers, and a replay starts from the NAK's number only
       if that entry is still in the table.
   * - a NAK and a stand-alone ACK due at one boundary
     - the NAK is sent first. The ACK may follow or be dropped, because the
       NAK carries the same acknowledge. The order is otherwise free.
   * - a replay and new data at one boundary
     - the replay goes first, and the two do not share a cycle
   * - an acknowledge frees entries in the cycle a new packet takes one
     - both happen, and the check of a sop in that cycle uses the state
       before either
   * - an applied FC word and a sop check in one cycle
     - the check uses the credit state before the FC word
   * - a NAK during a replay
     - merged if the first read of its packet has not been issued, otherwise
       the replay restarts from it at the next packet boundary
   * - an INIT during a replay
     - the replay stops at the next packet boundary, and the resync decides
       where sending resumes
   * - a counter clear and an increment in one cycle
     - the clear wins, and the counter reads 0 afterwards
   * - a counter read and an increment in one cycle
     - the read returns the value before or after the increment, either is
       correct
   * - a port status access and the gate enable clearing
     - decided in one cycle. An access whose decode cycle sees the gate
       enable register at 1 is forwarded and holds the enable until its
       answer. Otherwise it completes with ``reg_error`` = 1. No access
       hangs.
   * - a bring-up write (RW*) while the gate enable register is 1
     - ``reg_error`` = 1 and no change. The register is the port's own
       enable register, and the forced-on periods after a reset do not
       count.
   * - a bring-up write in the cycle the gate enable register sets
     - the write takes effect, and the partition's first gated edge sees the
       new value
   * - a block-free return while the port is gated off
     - added to the port's totals, seen by the port when it runs again
   * - a block-free return while the enable bit is 0
     - discarded, with the totals at 0, if the enable bit has not been set
       since the core reset. Otherwise added.
   * - two register requests
     - cannot happen, the four-phase handshake keeps one access open

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - reset alone
     - outputs while in reset
     - first transfers after the release
   * - ``core_rst_n``
     - all ``xbarN_tx_ready``, ``xbarN_rx_valid``, ``xbarN_tx_credit`` at
       0. ``pcsN_tx_valid`` at 0 about 3 ``core_clk`` and 3 ``pcs_clkN``
       cycles after the pin is asserted, through the transmit FIFO's reset
       hand-over. A word held by ``pcsN_tx_ready`` at 0 stays valid until it
       is taken, and the words sent meanwhile were in the FIFO before the
       reset. ``reg_ack`` at 0 from the third ``cfg_clk`` edge after the pin
       is asserted.
     - A register access sampled in the first ``cfg_clk`` cycle after the
       release completes once the core side is out of reset. Top registers
       answer with their reset values. Port status accesses complete with
       ``reg_error`` = 1, because the enable bits are 0. Bring-up writes
       succeed. The switch core keeps a word that it presents unchanged
       across the reset, or withdraws it within 3 cycles of the assertion,
       and starts again with a sop. A word that is not a sop and follows no
       taken sop (the rest of a packet cut by the reset) is taken and dropped
       whatever the state of the port. No sop is taken until software
       enables the port and the link reaches ACTIVE.
   * - ``pcsN_rst_n``
     - ``pcsN_tx_valid`` at 0, ``pcsN_rx_*`` discarded. Port N drains as for
       a link drop.
     - PCS words are taken only after both FIFO sides have seen the release
       (``fifo_busy`` = 0). Other ports and the register port are not
       affected.
   * - ``cfg_rst_n``
     - ``reg_ack`` at 0
     - A request sampled in the first cycle after the release starts once
       the core side's done level of any aborted access has cleared.

Unless the table gives another delay, the outputs take the values in the
table within 4 cycles of the reset's own clock after the pin is asserted (two
synchronizer stages, the output register and, on a gated port, the gate
opening). Before that, after power-up, they
hold whatever the registers started with, so the far end takes no PCS word
while ``pcsN_rst_n`` is low and the switch core takes no transfer while
``core_rst_n`` is low.

An access in progress when the core reset is asserted is performed again
after the release, against reset values, if the requester still holds
``reg_req``. An answer already given is masked while the core domain is in
reset and shown again afterwards. A write is also performed once more by the
register port itself after the release, without a second ``reg_ack``, if the
core side's alive level has fallen before the second ``cfg_clk`` edge after
the edge at which ``reg_ack`` rose. That level falls on the third
``core_clk`` edge after the core reset pin is asserted, so at the specified
clocks the repeat covers a pin asserted up to 17 ns after the edge of
``reg_ack``. A write is thus in effect after the release whenever its
``reg_ack`` came after the assertion. A write answered more than that before
the assertion is undone by the reset, like every register value. The core side starts no access for 28
``core_clk`` cycles after a core reset, so the register port always sees the
reset, even a short one. A write sets a register or clears a counter, and a
repeated write has no further effect. While the register port repeats a
write, a new request waits.

module llr_port_tx_mux
  import llr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        link_state,
  input  logic              kept,
  input  logic [8:0]        cfg_store_rows,
  input  logic [11:0]       cfg_fc_period,
  input  logic [7:0]        cfg_ack_interval,

  // transmit head
  input  logic              head_valid,
  input  logic [7:0]        head_length,
  input  logic              head_sop,
  input  logic              head_eop,
  output logic              head_pop,

  // credit unit
  output logic [6:0]        head_blocks,
  output logic              issue_event,
  input  logic [7:0][11:0]  fctbs,
  input  logic [7:0][11:0]  fc_limit,

  // replay sequencer
  output logic              alloc_valid,
  output logic [9:0]        alloc_start,
  output logic [7:0]        alloc_length,
  input  logic              replay_want,
  input  logic              replay_ready,
  input  logic              replay_in_packet,
  input  logic              replay_blocking,
  input  logic              sop_taken,
  output logic              replay_go,
  output logic              space_ok,
  input  logic              read_accept,

  // receive side
  input  logic [11:0]       expected,
  input  logic [11:0]       expected_minus_one,
  input  logic              nak_pending,
  output logic              nak_sent,
  input  logic              ack_request,

  // link control
  input  logic              init_pending,
  input  logic              init_ack_pending,
  output logic              init_sent,
  output logic              init_ack_sent,
  input  logic              set_tx_next,
  input  logic [11:0]       new_tx_next,
  output logic [11:0]       tx_next,
  output logic [10:0]       store_next,

  // stamp pipeline
  output logic              issue_valid,
  output logic              issue_control,
  output logic [255:0]      control_word,
  output logic              issue_send,
  output logic              issue_store,
  output logic [9:0]        issue_address,
  input  logic              stamp_store_pending,
  input  logic              stamp_valid,
  input  logic [255:0]      stamp_data,
  input  logic              stamp_sop,
  input  logic              stamp_eop,
  input  logic              stamp_send,

  // replayed words from the store
  input  logic              return_valid,
  input  logic [255:0]      return_data,
  input  logic              return_sop,
  input  logic              return_eop,

  // transmit fifo, core side
  input  logic [3:0]        fifo_count,
  output logic [4:0]        transmit_words,
  output logic              fifo_write,
  output logic [257:0]      fifo_data,

  // status
  output logic              count_tx_packet,
  output logic              count_nak_sent,
  output logic              count_ack_sent,
  output logic              count_fc_sent,
  output logic              idle
);

  logic active;
  logic sending;
  logic draining;

  assign active = link_state == LINK_ACTIVE;
  assign sending = (link_state == LINK_ACTIVE) | (link_state == LINK_INIT);
  assign draining = link_state == LINK_DRAIN;

  // words on their way into the transmit fifo
  logic [3:0] inflight;
  logic [3:0] reads_inflight;
  logic [4:0] fifo_total;
  logic       stamp_exit;

  // room is judged from last cycle's totals: a word issued last cycle is
  // counted in the second flag, and words read out since are ignored
  logic fifo_room;
  logic fifo_room_after_issue;
  logic issued_last;

  assign stamp_exit = stamp_valid & stamp_send;
  assign fifo_total = {1'b0, fifo_count} + {1'b0, inflight};
  assign transmit_words = fifo_total;
  assign space_ok = issued_last ? fifo_room_after_issue : fifo_room;

  logic [3:0] inflight_kept;
  logic [3:0] inflight_up;

  assign inflight_kept = inflight - {3'd0, stamp_exit | return_valid};
  assign inflight_up = inflight_kept + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= 4'd0;
      reads_inflight <= 4'd0;
      fifo_room <= 1'b0;
      fifo_room_after_issue <= 1'b0;
      issued_last <= 1'b0;
    end else begin
      inflight <= ((issue_valid & issue_send) | read_accept) ? inflight_up : inflight_kept;
      reads_inflight <= reads_inflight + {3'd0, read_accept} - {3'd0, return_valid};
      fifo_room <= fifo_total < 5'd8;
      fifo_room_after_issue <= fifo_total < 5'd7;
      issued_last <= (issue_valid & issue_send) | read_accept;
    end
  end

  logic [10:0] store_size;

  assign head_blocks = packet_blocks(head_length);
  assign store_size = {cfg_store_rows, 2'b00};

  // arbitration at packet boundaries
  logic in_new_packet;
  logic boundary;
  logic stamp_clear;
  logic control_ok;
  logic want_init_ack;
  logic want_init;
  logic want_nak;
  logic want_fc;
  logic want_ack;
  logic fc_due;
  logic ack_due;
  logic pick_init_ack;
  logic pick_init;
  logic pick_nak;
  logic pick_replay;
  logic pick_fc;
  logic pick_ack;
  logic pick_new;
  logic continue_new;
  logic head_first;

  // words already on their way when a drain starts are dropped, and nothing
  // is sent until they are gone, so none of them follows a later INIT
  logic flushing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
    end else if (!sending) begin
      flushing <= 1'b1;
    end else if (inflight == 4'd0) begin
      flushing <= 1'b0;
    end
  end

  assign boundary = ~in_new_packet & ~replay_in_packet;
  assign head_first = head_valid & head_sop;
  assign stamp_clear = (reads_inflight == 4'd0) & ~replay_in_packet;
  assign control_ok = boundary & stamp_clear & space_ok & ~flushing;

  assign want_init_ack = init_ack_pending & sending;
  assign want_init = init_pending & sending;
  assign want_nak = nak_pending & active;
  assign want_fc = fc_due & active;
  assign want_ack = ack_due & active;

  // own INIT goes ahead of an owed INIT_ACK: the peer then always sees our
  // INIT before our INIT_ACK, so it never completes and then takes our INIT
  // as the start of a new episode
  assign pick_init = control_ok & want_init;
  assign pick_init_ack = control_ok & want_init_ack & ~want_init;
  assign pick_nak = control_ok & want_nak & ~want_init_ack & ~want_init;
  // A packet already taken at the pins goes ahead of a replay, FC and ACK
  // words, because its rest is on the way and must not stall at the pins.
  // The replay also waits for a sop still between the pins and the head.
  // FC and ACK wait from the request to the end of a replay.
  assign pick_replay = boundary & active & ~flushing & replay_ready & ~want_init_ack & ~want_init & ~want_nak & ~stamp_store_pending
                     & ~head_first & ~sop_taken;
  assign pick_fc = control_ok & want_fc & ~want_init_ack & ~want_init & ~want_nak & ~replay_want & ~replay_blocking & ~head_first;
  assign pick_ack = control_ok & want_ack & ~want_init_ack & ~want_init & ~want_nak & ~replay_want & ~replay_blocking & ~want_fc & ~head_first;
  // A packet checked at the pins is issued whatever the credit and store
  // state by now. One caught by a drain goes into the store and the table
  // only, and one caught by INIT waits for ACTIVE.
  assign pick_new = boundary & stamp_clear & head_valid & head_sop
                  & (draining | (active & ~flushing & space_ok & ~want_init_ack & ~want_init & ~want_nak));
  assign continue_new = in_new_packet & head_valid & (space_ok | draining);

  assign replay_go = pick_replay;
  assign head_pop = pick_new | continue_new;
  assign issue_control = pick_init_ack | pick_init | pick_nak | pick_fc | pick_ack;
  assign issue_valid = issue_control | head_pop;
  // a packet is sent whole or not at all: one cut by a drain goes on into
  // the store only
  logic packet_send;

  assign issue_send = issue_control | (pick_new ? sending : packet_send & sending);
  assign issue_store = ~issue_control;

  assign init_ack_sent = pick_init_ack;
  assign init_sent = pick_init;
  assign nak_sent = pick_nak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_new_packet <= 1'b0;
      packet_send <= 1'b0;
    end else begin
      if (head_pop) begin
        in_new_packet <= ~head_eop;
      end
      if (pick_new) begin
        packet_send <= sending;
      end else if (!sending) begin
        packet_send <= 1'b0;
      end
    end
  end

  // sequence numbers and store space
  logic [10:0] word_address;
  logic [10:0] start_address;
  logic [10:0] packet_end;
  logic [10:0] word_next;

  assign start_address = head_sop ? store_next : word_address;
  assign packet_end = store_next + {3'd0, head_length};
  assign word_next = start_address + 11'd1;
  assign issue_address = start_address[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_next <= 12'd0;
      store_next <= 11'd0;
      word_address <= 11'd0;
    end else begin
      if (set_tx_next) begin
        tx_next <= new_tx_next;
      end else if (pick_new) begin
        tx_next <= tx_next + 12'd1;
      end
      if (pick_new) begin
        store_next <= (packet_end >= store_size) ? packet_end - store_size : packet_end;
      end
      if (head_pop) begin
        word_address <= (word_next == store_size) ? 11'd0 : word_next;
      end
    end
  end

  assign alloc_valid = pick_new;
  assign alloc_start = store_next[9:0];
  assign alloc_length = head_length;
  assign issue_event = pick_new;

  // stand-alone ack, also after a duplicate, since the far end only resends
  // a packet that it has not seen acknowledged
  logic       ack_pending;
  logic [7:0] ack_timer;
  logic       header_sent;

  assign header_sent = pick_new & sending;
  assign ack_due = ack_pending & (ack_timer >= cfg_ack_interval);

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      ack_pending <= 1'b0;
      ack_timer <= 8'd0;
    end else begin
      if (header_sent || pick_ack) begin
        ack_pending <= 1'b0;
      end else if (ack_request) begin
        ack_pending <= 1'b1;
      end
      if (!ack_pending || header_sent || pick_ack) begin
        ack_timer <= 8'd0;
      end else if (!ack_due) begin
        ack_timer <= ack_timer + 8'd1;
      end
    end
  end

  // flow-control period, and once on entering ACTIVE
  logic [15:0] fc_timer;
  logic        was_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fc_timer <= 16'd0;
      fc_due <= 1'b0;
      was_active <= 1'b0;
    end else begin
      was_active <= active;
      if (!active) begin
        fc_timer <= 16'd0;
        fc_due <= 1'b0;
      end else if (!was_active) begin
        fc_timer <= 16'd0;
        fc_due <= 1'b1;
      end else begin
        if (fc_timer >= {cfg_fc_period, 4'h0} - 16'd1) begin
          fc_timer <= 16'd0;
          fc_due <= 1'b1;
        end else begin
          fc_timer <= fc_timer + 16'd1;
          if (pick_fc) begin
            fc_due <= 1'b0;
          end
        end
      end
    end
  end

  // control words
  logic [191:0] fc_body;
  logic [11:0]  tx_last;

  assign tx_last = tx_next - 12'd1;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      fc_body[191-24*v -: 24] = {fctbs[v], fc_limit[v]};
    end
  end

  always_comb begin
    control_word = '0;
    control_word[LENGTH_MSB:LENGTH_LSB] = 8'd1;
    if (want_init_ack || want_init) begin
      control_word[TYPE_MSB:TYPE_LSB] = want_init ? TYPE_INIT : TYPE_INIT_ACK;
      control_word[SEQ_MSB:SEQ_LSB] = tx_next;
      control_word[ACK_MSB:ACK_LSB] = expected;
      control_word[KEPT_BIT] = kept;
    end else if (want_nak) begin
      control_word[TYPE_MSB:TYPE_LSB] = TYPE_NAK;
      control_word[ACK_MSB:ACK_LSB] = expected;
    end else if (want_fc) begin
      control_word[TYPE_MSB:TYPE_LSB] = TYPE_FC;
      control_word[SEQ_MSB:SEQ_LSB] = tx_last;
      control_word[FC_BODY_MSB:16] = fc_body;
    end else begin
      control_word[TYPE_MSB:TYPE_LSB] = TYPE_ACK;
      control_word[ACK_MSB:ACK_LSB] = expected_minus_one;
      control_word[ACK_VALID_BIT] = 1'b1;
    end
  end

  // transmit fifo write: stamped words or replayed words, never both
  assign fifo_write = (stamp_exit | return_valid) & sending & ~flushing;
  assign fifo_data = return_valid ? {return_data, return_sop, return_eop} : {stamp_data, stamp_sop, stamp_eop};

  // status events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_tx_packet <= 1'b0;
      count_nak_sent <= 1'b0;
      count_ack_sent <= 1'b0;
      count_fc_sent <= 1'b0;
    end else begin
      count_tx_packet <= header_sent;
      count_nak_sent <= pick_nak;
      count_ack_sent <= pick_ack;
      count_fc_sent <= pick_fc;
    end
  end

  // a word leaving the stamp for the store is not yet seen by the store's idle
  assign idle = ~in_new_packet & (inflight == 4'd0) & (reads_inflight == 4'd0) & ~stamp_store_pending & ~stamp_valid & (fifo_count == 4'd0);

endmodule

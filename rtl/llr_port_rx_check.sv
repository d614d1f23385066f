module llr_port_rx_check
  import llr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   link_state,
  input  logic         kept,
  input  logic         init_sent_episode,
  input  logic [2:0]   episode,
  input  logic [11:0]  cfg_nak_timeout,

  // receive fifo, core side
  input  logic         fifo_empty,
  input  logic [262:0] fifo_data,
  output logic         fifo_pop,

  // delivery queue
  input  logic [2:0]   deliver_count,
  output logic         deliver_valid,
  output logic [255:0] deliver_data,
  output logic         deliver_sop,
  output logic         deliver_eop,
  output logic         deliver_error,
  output logic [4:0]   deliver_bytes,
  output logic [3:0]   deliver_vl,

  // sequence state
  output logic [11:0]  expected,
  output logic [11:0]  expected_minus_one,
  output logic         nak_outstanding,
  output logic         nak_pending,
  input  logic         nak_sent,

  // events to the other units
  output logic         ack_event,
  output logic [11:0]  ack_event_seq,
  output logic         replay_event,
  output logic [11:0]  replay_event_seq,
  output logic         fc_event,
  output logic [191:0] fc_event_body,
  output logic         accept_event,
  output logic [3:0]   accept_vl,
  output logic [6:0]   accept_blocks,
  output logic         init_event,
  output logic         init_ack_event,
  output logic [11:0]  peer_rx,
  output logic         peer_kept,

  // status
  output logic         count_rx_packet,
  output logic         count_crc_error,
  output logic         count_duplicate,
  output logic         count_rx_drop,
  output logic         count_nak_received,
  output logic         idle
);

  localparam logic [1:0] OPEN_NONE = 2'd0;
  localparam logic [1:0] OPEN_DELIVER = 2'd1;
  localparam logic [1:0] OPEN_SKIP = 2'd2;

  localparam logic [15:0] CRC_START = crc16_word(CRC16_INIT, '0);

  logic active;
  logic draining;
  logic discard;
  logic close_request;
  logic acks_applied;

  assign active = link_state == LINK_ACTIVE;
  assign draining = link_state == LINK_DRAIN;
  assign discard = link_state == LINK_DOWN;
  // acks still free table entries while draining, so a waiting sop can be stored
  assign acks_applied = active | draining;

  // fifo output register
  logic         word0_valid;
  logic [255:0] word0_data;
  logic         word0_sop;
  logic         word0_eop;
  logic         word0_open;

  // stage 1 register
  logic         word1_valid;
  logic         word1_close;
  logic [255:0] word1_data;
  logic         word1_sop;
  logic         word1_eop;
  logic [15:0]  word1_partial;
  logic         word1_header_ok;
  logic         word1_after_init;
  logic [11:0]  word1_diff;
  logic [11:0]  word1_diff_late;

  logic room;
  logic bubble;
  logic advance;
  logic inject;
  logic consumed;

  assign room = ({1'b0, deliver_count} + {3'b0, word1_valid | word1_close}) < 4'd4;
  // expected may be replaced by an INIT_ACK, so the word behind it waits a cycle
  assign bubble = word1_valid & word1_sop & (word1_data[TYPE_MSB:TYPE_LSB] == TYPE_INIT_ACK);
  assign advance = word0_valid & ~discard & room & ~bubble & ~(word0_open & (word0_sop | close_request));
  assign inject = word0_open & room & ~bubble & ((word0_valid & word0_sop) | discard | close_request);
  assign consumed = advance | (word0_valid & discard);
  assign fifo_pop = ~fifo_empty & (~word0_valid | consumed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word0_valid <= 1'b0;
      word0_open <= 1'b0;
    end else begin
      if (fifo_pop) begin
        word0_valid <= 1'b1;
      end else if (consumed) begin
        word0_valid <= 1'b0;
      end
      if (inject) begin
        word0_open <= 1'b0;
      end else if (advance) begin
        word0_open <= word0_sop ? ~word0_eop : word0_open & ~word0_eop;
      end
    end
  end

  // a packet open at the start of a drain is closed even if no word follows
  logic was_draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      was_draining <= 1'b0;
      close_request <= 1'b0;
    end else begin
      was_draining <= draining;
      if (draining && !was_draining) begin
        close_request <= 1'b1;
      end else if (inject || !word0_open || !draining) begin
        close_request <= 1'b0;
      end
    end
  end

  // the header check comes from the pcs side with the word
  logic [255:0] fifo_word;
  logic         word0_header_ok;
  logic         word0_ack_ok;
  logic         word0_init_left;
  logic [2:0]   word0_init_episode;

  assign fifo_word = fifo_data[257:2];

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      word0_data <= fifo_word;
      word0_sop <= fifo_data[1];
      word0_eop <= fifo_data[0];
      word0_header_ok <= fifo_data[258];
      word0_init_left <= fifo_data[262];
      word0_init_episode <= fifo_data[261:259];
      word0_ack_ok <= fifo_data[258] & fifo_data[1] & (fifo_word[TYPE_MSB:TYPE_LSB] == TYPE_DATA) & fifo_word[ACK_VALID_BIT];
    end
  end

  // stage 1: partial crc, header check, sequence distance
  logic [255:0] crc_input;
  logic [11:0]  word0_seq;

  assign crc_input = {word0_data[255:16], word0_eop ? 16'h0000 : word0_data[15:0]};
  assign word0_seq = word0_data[SEQ_MSB:SEQ_LSB];

  // the ack of a data header is applied as the word leaves the fifo register
  logic        header_ack;
  logic        control_ack;
  logic [11:0] control_ack_seq;

  assign header_ack = advance & word0_ack_ok & acks_applied;

  // A control ack from two words earlier can arrive in the same cycle. It is
  // taken and the header ack dropped, so that a NAK keeps its ack part beside
  // its replay request; the next header or ACK repeats a dropped ack.
  assign ack_event = header_ack | control_ack;
  assign ack_event_seq = control_ack ? control_ack_seq : word0_data[ACK_MSB:ACK_LSB];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word1_valid <= 1'b0;
      word1_close <= 1'b0;
    end else begin
      word1_valid <= advance;
      word1_close <= inject & ~advance;
    end
  end

  always_ff @(posedge clk) begin
    word1_data <= word0_data;
    word1_sop <= word0_sop;
    word1_eop <= word0_eop;
    word1_partial <= crc16_partial(crc_input);
    word1_header_ok <= word0_header_ok;
    word1_after_init <= word0_init_left & (word0_init_episode == episode);
    word1_diff <= word0_seq - expected;
    word1_diff_late <= word0_seq + ~expected;
  end

  // stage 2: crc, classification, delivery
  logic [1:0]  open_state;
  logic [3:0]  open_vl;
  logic [6:0]  open_blocks;
  logic [15:0] crc_state;
  logic [15:0] crc_value;
  logic        crc_good;
  logic        accepted_last;
  logic [11:0] diff;

  logic [3:0]  word_type;
  logic [3:0]  word_vl;
  logic [11:0] word_seq;
  logic [11:0] word_ack;
  logic        word_flag;
  logic        is_control;
  logic        single;
  logic        sop_word;

  assign crc_value = (word1_sop ? CRC_START : crc16_advance(crc_state)) ^ word1_partial;
  assign crc_good = crc_value == word1_data[CRC_MSB:CRC_LSB];
  assign diff = accepted_last ? word1_diff_late : word1_diff;

  assign word_type = word1_data[TYPE_MSB:TYPE_LSB];
  assign word_vl = word1_data[VL_MSB:VL_LSB];
  assign word_seq = word1_data[SEQ_MSB:SEQ_LSB];
  assign word_ack = word1_data[ACK_MSB:ACK_LSB];
  assign word_flag = word1_data[ACK_VALID_BIT];
  assign is_control = (word_type >= TYPE_ACK) & (word_type <= TYPE_INIT_ACK);
  assign single = word1_sop & word1_eop;
  assign sop_word = word1_valid & word1_sop;

  logic data_header;
  logic data_good_header;
  logic in_order;
  logic duplicate;
  logic control_good;
  logic start_deliver;
  logic continue_deliver;
  logic end_deliver;
  logic accept;
  logic nak_request;

  assign data_header = sop_word & (word_type == TYPE_DATA) & active;
  assign data_good_header = data_header & word1_header_ok;
  assign in_order = diff == 12'd0;
  assign duplicate = diff[11] & (diff[10:0] != 11'd0);
  assign control_good = sop_word & single & is_control & crc_good;
  assign start_deliver = data_good_header & in_order;
  assign continue_deliver = word1_valid & ~word1_sop & (open_state == OPEN_DELIVER);
  assign end_deliver = word1_eop & (start_deliver | continue_deliver);
  assign accept = end_deliver & crc_good;

  assign nak_request = (data_header & ~word1_header_ok)
                     | (data_good_header & ~in_order & ~duplicate)
                     | (end_deliver & ~crc_good);

  // delivery write
  logic close_open;

  assign close_open = word1_close & (open_state == OPEN_DELIVER);
  assign deliver_valid = start_deliver | continue_deliver | close_open;
  assign deliver_data = word1_close ? '0 : word1_data;
  assign deliver_sop = ~word1_close & word1_sop;
  assign deliver_eop = word1_close | word1_eop;
  assign deliver_error = word1_close | (word1_eop & ~crc_good);
  assign deliver_bytes = (word1_eop & ~word1_close) ? word1_data[BYTES_MSB:BYTES_LSB] : 5'd0;
  assign deliver_vl = (word1_sop & ~word1_close) ? word_vl : open_vl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_state <= OPEN_NONE;
      open_vl <= 4'd0;
      open_blocks <= 7'd0;
      crc_state <= 16'h0000;
      accepted_last <= 1'b0;
    end else begin
      accepted_last <= accept;
      if (word1_valid) begin
        crc_state <= crc_value;
      end
      if (word1_close) begin
        open_state <= OPEN_NONE;
      end else if (sop_word) begin
        open_vl <= word_vl;
        open_blocks <= packet_blocks(word1_data[LENGTH_MSB:LENGTH_LSB]);
        if (word1_eop) begin
          open_state <= OPEN_NONE;
        end else if (start_deliver) begin
          open_state <= OPEN_DELIVER;
        end else begin
          open_state <= OPEN_SKIP;
        end
      end else if (word1_valid && word1_eop) begin
        open_state <= OPEN_NONE;
      end
    end
  end

  // expected sequence
  logic init_ack_now;

  assign init_ack_now = control_good & (word_type == TYPE_INIT_ACK) & (link_state == LINK_INIT)
                      & init_sent_episode & word1_after_init;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= 12'd0;
      expected_minus_one <= 12'hFFF;
    end else if (accept) begin
      expected <= expected + 12'd1;
      expected_minus_one <= expected;
    end else if (init_ack_now && !kept) begin
      expected <= word_seq;
      expected_minus_one <= word_seq - 12'd1;
    end
  end

  // nak state and timer
  logic [15:0] nak_timer;
  logic        nak_expired;

  assign nak_expired = nak_timer >= {cfg_nak_timeout, 4'h0} - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      nak_outstanding <= 1'b0;
      nak_pending <= 1'b0;
      nak_timer <= 16'd0;
    end else if (accept) begin
      nak_outstanding <= 1'b0;
      nak_pending <= 1'b0;
      nak_timer <= 16'd0;
    end else if (nak_request && !nak_outstanding) begin
      nak_outstanding <= 1'b1;
      nak_pending <= 1'b1;
      nak_timer <= 16'd0;
    end else if (nak_outstanding) begin
      if (nak_expired) begin
        nak_pending <= 1'b1;
        nak_timer <= 16'd0;
      end else begin
        if (nak_sent) begin
          nak_pending <= 1'b0;
        end
        nak_timer <= nak_timer + 16'd1;
      end
    end
  end

  // events
  logic fc_fresh;

  assign fc_fresh = diff == 12'hFFF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_ack <= 1'b0;
      replay_event <= 1'b0;
      fc_event <= 1'b0;
      accept_event <= 1'b0;
      init_event <= 1'b0;
      init_ack_event <= 1'b0;
      count_rx_packet <= 1'b0;
      count_crc_error <= 1'b0;
      count_duplicate <= 1'b0;
      count_rx_drop <= 1'b0;
      count_nak_received <= 1'b0;
    end else begin
      control_ack <= (control_good & acks_applied & (word_type == TYPE_ACK) & word_flag)
                   | (control_good & acks_applied & (word_type == TYPE_NAK));
      replay_event <= control_good & active & (word_type == TYPE_NAK);
      fc_event <= control_good & active & (word_type == TYPE_FC) & fc_fresh;
      accept_event <= accept;
      init_event <= control_good & (word_type == TYPE_INIT) & ((link_state == LINK_INIT) | active);
      init_ack_event <= init_ack_now;
      count_rx_packet <= accept;
      count_crc_error <= (data_header & ~word1_header_ok)
                       | (end_deliver & ~crc_good)
                       | (sop_word & is_control & ~(single & crc_good))
                       | (sop_word & ~is_control & (word_type != TYPE_DATA));
      count_duplicate <= data_good_header & duplicate;
      count_rx_drop <= word1_close & (open_state != OPEN_NONE);
      count_nak_received <= control_good & active & (word_type == TYPE_NAK);
    end
  end

  always_ff @(posedge clk) begin
    control_ack_seq <= (word_type == TYPE_NAK) ? word_ack - 12'd1 : word_ack;
    replay_event_seq <= word_ack;
    fc_event_body <= word1_data[FC_BODY_MSB:16];
    accept_vl <= word1_sop ? word_vl : open_vl;
    accept_blocks <= word1_sop ? packet_blocks(word1_data[LENGTH_MSB:LENGTH_LSB]) : open_blocks;
    peer_rx <= word_ack;
    peer_kept <= word_flag;
  end

  assign idle = ~word1_valid & ~word1_close & (open_state != OPEN_DELIVER) & ~close_request;

endmodule

module llr_port_link
  import llr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        port_run,
  input  logic        fifo_busy,
  output logic        port_idle,
  input  logic        drained,

  output logic [1:0]  link_state,
  output logic        kept,

  // INIT received, and INIT_ACK received and obeyed
  input  logic        init_event,
  input  logic        init_ack_event,
  input  logic [11:0] peer_rx,
  input  logic        peer_kept,

  output logic        init_pending,
  output logic        init_sent_episode,
  output logic [2:0]  episode,
  output logic [2:0]  episode_gray,
  output logic        init_ack_pending,
  input  logic        init_sent,
  input  logic        init_ack_sent,

  // resynchronization
  output logic        set_tx_next,
  output logic [11:0] new_tx_next,
  output logic        clear_totals,
  output logic        resync_ack,
  output logic [11:0] resync_ack_seq,
  output logic        resync_replay,
  output logic [11:0] resync_replay_seq,
  output logic        resync_discard
);

  // a clock-crossing fifo in its unit reset takes the link down like link_up low
  logic run;

  assign run = port_run & ~fifo_busy;

  logic [9:0] init_timer;
  logic [10:0] holdoff_count;
  logic       holdoff_done;
  logic       peer_kept_episode;
  logic       episode_start;
  logic       complete;
  logic       peer_lost;

  // an episode starts at bring-up and at an INIT received in ACTIVE
  // a drain that cannot finish (a captured sop waiting for a table entry,
  // store space or credit) is left for a new episode when the link returns
  assign episode_start = ((link_state == LINK_DOWN) & run & holdoff_done)
                       | ((link_state == LINK_DRAIN) & run)
                       | ((link_state == LINK_ACTIVE) & run & init_event);
  assign complete = (link_state == LINK_INIT) & run & init_ack_event;
  assign peer_lost = kept & ~peer_kept & (init_event | complete) & run & ((link_state == LINK_INIT) | (link_state == LINK_ACTIVE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state <= LINK_DOWN;
      kept <= 1'b0;
      port_idle <= 1'b0;
    end else begin
      port_idle <= (link_state == LINK_DOWN) & ~port_run;
      case (link_state)
        LINK_DOWN: begin
          if (run && holdoff_done) begin
            link_state <= LINK_INIT;
          end
        end
        LINK_INIT: begin
          if (!run) begin
            link_state <= LINK_DRAIN;
          end else if (complete) begin
            link_state <= LINK_ACTIVE;
            kept <= 1'b1;
          end
        end
        LINK_ACTIVE: begin
          if (!run) begin
            link_state <= LINK_DRAIN;
          end else if (init_event) begin
            link_state <= LINK_INIT;
          end
        end
        default: begin
          if (run) begin
            link_state <= LINK_INIT;
          end else if (drained) begin
            link_state <= LINK_DOWN;
          end
        end
      endcase
    end
  end

  // The first INIT after a core reset waits 2048 cycles, so every word that the
  // far end sent before the reset, and its answer to our old INIT, has arrived.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_count <= 11'd0;
      holdoff_done <= 1'b0;
    end else if (!holdoff_done) begin
      holdoff_count <= holdoff_count + 11'd1;
      holdoff_done <= holdoff_count == 11'h7FF;
    end
  end

  // episode number, sent with each word toward the pcs side, so that only an
  // INIT_ACK that arrived after an INIT of this episode left the pins is obeyed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      episode <= 3'd0;
      episode_gray <= 3'd0;
    end else if (episode_start) begin
      episode <= episode + 3'd1;
      episode_gray <= (episode + 3'd1) ^ ((episode + 3'd1) >> 1);
    end
  end

  // own INIT, resent every INIT_PERIOD cycles until acknowledged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_pending <= 1'b0;
      init_sent_episode <= 1'b0;
      init_timer <= 10'd0;
    end else if (episode_start) begin
      init_pending <= 1'b1;
      init_sent_episode <= 1'b0;
      init_timer <= 10'd0;
    end else if (link_state == LINK_DOWN || link_state == LINK_DRAIN) begin
      init_pending <= 1'b0;
      init_sent_episode <= 1'b0;
      init_timer <= 10'd0;
    end else if (link_state == LINK_INIT) begin
      init_timer <= init_timer + 10'd1;
      if (complete) begin
        init_pending <= 1'b0;
      end else if (init_sent) begin
        init_pending <= 1'b0;
        init_sent_episode <= 1'b1;
        init_timer <= 10'd0;
      end else if (init_timer == 10'(INIT_PERIOD - 1)) begin
        init_pending <= 1'b1;
      end
    end
  end

  // INIT_ACK owed
  always_ff @(posedge clk) begin
    if (!rst_n || ((link_state == LINK_DRAIN || link_state == LINK_DOWN) && !run)) begin
      init_ack_pending <= 1'b0;
    end else if (init_event) begin
      init_ack_pending <= 1'b1;
    end else if (init_ack_sent) begin
      init_ack_pending <= 1'b0;
    end
  end

  // peer kept flag, sticky within an episode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_kept_episode <= 1'b1;
    end else if (episode_start) begin
      peer_kept_episode <= ~init_event | peer_kept;
    end else if (init_event || complete) begin
      peer_kept_episode <= peer_kept_episode & peer_kept;
    end
  end

  // a peer that lost its state is handled on receipt; completion resyncs the rest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_tx_next <= 1'b0;
      clear_totals <= 1'b0;
      resync_ack <= 1'b0;
      resync_replay <= 1'b0;
      resync_discard <= 1'b0;
    end else begin
      set_tx_next <= complete & ~kept;
      clear_totals <= peer_lost | (complete & ~kept);
      resync_ack <= complete & kept & peer_kept_episode & peer_kept;
      resync_replay <= complete & kept & peer_kept_episode & peer_kept;
      resync_discard <= peer_lost | (complete & ~kept);
    end
  end

  always_ff @(posedge clk) begin
    new_tx_next <= peer_rx;
    resync_ack_seq <= peer_rx - 12'd1;
    resync_replay_seq <= peer_rx;
  end

endmodule

module llr_port #(
  parameter int REPLAY_ENTRIES = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pcs_clk,
  input  logic         pcs_rst_n,

  input  logic [255:0] xbar_tx_data,
  input  logic         xbar_tx_valid,
  output logic         xbar_tx_ready,
  input  logic         xbar_tx_sop,
  input  logic         xbar_tx_eop,
  input  logic [4:0]   xbar_tx_bytes,
  input  logic [3:0]   xbar_tx_vl,
  output logic [7:0]   xbar_tx_credit,

  output logic [255:0] xbar_rx_data,
  output logic         xbar_rx_valid,
  input  logic         xbar_rx_ready,
  output logic         xbar_rx_sop,
  output logic         xbar_rx_eop,
  output logic [4:0]   xbar_rx_bytes,
  output logic [3:0]   xbar_rx_vl,
  output logic         xbar_rx_error,

  input  logic [95:0]  free_total,

  input  logic [255:0] pcs_rx_data,
  input  logic         pcs_rx_valid,
  input  logic         pcs_rx_sop,
  input  logic         pcs_rx_eop,
  input  logic         pcs_rx_link_up,
  output logic [255:0] pcs_tx_data,
  output logic         pcs_tx_valid,
  output logic         pcs_tx_sop,
  output logic         pcs_tx_eop,
  input  logic         pcs_tx_ready,

  input  logic [1:0]   store_bank,
  output logic         store_req,
  output logic         store_we,
  output logic [7:0]   store_row,
  output logic [255:0] store_wdata,
  input  logic [255:0] store_rdata,
  input  logic         store_rvalid,

  input  logic [7:0]   cfg_store_base,
  input  logic [8:0]   cfg_store_rows,
  input  logic [95:0]  cfg_vl_size,
  input  logic [11:0]  cfg_replay_timeout,
  input  logic [11:0]  cfg_nak_timeout,
  input  logic [11:0]  cfg_fc_period,
  input  logic [7:0]   cfg_ack_interval,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [9:0]   csr_addr,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         port_run,
  output logic         port_idle,
  output logic         fifo_busy,

  // scan: flops become scan flops after synthesis, and their chains are
  // stitched between these ports after placement
  input  logic         scan_en,
  input  logic         scan_in0,
  input  logic         scan_in1,
  input  logic         scan_in2,
  input  logic         scan_in3,
  input  logic         scan_in4,
  input  logic         scan_in5,
  input  logic         scan_in6,
  input  logic         scan_in7,
  input  logic         scan_in8,
  output logic         scan_out0,
  output logic         scan_out1,
  output logic         scan_out2,
  output logic         scan_out3,
  output logic         scan_out4,
  output logic         scan_out5,
  output logic         scan_out6,
  output logic         scan_out7,
  output logic         scan_out8
);

  // link state
  logic [1:0]  link_state;
  logic        kept;
  logic        drained;
  logic        init_pending;
  logic        init_ack_pending;
  logic        init_sent_episode;
  logic [2:0]  episode;
  logic [2:0]  episode_gray;
  logic        init_sent;
  logic        init_ack_sent;
  logic        set_tx_next;
  logic [11:0] new_tx_next;
  logic        clear_totals;
  logic        resync_ack;
  logic [11:0] resync_ack_seq;
  logic        resync_replay;
  logic [11:0] resync_replay_seq;
  logic        resync_discard;

  // clock-crossing fifos
  logic         rx_write_valid;
  logic [262:0] rx_write_data;
  logic         rx_write_full;
  logic         rx_read_pop;
  logic         rx_read_empty;
  logic [262:0] rx_read_data;
  logic         rx_core_busy;
  logic         tx_write_valid;
  logic [260:0] tx_write_data;
  logic [257:0] tx_word;
  logic [3:0]   tx_write_count;
  logic         tx_core_busy;
  logic         tx_pcs_busy;
  logic         tx_read_pop;
  logic         tx_read_empty;
  logic [260:0] tx_read_data;

  // receive path
  logic         deliver_valid;
  logic [255:0] deliver_data;
  logic         deliver_sop;
  logic         deliver_eop;
  logic         deliver_error;
  logic [4:0]   deliver_bytes;
  logic [3:0]   deliver_vl;
  logic [2:0]   deliver_count;
  logic [11:0]  expected;
  logic [11:0]  expected_minus_one;
  logic         nak_outstanding;
  logic         nak_pending;
  logic         nak_sent;
  logic         rx_ack_event;
  logic [11:0]  rx_ack_seq;
  logic         rx_replay_event;
  logic [11:0]  rx_replay_seq;
  logic         fc_event;
  logic [191:0] fc_body;
  logic         accept_event;
  logic [3:0]   accept_vl;
  logic [6:0]   accept_blocks;
  logic         init_event;
  logic         init_ack_event;
  logic [11:0]  peer_rx;
  logic         peer_kept;
  logic         rx_check_idle;
  logic         rx_deliver_idle;

  // transmit path
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_sop;
  logic         head_eop;
  logic [4:0]   head_bytes;
  logic [3:0]   head_vl;
  logic         head_pop;
  logic         tx_input_idle;
  logic [4:0]   transmit_words;
  logic [6:0]   head_blocks;
  logic [3:0]   check_vl;
  logic [6:0]   check_blocks;
  logic         credit_ok;
  logic         issue_event;
  logic         issue_valid;
  logic         issue_control;
  logic [255:0] control_word;
  logic         issue_send;
  logic         issue_store;
  logic [9:0]   issue_address;
  logic [11:0]  tx_next;
  logic [10:0]  store_next;
  logic         stamp_store_pending;
  logic         stamp_valid;
  logic [255:0] stamp_data;
  logic         stamp_sop;
  logic         stamp_eop;
  logic         stamp_send;
  logic         stamp_store;
  logic [9:0]   stamp_address;
  logic         tx_mux_idle;

  // credit
  logic [7:0][11:0] fctbs;
  logic [7:0][11:0] fccl_tx;
  logic [7:0][11:0] abr;
  logic [7:0][11:0] fc_limit;
  logic [7:0][11:0] occupied;

  // replay and store
  logic         table_room;
  logic [10:0]  store_free;
  logic [5:0]   table_count;
  logic [9:0]   store_used;
  logic         alloc_valid;
  logic [9:0]   alloc_start;
  logic [7:0]   alloc_length;
  logic         replay_want;
  logic         replay_ready;
  logic         replay_in_packet;
  logic         replay_go;
  logic         replay_active;
  logic         replay_blocking;
  logic         sop_taken;
  logic         space_ok;
  logic         read_valid;
  logic [9:0]   read_address;
  logic         read_sop;
  logic         read_eop;
  logic         read_accept;
  logic         return_valid;
  logic [255:0] return_data;
  logic         return_sop;
  logic         return_eop;
  logic         replay_idle;
  logic         store_idle;

  // status events
  logic         count_tx_packet;
  logic         count_rx_packet;
  logic         count_replay;
  logic         count_nak_sent;
  logic         count_nak_received;
  logic         count_crc_error;
  logic         count_duplicate;
  logic         count_rx_drop;
  logic         count_table_full;
  logic [5:0]   count_discarded;
  logic         count_ack_sent;
  logic         count_fc_sent;
  logic         count_timeout;
  logic         status_busy;

  llr_port_pcs u_pcs (
    .pcs_clk       (pcs_clk),
    .pcs_rst_n     (pcs_rst_n),
    .pcs_rx_data   (pcs_rx_data),
    .pcs_rx_valid  (pcs_rx_valid),
    .pcs_rx_sop    (pcs_rx_sop),
    .pcs_rx_eop    (pcs_rx_eop),
    .pcs_rx_link_up(pcs_rx_link_up),
    .pcs_tx_data   (pcs_tx_data),
    .pcs_tx_valid  (pcs_tx_valid),
    .pcs_tx_sop    (pcs_tx_sop),
    .pcs_tx_eop    (pcs_tx_eop),
    .pcs_tx_ready  (pcs_tx_ready),
    .rx_write_valid(rx_write_valid),
    .rx_write_data (rx_write_data),
    .rx_write_full (rx_write_full),
    .tx_read_empty (tx_read_empty),
    .tx_read_data  (tx_read_data),
    .tx_read_pop   (tx_read_pop),
    .tx_clear      (tx_pcs_busy),
    .episode_gray  (episode_gray)
  );

  // each fifo leaves the status of its pcs side open
  /* verilator lint_off PINCONNECTEMPTY */
  llr_port_cdc_fifo #(
    .WIDTH(263)
  ) u_rx_fifo (
    .write_clk  (pcs_clk),
    .write_rst_n(pcs_rst_n),
    .write_valid(rx_write_valid),
    .write_data (rx_write_data),
    .write_full (rx_write_full),
    .write_count(),
    .write_busy (),
    .read_clk   (core_clk),
    .read_rst_n (core_rst_n),
    .read_pop   (rx_read_pop),
    .read_empty (rx_read_empty),
    .read_data  (rx_read_data),
    .read_busy  (rx_core_busy)
  );

  llr_port_cdc_fifo #(
    .WIDTH(261)
  ) u_tx_fifo (
    .write_clk  (core_clk),
    .write_rst_n(core_rst_n),
    .write_valid(tx_write_valid),
    .write_data (tx_write_data),
    .write_full (),
    .write_count(tx_write_count),
    .write_busy (tx_core_busy),
    .read_clk   (pcs_clk),
    .read_rst_n (pcs_rst_n),
    .read_pop   (tx_read_pop),
    .read_empty (tx_read_empty),
    .read_data  (tx_read_data),
    .read_busy  (tx_pcs_busy)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign fifo_busy = rx_core_busy | tx_core_busy;
  assign tx_write_data = {episode, tx_word};

  llr_port_rx_check u_rx_check (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .link_state        (link_state),
    .kept              (kept),
    .init_sent_episode (init_sent_episode),
    .episode           (episode),
    .cfg_nak_timeout   (cfg_nak_timeout),
    .fifo_empty        (rx_read_empty),
    .fifo_data         (rx_read_data),
    .fifo_pop          (rx_read_pop),
    .deliver_count     (deliver_count),
    .deliver_valid     (deliver_valid),
    .deliver_data      (deliver_data),
    .deliver_sop       (deliver_sop),
    .deliver_eop       (deliver_eop),
    .deliver_error     (deliver_error),
    .deliver_bytes     (deliver_bytes),
    .deliver_vl        (deliver_vl),
    .expected          (expected),
    .expected_minus_one(expected_minus_one),
    .nak_outstanding   (nak_outstanding),
    .nak_pending       (nak_pending),
    .nak_sent          (nak_sent),
    .ack_event         (rx_ack_event),
    .ack_event_seq     (rx_ack_seq),
    .replay_event      (rx_replay_event),
    .replay_event_seq  (rx_replay_seq),
    .fc_event          (fc_event),
    .fc_event_body     (fc_body),
    .accept_event      (accept_event),
    .accept_vl         (accept_vl),
    .accept_blocks     (accept_blocks),
    .init_event        (init_event),
    .init_ack_event    (init_ack_event),
    .peer_rx           (peer_rx),
    .peer_kept         (peer_kept),
    .count_rx_packet   (count_rx_packet),
    .count_crc_error   (count_crc_error),
    .count_duplicate   (count_duplicate),
    .count_rx_drop     (count_rx_drop),
    .count_nak_received(count_nak_received),
    .idle              (rx_check_idle)
  );

  llr_port_rx_deliver u_rx_deliver (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .write_valid  (deliver_valid),
    .write_data   (deliver_data),
    .write_sop    (deliver_sop),
    .write_eop    (deliver_eop),
    .write_error  (deliver_error),
    .write_bytes  (deliver_bytes),
    .write_vl     (deliver_vl),
    .count        (deliver_count),
    .xbar_rx_data (xbar_rx_data),
    .xbar_rx_valid(xbar_rx_valid),
    .xbar_rx_ready(xbar_rx_ready),
    .xbar_rx_sop  (xbar_rx_sop),
    .xbar_rx_eop  (xbar_rx_eop),
    .xbar_rx_bytes(xbar_rx_bytes),
    .xbar_rx_vl   (xbar_rx_vl),
    .xbar_rx_error(xbar_rx_error),
    .idle         (rx_deliver_idle)
  );

  llr_port_credit u_credit (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .cfg_vl_size   (cfg_vl_size),
    .free_total    (free_total),
    .check_vl      (check_vl),
    .check_blocks  (check_blocks),
    .check_ok      (credit_ok),
    .issue_event   (issue_event),
    .issue_vl      (head_vl),
    .issue_blocks  (head_blocks),
    .accept_event  (accept_event),
    .accept_vl     (accept_vl),
    .accept_blocks (accept_blocks),
    .fc_event      (fc_event),
    .fc_body       (fc_body),
    .clear_totals  (clear_totals),
    .xbar_tx_credit(xbar_tx_credit),
    .fctbs         (fctbs),
    .fccl_tx       (fccl_tx),
    .abr           (abr),
    .fc_limit      (fc_limit),
    .occupied      (occupied)
  );

  llr_port_tx_input u_tx_input (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .xbar_tx_data    (xbar_tx_data),
    .xbar_tx_valid   (xbar_tx_valid),
    .xbar_tx_ready   (xbar_tx_ready),
    .xbar_tx_sop     (xbar_tx_sop),
    .xbar_tx_eop     (xbar_tx_eop),
    .xbar_tx_bytes   (xbar_tx_bytes),
    .xbar_tx_vl      (xbar_tx_vl),
    .allow_new       (port_run & (link_state == llr_pkg::LINK_ACTIVE) & ~replay_blocking),
    .transmit_words  (transmit_words),
    .check_vl        (check_vl),
    .check_blocks    (check_blocks),
    .credit_ok       (credit_ok),
    .credit_changed  (fc_event | clear_totals),
    .table_room      (table_room),
    .store_free      (store_free),
    .count_table_full(count_table_full),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_sop        (head_sop),
    .head_eop        (head_eop),
    .head_bytes      (head_bytes),
    .head_vl         (head_vl),
    .head_pop        (head_pop),
    .sop_taken       (sop_taken),
    .idle            (tx_input_idle)
  );

  llr_port_tx_mux u_tx_mux (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .link_state         (link_state),
    .kept               (kept),
    .cfg_store_rows     (cfg_store_rows),
    .cfg_fc_period      (cfg_fc_period),
    .cfg_ack_interval   (cfg_ack_interval),
    .head_valid         (head_valid),
    .head_length        (head_data[llr_pkg::LENGTH_MSB:llr_pkg::LENGTH_LSB]),
    .head_sop           (head_sop),
    .head_eop           (head_eop),
    .head_pop           (head_pop),
    .head_blocks        (head_blocks),
    .issue_event        (issue_event),
    .fctbs              (fctbs),
    .fc_limit           (fc_limit),
    .alloc_valid        (alloc_valid),
    .alloc_start        (alloc_start),
    .alloc_length       (alloc_length),
    .replay_want        (replay_want),
    .replay_ready       (replay_ready),
    .replay_in_packet   (replay_in_packet),
    .replay_blocking    (replay_blocking),
    .sop_taken          (sop_taken),
    .replay_go          (replay_go),
    .space_ok           (space_ok),
    .read_accept        (read_accept),
    .expected           (expected),
    .expected_minus_one (expected_minus_one),
    .nak_pending        (nak_pending),
    .nak_sent           (nak_sent),
    .ack_request        (accept_event | count_duplicate),
    .init_pending       (init_pending),
    .init_ack_pending   (init_ack_pending),
    .init_sent          (init_sent),
    .init_ack_sent      (init_ack_sent),
    .set_tx_next        (set_tx_next),
    .new_tx_next        (new_tx_next),
    .tx_next            (tx_next),
    .store_next         (store_next),
    .issue_valid        (issue_valid),
    .issue_control      (issue_control),
    .control_word       (control_word),
    .issue_send         (issue_send),
    .issue_store        (issue_store),
    .issue_address      (issue_address),
    .stamp_store_pending(stamp_store_pending),
    .stamp_valid        (stamp_valid),
    .stamp_data         (stamp_data),
    .stamp_sop          (stamp_sop),
    .stamp_eop          (stamp_eop),
    .stamp_send         (stamp_send),
    .return_valid       (return_valid),
    .return_data        (return_data),
    .return_sop         (return_sop),
    .return_eop         (return_eop),
    .fifo_count         (tx_write_count),
    .transmit_words     (transmit_words),
    .fifo_write         (tx_write_valid),
    .fifo_data          (tx_word),
    .count_tx_packet    (count_tx_packet),
    .count_nak_sent     (count_nak_sent),
    .count_ack_sent     (count_ack_sent),
    .count_fc_sent      (count_fc_sent),
    .idle               (tx_mux_idle)
  );

  llr_port_tx_stamp u_tx_stamp (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .issue_valid  (issue_valid),
    .issue_control(issue_control),
    .control_word (control_word),
    .head_data    (head_data),
    .head_sop     (head_sop),
    .head_eop     (head_eop),
    .head_bytes   (head_bytes),
    .head_vl      (head_vl),
    .seq          (tx_next),
    .ack          (expected_minus_one),
    .issue_send   (issue_send),
    .issue_store  (issue_store),
    .issue_address(issue_address),
    .store_pending(stamp_store_pending),
    .out_valid    (stamp_valid),
    .out_data     (stamp_data),
    .out_sop      (stamp_sop),
    .out_eop      (stamp_eop),
    .out_send     (stamp_send),
    .out_store    (stamp_store),
    .out_address  (stamp_address)
  );

  llr_port_replay #(
    .REPLAY_ENTRIES(REPLAY_ENTRIES)
  ) u_replay (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .link_state        (link_state),
    .cfg_replay_timeout(cfg_replay_timeout),
    .cfg_store_rows    (cfg_store_rows),
    .tx_next           (set_tx_next ? new_tx_next : tx_next),
    .store_next        (store_next),
    .alloc_valid       (alloc_valid),
    .alloc_start       (alloc_start),
    .alloc_length      (alloc_length),
    .ack_event         (rx_ack_event | resync_ack),
    .ack_seq           (resync_ack ? resync_ack_seq : rx_ack_seq),
    .replay_event      (rx_replay_event | resync_replay),
    .replay_seq        (resync_replay ? resync_replay_seq : rx_replay_seq),
    .discard_event     (resync_discard),
    .replay_go         (replay_go),
    .space_ok          (space_ok),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .read_sop          (read_sop),
    .read_eop          (read_eop),
    .read_accept       (read_accept),
    .table_room        (table_room),
    .store_free        (store_free),
    .table_count       (table_count),
    .store_used        (store_used),
    .replay_want       (replay_want),
    .replay_ready      (replay_ready),
    .replay_in_packet  (replay_in_packet),
    .replay_active     (replay_active),
    .replay_blocking   (replay_blocking),
    .count_replay      (count_replay),
    .count_timeout     (count_timeout),
    .count_discarded   (count_discarded),
    .idle              (replay_idle)
  );

  llr_port_store u_store (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .cfg_store_base(cfg_store_base),
    .write_valid   (stamp_valid & stamp_store),
    .write_address (stamp_address),
    .write_data    (stamp_data),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_sop      (read_sop),
    .read_eop      (read_eop),
    .read_accept   (read_accept),
    .store_bank    (store_bank),
    .store_req     (store_req),
    .store_we      (store_we),
    .store_row     (store_row),
    .store_wdata   (store_wdata),
    .store_rdata   (store_rdata),
    .store_rvalid  (store_rvalid),
    .return_valid  (return_valid),
    .return_data   (return_data),
    .return_sop    (return_sop),
    .return_eop    (return_eop),
    .idle          (store_idle)
  );

  llr_port_link u_link (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .port_run         (port_run),
    .fifo_busy        (fifo_busy),
    .port_idle        (port_idle),
    .drained          (drained),
    .link_state       (link_state),
    .kept             (kept),
    .init_event       (init_event),
    .init_ack_event   (init_ack_event),
    .peer_rx          (peer_rx),
    .peer_kept        (peer_kept),
    .init_pending     (init_pending),
    .init_sent_episode(init_sent_episode),
    .episode          (episode),
    .episode_gray     (episode_gray),
    .init_ack_pending (init_ack_pending),
    .init_sent        (init_sent),
    .init_ack_sent    (init_ack_sent),
    .set_tx_next      (set_tx_next),
    .new_tx_next      (new_tx_next),
    .clear_totals     (clear_totals),
    .resync_ack       (resync_ack),
    .resync_ack_seq   (resync_ack_seq),
    .resync_replay    (resync_replay),
    .resync_replay_seq(resync_replay_seq),
    .resync_discard   (resync_discard)
  );

  assign drained = rx_check_idle & rx_deliver_idle & tx_input_idle & tx_mux_idle & replay_idle & store_idle & ~status_busy;

  llr_port_status u_status (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .busy              (status_busy),
    .link_state        (link_state),
    .kept              (kept),
    .nak_outstanding   (nak_outstanding),
    .replay_active     (replay_active),
    .tx_next           (tx_next),
    .expected          (expected),
    .table_count       (table_count),
    .store_used        (store_used),
    .count_tx_packet   (count_tx_packet),
    .count_rx_packet   (count_rx_packet),
    .count_replay      (count_replay),
    .count_nak_sent    (count_nak_sent),
    .count_nak_received(count_nak_received),
    .count_crc_error   (count_crc_error),
    .count_duplicate   (count_duplicate),
    .count_rx_drop     (count_rx_drop),
    .count_table_full  (count_table_full),
    .count_discarded   (count_discarded),
    .count_ack_sent    (count_ack_sent),
    .count_fc_sent     (count_fc_sent),
    .count_timeout     (count_timeout),
    .fccl_tx           (fccl_tx),
    .fctbs             (fctbs),
    .abr               (abr),
    .occupied          (occupied)
  );

  // The scan outputs are low until the chains are stitched to them.
  assign scan_out0 = 1'b0;
  assign scan_out1 = 1'b0;
  assign scan_out2 = 1'b0;
  assign scan_out3 = 1'b0;
  assign scan_out4 = 1'b0;
  assign scan_out5 = 1'b0;
  assign scan_out6 = 1'b0;
  assign scan_out7 = 1'b0;
  assign scan_out8 = 1'b0;

endmodule

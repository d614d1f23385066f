package llr_bench;

  import llr_ref::*;

  // faults placed on the line between a port and its far end, in percent
  class line_faults;
    int in_corrupt_data;
    int in_corrupt_header;
    int in_drop_data;
    int in_drop_ack;
    int in_drop_nak;
    int in_drop_fc;
    int out_corrupt_data;
    int out_drop_data;
    int out_drop_control;
    int in_corrupted;
    int out_corrupted;

    // directed faults, each count taking the next matching words
    int in_corrupt_init;
    int in_drop_init_ack;
    int in_drop_ack_words;
    logic [11:0] in_drop_seq;
    int in_drop_seq_count;
    bit fc_after_drop;
    int out_corrupt_init;
    int out_drop_ack_words;
    int out_drop_data_packets;
    int rng = 99;

    function bit chance(int percent);
      rng = rng * 1103515245 + 12345;
      return int'((rng >>> 8) & 32'hFFFF) % 100 < percent;
    endfunction
  endclass

  llr_endpoint partner[4];
  line_faults faults[4];

  // packets the tile accepted from each switch-core source, in order
  llr_packet core_sent[4][$];
  int core_loss_below[4];

  // packets the tile may have discarded at a resync, counted where skipped
  bit tx_skip_allowed[4];
  int tx_skipped[4];

  // words placed on the line toward the tile by a test
  word_t injected[4][$];

  // pcs cycles for which the far end's transmitter sends nothing, even
  // inside a packet
  int far_end_pause[4];

  // tx_ready held low for this long after the next INIT leaves the tile
  real ready_hold_ns[4];

  // switch-core sink state
  int sink_good[4];
  int sink_good_words[4];
  int sink_error_packets[4];
  int sink_occupied[4][8];
  int sink_max_occupied[4][8];
  int vl_size[4][8];
  int sink_hold_cycles[4];
  int sink_stall_percent[4];
  int sink_long_stall_percent[4];
  int sink_stall_cycles[4];
  int sink_last_id[4];
  int sink_open_words[4];
  int sink_blocks[4][8];

  // switch-core source settings
  bit source_enable[4];
  int source_length[4];
  int source_random_length[4];
  int source_vl_mask[4];
  bit source_vl15[4];
  int source_gap_percent[4];
  bit source_high_vl[4];
  int source_packets[4];
  int source_words_accepted[4];
  bit source_busy[4];

  // tile transmit as seen by the far end
  int tx_data_words[4];
  int tx_ack_words[4];
  int tx_fc_words[4];
  int tx_checked[4];
  int tx_checked_words[4];
  int tx_blocks[4][8];
  int tx_first_kind[4];
  bit watch_first[4];
  int tx_init_words[4];
  real tx_init_ns[4][$];

  // FC and NAK words and the first word of each replayed packet, as they
  // leave the tile, for the timer cases
  real tx_fc_ns[4][$];
  real tx_nak_ns[4][$];
  real tx_replay_ns[4][$];

  // DATA sequence numbers leaving the tile, while a test records them
  bit record_tx[4];
  logic [11:0] tx_sequence[4][$];
  real tx_sequence_ns[4][$];

  // words taken by the tile at its pcs_rx pins
  real rx_nak_ns[4][$];
  real rx_init_ack_ns[4][$];
  int rx_fc_words[4];

  // time from the last data word into the tile to each stand-alone ACK out
  real ack_after_rx_ns[4][$];

  // replay latency, one entry per placed nak
  bit sweep_enable[4];
  int sweep_target[4];
  real replay_after_nak_ns[4][$];
  real replay_after_eop_ns[4][$];
  int replay_position[4][$];
  int replay_phase[4][$];

  // naks placed during a replay: 1 for the packet being sent, 2 for one ahead
  bit replay_case_enable[4];
  int replay_case_done[4];
  int replay_case_phases[4][2][4];

  // first enable of each port after a core reset, for the INIT hold-off
  bit holdoff_armed[4];
  bit holdoff_watch[4];
  real holdoff_enabled_ns[4];

  // The port's clock also runs in the forced-on cycles after the core reset
  // and while its fifos finish their reset, so a little of the 2048-cycle
  // count can pass before the enable.
  localparam int HOLDOFF_MIN_CYCLES = 1900;

  // A reset pin passes two synchronizer stages and the register that clears
  // the output. A gated port needs one more cycle for its clock to open.
  localparam int RESET_SETTLE_CYCLES = 4;

  // longest wait inside a packet at xbar_tx, far above a full transmit path
  localparam int MID_PACKET_STALL_CYCLES = 500;

  // One-way line delay of 119 pcs cycles (143.4 ns). With the far end's wait
  // of up to one packet for an outgoing header, an acknowledge reaches the
  // tile at most 300 ns after the last word of its packet left it.
  localparam real PCS_PERIOD_NS = 1.205;
  int line_delay_cycles = 119;
  real round_trip_min_ns[4];
  real round_trip_max_ns[4];

  longint core_cycles;
  int failures;
  string first_failure = "";

  function automatic void fail(string text);
    failures++;
    if (first_failure == "") begin
      first_failure = text;
    end
    $display("%0.1f ns CHECK FAILED: %s", $realtime, text);
  endfunction

  function automatic void init();
    for (int p = 0; p < 4; p++) begin
      partner[p] = new(p);
      faults[p] = new();
      faults[p].rng = 1000 + p;
      holdoff_armed[p] = 1'b1;
      core_loss_below[p] = 0;
      sink_hold_cycles[p] = 150;
      sink_last_id[p] = -1;
      source_enable[p] = 1'b0;
      source_length[p] = 8;
      source_vl_mask[p] = 8'hFF;
      for (int v = 0; v < 8; v++) begin
        vl_size[p][v] = 1024;
      end
    end
  endfunction

endpackage

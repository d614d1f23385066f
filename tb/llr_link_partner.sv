module llr_link_partner #(
  parameter int PORT = 0
) (
  input  logic         pcs_clk,
  input  logic         link_up,
  input  logic [255:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_sop,
  input  logic         tx_eop,
  output logic         tx_ready,
  output logic [255:0] rx_data,
  output logic         rx_valid,
  output logic         rx_sop,
  output logic         rx_eop
);

  import llr_ref::*;
  import llr_bench::*;

  typedef struct {
    longint due;
    word_t  data;
    bit     sop;
    bit     eop;
  } line_word_t;

  line_word_t out_line[$];
  line_word_t in_line[$];
  longint cycle;
  int ready_phase;
  real ready_hold_until_ns;
  int send_phase;
  bit link_seen;

  // once a packet is hit, the rest of it follows
  bit out_dropping;
  bit in_dropping;
  bit in_corrupting;

  // tile words seen at the pcs, for the replay latency check
  real last_tx_word_ns;
  int tx_word_index;
  real nak_arrival_ns;
  logic [11:0] nak_seq;
  bit nak_pending_check;
  int nak_word_position;
  longint nak_core_phase;

  // directed nak placement
  real sweep_hold_ns;
  logic [11:0] tx_cur_seq;
  logic [11:0] tx_highest_seq;
  bit tx_cur_new;
  int tx_packets_seen;
  bit in_open;

  // last data word driven toward the tile
  real last_rx_data_ns;

  // last words of new packets, for the round trip
  logic [11:0] eop_seq[$];
  real eop_ns[$];

  // naks placed during a replay
  localparam int CASE_IDLE = 0;
  localparam int CASE_NAKED = 1;
  localparam int CASE_REPLAYING = 2;
  localparam int CASE_RECORDING = 3;

  real core_period_ns = 0.941;
  int case_state;
  int case_kind;
  int case_phase;
  logic [11:0] case_first;
  logic [11:0] case_nak;
  logic [11:0] case_highest;
  real case_nak_ns;
  real case_hold_ns;
  logic [11:0] case_seqs[$];
  real case_sop_ns[$];
  real case_prev_ns[$];

  function automatic bit faulted_out(ref word_t data, input bit sop, input bit eop);
    line_faults f = faults[PORT];
    if (sop) begin
      out_dropping = 1'b0;
      if (word_type(data) == TYPE_DATA) begin
        if (f.out_drop_data_packets > 0) begin
          f.out_drop_data_packets--;
          out_dropping = 1'b1;
        end else if (f.chance(f.out_drop_data)) begin
          out_dropping = 1'b1;
        end else if (f.chance(f.out_corrupt_data)) begin
          data[100] = ~data[100];
          f.out_corrupted++;
        end
      end else if (word_type(data) == TYPE_INIT && f.out_corrupt_init > 0) begin
        f.out_corrupt_init--;
        data[100] = ~data[100];
      end else if (word_type(data) == TYPE_ACK && f.out_drop_ack_words > 0) begin
        f.out_drop_ack_words--;
        return 1'b1;
      end else if (f.chance(f.out_drop_control)) begin
        return 1'b1;
      end
    end
    return out_dropping;
  endfunction

  function automatic bit faulted_in(ref word_t data, input bit sop);
    line_faults f = faults[PORT];
    int kind = word_type(data);
    if (sop) begin
      in_dropping = 1'b0;
      in_corrupting = 1'b0;
      case (kind)
        TYPE_DATA: begin
          if (f.in_drop_seq_count > 0 && word_seq(data) == f.in_drop_seq) begin
            f.in_drop_seq_count--;
            in_dropping = 1'b1;
            if (f.fc_after_drop) begin
              f.fc_after_drop = 1'b0;
              partner[PORT].fc_due = 1'b1;
            end
          end else if (f.chance(f.in_drop_data)) begin
            in_dropping = 1'b1;
          end else if (f.chance(f.in_corrupt_header)) begin
            data[230] = ~data[230];
            f.in_corrupted++;
          end else if (f.chance(f.in_corrupt_data)) begin
            in_corrupting = 1'b1;
            f.in_corrupted++;
            if (f.fc_after_drop && f.in_drop_seq_count == 0) begin
              f.in_drop_seq = word_seq(data);
              f.in_drop_seq_count = 1;
            end
          end
        end
        TYPE_ACK: begin
          if (f.in_drop_ack_words > 0) begin
            f.in_drop_ack_words--;
            in_dropping = 1'b1;
          end else begin
            in_dropping = f.chance(f.in_drop_ack);
          end
        end
        TYPE_INIT: begin
          if (f.in_corrupt_init > 0) begin
            f.in_corrupt_init--;
            data[100] = ~data[100];
          end
        end
        TYPE_INIT_ACK: begin
          if (f.in_drop_init_ack > 0) begin
            f.in_drop_init_ack--;
            in_dropping = 1'b1;
          end
        end
        TYPE_NAK: in_dropping = f.chance(f.in_drop_nak);
        TYPE_FC:  in_dropping = f.chance(f.in_drop_fc);
        default:  in_dropping = 1'b0;
      endcase
    end
    if (in_corrupting) begin
      data[64] = ~data[64];
    end
    return in_dropping;
  endfunction

  function automatic bit same_words(word_t a[$], word_t b[$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) begin
      if (a[i] !== b[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // tile transmit as seen at the pcs
  int tx_kind;

  // every replayed copy must equal the first transmission word for word
  word_t tx_words[$];
  word_t first_copy[logic [11:0]][$];

  task automatic observe_tx(word_t data, bit sop, bit eop);
    real now = $realtime;
    if (sop) begin
      tx_word_index = 0;
      tx_kind = word_type(data);
      if (watch_first[PORT]) begin
        watch_first[PORT] = 1'b0;
        tx_first_kind[PORT] = tx_kind;
      end
      if (tx_kind == TYPE_ACK) begin
        tx_ack_words[PORT]++;
        ack_after_rx_ns[PORT].push_back(now - last_rx_data_ns);
      end
      if (tx_kind == TYPE_FC) begin
        tx_fc_words[PORT]++;
        tx_fc_ns[PORT].push_back(now);
      end
      if (tx_kind == TYPE_NAK) begin
        tx_nak_ns[PORT].push_back(now);
      end
      if (tx_kind == TYPE_INIT) begin
        tx_init_words[PORT]++;
        tx_init_ns[PORT].push_back(now);

        // the first INIT after a core reset waits 2048 cycles from the enable
        if (holdoff_watch[PORT]) begin
          holdoff_watch[PORT] = 1'b0;
          if (now - holdoff_enabled_ns[PORT] < real'(HOLDOFF_MIN_CYCLES) * core_period_ns) begin
            fail($sformatf("port %0d sent its first INIT %0.1f ns after its enable, hold-off 2048 cycles", PORT,
                           now - holdoff_enabled_ns[PORT]));
          end
        end

        // a tile that lost its state numbers new packets from our expected
        if (!word_flag(data)) begin
          first_copy.delete();
        end
      end
      if (tx_kind == TYPE_DATA) begin
        tx_cur_seq = word_seq(data);
        if (record_tx[PORT]) begin
          tx_sequence[PORT].push_back(tx_cur_seq);
          tx_sequence_ns[PORT].push_back(now);
        end
        tx_cur_new = tx_packets_seen == 0 || seq_before(tx_highest_seq, tx_cur_seq);
        if (tx_cur_new) begin
          tx_highest_seq = tx_cur_seq;
        end
        tx_packets_seen++;
        if (!tx_cur_new) begin
          tx_replay_ns[PORT].push_back(now);
        end
        if (case_state == CASE_RECORDING) begin
          if (tx_cur_new) begin
            judge_replay_case();
          end else begin
            case_seqs.push_back(tx_cur_seq);
            case_sop_ns.push_back(now);
            case_prev_ns.push_back(last_tx_word_ns);
          end
        end else if (case_state == CASE_NAKED && !tx_cur_new) begin
          case_state = CASE_REPLAYING;
        end else if (case_state == CASE_REPLAYING && tx_cur_new) begin
          case_state = CASE_IDLE;
        end else if (case_state == CASE_NAKED && tx_cur_new && now - case_nak_ns > 1000.0) begin
          fail($sformatf("port %0d no replay within 1000 ns of a nak for %0d", PORT, case_first));
          case_state = CASE_IDLE;
          case_hold_ns = now + 600.0;
        end
      end
      if (tx_kind == TYPE_DATA && nak_pending_check && word_seq(data) == nak_seq) begin
        nak_pending_check = 1'b0;
        if (sweep_enable[PORT]) begin
          sweep_target[PORT]++;
          sweep_hold_ns = now + 150.0;
        end
        replay_after_nak_ns[PORT].push_back(now - nak_arrival_ns);
        replay_after_eop_ns[PORT].push_back(now - last_tx_word_ns);
        replay_position[PORT].push_back(nak_word_position);
        replay_phase[PORT].push_back(int'(nak_core_phase));
      end
    end else begin
      tx_word_index++;
    end
    if (tx_kind == TYPE_DATA) begin
      tx_data_words[PORT]++;
      if (sop) begin
        tx_words.delete();
      end
      tx_words.push_back(data);
      if (eop && tx_cur_new) begin
        first_copy[tx_cur_seq] = tx_words;
      end else if (eop && first_copy.exists(tx_cur_seq)) begin
        if (!same_words(first_copy[tx_cur_seq], tx_words)) begin
          fail($sformatf("port %0d replayed packet %0d differs from its first transmission", PORT, tx_cur_seq));
        end
      end
      if (eop && tx_cur_new) begin
        eop_seq.push_back(tx_cur_seq);
        eop_ns.push_back(now);
      end
    end
    last_tx_word_ns = now;
  endtask

  // Packets accepted by the far end must be the ones the tile took from
  // its switch core, in order, each once. Only packets taken before a core
  // reset may be missing.
  function automatic void check_accepted(llr_packet packet);
    llr_packet sent;
    int id = packet.id;
    word_t mask;
    if (packet.words[0][199:196] != 4'd1 || packet.words[0][195:192] != 4'(PORT)) begin
      fail($sformatf("port %0d tx delivered a packet that its switch core never sent", PORT));
      return;
    end
    while (core_sent[PORT].size() > 0 && core_sent[PORT][0].id < id) begin
      if (core_sent[PORT][0].id >= core_loss_below[PORT]) begin
        if (tx_skip_allowed[PORT]) begin
          tx_skipped[PORT]++;
        end else begin
          fail($sformatf("port %0d tx lost packet %0d (next received %0d)", PORT, core_sent[PORT][0].id, id));
        end
      end
      void'(core_sent[PORT].pop_front());
    end
    if (core_sent[PORT].size() == 0 || core_sent[PORT][0].id != id) begin
      fail($sformatf("port %0d tx packet %0d repeated or out of order", PORT, id));
      return;
    end
    sent = core_sent[PORT].pop_front();
    if (sent.words.size() != packet.words.size()) begin
      fail($sformatf("port %0d tx packet %0d has %0d words, sent %0d", PORT, id, packet.words.size(),
                     sent.words.size()));
      return;
    end
    foreach (sent.words[i]) begin
      mask = link_mask(i, sent.words.size());
      if ((sent.words[i] & mask) !== (packet.words[i] & mask)) begin
        fail($sformatf("port %0d tx packet %0d word %0d differs", PORT, id, i));
        return;
      end
    end
    if (packet.vl != sent.vl || !word_flag(packet.words[0]) || packet.bytes != sent.bytes % 32
        || packet.words[packet.words.size() - 1][31:21] != 0) begin
      fail($sformatf("port %0d tx packet %0d header or trailer fields wrong", PORT, id));
    end
    tx_checked[PORT]++;
    tx_checked_words[PORT] += packet.words.size();
    if (packet.vl != 15) begin
      tx_blocks[PORT][packet.vl & 7] += packet.blocks();
    end
  endfunction

  function automatic void measure_round_trip(logic [11:0] ack);
    real took;
    while (eop_seq.size() > 0 && !seq_before(ack, eop_seq[0])) begin
      took = $realtime + PCS_PERIOD_NS - eop_ns[0];
      if (round_trip_max_ns[PORT] == 0.0 || took > round_trip_max_ns[PORT]) round_trip_max_ns[PORT] = took;
      if (round_trip_min_ns[PORT] == 0.0 || took < round_trip_min_ns[PORT]) round_trip_min_ns[PORT] = took;
      void'(eop_seq.pop_front());
      void'(eop_ns.pop_front());
    end
  endfunction

  // A nak for the packet leaving now must restart the replay from it after at
  // most the two packets read ahead of it. A nak for a packet four ahead must
  // merge, so each packet from it on goes out exactly once more.
  function automatic void judge_replay_case();
    int at = -1;
    real allowance = 4.0 * 1.2047 + 10.0 * core_period_ns;
    real bound = 12.0 * core_period_ns + 3.0 * 1.2047;
    real margin;
    logic [11:0] next;
    string kind = case_kind == 1 ? "restart" : "merge";
    case_state = CASE_IDLE;
    case_hold_ns = $realtime + 600.0;
    replay_case_done[PORT]++;
    replay_case_phases[PORT][case_kind - 1][case_phase]++;
    foreach (case_seqs[i]) begin
      if (at < 0 && case_seqs[i] == case_nak) begin
        at = i;
      end
    end
    if (at < 0) begin
      fail($sformatf("port %0d %s case: nak for %0d during a replay, packet not sent again", PORT, kind, case_nak));
      return;
    end
    for (int i = 0; i < at; i++) begin
      if (case_kind == 1 && !(case_seqs[i] - case_nak inside {12'd1, 12'd2})) begin
        fail($sformatf("port %0d restart case: packet %0d sent between the nak for %0d and its restart", PORT,
                       case_seqs[i], case_nak));
      end
      if (i > 0 && !seq_before(case_seqs[i - 1], case_seqs[i])) begin
        fail($sformatf("port %0d %s case: replay went back from %0d to %0d", PORT, kind, case_seqs[i - 1],
                       case_seqs[i]));
      end
    end
    next = case_nak;
    for (int i = at; i < case_seqs.size(); i++) begin
      if (case_seqs[i] != next) begin
        fail($sformatf("port %0d %s case: after the nak for %0d the replay sent %0d where %0d was due", PORT, kind,
                       case_nak, case_seqs[i], next));
        return;
      end
      next++;
    end
    if (next != tx_cur_seq) begin
      fail($sformatf("port %0d %s case: replay after the nak for %0d ended at %0d, newest packet %0d", PORT, kind,
                     case_nak, next - 12'd1, tx_cur_seq - 12'd1));
    end
    if (case_kind == 1) begin
      margin = case_sop_ns[at] - (case_nak_ns + allowance);
      if (case_sop_ns[at] - case_prev_ns[at] < margin) margin = case_sop_ns[at] - case_prev_ns[at];
      if (margin > bound) begin
        fail($sformatf("port %0d restart case: replay of %0d began %0.2f ns after the nak, %0.2f ns after the previous word, bound %0.2f ns",
                       PORT, case_nak, case_sop_ns[at] - case_nak_ns, case_sop_ns[at] - case_prev_ns[at], bound));
      end
    end
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
  end

  initial begin
    tx_ready = 1'b0;
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
    rx_data = '0;
  end

  always @(posedge pcs_clk) begin
    llr_endpoint ep;
    word_t data;
    bit sop;
    bit eop;
    line_word_t entry;

    ep = partner[PORT];
    cycle++;

    // word that the tile takes at this edge
    if (rx_valid && rx_sop) begin
      case (word_type(rx_data))
        TYPE_NAK:      rx_nak_ns[PORT].push_back($realtime);
        TYPE_INIT_ACK: rx_init_ack_ns[PORT].push_back($realtime);
        TYPE_FC:       rx_fc_words[PORT]++;
        default:       ;
      endcase
    end

    // link loss empties both directions of the line
    if (!link_up) begin
      if (link_seen) begin
        ep.link_down();
        out_line.delete();
        in_line.delete();
        eop_seq.delete();
        eop_ns.delete();
        in_open = 1'b0;
        nak_pending_check = 1'b0;
      end
      link_seen = 1'b0;
    end else begin
      if (!link_seen && ep.full_init && !ep.resetting) begin
        ep.start_episode();
      end
      link_seen = 1'b1;
    end

    // words leaving the tile
    if (tx_valid && tx_ready && link_up) begin
      observe_tx(tx_data, tx_sop, tx_eop);
      if (tx_sop && tx_kind == TYPE_INIT && ready_hold_ns[PORT] > 0.0) begin
        ready_hold_until_ns = $realtime + ready_hold_ns[PORT];
        ready_hold_ns[PORT] = 0.0;
      end
      data = tx_data;
      if (!faulted_out(data, tx_sop, tx_eop)) begin
        entry.due = cycle + line_delay_cycles;
        entry.data = data;
        entry.sop = tx_sop;
        entry.eop = tx_eop;
        out_line.push_back(entry);
      end
    end
    while (out_line.size() > 0 && out_line[0].due <= cycle) begin
      entry = out_line.pop_front();
      ep.receive(entry.data, entry.sop, entry.eop);
      while (ep.accepted.size() > 0) begin
        check_accepted(ep.accepted.pop_front());
      end
    end
    ep.tick();

    // far-end transmitter at the 200 Gb/s average
    send_phase = (send_phase + 1) % 17;
    if (far_end_pause[PORT] > 0) begin
      far_end_pause[PORT]--;
    end else if (link_up && send_phase != 16 && ep.next_word(data, sop, eop)) begin
      if (!faulted_in(data, sop)) begin
        entry.due = cycle + line_delay_cycles;
        entry.data = data;
        entry.sop = sop;
        entry.eop = eop;
        in_line.push_back(entry);
      end
    end

    // words arriving at the tile
    if (replay_case_enable[PORT] && case_state == CASE_IDLE && replay_case_done[PORT] < 8 && $realtime >= case_hold_ns
        && tx_packets_seen > 20 && tx_kind == TYPE_DATA && tx_cur_new && tx_word_index == 2 && eop_seq.size() >= 10
        && !in_open && !nak_pending_check) begin
      case_first = eop_seq[eop_seq.size() - 10];
      case_highest = tx_highest_seq;
      case_kind = replay_case_done[PORT] < 4 ? 1 : 2;
      case_phase = replay_case_done[PORT] % 4;
      case_nak_ns = $realtime;
      case_state = CASE_NAKED;
      rx_valid <= 1'b1;
      rx_data <= seal_control(control_word(TYPE_NAK, 12'd0, case_first, 1'b0));
      rx_sop <= 1'b1;
      rx_eop <= 1'b1;
    end else if (case_state == CASE_REPLAYING && tx_kind == TYPE_DATA && !tx_cur_new && tx_word_index <= 5
                 && int'((core_cycles + PORT) % 4) == case_phase && !in_open
                 && tx_cur_seq != case_first && int'(12'(case_highest - tx_cur_seq)) >= 5) begin
      case_nak = case_kind == 1 ? tx_cur_seq : tx_cur_seq + 12'd4;
      case_nak_ns = $realtime;
      case_seqs.delete();
      case_sop_ns.delete();
      case_prev_ns.delete();
      case_state = CASE_RECORDING;
      rx_valid <= 1'b1;
      rx_data <= seal_control(control_word(TYPE_NAK, 12'd0, case_nak, 1'b0));
      rx_sop <= 1'b1;
      rx_eop <= 1'b1;
    end else if (injected[PORT].size() > 0 && !in_open) begin
      rx_valid <= 1'b1;
      rx_data <= injected[PORT].pop_front();
      rx_sop <= 1'b1;
      rx_eop <= 1'b1;
    end else if (sweep_enable[PORT] && sweep_target[PORT] < 32 && !nak_pending_check && $realtime >= sweep_hold_ns
        && tx_packets_seen > 4 && tx_kind == TYPE_DATA && tx_cur_new
        && tx_word_index == sweep_target[PORT] / 4 && int'((core_cycles + PORT) % 4) == sweep_target[PORT] % 4
        && !in_open && !(in_line.size() > 0 && in_line[0].due <= cycle)) begin
      data = seal_control(control_word(TYPE_NAK, 12'd0, tx_cur_seq - 12'd1, 1'b0));
      rx_valid <= 1'b1;
      rx_data <= data;
      rx_sop <= 1'b1;
      rx_eop <= 1'b1;
      nak_arrival_ns = $realtime;
      nak_seq = tx_cur_seq - 12'd1;
      nak_pending_check = 1'b1;
      nak_word_position = tx_word_index;
      nak_core_phase = (core_cycles + PORT) % 4;
    end else if (in_line.size() > 0 && in_line[0].due <= cycle) begin
      entry = in_line.pop_front();
      in_open = !entry.eop;
      if (word_type(entry.data) == TYPE_DATA || !entry.sop) begin
        last_rx_data_ns = $realtime;
      end
      if (entry.sop && word_flag(entry.data) && word_type(entry.data) inside {TYPE_DATA, TYPE_ACK}) begin
        measure_round_trip(word_ack(entry.data));
      end
      rx_valid <= 1'b1;
      rx_data <= entry.data;
      rx_sop <= entry.sop;
      rx_eop <= entry.eop;
      if (entry.sop && word_type(entry.data) == TYPE_NAK) begin
        nak_arrival_ns = $realtime;
        nak_seq = word_ack(entry.data);
        nak_pending_check = 1'b1;
        nak_word_position = tx_word_index;
        nak_core_phase = (core_cycles + PORT) % 4;
      end
    end else begin
      rx_valid <= 1'b0;
      rx_sop <= 1'b0;
      rx_eop <= 1'b0;
    end

    ready_phase = (ready_phase + 1) % 17;
    tx_ready <= ready_phase != 16 && $realtime >= ready_hold_until_ns;
  end

endmodule

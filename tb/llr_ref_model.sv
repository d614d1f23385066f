package llr_ref;

  typedef logic [255:0] word_t;

  localparam int TYPE_DATA     = 1;
  localparam int TYPE_ACK      = 2;
  localparam int TYPE_NAK      = 3;
  localparam int TYPE_FC       = 4;
  localparam int TYPE_INIT     = 5;
  localparam int TYPE_INIT_ACK = 6;

  localparam int SEQ_MODULO = 4096;

  // crc and header check

  function automatic logic [15:0] crc16_update(logic [15:0] crc, word_t data);
    logic feedback;
    for (int i = 255; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h100B;
      end
    end
    return crc;
  endfunction

  function automatic logic [7:0] header_check(word_t w);
    logic [7:0] crc = 8'h00;
    logic feedback;
    for (int i = 255; i >= 208; i--) begin
      feedback = crc[7] ^ w[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] packet_crc(word_t words[$]);
    logic [15:0] crc = 16'hFFFF;
    word_t w;
    for (int i = 0; i < words.size(); i++) begin
      w = words[i];
      if (i == words.size() - 1) begin
        w[15:0] = 16'h0000;
      end
      crc = crc16_update(crc, w);
    end
    return crc;
  endfunction

  function automatic bit packet_crc_good(word_t words[$]);
    return packet_crc(words) == words[words.size() - 1][15:0];
  endfunction

  // header fields

  function automatic int word_type(word_t w);
    return int'(w[255:252]);
  endfunction

  function automatic int word_vl(word_t w);
    return int'(w[251:248]);
  endfunction

  function automatic int word_length(word_t w);
    return int'(w[247:240]);
  endfunction

  function automatic logic [11:0] word_seq(word_t w);
    return w[239:228];
  endfunction

  function automatic logic [11:0] word_ack(word_t w);
    return w[227:216];
  endfunction

  function automatic bit word_flag(word_t w);
    return w[215];
  endfunction

  // sequence arithmetic

  function automatic bit seq_before(logic [11:0] a, logic [11:0] b);
    logic [11:0] distance = b - a;
    return distance >= 12'd1 && distance <= 12'd2047;
  endfunction

  function automatic int blocks_of(int length);
    return (length + 1) / 2;
  endfunction

  function automatic bit credit_ok(logic [11:0] limit, logic [11:0] sent, int blocks);
    logic [11:0] room = limit - (sent + 12'(blocks));
    return room <= 12'd2048;
  endfunction

  function automatic bit credit_flag(logic [11:0] limit, logic [11:0] sent);
    logic [11:0] room = limit - sent;
    return room >= 12'd1 && room <= 12'd2048;
  endfunction

  // word builders

  function automatic word_t control_word(int kind, logic [11:0] seq, logic [11:0] ack, bit flag);
    word_t w = '0;
    w[255:252] = 4'(kind);
    w[247:240] = 8'd1;
    w[239:228] = seq;
    w[227:216] = ack;
    w[215] = flag;
    return w;
  endfunction

  function automatic word_t seal_control(word_t w);
    word_t words[$];
    words.push_back(w);
    w[15:0] = packet_crc(words);
    return w;
  endfunction

  function automatic void fc_field(word_t w, int vl, output logic [11:0] total_sent, output logic [11:0] limit);
    logic [23:0] field = w[207 - 24 * vl -: 24];
    total_sent = field[23:12];
    limit = field[11:0];
  endfunction

  function automatic word_t fc_word(logic [11:0] seq, logic [11:0] total_sent[8], logic [11:0] limit[8]);
    word_t w = control_word(TYPE_FC, seq, 12'd0, 1'b0);
    for (int v = 0; v < 8; v++) begin
      w[207 - 24 * v -: 24] = {total_sent[v], limit[v]};
    end
    return seal_control(w);
  endfunction

  // Stamps a packet as the link layer does: header, header check, trailer and crc.
  function automatic void stamp_packet(ref word_t words[$], input int vl, logic [11:0] seq,
                                       logic [11:0] ack, int bytes);
    word_t first = words[0];
    word_t last;
    first[255:252] = 4'(TYPE_DATA);
    first[251:248] = 4'(vl);
    first[247:240] = 8'(words.size());
    first[239:228] = seq;
    first[227:216] = ack;
    first[215] = 1'b1;
    first[214:208] = '0;
    first[207:200] = header_check(first);
    words[0] = first;
    last = words[words.size() - 1];
    last[31:0] = '0;
    last[20:16] = 5'(bytes);
    words[words.size() - 1] = last;
    last[15:0] = packet_crc(words);
    words[words.size() - 1] = last;
  endfunction

  // payload signature

  function automatic logic [63:0] mix(logic [63:0] x);
    x = x ^ (x >> 31);
    x = x * 64'h7FB5D329728EA185;
    x = x ^ (x >> 27);
    x = x * 64'h81DADEF4BC2DD44D;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // Payload of a test packet. Bits [199:160] name the packet, so a word found
  // anywhere can be traced back to its origin, port, packet and position.
  function automatic word_t payload_word(int origin, int port, int id, int index, int length);
    word_t w;
    logic [63:0] seed = {8'(origin), 8'(port), 32'(id), 16'(index)};
    for (int k = 0; k < 4; k++) begin
      w[64 * k +: 64] = mix(seed + 64'(k) * 64'h9E3779B97F4A7C15);
    end
    w[199:160] = {4'(origin), 4'(port), 32'(id)};
    w[159:144] = {8'(index), 8'(length)};
    return w;
  endfunction

  function automatic word_t link_mask(int index, int length);
    word_t mask = '1;
    if (index == 0) begin
      mask[255:200] = '0;
    end
    if (index == length - 1) begin
      mask[31:0] = '0;
    end
    return mask;
  endfunction

  // raw packet as the switch core hands it over
  function automatic void core_packet(ref word_t words[$], input int origin, int port, int id, int length);
    word_t w;
    words.delete();
    for (int i = 0; i < length; i++) begin
      w = payload_word(origin, port, id, i, length) & link_mask(i, length);
      if (i == 0) begin
        w[247:240] = 8'(length);
      end
      words.push_back(w);
    end
  endfunction

  class llr_packet;
    int id;
    int vl;
    int bytes;
    logic [11:0] seq;
    real sent_ns;
    word_t words[$];

    function int length();
      return words.size();
    endfunction

    function int blocks();
      return blocks_of(words.size());
    endfunction
  endclass

  // One end of a link, following the protocol rules word by word. The bench
  // uses it as the far end of each port. The caller moves words on the line,
  // owns the time base (ns) and supplies the data to send. By default it
  // answers INIT at once and never starts an exchange, like a far end whose
  // own link never dropped. With full_init set it keeps INIT episodes as the
  // tile does, starts one at link up and after its own core reset, and
  // completes only when its own INIT is acknowledged. It starts with its
  // state kept at tx_next 700, expected 1000.
  class llr_endpoint;

    // settings
    int port;
    int table_entries = 64;
    int vl_size[8];
    real fc_period_ns = 1000.0;
    real ack_interval_ns = 30.0;
    real replay_timeout_ns = 4000.0;
    real nak_timeout_ns = 1000.0;
    real hold_ns = 200.0;
    bit send_data = 1'b1;
    bit ack_duplicates = 1'b1;
    int packet_length = 8;
    int random_length = 0;
    int vl_mask = 16'h00FF;
    bit use_vl15 = 1'b0;

    // link
    bit active;
    bit kept = 1'b1;

    // INIT episodes
    bit full_init;
    bit episode;
    bit own_init_sent;
    bit own_init_acked;
    bit peer_known;
    bit peer_kept;
    logic [11:0] peer_tx;
    logic [11:0] peer_rx;
    bit init_due;
    real init_next_ns;
    real init_period_ns = 963.6;
    bit resetting;
    real quiet_until_ns;
    int inits_sent;
    int init_acks_sent;
    int stale_init_acks;
    int lost_at_reset;

    // transmit
    logic [11:0] tx_next = 12'd700;
    llr_packet unacked[$];
    logic [11:0] fctbs[8];
    logic [11:0] fccl_tx[8];
    int replay_index = -1;
    logic [11:0] replay_request_seq;
    bit replay_request;
    real last_progress_ns;
    word_t out_words[$];
    bit init_ack_due;
    bit nak_due;
    bit fc_due;
    real fc_next_ns;
    bit ack_due;
    real ack_deadline_ns;
    int next_id;
    int rng = 1;

    // receive
    logic [11:0] expected = 12'd1000;
    bit nak_outstanding;
    real nak_sent_ns;
    logic [11:0] abr[8];
    int occupied[8];
    int max_occupied[8];
    real free_at_ns[$];
    int free_vl[$];
    int free_blocks[$];
    word_t open_words[$];
    bit open;

    // results for the scoreboards
    llr_packet accepted[$];
    llr_packet sent_new[$];
    int discarded_ids[$];
    string failure = "";

    // counters
    int crc_errors;
    int duplicates;
    int naks_sent;
    int replays;
    int timeouts;
    int accepted_count;
    logic [11:0] last_fc_total[8];
    logic [11:0] last_fc_limit[8];
    logic [11:0] first_fc_limit[8];
    int fc_since_resync;
    int sent_count;

    function new(int port_index);
      port = port_index;
      next_id = 0;
      rng = 12345 + 77 * port_index;
      for (int v = 0; v < 8; v++) begin
        vl_size[v] = 128;
        fctbs[v] = 0;
        fccl_tx[v] = 0;
        abr[v] = 0;
        occupied[v] = 0;
        max_occupied[v] = 0;
      end
    endfunction

    function int random(int range);
      rng = rng * 1103515245 + 12345;
      return int'((rng >>> 8) & 32'h7FFFFF) % range;
    endfunction

    function void fail(string text);
      if (failure == "") begin
        failure = text;
      end
    endfunction

    // link control

    function void link_down();
      active = 1'b0;
      open = 1'b0;
      open_words.delete();
      out_words.delete();
      replay_index = -1;
      replay_request = 1'b0;
      init_ack_due = 1'b0;
      nak_due = 1'b0;
      fc_due = 1'b0;
      ack_due = 1'b0;
      nak_outstanding = 1'b0;
      episode = 1'b0;
      init_due = 1'b0;
    endfunction

    function void start_episode();
      active = 1'b0;
      episode = 1'b1;
      own_init_sent = 1'b0;
      own_init_acked = 1'b0;
      peer_known = 1'b0;
      peer_kept = 1'b1;
      init_due = 1'b1;
      replay_index = -1;
      replay_request = 1'b0;
      nak_due = 1'b0;
      fc_due = 1'b0;
      ack_due = 1'b0;
      nak_outstanding = 1'b0;
    endfunction

    function void clear_credit();
      for (int v = 0; v < 8; v++) begin
        fctbs[v] = 0;
        abr[v] = 0;
        fccl_tx[v] = 0;
      end
    endfunction

    // Own core reset: table, sequence numbers, credit and the switch core's
    // buffers are lost. Words arriving during the hold-off are dropped.
    function void core_reset(real holdoff_ns);
      foreach (unacked[i]) begin
        discarded_ids.push_back(unacked[i].id);
      end
      lost_at_reset = unacked.size();
      unacked.delete();
      link_down();
      clear_credit();
      for (int v = 0; v < 8; v++) begin
        occupied[v] = 0;
      end
      free_at_ns.delete();
      free_vl.delete();
      free_blocks.delete();
      kept = 1'b0;
      resetting = 1'b1;
      quiet_until_ns = $realtime + holdoff_ns;
    endfunction

    function void discard_unacked();
      foreach (unacked[i]) begin
        discarded_ids.push_back(unacked[i].id);
      end
      unacked.delete();
      replay_index = -1;
      replay_request = 1'b0;
      clear_credit();
    endfunction

    function void record_peer(word_t w);
      peer_tx = word_seq(w);
      peer_rx = word_ack(w);
      peer_known = 1'b1;
      peer_kept = peer_kept & word_flag(w);
      if (!word_flag(w) && kept) begin
        discard_unacked();
      end
    endfunction

    function void try_complete();
      if (!(episode && own_init_acked && peer_known)) begin
        return;
      end
      if (kept && peer_kept) begin
        free_through(peer_rx - 12'd1);
        replay_index = -1;
        replay_request = 1'b0;
        if (unacked.size() > 0) begin
          request_replay(unacked[0].seq);
        end
      end else if (!kept) begin
        tx_next = peer_rx;
        expected = peer_tx;
        clear_credit();
      end
      kept = 1'b1;
      active = 1'b1;
      episode = 1'b0;
      fc_since_resync = 0;
      nak_outstanding = 1'b0;
      nak_due = 1'b0;
      ack_due = 1'b0;
      fc_due = 1'b1;
      fc_next_ns = $realtime + fc_period_ns;
      last_progress_ns = $realtime;
    endfunction

    function void init_word(word_t w, int kind);
      if (kind == TYPE_INIT) begin
        if (!episode) begin
          start_episode();
        end
        record_peer(w);
        init_ack_due = 1'b1;
        try_complete();
      end else if (episode && own_init_sent) begin
        record_peer(w);
        own_init_acked = 1'b1;
        try_complete();
      end else begin
        stale_init_acks++;
      end
    endfunction

    // cumulative ack, ignored outside the window of unacked packets
    function void free_through(logic [11:0] ack);
      logic [11:0] offset;
      if (unacked.size() == 0) begin
        return;
      end
      offset = ack - unacked[0].seq;
      if (int'(offset) >= unacked.size()) begin
        return;
      end
      for (int i = 0; i <= int'(offset); i++) begin
        void'(unacked.pop_front());
        if (replay_index > 0) begin
          replay_index--;
        end
      end
      if (replay_index >= unacked.size()) begin
        replay_index = -1;
      end
      last_progress_ns = $realtime;
    endfunction

    function void request_replay(logic [11:0] from_seq);
      int position = -1;
      for (int i = 0; i < unacked.size(); i++) begin
        if (unacked[i].seq == from_seq) begin
          position = i;
        end
      end
      if (position < 0) begin
        return;
      end
      // a nak for a packet still ahead in the replay is merged
      if (replay_index >= 0 && position >= replay_index) begin
        return;
      end
      replay_request = 1'b1;
      replay_request_seq = from_seq;
    endfunction

    function void resync(logic [11:0] peer_tx, logic [11:0] peer_rx, bit peer_kept);
      if (kept && peer_kept) begin
        free_through(peer_rx - 12'd1);
        replay_index = -1;
        replay_request = 1'b0;
        if (unacked.size() > 0) begin
          request_replay(unacked[0].seq);
        end
      end else if (kept) begin
        foreach (unacked[i]) begin
          discarded_ids.push_back(unacked[i].id);
        end
        unacked.delete();
        replay_index = -1;
        replay_request = 1'b0;
        for (int v = 0; v < 8; v++) begin
          fctbs[v] = 0;
          abr[v] = 0;
          fccl_tx[v] = 0;
        end
      end else begin
        tx_next = peer_rx;
        expected = peer_tx;
        for (int v = 0; v < 8; v++) begin
          fctbs[v] = 0;
          abr[v] = 0;
          fccl_tx[v] = 0;
        end
      end
      kept = 1'b1;
      active = 1'b1;
      fc_since_resync = 0;
      nak_outstanding = 1'b0;
      nak_due = 1'b0;
      fc_due = 1'b1;
      fc_next_ns = $realtime + fc_period_ns;
      last_progress_ns = $realtime;
    endfunction

    // receive side

    function void send_nak();
      if (!nak_outstanding) begin
        nak_outstanding = 1'b1;
        nak_due = 1'b1;
      end
    endfunction

    function void accept(word_t words[$]);
      llr_packet packet = new();
      int vl = word_vl(words[0]);
      packet.words = words;
      packet.vl = vl;
      packet.seq = word_seq(words[0]);
      packet.bytes = int'(words[words.size() - 1][20:16]);
      packet.id = int'(words[0][191:160]);
      expected = expected + 12'd1;
      nak_outstanding = 1'b0;
      accepted_count++;
      if (vl != 15) begin
        abr[vl & 7] = abr[vl & 7] + 12'(packet.blocks());
        occupied[vl & 7] += packet.blocks();
        if (occupied[vl & 7] > max_occupied[vl & 7]) begin
          max_occupied[vl & 7] = occupied[vl & 7];
        end
        if (occupied[vl & 7] > vl_size[vl & 7]) begin
          fail($sformatf("far end VL%0d holds %0d blocks, size %0d", vl & 7, occupied[vl & 7], vl_size[vl & 7]));
        end
        free_at_ns.push_back($realtime + hold_ns);
        free_vl.push_back(vl & 7);
        free_blocks.push_back(packet.blocks());
      end
      accepted.push_back(packet);
      if (!ack_due) begin
        ack_due = 1'b1;
        ack_deadline_ns = $realtime + ack_interval_ns;
      end
    endfunction

    function void process_packet(word_t words[$]);
      word_t first = words[0];
      int kind = word_type(first);
      bit crc_good = packet_crc_good(words);
      logic [11:0] total;
      logic [11:0] limit;

      if (kind == TYPE_DATA) begin
        if (header_check(first) != first[207:200] || word_length(first) != words.size()) begin
          crc_errors++;
          if (active) begin
            send_nak();
          end
          return;
        end
        if (!active) begin
          return;
        end
        if (word_flag(first)) begin
          free_through(word_ack(first));
        end
        if (word_seq(first) == expected) begin
          if (crc_good) begin
            accept(words);
          end else begin
            crc_errors++;
            send_nak();
          end
        end else if (seq_before(word_seq(first), expected)) begin
          duplicates++;
          // a duplicate means our ack was lost, so the far end acks again
          if (ack_duplicates) begin
            ack_due = 1'b1;
            ack_deadline_ns = $realtime;
          end
        end else begin
          send_nak();
        end
        return;
      end

      if (!crc_good || words.size() != 1) begin
        crc_errors++;
        return;
      end

      case (kind)
        TYPE_INIT, TYPE_INIT_ACK: begin
          if (full_init) begin
            init_word(first, kind);
          end else if (kind == TYPE_INIT) begin
            resync(word_seq(first), word_ack(first), word_flag(first));
            init_ack_due = 1'b1;
          end else if (!active) begin
            resync(word_seq(first), word_ack(first), word_flag(first));
          end
        end
        TYPE_ACK: begin
          if (active && word_flag(first)) begin
            free_through(word_ack(first));
          end
        end
        TYPE_NAK: begin
          if (active) begin
            free_through(word_ack(first) - 12'd1);
            request_replay(word_ack(first));
          end
        end
        TYPE_FC: begin
          for (int v = 0; v < 8; v++) begin
            fc_field(first, v, last_fc_total[v], last_fc_limit[v]);
            if (fc_since_resync == 0) begin
              first_fc_limit[v] = last_fc_limit[v];
            end
          end
          fc_since_resync++;
          if (active && word_seq(first) == expected - 12'd1) begin
            for (int v = 0; v < 8; v++) begin
              fc_field(first, v, total, limit);
              abr[v] = total;
              fccl_tx[v] = limit;
            end
          end
        end
        default: begin
          crc_errors++;
        end
      endcase
    endfunction

    function void receive(word_t w, bit sop, bit eop);
      if (resetting) begin
        return;
      end
      if (sop) begin
        open = 1'b1;
        open_words.delete();
      end
      if (!open) begin
        return;
      end
      open_words.push_back(w);
      if (eop) begin
        open = 1'b0;
        process_packet(open_words);
      end
    endfunction

    // timers

    function void tick();
      real now = $realtime;
      if (resetting && now >= quiet_until_ns) begin
        resetting = 1'b0;
        start_episode();
      end
      if (episode && own_init_sent && !own_init_acked && !init_due && now >= init_next_ns) begin
        init_due = 1'b1;
      end
      while (free_at_ns.size() > 0 && free_at_ns[0] <= now) begin
        occupied[free_vl[0]] -= free_blocks[0];
        void'(free_at_ns.pop_front());
        void'(free_vl.pop_front());
        void'(free_blocks.pop_front());
      end
      if (!active) begin
        return;
      end
      if (now >= fc_next_ns) begin
        fc_due = 1'b1;
        fc_next_ns = now + fc_period_ns;
      end
      if (nak_outstanding && !nak_due && now - nak_sent_ns >= nak_timeout_ns) begin
        nak_due = 1'b1;
      end
      if (unacked.size() > 0 && replay_index < 0 && !replay_request
          && now - unacked[0].sent_ns >= replay_timeout_ns
          && now - last_progress_ns >= replay_timeout_ns) begin
        timeouts++;
        request_replay(unacked[0].seq);
      end
    endfunction

    // transmit side

    function bit pick_vl(output int vl);
      int candidates[$];
      for (int v = 0; v < 8; v++) begin
        if (vl_mask[v]) begin
          candidates.push_back(v);
        end
      end
      if (use_vl15) begin
        candidates.push_back(15);
      end
      if (candidates.size() == 0) begin
        return 1'b0;
      end
      vl = candidates[random(candidates.size())];
      return 1'b1;
    endfunction

    function bit start_new_packet();
      llr_packet packet;
      int vl;
      int length;
      if (!send_data || unacked.size() >= table_entries) begin
        return 1'b0;
      end
      if (!pick_vl(vl)) begin
        return 1'b0;
      end
      length = random_length > 0 ? 1 + random(random_length) : packet_length;
      if (vl != 15 && !credit_ok(fccl_tx[vl & 7], fctbs[vl & 7], blocks_of(length))) begin
        return 1'b0;
      end
      packet = new();
      packet.id = next_id;
      packet.vl = vl;
      packet.bytes = 1 + random(32);
      packet.seq = tx_next;
      packet.sent_ns = $realtime;
      core_packet(packet.words, 2, port, next_id, length);
      stamp_packet(packet.words, vl, tx_next, expected - 12'd1, packet.bytes % 32);
      next_id++;
      tx_next = tx_next + 12'd1;
      if (vl != 15) begin
        fctbs[vl & 7] = fctbs[vl & 7] + 12'(packet.blocks());
      end
      unacked.push_back(packet);
      sent_new.push_back(packet);
      sent_count++;
      out_words = packet.words;
      ack_due = 1'b0;
      return 1'b1;
    endfunction

    function bit next_word(output word_t w, output bit sop, output bit eop);
      logic [11:0] totals[8];
      logic [11:0] limits[8];
      real now = $realtime;
      sop = 1'b0;
      if (resetting) begin
        out_words.delete();
        return 1'b0;
      end
      if (out_words.size() == 0) begin
        sop = 1'b1;
        if (unacked.size() == 0) begin
          replay_request = 1'b0;
          replay_index = -1;
        end
        if (init_due && episode) begin
          init_due = 1'b0;
          own_init_sent = 1'b1;
          init_next_ns = now + init_period_ns;
          inits_sent++;
          out_words.push_back(seal_control(control_word(TYPE_INIT, tx_next, expected, kept)));
        end else if (init_ack_due) begin
          init_ack_due = 1'b0;
          init_acks_sent++;
          out_words.push_back(seal_control(control_word(TYPE_INIT_ACK, tx_next, expected, kept)));
        end else if (!active) begin
          return 1'b0;
        end else if (nak_due) begin
          nak_due = 1'b0;
          nak_sent_ns = now;
          naks_sent++;
          out_words.push_back(seal_control(control_word(TYPE_NAK, 12'd0, expected, 1'b0)));
        end else if (replay_request || replay_index >= 0) begin
          if (replay_request) begin
            replay_request = 1'b0;
            replays++;
            replay_index = 0;
            foreach (unacked[i]) begin
              if (unacked[i].seq == replay_request_seq) begin
                replay_index = i;
              end
            end
          end
          unacked[replay_index].sent_ns = now;
          out_words = unacked[replay_index].words;
          replay_index++;
          if (replay_index >= unacked.size()) begin
            replay_index = -1;
          end
          last_progress_ns = now;
        end else if (fc_due) begin
          fc_due = 1'b0;
          for (int v = 0; v < 8; v++) begin
            totals[v] = fctbs[v];
            limits[v] = abr[v] + 12'(vl_size[v]) - 12'(occupied[v]);
          end
          out_words.push_back(fc_word(tx_next - 12'd1, totals, limits));
        end else if (ack_due && now >= ack_deadline_ns) begin
          ack_due = 1'b0;
          out_words.push_back(seal_control(control_word(TYPE_ACK, 12'd0, expected - 12'd1, 1'b1)));
        end else if (!start_new_packet()) begin
          return 1'b0;
        end
      end
      w = out_words.pop_front();
      eop = out_words.size() == 0;
      return 1'b1;
    endfunction

  endclass

endpackage

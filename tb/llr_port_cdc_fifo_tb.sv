module llr_port_cdc_fifo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 32;
  localparam int TRIALS = 30;

  logic             write_clk = 1'b0;
  logic             write_rst_n = 1'b0;
  logic             write_valid = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic             write_full;
  logic [3:0]       write_count;
  logic             write_busy;
  logic             read_clk = 1'b0;
  logic             read_rst_n = 1'b0;
  logic             read_pop = 1'b0;
  logic             read_empty;
  logic [WIDTH-1:0] read_data;
  logic             read_busy;

  llr_port_cdc_fifo #(
    .WIDTH(WIDTH)
  ) u_fifo (
    .write_clk  (write_clk),
    .write_rst_n(write_rst_n),
    .write_valid(write_valid),
    .write_data (write_data),
    .write_full (write_full),
    .write_count(write_count),
    .write_busy (write_busy),
    .read_clk   (read_clk),
    .read_rst_n (read_rst_n),
    .read_pop   (read_pop),
    .read_empty (read_empty),
    .read_data  (read_data),
    .read_busy  (read_busy)
  );

  // clocks, swapped between the receive and transmit arrangement
  real write_period_ns = 1.2047;
  real read_period_ns = 0.941;

  // edges kept on absolute times, so that no rounding adds up over a sweep
  real write_rise_ns = 1.2047 / 2.0;

  initial begin
    forever begin
      #(write_rise_ns - $realtime) write_clk = 1'b1;
      #(write_period_ns / 2.0) write_clk = 1'b0;
      write_rise_ns += write_period_ns;
    end
  end

  // The read clock can be moved to a chosen phase of the write clock. The
  // next rising edge is then delayed, never advanced, so no pulse is short.
  real read_rise_ns = 0.37 + 0.941 / 2.0;
  real read_align_ns = -1.0;

  initial begin
    forever begin
      #(read_rise_ns - $realtime) read_clk = 1'b1;
      #(read_period_ns / 2.0) read_clk = 1'b0;
      read_rise_ns += read_period_ns;
      if (read_align_ns >= 0.0) begin
        while (read_align_ns < $realtime + read_period_ns / 2.0) begin
          read_align_ns += read_period_ns;
        end
        read_rise_ns = read_align_ns;
        read_align_ns = -1.0;
      end
    end
  end

  // Read edges offset_ns after a write edge, plus whole read periods. The
  // move is done within 8 write cycles, and the task returns on the eighth
  // write edge, so the caller always meets the same phase.
  task automatic align_read_clock(real offset_ns);
    @(posedge write_clk);
    read_align_ns = $realtime + offset_ns;
    repeat (8) @(posedge write_clk);
  endtask

  int failures;
  string first_failure = "";
  string setting = "";

  function automatic void fail(string text);
    failures++;
    if (first_failure == "") begin
      first_failure = text;
    end
    $display("%0.3f ns CHECK FAILED: %s: %s", $realtime, setting, text);
  endfunction

  int rng = 5;

  function automatic int random(int range);
    rng = rng * 1103515245 + 12345;
    return int'((rng >>> 8) & 32'h7FFFFF) % range;
  endfunction

  // Words are numbered. A reset of either side discards the fifo's content,
  // and with it every word accepted until the write side has been busy and
  // is free again.
  logic [WIDTH-1:0] live[$];
  logic [WIDTH-1:0] next_word = '0;
  logic [WIDTH-1:0] reset_word = '0;
  int  flush;
  bit  writing;
  int  write_percent = 70;
  int  pop_percent = 85;
  int  write_quota = -1;
  int  stale_pops;
  int  lost_words;

  // a sweep reports its settings once, with the first fault it met
  bit    sweeping;
  string sweep_fault = "";

  always @(posedge write_clk) begin
    bit accepted;
    accepted = write_valid && !write_full;
    if (flush == 1 && write_busy) begin
      flush = 2;
    end else if (flush == 2 && !write_busy) begin
      flush = 0;
    end
    if (accepted) begin
      if (flush == 0) begin
        live.push_back(write_data);
      end
      next_word++;
      if (write_quota > 0) begin
        write_quota--;
      end
    end
    write_valid <= writing && write_rst_n && write_quota != 0 && random(100) < write_percent;
    write_data <= next_word;
  end

  // a consumer in reset pops nothing that counts
  always @(posedge read_clk) begin
    string why;
    if (read_rst_n && read_pop && !read_empty) begin
      if (live.size() > 0 && read_data == live[0]) begin
        void'(live.pop_front());
      end else begin
        stale_pops++;
        if (read_data < reset_word) begin
          why = $sformatf("accepted before the last reset, after which the first word is %0d", reset_word);
        end else if (live.size() == 0) begin
          why = "with no word due";
        end else begin
          why = $sformatf("where word %0d was due", live[0]);
        end
        if (!sweeping) begin
          fail($sformatf("popped word %0d, %s", read_data, why));
        end else if (sweep_fault == "") begin
          sweep_fault = $sformatf("popped word %0d, %s", read_data, why);
        end
      end
    end
    read_pop <= read_rst_n && random(100) < pop_percent;
  end

  function automatic int late_count(string sync_name);
    return llr_skew::late_captures.exists(sync_name) ? llr_skew::late_captures[sync_name] : 0;
  endfunction

  task automatic start_flush();
    flush = 1;
    live.delete();
    reset_word = next_word;
  endtask

  task automatic reset_side(bit write_side, int cycles);
    if (write_side) begin
      @(posedge write_clk);
      #0.05;
      start_flush();
      write_rst_n = 1'b0;
      repeat (cycles) @(posedge write_clk);
      #0.05;
      write_rst_n = 1'b1;
    end else begin
      @(posedge read_clk);
      #0.05;
      start_flush();
      read_rst_n = 1'b0;
      repeat (cycles) @(posedge read_clk);
      #0.05;
      read_rst_n = 1'b1;
    end
  endtask

  task automatic wait_handover(string what);
    real start = $realtime;
    while ((write_busy !== 1'b0 || read_busy !== 1'b0 || flush != 0) && $realtime - start < 100.0) begin
      @(posedge write_clk);
    end
    if ($isunknown({write_busy, read_busy})) begin
      fail($sformatf("%s: busy unknown 100 ns after the release (write %b, read %b)", what, write_busy, read_busy));
    end else if (write_busy || read_busy || flush != 0) begin
      fail($sformatf("%s: hand-over not finished within 100 ns", what));
    end
  endtask

  task automatic drain(string what);
    real start = $realtime;
    writing = 1'b0;
    while (live.size() != 0 && $realtime - start < 100.0) begin
      @(posedge read_clk);
    end
    if (live.size() != 0) begin
      lost_words += live.size();
      if (!sweeping) begin
        fail($sformatf("%s: %0d words never popped", what, live.size()));
      end else if (sweep_fault == "") begin
        sweep_fault = $sformatf("%s: %0d words never popped", what, live.size());
      end
      live.delete();
    end
    repeat (4) @(posedge read_clk);
  endtask

  // Each trial runs traffic so that the pointers stop anywhere, then resets
  // one side for 3 to 6 of its cycles. Before a write-side reset the fifo is
  // drained, so the read side must pop nothing until new words come.
  task automatic run_setting(bit receive, bit write_side, int skew);
    string sync_name = "";
    string side = write_side ? "write" : "read";
    int stale_before = stale_pops;
    int late_before;

    write_period_ns = receive ? 1.2047 : 0.941;
    read_period_ns = receive ? 0.941 : 1.2047;
    llr_skew::late_bits.delete();
    llr_skew::late_ns_by.delete();
    if (skew == 1) begin
      sync_name = write_side ? "u_write_to_read" : "u_read_to_write";
      llr_skew::late_bits[sync_name] = 32'h2;
    end else if (skew == 2) begin
      sync_name = write_side ? "u_write_pointer_sync" : "u_read_pointer_sync";
      llr_skew::late_bits[sync_name] = 32'hF;
    end
    late_before = late_count(sync_name);
    setting = $sformatf("%s-side resets", side);
    if (receive) begin
      setting = {"receive clocks, ", setting};
    end else begin
      setting = {"transmit clocks, ", setting};
    end
    if (skew == 1) begin
      setting = {setting, $sformatf(", hold bit %0.2f ns late", llr_skew::late_ns)};
    end else if (skew == 2) begin
      setting = {setting, $sformatf(", pointer %0.2f ns late", llr_skew::late_ns)};
    end else begin
      setting = {setting, ", no skew"};
    end

    for (int trial = 0; trial < TRIALS; trial++) begin
      writing = 1'b1;
      repeat (20 + random(40)) @(posedge write_clk);
      if (write_side) begin
        drain($sformatf("before trial %0d", trial));
      end
      #(0.05 * real'(random(20)));
      reset_side(write_side, 3 + random(4));
      wait_handover($sformatf("trial %0d", trial));
    end
    writing = 1'b1;
    repeat (40) @(posedge write_clk);
    drain("after the trials");

    $display("%s: %0d resets, %0d stale pops, %0d late captures of the skewed bits", setting, TRIALS,
             stale_pops - stale_before, late_count(sync_name) - late_before);
    if (skew != 0 && late_count(sync_name) == late_before) begin
      fail("no bit was taken one edge late");
    end
  endtask

  // phase sweeps

  localparam int PHASES = 121;
  localparam real SWEEP_LATE_NS[3] = '{0.9, 1.0, 1.1};

  task automatic wait_quota(string what);
    real start = $realtime;
    writing = 1'b1;
    while (write_quota != 0 && $realtime - start < 100.0) begin
      @(posedge write_clk);
    end
    if (write_quota != 0) begin
      fail($sformatf("%s: %0d words not written within 100 ns", what, write_quota));
    end
  endtask

  // One skewed synchronizer, either the hold bit of the side in reset or the
  // pointer that comes back to it, and each phase of the read clock against
  // the write clock at the reset. The pointer stops at 1 to 15 words, and a
  // reset of 4 cycles follows the move of the read clock.
  // Pops are made whenever the fifo shows a word, so that a stale one is
  // never missed. The words written after the hand-over must come out once
  // each.
  task automatic sweep_setting(bit receive, bit write_side, bit pointer, real late);
    string sync_name;
    string bit_name;
    string first = "";
    int late_before;
    int stale_before;
    int lost_before;
    int faulty;
    real offset;

    write_period_ns = receive ? 1.2047 : 0.941;
    read_period_ns = receive ? 0.941 : 1.2047;
    if (pointer) begin
      sync_name = write_side ? "u_read_pointer_sync" : "u_write_pointer_sync";
      bit_name = write_side ? "read pointer" : "write pointer";
    end else begin
      sync_name = write_side ? "u_write_to_read" : "u_read_to_write";
      bit_name = write_side ? "write hold" : "read hold";
    end
    llr_skew::late_bits.delete();
    llr_skew::late_ns_by.delete();
    llr_skew::late_bits[sync_name] = pointer ? 32'hF : 32'h2;
    llr_skew::late_ns_by[sync_name] = late;
    late_before = late_count(sync_name);
    setting = $sformatf("%s clocks, %s-side resets, %s %0.2f ns late", receive ? "receive" : "transmit",
                        write_side ? "write" : "read", bit_name, late);

    sweeping = 1'b1;
    pop_percent = 100;
    for (int phase = 0; phase < PHASES; phase++) begin
      stale_before = stale_pops;
      lost_before = lost_words;
      sweep_fault = "";
      offset = read_period_ns * real'(phase) / real'(PHASES);
      write_quota = 1 + phase % 15;
      wait_quota($sformatf("phase %0d", phase));
      if (write_side) begin
        drain($sformatf("before phase %0d", phase));
      end
      align_read_clock(offset);
      reset_side(write_side, 4);
      wait_handover($sformatf("phase %0d", phase));
      write_quota = 6;
      wait_quota($sformatf("after phase %0d", phase));
      drain($sformatf("after phase %0d", phase));
      if (stale_pops != stale_before || lost_words != lost_before) begin
        faulty++;
        if (first == "") begin
          first = $sformatf("phase %0d (read edges %0.3f ns after a write edge): %s", phase, offset, sweep_fault);
        end
      end
    end
    sweeping = 1'b0;
    pop_percent = 85;
    write_quota = -1;

    $display("%s: %0d read-clock phases, %0d with a stale or lost word, %0d late captures of the skewed bits",
             setting, PHASES, faulty, late_count(sync_name) - late_before);
    if (faulty != 0) begin
      fail($sformatf("stale or lost words at %0d of %0d phases, first at %s", faulty, PHASES, first));
    end
    if (late_count(sync_name) == late_before) begin
      fail("no bit was taken one edge late");
    end
  endtask

  // reset pulse pairs

  localparam int SPACINGS = 20;
  localparam real PCS_PERIOD_NS = 1.2047;
  localparam real CORE_PERIOD_NS = 0.941;
  localparam int HANDOVER_LIMIT_CYCLES = 14;

  // The fifo's reset inputs are driven here without the tile's reset
  // synchronizer. A release at the pin reaches it over a wire bounded to one
  // core period, and its two flops pass it on up to two cycles of the
  // released side's clock later. Both are added to every hand-over, which
  // then counts from the pin.
  localparam int RESET_SYNC_CYCLES = 2;
  localparam real RESET_WIRE_NS = CORE_PERIOD_NS;

  // The hold and acknowledge bits of both directions are taken late
  // together, by the crossing bound of one core period and by that bound
  // plus the partition's 80 ps of clock skew.
  localparam real PAIR_LATE_NS[2] = '{0.941, 1.021};
  localparam int HANDSHAKE_BITS = 4;
  localparam string HANDSHAKE_SYNC[HANDSHAKE_BITS] = '{"u_read_to_write", "u_read_to_write",
                                                       "u_write_to_read", "u_write_to_read"};
  localparam int HANDSHAKE_BIT[HANDSHAKE_BITS] = '{1, 0, 1, 0};
  localparam string HANDSHAKE_NAME[HANDSHAKE_BITS] = '{"read hold", "read acknowledge",
                                                       "write hold", "write acknowledge"};

  // A reset of one side moves only its own hold and the other side's
  // acknowledge, so only those two can be taken late.
  localparam bit HANDSHAKE_WRITE_SIDE[HANDSHAKE_BITS] = '{1'b0, 1'b1, 1'b1, 1'b0};

  function automatic int late_bit_count(int index);
    string key = $sformatf("%s[%0d]", HANDSHAKE_SYNC[index], HANDSHAKE_BIT[index]);
    return llr_skew::late_bit_captures.exists(key) ? llr_skew::late_bit_captures[key] : 0;
  endfunction

  real idle_since_ns;

  always @(write_busy or read_busy) begin
    if (!write_busy && !read_busy) begin
      idle_since_ns = $realtime;
    end
  end

  // Second pulses sampled on the edge right after the hold's release. The
  // hold values are read before the edge's own updates.
  int write_release_hits;
  int read_release_hits;
  bit write_hold_past;
  bit read_hold_past;

  always @(posedge write_clk) begin
    if (!write_rst_n && write_hold_past && u_fifo.write_hold === 1'b0) begin
      write_release_hits++;
    end
    write_hold_past = u_fifo.write_hold === 1'b1;
  end

  always @(posedge read_clk) begin
    if (!read_rst_n && read_hold_past && u_fifo.read_hold === 1'b0) begin
      read_release_hits++;
    end
    read_hold_past = u_fifo.read_hold === 1'b1;
  end

  // Two pulses of 4 cycles at one side, the second asserted 1 to SPACINGS
  // cycles after the first release, at each read-clock phase. The hold is
  // released some cycles after the pin, so at each phase one spacing puts
  // the second pulse on the edge right after that release.
  // A late of 0 keeps the synchronizers ideal. Otherwise the hold and
  // acknowledge bits of both directions reach their first stage that late.
  // A hand-over still busy after 100 ns is ended by a reset of the other
  // side, so the sweep can go on.
  task automatic series_setting(bit receive, bit write_side, real late);
    string where;
    string first_over = "";
    string first_hung = "";
    string first_faulty = "";
    string slowest_where = "";
    string over_spacings = "";
    string late_bits_seen = "";
    int    over_by_spacing[SPACINGS + 1];
    int    bits_before[HANDSHAKE_BITS];
    int    hits_before;
    int    hits;
    int    stale_before;
    int    lost_before;
    int    over;
    int    hung;
    int    faulty;
    real   offset;
    real   released;
    real   handover_ns;
    real   slowest_ns = 0.0;
    real   limit_ns = HANDOVER_LIMIT_CYCLES * PCS_PERIOD_NS;
    real   pin_ns;

    write_period_ns = receive ? PCS_PERIOD_NS : CORE_PERIOD_NS;
    read_period_ns = receive ? CORE_PERIOD_NS : PCS_PERIOD_NS;
    pin_ns = RESET_WIRE_NS + RESET_SYNC_CYCLES * (write_side ? write_period_ns : read_period_ns);
    llr_skew::late_bits.delete();
    llr_skew::late_ns_by.delete();
    if (late > 0.0) begin
      foreach (HANDSHAKE_SYNC[i]) begin
        llr_skew::late_bits[HANDSHAKE_SYNC[i]] = 32'h3;
        llr_skew::late_ns_by[HANDSHAKE_SYNC[i]] = late;
      end
    end
    foreach (bits_before[i]) begin
      bits_before[i] = late_bit_count(i);
    end
    hits_before = write_side ? write_release_hits : read_release_hits;
    setting = $sformatf("%s clocks, %s-side resets, second pulse 1 to %0d cycles after the first release, %s",
                        receive ? "receive" : "transmit", write_side ? "write" : "read", SPACINGS,
                        late > 0.0 ? $sformatf("hold and acknowledge bits %0.3f ns late", late) : "ideal synchronizers");

    sweeping = 1'b1;
    pop_percent = 100;
    for (int spacing = 1; spacing <= SPACINGS; spacing++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        stale_before = stale_pops;
        lost_before = lost_words;
        sweep_fault = "";
        offset = read_period_ns * real'(phase) / real'(PHASES);
        where = $sformatf("spacing %0d, phase %0d (read edges %0.3f ns after a write edge)", spacing, phase, offset);
        write_quota = 1 + phase % 15;
        wait_quota(where);
        if (write_side) begin
          drain(where);
        end
        align_read_clock(offset);

        // pulse pair
        reset_side(write_side, 4);
        repeat (spacing - 1) begin
          if (write_side) begin
            @(posedge write_clk);
          end else begin
            @(posedge read_clk);
          end
        end
        reset_side(write_side, 4);
        released = $realtime;

        while ((write_busy !== 1'b0 || read_busy !== 1'b0) && $realtime - released < 100.0) begin
          @(posedge write_clk);
        end
        if (write_busy !== 1'b0 || read_busy !== 1'b0) begin
          hung++;
          if (first_hung == "") begin
            first_hung = where;
          end
          reset_side(!write_side, 4);
        end else begin
          handover_ns = pin_ns + (idle_since_ns > released ? idle_since_ns - released : 0.0);
          if (handover_ns > slowest_ns) begin
            slowest_ns = handover_ns;
            slowest_where = where;
          end
          if (handover_ns > limit_ns) begin
            over++;
            over_by_spacing[spacing]++;
            if (first_over == "") begin
              first_over = $sformatf("%s, %0.2f pcs_clk cycles", where, handover_ns / PCS_PERIOD_NS);
            end
          end
        end
        wait_handover(where);

        // traffic after the pair
        write_quota = 6;
        wait_quota(where);
        drain(where);
        if (stale_pops != stale_before || lost_words != lost_before) begin
          faulty++;
          if (first_faulty == "") begin
            first_faulty = $sformatf("%s: %s", where, sweep_fault);
          end
        end
      end
    end
    sweeping = 1'b0;
    pop_percent = 85;
    write_quota = -1;

    hits = (write_side ? write_release_hits : read_release_hits) - hits_before;
    for (int spacing = 1; spacing <= SPACINGS; spacing++) begin
      if (over_by_spacing[spacing] != 0) begin
        over_spacings = {over_spacings, over_spacings == "" ? "" : ", ",
                         $sformatf("%0d at spacing %0d", over_by_spacing[spacing], spacing)};
      end
    end
    if (late > 0.0) begin
      foreach (bits_before[i]) begin
        late_bits_seen = {late_bits_seen, i == 0 ? "" : ", ",
                          $sformatf("%0d %s", late_bit_count(i) - bits_before[i], HANDSHAKE_NAME[i])};
      end
      late_bits_seen = {", late captures ", late_bits_seen};
    end
    $display("%s: %0d pairs, %0d with a hand-over over %0d pcs_clk cycles, %0d still busy after 100 ns, %0d with a stale or lost word, slowest hand-over %0.2f pcs_clk cycles from the pin at %s, %0d second pulses on the edge after the hold's release%s",
             setting, SPACINGS * PHASES, over, HANDOVER_LIMIT_CYCLES, hung, faulty, slowest_ns / PCS_PERIOD_NS,
             slowest_where, hits, late_bits_seen);
    if (over != 0) begin
      fail($sformatf("hand-over over %0d pcs_clk cycles after the last release at the pin in %0d of %0d pairs (%s), first at %s",
                     HANDOVER_LIMIT_CYCLES, over, SPACINGS * PHASES, over_spacings, first_over));
    end
    if (hung != 0) begin
      fail($sformatf("hand-over still busy 100 ns after the last release in %0d of %0d pairs, first at %s",
                     hung, SPACINGS * PHASES, first_hung));
    end
    if (faulty != 0) begin
      fail($sformatf("stale or lost words after %0d of %0d pairs, first at %s", faulty, SPACINGS * PHASES, first_faulty));
    end
    if (hits == 0) begin
      fail("no second pulse came on the edge after the hold's release");
    end
    if (late > 0.0) begin
      foreach (bits_before[i]) begin
        if (HANDSHAKE_WRITE_SIDE[i] == write_side && late_bit_count(i) == bits_before[i]) begin
          fail($sformatf("the %s bit was never taken late", HANDSHAKE_NAME[i]));
        end
      end
    end
  endtask

  initial begin
    repeat (6) @(posedge write_clk);
    write_rst_n = 1'b1;
    read_rst_n = 1'b1;
    setting = "power-up";
    wait_handover("first release");
    for (int receive = 1; receive >= 0; receive--) begin
      for (int write_side = 1; write_side >= 0; write_side--) begin
        for (int skew = 0; skew < 3; skew++) begin
          run_setting(1'(receive), 1'(write_side), skew);
        end
      end
    end
    for (int receive = 1; receive >= 0; receive--) begin
      for (int write_side = 1; write_side >= 0; write_side--) begin
        for (int pointer = 0; pointer < 2; pointer++) begin
          foreach (SWEEP_LATE_NS[k]) begin
            sweep_setting(1'(receive), 1'(write_side), 1'(pointer), SWEEP_LATE_NS[k]);
          end
        end
      end
    end
    for (int receive = 1; receive >= 0; receive--) begin
      for (int write_side = 1; write_side >= 0; write_side--) begin
        series_setting(1'(receive), 1'(write_side), 0.0);
      end
    end
    foreach (PAIR_LATE_NS[k]) begin
      for (int receive = 1; receive >= 0; receive--) begin
        for (int write_side = 1; write_side >= 0; write_side--) begin
          series_setting(1'(receive), 1'(write_side), PAIR_LATE_NS[k]);
        end
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks, first: %s", failures, first_failure);
    end
    $finish;
  end

endmodule

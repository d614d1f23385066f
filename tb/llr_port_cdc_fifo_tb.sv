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

  initial begin
    forever begin
      #(write_period_ns / 2.0) write_clk = ~write_clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(read_period_ns / 2.0) read_clk = ~read_clk;
    end
  end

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
  int  stale_pops;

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
    end
    write_valid <= writing && write_rst_n && random(100) < write_percent;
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
        fail($sformatf("popped word %0d, %s", read_data, why));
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
    while ((write_busy || read_busy || flush != 0) && $realtime - start < 100.0) begin
      @(posedge write_clk);
    end
    if (write_busy || read_busy || flush != 0) begin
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
      fail($sformatf("%s: %0d words never popped", what, live.size()));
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

  initial begin
    repeat (6) @(posedge write_clk);
    write_rst_n = 1'b1;
    read_rst_n = 1'b1;
    wait_handover("power-up");
    for (int receive = 1; receive >= 0; receive--) begin
      for (int write_side = 1; write_side >= 0; write_side--) begin
        for (int skew = 0; skew < 3; skew++) begin
          run_setting(1'(receive), 1'(write_side), skew);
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

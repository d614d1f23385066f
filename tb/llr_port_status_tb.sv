module llr_port_status_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COUNTERS = 13;
  localparam int EVENTS = 24;
  localparam logic [5:0] DISCARD_STEP = 6'd37;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [9:0]  csr_addr = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        busy;
  logic [COUNTERS-1:0] count = '0;
  logic [5:0]  count_discarded;

  assign count_discarded = count[9] ? DISCARD_STEP : 6'd0;

  llr_port_status dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .busy              (busy),
    .link_state        (2'd2),
    .kept              (1'b1),
    .nak_outstanding   (1'b0),
    .replay_active     (1'b0),
    .tx_next           (12'd0),
    .expected          (12'd0),
    .table_count       (6'd0),
    .store_used        (10'd0),
    .count_tx_packet   (count[0]),
    .count_rx_packet   (count[1]),
    .count_replay      (count[2]),
    .count_nak_sent    (count[3]),
    .count_nak_received(count[4]),
    .count_crc_error   (count[5]),
    .count_duplicate   (count[6]),
    .count_rx_drop     (count[7]),
    .count_table_full  (count[8]),
    .count_discarded   (count_discarded),
    .count_ack_sent    (count[10]),
    .count_fc_sent     (count[11]),
    .count_timeout     (count[12]),
    .fccl_tx           ('0),
    .fctbs             ('0),
    .abr               ('0),
    .occupied          ('0)
  );

  always #0.5 clk = ~clk;

  int failures;
  string first_failure = "";

  function automatic void fail(string text);
    failures++;
    if (first_failure == "") begin
      first_failure = text;
    end
    $display("%0.1f ns CHECK FAILED: %s", $realtime, text);
  endfunction

  // one access over the CSR bus, answered exactly two cycles later
  task automatic csr_access(input bit write, input logic [9:0] address, output logic [31:0] rdata);
    @(negedge clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    @(negedge clk);
    csr_req = 1'b0;
    @(negedge clk);
    if (!csr_ack) begin
      fail($sformatf("no csr_ack two cycles after an access to word 0x%03h", address));
    end
    rdata = csr_rdata;
    @(negedge clk);
    if (csr_ack) begin
      fail($sformatf("csr_ack longer than one cycle for word 0x%03h", address));
    end
  endtask

  logic [31:0] preload [COUNTERS];
  logic [31:0] expected [COUNTERS];
  logic [31:0] rdata;
  logic [COUNTERS*32-1:0] preload_all;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // No run of the tile comes near 2^26 events, so every counter is set
    // just below bit 26 by a force on the counter register (llr_port_status
    // has no other way in). The force is released after one edge, and the
    // counter then counts on from the forced value.
    for (int i = 0; i < COUNTERS; i++) begin
      preload[i] = 32'h03FF_FFFF - 32'(i);
      preload_all[32 * i +: 32] = preload[i];
    end
    force dut.counter = preload_all;
    @(negedge clk);
    release dut.counter;

    // every counter steps across bit 26
    for (int k = 0; k < EVENTS; k++) begin
      count = '1;
      @(negedge clk);
    end
    count = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      expected[i] = preload[i] + 32'(EVENTS) * (i == 9 ? 32'(DISCARD_STEP) : 32'd1);
      if (!expected[i][26]) begin
        fail($sformatf("counter %0d expected at 0x%08h, which does not cross bit 26", i, expected[i]));
      end
    end

    for (int i = 0; i < COUNTERS; i++) begin
      csr_access(1'b0, 10'h004 + 10'(i), rdata);
      $display("counter at 0x%03h: 0x%08h after %0d events from 0x%08h", 4 * (4 + i), rdata, EVENTS, preload[i]);
      if (rdata !== expected[i]) begin
        fail($sformatf("counter at 0x%03h reads 0x%08h, expected 0x%08h", 4 * (4 + i), rdata, expected[i]));
      end
    end

    // a clearing write still clears a counter with bit 26 set
    csr_access(1'b1, 10'h00A, rdata);
    csr_access(1'b0, 10'h00A, rdata);
    if (rdata !== 32'h0) begin
      fail($sformatf("counter at 0x028 reads 0x%08h after a clearing write", rdata));
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks, first: %s", failures, first_failure);
    end
    $finish;
  end

endmodule

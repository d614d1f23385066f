`timescale 1ns/1ps

// per-port stimulus, idle, and the port's control outputs
`define PORT_PINS(n) \
  logic [255:0] xbar``n``_tx_data = '0; \
  logic         xbar``n``_tx_valid = 0; \
  logic         xbar``n``_tx_sop = 0; \
  logic         xbar``n``_tx_eop = 0; \
  logic [4:0]   xbar``n``_tx_bytes = '0; \
  logic [3:0]   xbar``n``_tx_vl = '0; \
  logic         xbar``n``_rx_ready = 0; \
  logic         xbar``n``_rx_free_valid = 0; \
  logic [2:0]   xbar``n``_rx_free_vl = '0; \
  logic [6:0]   xbar``n``_rx_free_count = '0; \
  logic [255:0] pcs``n``_rx_data = '0; \
  logic         pcs``n``_rx_valid = 0; \
  logic         pcs``n``_rx_sop = 0; \
  logic         pcs``n``_rx_eop = 0; \
  logic         pcs``n``_rx_link_up = 0; \
  logic         pcs``n``_tx_ready = 0; \
  wire          xbar``n``_tx_ready; \
  wire  [7:0]   xbar``n``_tx_credit; \
  wire  [255:0] xbar``n``_rx_data; \
  wire          xbar``n``_rx_valid; \
  wire          xbar``n``_rx_sop; \
  wire          xbar``n``_rx_eop; \
  wire  [4:0]   xbar``n``_rx_bytes; \
  wire  [3:0]   xbar``n``_rx_vl; \
  wire          xbar``n``_rx_error; \
  wire  [255:0] pcs``n``_tx_data; \
  wire          pcs``n``_tx_valid; \
  wire          pcs``n``_tx_sop; \
  wire          pcs``n``_tx_eop;

// scan chain pins, idle in the functional mode
`define SCAN_PINS(n) \
  logic         scan_in``n = 0; \
  wire          scan_out``n;

// The RTL and the synthesized netlists hold every scan output low; the
// chains are stitched to them only after placement, so a stitched netlist
// is not run here.
`define CHECK_SCAN(n) \
  expect_low($sformatf("scan_out%0d", n), scan_out``n);

`define CHECK_PORT(n) \
  expect_known($sformatf("xbar%0d_tx_ready", n), xbar``n``_tx_ready); \
  expect_known($sformatf("xbar%0d_tx_credit", n), xbar``n``_tx_credit); \
  expect_known($sformatf("xbar%0d_rx_valid", n), xbar``n``_rx_valid); \
  expect_known($sformatf("xbar%0d_rx_sop", n), xbar``n``_rx_sop); \
  expect_known($sformatf("xbar%0d_rx_eop", n), xbar``n``_rx_eop); \
  expect_known($sformatf("xbar%0d_rx_error", n), xbar``n``_rx_error); \
  expect_known($sformatf("pcs%0d_tx_valid", n), pcs``n``_tx_valid); \
  expect_known($sformatf("pcs%0d_tx_sop", n), pcs``n``_tx_sop); \
  expect_known($sformatf("pcs%0d_tx_eop", n), pcs``n``_tx_eop); \
  expect_known($sformatf("u_port%0d.port_idle", n), dut.u_port``n``.port_idle); \
  expect_known($sformatf("u_port%0d.fifo_busy", n), dut.u_port``n``.fifo_busy); \
  expect_known($sformatf("u_port%0d.csr_ack", n), dut.u_port``n``.csr_ack); \
  expect_known($sformatf("u_port%0d.store_req", n), dut.u_port``n``.store_req); \
  expect_known($sformatf("u_port%0d.store_we", n), dut.u_port``n``.store_we);

module llr_tile_reset_x_tb;

  localparam real CORE_HALF = 0.4705;
  localparam real PCS_HALF = 0.60235;
  localparam real CFG_HALF = 5.0;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic pcs_clk0 = 0;
  logic pcs_clk1 = 0;
  logic pcs_clk2 = 0;
  logic pcs_clk3 = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic pcs0_rst_n = 0;
  logic pcs1_rst_n = 0;
  logic pcs2_rst_n = 0;
  logic pcs3_rst_n = 0;
  logic scan_en = 0;

  `PORT_PINS(0)
  `PORT_PINS(1)
  `PORT_PINS(2)
  `PORT_PINS(3)

  `SCAN_PINS(0)
  `SCAN_PINS(1)
  `SCAN_PINS(2)
  `SCAN_PINS(3)
  `SCAN_PINS(4)
  `SCAN_PINS(5)
  `SCAN_PINS(6)
  `SCAN_PINS(7)
  `SCAN_PINS(8)
  `SCAN_PINS(9)
  `SCAN_PINS(10)
  `SCAN_PINS(11)
  `SCAN_PINS(12)
  `SCAN_PINS(13)
  `SCAN_PINS(14)
  `SCAN_PINS(15)
  `SCAN_PINS(16)
  `SCAN_PINS(17)
  `SCAN_PINS(18)
  `SCAN_PINS(19)
  `SCAN_PINS(20)
  `SCAN_PINS(21)
  `SCAN_PINS(22)
  `SCAN_PINS(23)
  `SCAN_PINS(24)
  `SCAN_PINS(25)
  `SCAN_PINS(26)
  `SCAN_PINS(27)
  `SCAN_PINS(28)
  `SCAN_PINS(29)
  `SCAN_PINS(30)
  `SCAN_PINS(31)
  `SCAN_PINS(32)
  `SCAN_PINS(33)
  `SCAN_PINS(34)
  `SCAN_PINS(35)
  `SCAN_PINS(36)
  `SCAN_PINS(37)
  `SCAN_PINS(38)
  `SCAN_PINS(39)
  `SCAN_PINS(40)
  `SCAN_PINS(41)
  `SCAN_PINS(42)
  `SCAN_PINS(43)

  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_error;

  llr_tile dut (.*);

  // The PCS clocks start a quarter period apart, so that the four ports do
  // not move in step.
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(CFG_HALF) cfg_clk = ~cfg_clk;
  initial begin
    fork
      forever #(PCS_HALF) pcs_clk0 = ~pcs_clk0;
      #0.3 forever #(PCS_HALF) pcs_clk1 = ~pcs_clk1;
      #0.6 forever #(PCS_HALF) pcs_clk2 = ~pcs_clk2;
      #0.9 forever #(PCS_HALF) pcs_clk3 = ~pcs_clk3;
    join
  end

  int misses = 0;
  int samples = 0;
  string phase = "in reset";

  task automatic expect_known(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      misses++;
      if (misses <= 25) begin
        $display("X   %s %b %s, at %.3f ns", name, value, phase, $realtime);
      end
    end
  endtask

  task automatic expect_low(string name, logic value);
    if (value !== 1'b0) begin
      misses++;
      if (misses <= 25) begin
        $display("NOT LOW   %s %b %s, at %.3f ns", name, value, phase, $realtime);
      end
    end
  endtask

  task automatic check_outputs();
    samples++;
    `CHECK_PORT(0)
    `CHECK_PORT(1)
    `CHECK_PORT(2)
    `CHECK_PORT(3)
    expect_known("reg_ack", reg_ack);
    expect_known("reg_error", reg_error);
    `CHECK_SCAN(0)
    `CHECK_SCAN(1)
    `CHECK_SCAN(2)
    `CHECK_SCAN(3)
    `CHECK_SCAN(4)
    `CHECK_SCAN(5)
    `CHECK_SCAN(6)
    `CHECK_SCAN(7)
    `CHECK_SCAN(8)
    `CHECK_SCAN(9)
    `CHECK_SCAN(10)
    `CHECK_SCAN(11)
    `CHECK_SCAN(12)
    `CHECK_SCAN(13)
    `CHECK_SCAN(14)
    `CHECK_SCAN(15)
    `CHECK_SCAN(16)
    `CHECK_SCAN(17)
    `CHECK_SCAN(18)
    `CHECK_SCAN(19)
    `CHECK_SCAN(20)
    `CHECK_SCAN(21)
    `CHECK_SCAN(22)
    `CHECK_SCAN(23)
    `CHECK_SCAN(24)
    `CHECK_SCAN(25)
    `CHECK_SCAN(26)
    `CHECK_SCAN(27)
    `CHECK_SCAN(28)
    `CHECK_SCAN(29)
    `CHECK_SCAN(30)
    `CHECK_SCAN(31)
    `CHECK_SCAN(32)
    `CHECK_SCAN(33)
    `CHECK_SCAN(34)
    `CHECK_SCAN(35)
    `CHECK_SCAN(36)
    `CHECK_SCAN(37)
    `CHECK_SCAN(38)
    `CHECK_SCAN(39)
    `CHECK_SCAN(40)
    `CHECK_SCAN(41)
    `CHECK_SCAN(42)
    `CHECK_SCAN(43)
  endtask

  // Every reset pin is low from time 0 with its clock running, far longer
  // than 4 cycles of its own clock, and is released at its own time drawn
  // from the seed.
  real release_at [6];

  initial begin
    foreach (release_at[k]) begin
      release_at[k] = 120.0 + ($urandom % 4000) / 100.0;
    end
    fork
      #(release_at[0]) core_rst_n = 1;
      #(release_at[1]) cfg_rst_n = 1;
      #(release_at[2]) pcs0_rst_n = 1;
      #(release_at[3]) pcs1_rst_n = 1;
      #(release_at[4]) pcs2_rst_n = 1;
      #(release_at[5]) pcs3_rst_n = 1;
    join_none

    // Late in reset, once the synchronizers have passed every reset on.
    #50;
    repeat (6) begin
      @(negedge cfg_clk);
      check_outputs();
    end

    // After the last release, for 400 core cycles, which covers the
    // synchronizers, the gates' 8 forced cycles and the FIFO hand-over.
    wait (core_rst_n && cfg_rst_n && pcs0_rst_n && pcs1_rst_n && pcs2_rst_n && pcs3_rst_n);
    phase = "after release";
    #30;
    repeat (400) begin
      @(negedge core_clk);
      check_outputs();
    end

    $display("reset releases at %0.2f ns (core), %0.2f (cfg), %0.2f %0.2f %0.2f %0.2f (pcs0 to pcs3)",
             release_at[0], release_at[1], release_at[2], release_at[3], release_at[4], release_at[5]);
    $display("%0d samples of 58 control outputs and 44 scan outputs, %0d misses", samples, misses);
    if (misses) begin
      $display("FAIL: control outputs unknown or scan outputs not low around reset");
      $error("%0d misses", misses);
    end else begin
      $display("PASS: every control output known and every scan output low in reset and after the release");
    end
    $finish;
  end

endmodule

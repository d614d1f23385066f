module llr_tile_tb;

  import llr_ref::*;
  import llr_bench::*;

  // clocks and resets
  logic       core_clk = 1'b0;
  logic       cfg_clk = 1'b0;
  logic [3:0] pcs_clk = 4'b0;
  logic       core_rst_n = 1'b0;
  logic       cfg_rst_n = 1'b0;
  logic [3:0] pcs_rst_n = 4'b0;
  logic       scan_en = 1'b0;
  logic [3:0] link_up = 4'b0;
  logic [3:0] link_cut = 4'b0;
  logic [3:0] pcs_link_up;
  real        core_period_ns = 0.941;

  // switch-core side
  logic [255:0] xbar_tx_data [4];
  logic         xbar_tx_valid [4];
  logic         xbar_tx_ready [4];
  logic         xbar_tx_sop [4];
  logic         xbar_tx_eop [4];
  logic [4:0]   xbar_tx_bytes [4];
  logic [3:0]   xbar_tx_vl [4];
  logic [7:0]   xbar_tx_credit [4];
  logic [255:0] xbar_rx_data [4];
  logic         xbar_rx_valid [4];
  logic         xbar_rx_ready [4];
  logic         xbar_rx_sop [4];
  logic         xbar_rx_eop [4];
  logic [4:0]   xbar_rx_bytes [4];
  logic [3:0]   xbar_rx_vl [4];
  logic         xbar_rx_error [4];
  logic         xbar_rx_free_valid [4];
  logic [2:0]   xbar_rx_free_vl [4];
  logic [6:0]   xbar_rx_free_count [4];

  // pcs side
  logic [255:0] pcs_rx_data [4];
  logic         pcs_rx_valid [4];
  logic         pcs_rx_sop [4];
  logic         pcs_rx_eop [4];
  logic [255:0] pcs_tx_data [4];
  logic         pcs_tx_valid [4];
  logic         pcs_tx_sop [4];
  logic         pcs_tx_eop [4];
  logic         pcs_tx_ready [4];

  // register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // A cut drops the tile's receive link alone, while the far end keeps its own.
  assign pcs_link_up = link_up & ~link_cut;

  llr_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .pcs_clk0(pcs_clk[0]),
    .pcs0_rst_n(pcs_rst_n[0]),
    .pcs_clk1(pcs_clk[1]),
    .pcs1_rst_n(pcs_rst_n[1]),
    .pcs_clk2(pcs_clk[2]),
    .pcs2_rst_n(pcs_rst_n[2]),
    .pcs_clk3(pcs_clk[3]),
    .pcs3_rst_n(pcs_rst_n[3]),
    .scan_en(scan_en),
    .scan_in0(1'b0),
    .scan_in1(1'b0),
    .scan_in2(1'b0),
    .scan_in3(1'b0),
    .scan_in4(1'b0),
    .scan_in5(1'b0),
    .scan_in6(1'b0),
    .scan_in7(1'b0),
    .scan_in8(1'b0),
    .scan_in9(1'b0),
    .scan_in10(1'b0),
    .scan_in11(1'b0),
    .scan_in12(1'b0),
    .scan_in13(1'b0),
    .scan_in14(1'b0),
    .scan_in15(1'b0),
    .scan_in16(1'b0),
    .scan_in17(1'b0),
    .scan_in18(1'b0),
    .scan_in19(1'b0),
    .scan_in20(1'b0),
    .scan_in21(1'b0),
    .scan_in22(1'b0),
    .scan_in23(1'b0),
    .scan_in24(1'b0),
    .scan_in25(1'b0),
    .scan_in26(1'b0),
    .scan_in27(1'b0),
    .scan_in28(1'b0),
    .scan_in29(1'b0),
    .scan_in30(1'b0),
    .scan_in31(1'b0),
    .scan_in32(1'b0),
    .scan_in33(1'b0),
    .scan_in34(1'b0),
    .scan_in35(1'b0),
    .scan_in36(1'b0),
    .scan_in37(1'b0),
    .scan_in38(1'b0),
    .scan_in39(1'b0),
    .scan_in40(1'b0),
    .scan_in41(1'b0),
    .scan_in42(1'b0),
    .scan_in43(1'b0),
    .xbar0_tx_data(xbar_tx_data[0]),
    .xbar0_tx_valid(xbar_tx_valid[0]),
    .xbar0_tx_ready(xbar_tx_ready[0]),
    .xbar0_tx_sop(xbar_tx_sop[0]),
    .xbar0_tx_eop(xbar_tx_eop[0]),
    .xbar0_tx_bytes(xbar_tx_bytes[0]),
    .xbar0_tx_vl(xbar_tx_vl[0]),
    .xbar0_tx_credit(xbar_tx_credit[0]),
    .xbar0_rx_data(xbar_rx_data[0]),
    .xbar0_rx_valid(xbar_rx_valid[0]),
    .xbar0_rx_ready(xbar_rx_ready[0]),
    .xbar0_rx_sop(xbar_rx_sop[0]),
    .xbar0_rx_eop(xbar_rx_eop[0]),
    .xbar0_rx_bytes(xbar_rx_bytes[0]),
    .xbar0_rx_vl(xbar_rx_vl[0]),
    .xbar0_rx_error(xbar_rx_error[0]),
    .xbar0_rx_free_valid(xbar_rx_free_valid[0]),
    .xbar0_rx_free_vl(xbar_rx_free_vl[0]),
    .xbar0_rx_free_count(xbar_rx_free_count[0]),
    .xbar1_tx_data(xbar_tx_data[1]),
    .xbar1_tx_valid(xbar_tx_valid[1]),
    .xbar1_tx_ready(xbar_tx_ready[1]),
    .xbar1_tx_sop(xbar_tx_sop[1]),
    .xbar1_tx_eop(xbar_tx_eop[1]),
    .xbar1_tx_bytes(xbar_tx_bytes[1]),
    .xbar1_tx_vl(xbar_tx_vl[1]),
    .xbar1_tx_credit(xbar_tx_credit[1]),
    .xbar1_rx_data(xbar_rx_data[1]),
    .xbar1_rx_valid(xbar_rx_valid[1]),
    .xbar1_rx_ready(xbar_rx_ready[1]),
    .xbar1_rx_sop(xbar_rx_sop[1]),
    .xbar1_rx_eop(xbar_rx_eop[1]),
    .xbar1_rx_bytes(xbar_rx_bytes[1]),
    .xbar1_rx_vl(xbar_rx_vl[1]),
    .xbar1_rx_error(xbar_rx_error[1]),
    .xbar1_rx_free_valid(xbar_rx_free_valid[1]),
    .xbar1_rx_free_vl(xbar_rx_free_vl[1]),
    .xbar1_rx_free_count(xbar_rx_free_count[1]),
    .xbar2_tx_data(xbar_tx_data[2]),
    .xbar2_tx_valid(xbar_tx_valid[2]),
    .xbar2_tx_ready(xbar_tx_ready[2]),
    .xbar2_tx_sop(xbar_tx_sop[2]),
    .xbar2_tx_eop(xbar_tx_eop[2]),
    .xbar2_tx_bytes(xbar_tx_bytes[2]),
    .xbar2_tx_vl(xbar_tx_vl[2]),
    .xbar2_tx_credit(xbar_tx_credit[2]),
    .xbar2_rx_data(xbar_rx_data[2]),
    .xbar2_rx_valid(xbar_rx_valid[2]),
    .xbar2_rx_ready(xbar_rx_ready[2]),
    .xbar2_rx_sop(xbar_rx_sop[2]),
    .xbar2_rx_eop(xbar_rx_eop[2]),
    .xbar2_rx_bytes(xbar_rx_bytes[2]),
    .xbar2_rx_vl(xbar_rx_vl[2]),
    .xbar2_rx_error(xbar_rx_error[2]),
    .xbar2_rx_free_valid(xbar_rx_free_valid[2]),
    .xbar2_rx_free_vl(xbar_rx_free_vl[2]),
    .xbar2_rx_free_count(xbar_rx_free_count[2]),
    .xbar3_tx_data(xbar_tx_data[3]),
    .xbar3_tx_valid(xbar_tx_valid[3]),
    .xbar3_tx_ready(xbar_tx_ready[3]),
    .xbar3_tx_sop(xbar_tx_sop[3]),
    .xbar3_tx_eop(xbar_tx_eop[3]),
    .xbar3_tx_bytes(xbar_tx_bytes[3]),
    .xbar3_tx_vl(xbar_tx_vl[3]),
    .xbar3_tx_credit(xbar_tx_credit[3]),
    .xbar3_rx_data(xbar_rx_data[3]),
    .xbar3_rx_valid(xbar_rx_valid[3]),
    .xbar3_rx_ready(xbar_rx_ready[3]),
    .xbar3_rx_sop(xbar_rx_sop[3]),
    .xbar3_rx_eop(xbar_rx_eop[3]),
    .xbar3_rx_bytes(xbar_rx_bytes[3]),
    .xbar3_rx_vl(xbar_rx_vl[3]),
    .xbar3_rx_error(xbar_rx_error[3]),
    .xbar3_rx_free_valid(xbar_rx_free_valid[3]),
    .xbar3_rx_free_vl(xbar_rx_free_vl[3]),
    .xbar3_rx_free_count(xbar_rx_free_count[3]),
    .pcs0_rx_data(pcs_rx_data[0]),
    .pcs0_rx_valid(pcs_rx_valid[0]),
    .pcs0_rx_sop(pcs_rx_sop[0]),
    .pcs0_rx_eop(pcs_rx_eop[0]),
    .pcs0_rx_link_up(pcs_link_up[0]),
    .pcs0_tx_data(pcs_tx_data[0]),
    .pcs0_tx_valid(pcs_tx_valid[0]),
    .pcs0_tx_sop(pcs_tx_sop[0]),
    .pcs0_tx_eop(pcs_tx_eop[0]),
    .pcs0_tx_ready(pcs_tx_ready[0]),
    .pcs1_rx_data(pcs_rx_data[1]),
    .pcs1_rx_valid(pcs_rx_valid[1]),
    .pcs1_rx_sop(pcs_rx_sop[1]),
    .pcs1_rx_eop(pcs_rx_eop[1]),
    .pcs1_rx_link_up(pcs_link_up[1]),
    .pcs1_tx_data(pcs_tx_data[1]),
    .pcs1_tx_valid(pcs_tx_valid[1]),
    .pcs1_tx_sop(pcs_tx_sop[1]),
    .pcs1_tx_eop(pcs_tx_eop[1]),
    .pcs1_tx_ready(pcs_tx_ready[1]),
    .pcs2_rx_data(pcs_rx_data[2]),
    .pcs2_rx_valid(pcs_rx_valid[2]),
    .pcs2_rx_sop(pcs_rx_sop[2]),
    .pcs2_rx_eop(pcs_rx_eop[2]),
    .pcs2_rx_link_up(pcs_link_up[2]),
    .pcs2_tx_data(pcs_tx_data[2]),
    .pcs2_tx_valid(pcs_tx_valid[2]),
    .pcs2_tx_sop(pcs_tx_sop[2]),
    .pcs2_tx_eop(pcs_tx_eop[2]),
    .pcs2_tx_ready(pcs_tx_ready[2]),
    .pcs3_rx_data(pcs_rx_data[3]),
    .pcs3_rx_valid(pcs_rx_valid[3]),
    .pcs3_rx_sop(pcs_rx_sop[3]),
    .pcs3_rx_eop(pcs_rx_eop[3]),
    .pcs3_rx_link_up(pcs_link_up[3]),
    .pcs3_tx_data(pcs_tx_data[3]),
    .pcs3_tx_valid(pcs_tx_valid[3]),
    .pcs3_tx_sop(pcs_tx_sop[3]),
    .pcs3_tx_eop(pcs_tx_eop[3]),
    .pcs3_tx_ready(pcs_tx_ready[3]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  // INIT order after pcs resets and link cuts, each armed by its own test
  bit init_order_watch;
  bit cut_order_watch;
  int early_init_acks[4];

  // switch core and far end of each port
  for (genvar p = 0; p < 4; p++) begin : port
    llr_xbar_source #(.PORT(p)) u_source (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .tx_data    (xbar_tx_data[p]),
      .tx_valid   (xbar_tx_valid[p]),
      .tx_ready   (xbar_tx_ready[p]),
      .tx_sop     (xbar_tx_sop[p]),
      .tx_eop     (xbar_tx_eop[p]),
      .tx_bytes   (xbar_tx_bytes[p]),
      .tx_vl      (xbar_tx_vl[p]),
      .tx_credit  (xbar_tx_credit[p])
    );

    llr_xbar_sink #(.PORT(p)) u_sink (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .rx_data    (xbar_rx_data[p]),
      .rx_valid   (xbar_rx_valid[p]),
      .rx_ready   (xbar_rx_ready[p]),
      .rx_sop     (xbar_rx_sop[p]),
      .rx_eop     (xbar_rx_eop[p]),
      .rx_bytes   (xbar_rx_bytes[p]),
      .rx_vl      (xbar_rx_vl[p]),
      .rx_error   (xbar_rx_error[p]),
      .free_valid (xbar_rx_free_valid[p]),
      .free_vl    (xbar_rx_free_vl[p]),
      .free_count (xbar_rx_free_count[p])
    );

    // The line takes no word while the pcs reset pin is low. Until the reset
    // has reached the port register, the word there is left from power-up.
    llr_link_partner #(.PORT(p)) u_partner (
      .pcs_clk  (pcs_clk[p]),
      .link_up  (link_up[p]),
      .tx_data  (pcs_tx_data[p]),
      .tx_valid (pcs_tx_valid[p] & pcs_rst_n[p]),
      .tx_sop   (pcs_tx_sop[p]),
      .tx_eop   (pcs_tx_eop[p]),
      .tx_ready (pcs_tx_ready[p]),
      .rx_data  (pcs_rx_data[p]),
      .rx_valid (pcs_rx_valid[p]),
      .rx_sop   (pcs_rx_sop[p]),
      .rx_eop   (pcs_rx_eop[p])
    );

    // no pcs transmit while the pcs side is in reset
    int pcs_reset_cycles;
    always @(posedge pcs_clk[p]) begin
      if (!pcs_rst_n[p]) begin
        pcs_reset_cycles++;
        if (pcs_reset_cycles > RESET_SETTLE_CYCLES && pcs_tx_valid[p]) begin
          fail($sformatf("port %0d pcs_tx_valid high %0d cycles into a pcs reset", p, pcs_reset_cycles));
        end
      end else begin
        pcs_reset_cycles = 0;
      end
    end

    // After a pcs reset or a rise of the receive link the port may complete
    // its episode only on an INIT_ACK sampled at pcs_rx at a later edge than
    // the one at which its INIT left pcs_tx. The FC word that follows every
    // completion, and any sop taken at xbar_tx, show that it has completed.
    longint order_edge;
    longint order_init_edge;
    bit     order_armed;
    bit     order_answered;
    bit     order_link;
    string  order_cause;
    real    order_init_ns;
    real    order_early_ns;
    always @(posedge pcs_clk[p]) begin
      int kind;
      order_edge++;
      if (!pcs_rst_n[p] || (cut_order_watch && pcs_link_up[p] && !order_link)) begin
        order_armed = pcs_rst_n[p] ? cut_order_watch : init_order_watch;
        order_cause = pcs_rst_n[p] ? "a rise of the receive link" : "a pcs reset";
        order_init_edge = -1;
        order_answered = 1'b0;
        order_early_ns = -1.0;
      end else if (order_armed) begin
        if (pcs_rx_valid[p] && pcs_rx_sop[p] && word_type(pcs_rx_data[p]) == TYPE_INIT_ACK) begin
          if (order_init_edge < 0) begin
            order_early_ns = $realtime;
            early_init_acks[p]++;
          end else begin
            order_answered = 1'b1;
          end
        end
        if (pcs_tx_valid[p] && pcs_tx_ready[p] && pcs_tx_sop[p]) begin
          kind = word_type(pcs_tx_data[p]);
          if (kind == TYPE_INIT && order_init_edge < 0) begin
            order_init_edge = order_edge;
            order_init_ns = $realtime;
          end else if ((kind == TYPE_FC || kind == TYPE_DATA) && !order_answered) begin
            fail($sformatf("port %0d sent a word of type %0d after %s with no INIT_ACK received after its INIT (%s, INIT_ACK before it at %0.1f ns)",
                           p, kind, order_cause, order_init_edge < 0 ? "no INIT yet" : $sformatf("INIT at %0.1f ns", order_init_ns),
                           order_early_ns));
            order_answered = 1'b1;
          end
        end
      end
      order_link = pcs_link_up[p];
    end

    always @(posedge core_clk) begin
      if (order_armed && pcs_rst_n[p] && !order_answered && xbar_tx_valid[p] && xbar_tx_ready[p] && xbar_tx_sop[p]) begin
        fail($sformatf("port %0d took a sop at xbar_tx after %s with no INIT_ACK received after its INIT (%s, INIT_ACK before it at %0.1f ns)",
                       p, order_cause, order_init_edge < 0 ? "no INIT yet" : $sformatf("INIT at %0.1f ns", order_init_ns),
                       order_early_ns));
        order_answered = 1'b1;
      end
    end
  end

  // clocks
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = core_period_ns / 2.0;
    forever begin
      #(high_ns) core_clk = 1'b1;
      #(core_period_ns - high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #5.0 cfg_clk = ~cfg_clk;
    end
  end

  // 830.08 MHz, a different phase on each port
  for (genvar p = 0; p < 4; p++) begin : pcs_clock
    initial begin
      #(0.13 + 0.29 * p);
      forever begin
        #0.602 pcs_clk[p] = 1'b1;
        #(PCS_PERIOD_NS - 0.602) pcs_clk[p] = 1'b0;
      end
    end
  end

  // core cycles since the core reset ended, the slot phase reference
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_cycles <= 0;
      for (int p = 0; p < 4; p++) begin
        holdoff_armed[p] = 1'b1;
        holdoff_watch[p] = 1'b0;
      end
    end else begin
      core_cycles <= core_cycles + 1;
    end
  end

  // last two rising core_clk edges
  real core_rise_ns;
  real core_rise_period_ns;
  always @(posedge core_clk) begin
    core_rise_period_ns = $realtime - core_rise_ns;
    core_rise_ns = $realtime;
  end

  // last rising pcs_clk0 edge, the phase reference of the reset pairs
  real pcs0_rise_ns;
  always @(posedge pcs_clk[0]) begin
    pcs0_rise_ns = $realtime;
  end

  // register port must stay quiet while either side is in reset
  int cfg_reset_cycles;
  int core_reset_cfg_cycles;
  always @(posedge cfg_clk) begin
    cfg_reset_cycles = cfg_rst_n ? 0 : cfg_reset_cycles + 1;
    core_reset_cfg_cycles = core_rst_n ? 0 : core_reset_cfg_cycles + 1;
    if ((cfg_reset_cycles > RESET_SETTLE_CYCLES || core_reset_cfg_cycles > RESET_SETTLE_CYCLES) && reg_ack) begin
      fail($sformatf("reg_ack high %0d cfg_clk cycles into a register port reset, %0d into a core reset", cfg_reset_cycles, core_reset_cfg_cycles));
    end
  end

  // watchdog
  real watchdog_ns = 60000.0;
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog expired at %0.0f ns", $realtime));
        finish_run();
      end
    end
  end

  // register port driver

  localparam logic [15:0] ID          = 16'h0000;
  localparam logic [15:0] STORE_CTRL  = 16'h0004;
  localparam logic [15:0] GATE_STATUS = 16'h0008;

  localparam logic [9:0] LINK         = 10'h000;
  localparam logic [9:0] SEQ          = 10'h004;
  localparam logic [9:0] TABLE        = 10'h008;
  localparam logic [9:0] TX_PACKETS   = 10'h010;
  localparam logic [9:0] RX_PACKETS   = 10'h014;
  localparam logic [9:0] REPLAYS      = 10'h018;
  localparam logic [9:0] NAK_SENT     = 10'h01C;
  localparam logic [9:0] NAK_RECEIVED = 10'h020;
  localparam logic [9:0] CRC_ERRORS   = 10'h024;
  localparam logic [9:0] DUPLICATES   = 10'h028;
  localparam logic [9:0] RX_DROPS     = 10'h02C;
  localparam logic [9:0] TABLE_FULL   = 10'h030;
  localparam logic [9:0] DISCARDED    = 10'h034;
  localparam logic [9:0] ACK_SENT     = 10'h038;
  localparam logic [9:0] FC_SENT      = 10'h03C;
  localparam logic [9:0] TIMEOUTS     = 10'h040;
  localparam logic [9:0] TX_CREDIT    = 10'h080;
  localparam logic [9:0] RX_CREDIT    = 10'h0A0;

  function automatic logic [15:0] port_ctrl(int p);
    return 16'h0100 + 16'(p) * 16'h0040;
  endfunction

  function automatic logic [15:0] port_status(int p, logic [9:0] offset);
    return 16'h1000 + 16'(p) * 16'h1000 + 16'(offset);
  endfunction

  int reg_accesses;
  real reg_ack_ns;

  // Starts at a falling cfg_clk edge, unless the caller is already on one.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, input bit aligned = 1'b0);
    int waited;
    if (!aligned) begin
      @(negedge cfg_clk);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!reg_ack && waited < 1000);
    reg_ack_ns = $realtime;
    if (!reg_ack) begin
      fail($sformatf("register access to 0x%04h never acknowledged", address));
      reg_req = 1'b0;
      rdata = '0;
      error = 1'b1;
      return;
    end
    rdata = reg_rdata;
    error = reg_error;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack && waited < 1000);
    if (reg_ack) begin
      fail($sformatf("reg_ack for 0x%04h never fell", address));
    end
    reg_accesses++;
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] rdata);
    bit error;
    reg_access(1'b0, address, '0, rdata, error);
    if (error) begin
      fail($sformatf("read of 0x%04h returned reg_error", address));
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    reg_access(1'b1, address, data, rdata, error);
    if (error) begin
      fail($sformatf("write of 0x%04h returned reg_error", address));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] rdata;
    register_read(address, rdata);
    if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, rdata, value, mask));
    end
  endtask

  // Any access must complete, either with data or with reg_error and zero data.
  task automatic probe_read(input logic [15:0] address, output bit error, input bit aligned = 1'b0);
    logic [31:0] rdata;
    reg_access(1'b0, address, '0, rdata, error, aligned);
    if (error && rdata !== 32'h0) begin
      fail($sformatf("0x%04h completed with reg_error and data 0x%08h", address, rdata));
    end
  endtask

  // bring-up helpers

  task automatic set_timers(int p, int replay_timeout, int nak_timeout);
    register_write(port_ctrl(p) + 16'h0008, {4'h0, 12'(nak_timeout), 4'h0, 12'(replay_timeout)});
  endtask

  task automatic set_periods(int p, int fc_period, int ack_interval);
    register_write(port_ctrl(p) + 16'h000C, {8'h00, 8'(ack_interval), 4'h0, 12'(fc_period)});
  endtask

  task automatic set_vl_sizes(int p, int size);
    for (int k = 0; k < 4; k++) begin
      register_write(port_ctrl(p) + 16'h0010 + 16'(4 * k), {4'h0, 12'(size), 4'h0, 12'(size)});
      vl_size[p][2 * k] = size;
      vl_size[p][2 * k + 1] = size;
    end
  endtask

  task automatic enable_port(int p, bit enable);
    register_write(port_ctrl(p), {31'h0, enable});
    if (enable && holdoff_armed[p]) begin
      holdoff_armed[p] = 1'b0;
      holdoff_watch[p] = 1'b1;
      holdoff_enabled_ns[p] = $realtime;
    end
  endtask

  task automatic wait_active(int p, real timeout_ns, output real took_ns);
    logic [31:0] rdata;
    bit error;
    real start = $realtime;
    took_ns = -1.0;
    while ($realtime - start < timeout_ns) begin
      reg_access(1'b0, port_status(p, LINK), '0, rdata, error);
      if (!error && rdata[1:0] == 2'd2) begin
        took_ns = $realtime - start;
        return;
      end
      #100.0;
    end
    fail($sformatf("port %0d not ACTIVE within %0.0f ns", p, timeout_ns));
  endtask

  task automatic wait_all_active(real timeout_ns);
    real took;
    for (int p = 0; p < 4; p++) begin
      wait_active(p, timeout_ns, took);
    end
  endtask

  task automatic wait_gate(int p, bit open, real timeout_ns);
    logic [31:0] rdata;
    real start = $realtime;
    while ($realtime - start < timeout_ns) begin
      register_read(GATE_STATUS, rdata);
      if (rdata[p] == open && (open || rdata[16 + p])) begin
        return;
      end
    end
    fail($sformatf("port %0d gate did not %s within %0.0f ns (GATE_STATUS 0x%05h)", p, open ? "open" : "close",
                   timeout_ns, rdata));
  endtask

  task automatic start_traffic(int p, int length);
    source_length[p] = length;
    source_enable[p] = 1'b1;
    partner[p].packet_length = length;
    partner[p].send_data = 1'b1;
  endtask

  task automatic stop_traffic(int p);
    source_enable[p] = 1'b0;
    partner[p].send_data = 1'b0;
  endtask

  task automatic release_resets();
    #40.0;
    pcs_rst_n = 4'hF;
    #30.0;
    core_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // All traffic taken in must come out at the far side. Waits for both
  // directions to empty, then checks that nothing is left behind.
  function automatic bit port_quiet(int p);
    if (source_busy[p]) begin
      return 1'b0;
    end
    foreach (core_sent[p][i]) begin
      if (core_sent[p][i].id >= core_loss_below[p]) begin
        return 1'b0;
      end
    end
    foreach (partner[p].sent_new[i]) begin
      if (!is_discarded(p, partner[p].sent_new[i].id)) begin
        return 1'b0;
      end
    end
    return partner[p].unacked.size() == 0;
  endfunction

  function automatic bit is_discarded(int p, int id);
    foreach (partner[p].discarded_ids[i]) begin
      if (partner[p].discarded_ids[i] == id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic drain_and_check(int mask, real timeout_ns);
    real start = $realtime;
    bit quiet;
    logic [31:0] rdata;
    for (int p = 0; p < 4; p++) begin
      stop_traffic(p);
    end
    do begin
      #200.0;
      quiet = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (mask[p] && !port_quiet(p)) begin
          quiet = 1'b0;
        end
      end
    end while (!quiet && $realtime - start < timeout_ns);
    for (int p = 0; p < 4; p++) begin
      if (mask[p] && !port_quiet(p)) begin
        fail($sformatf("port %0d still holds traffic after %0.0f ns: %0d tx packets undelivered, %0d rx packets undelivered, %0d unacked at the far end",
                       p, timeout_ns, core_sent[p].size(), partner[p].sent_new.size(), partner[p].unacked.size()));
      end
    end
    #400.0;
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        expect_read(port_status(p, TABLE), 32'h03FF_003F, 32'h0);
      end
    end
  endtask

  task automatic report_ports();
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: tx %0d packets checked at the far end, rx %0d good and %0d error-marked at the switch core, far end: %0d crc errors, %0d duplicates, %0d naks sent, %0d replays, %0d timeouts",
               p, tx_checked[p], sink_good[p], sink_error_packets[p], partner[p].crc_errors,
               partner[p].duplicates, partner[p].naks_sent, partner[p].replays, partner[p].timeouts);
    end
  endtask

  // status of every port, printed when a run fails
  task automatic report_status();
    logic [9:0] offsets[10] = '{LINK, SEQ, TABLE, CRC_ERRORS, DUPLICATES, RX_DROPS, NAK_RECEIVED, NAK_SENT,
                                REPLAYS, TIMEOUTS};
    string names[10] = '{"LINK", "SEQ", "TABLE", "CRC_ERRORS", "DUPLICATES", "RX_DROPS", "NAK_RECEIVED",
                         "NAK_SENT", "REPLAYS", "TIMEOUTS"};
    logic [31:0] rdata;
    bit error;
    string line;
    for (int p = 0; p < 4; p++) begin
      line = $sformatf("port %0d status:", p);
      for (int k = 0; k < 10; k++) begin
        reg_access(1'b0, port_status(p, offsets[k]), '0, rdata, error);
        line = {line, $sformatf(" %s=%0s", names[k], error ? "error" : $sformatf("0x%0h", rdata))};
      end
      $display("%s", line);
    end
  endtask

  task automatic finish_run();
    for (int p = 0; p < 4; p++) begin
      if (partner[p].failure != "") begin
        fail($sformatf("port %0d far end: %s", p, partner[p].failure));
      end
    end
    report_ports();
    if (failures != 0 && core_rst_n && cfg_rst_n && $realtime < watchdog_ns) begin
      report_status();
    end
    $display("register accesses: %0d, core cycles: %0d", reg_accesses, core_cycles);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks, first: %s", failures, first_failure);
    end
    $finish;
  endtask

  // common start: every port enabled with its link up
  task automatic start_all(int length);
    link_up = 4'hF;
    release_resets();
    for (int p = 0; p < 4; p++) begin
      start_traffic(p, length);
      enable_port(p, 1'b1);
    end
  endtask

  // sustained workload

  task automatic test_workload();
    real t0;
    real t1;
    int words_tx0[4];
    int words_rx0[4];
    int data0[4];
    int ack0[4];
    int fc0[4];
    real gbps;
    real lowest = 1.0e9;
    logic [31:0] rdata;

    for (int p = 0; p < 4; p++) begin
      source_vl15[p] = 1'b1;
      partner[p].use_vl15 = 1'b1;
    end
    start_all(8);
    wait_all_active(3000.0);
    #2000.0;

    // stalls are counted in the steady state only
    for (int p = 0; p < 4; p++) begin
      register_read(port_status(p, TABLE_FULL), rdata);
      $display("port %0d TABLE_FULL %0d during bring-up and warm-up", p, rdata);
      register_write(port_status(p, TABLE_FULL), 32'h0);
    end
    t0 = $realtime;
    for (int p = 0; p < 4; p++) begin
      words_tx0[p] = tx_checked_words[p];
      words_rx0[p] = sink_good_words[p];
      data0[p] = tx_data_words[p];
      ack0[p] = tx_ack_words[p];
      fc0[p] = tx_fc_words[p];
      round_trip_min_ns[p] = 0.0;
      round_trip_max_ns[p] = 0.0;
    end
    #8000.0;
    t1 = $realtime;

    for (int p = 0; p < 4; p++) begin
      gbps = real'(tx_checked_words[p] - words_tx0[p]) * 256.0 / (t1 - t0);
      $display("port %0d tile to far end %0.1f Gb/s", p, gbps);
      if (gbps < lowest) lowest = gbps;
      gbps = real'(sink_good_words[p] - words_rx0[p]) * 256.0 / (t1 - t0);
      $display("port %0d far end to switch core %0.1f Gb/s", p, gbps);
      if (gbps < lowest) lowest = gbps;
      $display("FIGURE port%0d_data_words %0d", p, tx_data_words[p] - data0[p]);
      $display("FIGURE port%0d_ack_words %0d", p, tx_ack_words[p] - ack0[p]);
      $display("FIGURE port%0d_fc_words %0d", p, tx_fc_words[p] - fc0[p]);
      $display("port %0d acknowledge round trip %0.1f to %0.1f ns", p, round_trip_min_ns[p], round_trip_max_ns[p]);
    end
    $display("FIGURE port_gbps %0.1f", lowest);
    if (lowest < 190.0) begin
      fail($sformatf("lowest port rate %0.1f Gb/s, goal 190", lowest));
    end

    for (int p = 0; p < 4; p++) begin
      register_read(port_status(p, TABLE_FULL), rdata);
      $display("port %0d TABLE_FULL %0d over the %0.0f ns window", p, rdata, t1 - t0);
      if (rdata != 0) begin
        fail($sformatf("port %0d TABLE_FULL reads %0d in the error-free workload", p, rdata));
      end
      if (sink_error_packets[p] != 0) begin
        fail($sformatf("port %0d delivered %0d error-marked packets without errors on the line", p,
                       sink_error_packets[p]));
      end
    end
    drain_and_check(4'hF, 3000.0);

    // counters against what the far end and the switch core saw
    for (int p = 0; p < 4; p++) begin
      expect_read(port_status(p, TX_PACKETS), 32'hFFFF_FFFF, tx_checked[p]);
      expect_read(port_status(p, RX_PACKETS), 32'hFFFF_FFFF, sink_good[p]);
      expect_read(port_status(p, ACK_SENT), 32'hFFFF_FFFF, tx_ack_words[p]);
      expect_read(port_status(p, FC_SENT), 32'hFFFF_FFFF, tx_fc_words[p]);
      expect_read(port_status(p, NAK_SENT), 32'hFFFF_FFFF, 32'h0);
      expect_read(port_status(p, REPLAYS), 32'hFFFF_FFFF, 32'h0);
      expect_read(port_status(p, CRC_ERRORS), 32'hFFFF_FFFF, 32'h0);
      expect_read(port_status(p, DUPLICATES), 32'hFFFF_FFFF, 32'h0);
      expect_read(port_status(p, SEQ), 32'h0FFF_0FFF, {4'h0, partner[p].tx_next, 4'h0, partner[p].expected});
    end
  endtask

  // nak placed at every word position and slot phase

  // The bound is taken at the pcs pins. The first replayed word must leave
  // within 12 core cycles plus 3 pcs cycles (transmit crossing and one
  // pcs_tx_ready hole) of the later of two instants: the end of the packet
  // in progress at pcs_tx, and the nak's arrival at pcs_rx plus a receive
  // allowance of 4 pcs cycles and 10 core cycles (crossing and decode).
  task automatic test_replay_nak();
    real receive_allowance;
    real decision_bound;
    real worst = -1.0e9;
    real margin;
    int covered[4][32];
    int placed;
    int events;
    bit done;
    real start;

    receive_allowance = 4.0 * 1.2047 + 10.0 * core_period_ns;
    decision_bound = 12.0 * core_period_ns + 3.0 * 1.2047;
    for (int p = 0; p < 4; p++) begin
      source_gap_percent[p] = 40;
      partner[p].ack_interval_ns = 20.0;
    end
    start_all(8);
    for (int p = 0; p < 4; p++) begin
      partner[p].send_data = 1'b0;
    end
    wait_all_active(3000.0);
    #500.0;
    for (int p = 0; p < 4; p++) begin
      sweep_enable[p] = 1'b1;
    end
    start = $realtime;
    do begin
      #500.0;
      done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (sweep_target[p] < 32) done = 1'b0;
      end
    end while (!done && $realtime - start < 20000.0);
    for (int p = 0; p < 4; p++) begin
      sweep_enable[p] = 1'b0;
      if (sweep_target[p] < 32) begin
        fail($sformatf("port %0d nak sweep reached %0d of 32 placements", p, sweep_target[p]));
      end
      foreach (replay_after_nak_ns[p][i]) begin
        margin = replay_after_nak_ns[p][i] - receive_allowance;
        if (replay_after_eop_ns[p][i] < margin) margin = replay_after_eop_ns[p][i];
        covered[p][replay_position[p][i] * 4 + replay_phase[p][i]]++;
        events++;
        if (margin > worst) worst = margin;
        if (margin > decision_bound) begin
          fail($sformatf("port %0d nak at word %0d phase %0d: first replayed word %0.2f ns after the nak, %0.2f ns after the previous word, bound %0.2f ns",
                         p, replay_position[p][i], replay_phase[p][i], replay_after_nak_ns[p][i],
                         replay_after_eop_ns[p][i], decision_bound));
        end
      end
      placed = 0;
      for (int b = 0; b < 32; b++) begin
        if (covered[p][b] > 0) placed++;
      end
      $display("port %0d: %0d of 32 word-position and slot-phase bins placed", p, placed);
      if (placed < 32) begin
        fail($sformatf("port %0d covered %0d of 32 nak placements", p, placed));
      end
    end
    $display("replay after nak: %0d placements, worst excess %0.2f ns against a bound of %0.2f ns",
             events, worst, decision_bound);
    $display("FIGURE replay_excess_ns %0.2f", worst);
    drain_and_check(4'hF, 3000.0);
    for (int p = 0; p < 4; p++) begin
      check_replay_causes(p);
    end
  endtask

  // errors on the line in both directions

  task automatic test_errors();
    logic [31:0] rdata;
    bit done;
    real start;
    int accepted_before;
    int sent_before;
    for (int p = 0; p < 4; p++) begin
      source_random_length[p] = 16;
      source_vl15[p] = 1'b1;
      partner[p].random_length = 16;
      partner[p].use_vl15 = 1'b1;
      partner[p].replay_timeout_ns = 1500.0;
      partner[p].nak_timeout_ns = 800.0;
      sink_stall_percent[p] = 5;
      sink_long_stall_percent[p] = 10;
    end
    link_up = 4'hF;
    release_resets();
    for (int p = 0; p < 4; p++) begin
      set_timers(p, 80, 50);
      start_traffic(p, 8);
      enable_port(p, 1'b1);
    end
    wait_all_active(3000.0);
    for (int p = 0; p < 4; p++) begin
      faults[p].in_corrupt_data = 2;
      faults[p].in_corrupt_header = 1;
      faults[p].in_drop_data = 1;
      faults[p].in_drop_ack = 20;
      faults[p].in_drop_nak = 30;
      faults[p].in_drop_fc = 30;
      faults[p].out_corrupt_data = 2;
      faults[p].out_drop_data = 1;
      faults[p].out_drop_control = 20;
    end
    #12000.0;

    // Long switch-core stalls end with the burst. While they overflow the
    // receive FIFO, no FC word is applied and transmit credit cannot recover.
    // Every port gets one corrupted packet each way, so the counter checks
    // below do not rest on the random draw.
    for (int p = 0; p < 4; p++) begin
      sink_long_stall_percent[p] = 0;
      faults[p] = new();
      faults[p].in_corrupt_data = 100;
      faults[p].out_corrupt_data = 100;
    end
    start = $realtime;
    do begin
      #1.0;
      done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (faults[p].in_corrupted > 0) faults[p].in_corrupt_data = 0;
        if (faults[p].out_corrupted > 0) faults[p].out_corrupt_data = 0;
        if (faults[p].in_corrupted == 0 || faults[p].out_corrupted == 0) done = 1'b0;
      end
    end while (!done && $realtime - start < 8000.0);
    if (!done) fail("a port had no packet to corrupt in 8000 ns");

    // a port that found no packet must not corrupt its replays from here on
    for (int p = 0; p < 4; p++) begin
      faults[p].in_corrupt_data = 0;
      faults[p].out_corrupt_data = 0;
    end
    drain_and_check(4'hF, 8000.0);

    // a lone packet lost on the line, found only by the tile's replay timer
    accepted_before = partner[0].accepted_count;
    faults[0].out_drop_data = 100;
    source_packets[0] = 0;
    source_enable[0] = 1'b1;
    while (source_packets[0] < 1) #1.0;
    source_enable[0] = 1'b0;
    #300.0;
    faults[0].out_drop_data = 0;
    drain_and_check(4'h1, 5000.0);
    if (partner[0].accepted_count == accepted_before) begin
      fail("packet lost on the line was never replayed by the timer");
    end

    // The ack for the far end's last packet is lost, so its timer replays the
    // packet and the tile has to acknowledge the duplicate.
    sent_before = partner[1].sent_count;
    accepted_before = sink_good[1];
    faults[1].out_drop_control = 100;
    partner[1].send_data = 1'b1;
    while (partner[1].sent_count == sent_before) #1.0;
    partner[1].send_data = 1'b0;
    while (sink_good[1] == accepted_before) #1.0;
    #400.0;
    faults[1].out_drop_control = 0;
    drain_and_check(4'h2, 5000.0);

    for (int p = 0; p < 4; p++) begin
      register_read(port_status(p, CRC_ERRORS), rdata);
      $display("port %0d CRC_ERRORS %0d", p, rdata);
      if (rdata == 0) fail($sformatf("port %0d counted no crc errors", p));
      register_read(port_status(p, NAK_SENT), rdata);
      $display("port %0d NAK_SENT %0d", p, rdata);
      if (rdata == 0) fail($sformatf("port %0d sent no nak", p));
      register_read(port_status(p, REPLAYS), rdata);
      $display("port %0d REPLAYS %0d", p, rdata);
      if (rdata == 0) fail($sformatf("port %0d started no replay", p));
      if (sink_error_packets[p] == 0) fail($sformatf("port %0d marked no corrupted packet", p));
    end
    register_read(port_status(0, TIMEOUTS), rdata);
    $display("port 0 TIMEOUTS %0d", rdata);
    if (rdata == 0) fail("port 0 counted no replay timeout");
    for (int p = 0; p < 4; p++) begin
      check_replay_causes(p);
    end
  endtask

  // Without an INIT that completes with entries left, each replay comes from
  // a NAK received or from the replay timer, and a NAK starts at most one.
  task automatic check_replay_causes(int p);
    logic [31:0] replays;
    logic [31:0] naks;
    logic [31:0] timeouts;
    register_read(port_status(p, REPLAYS), replays);
    register_read(port_status(p, NAK_RECEIVED), naks);
    register_read(port_status(p, TIMEOUTS), timeouts);
    if (replays > naks + timeouts) begin
      fail($sformatf("port %0d started %0d replays on %0d NAKs and %0d timeouts", p, replays, naks, timeouts));
    end
  endtask

  // credit exhaustion and recovery

  int credit_empty_cycles[4];
  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (core_rst_n && xbar_tx_credit[p] != 8'hFF) begin
        credit_empty_cycles[p]++;
      end
    end
  end

  task automatic test_credit();
    logic [31:0] rdata;
    bit done;
    for (int p = 0; p < 4; p++) begin
      partner[p].fc_period_ns = 100.0;
      partner[p].hold_ns = 1500.0;
      sink_hold_cycles[p] = 1500;
      for (int v = 0; v < 8; v++) begin
        partner[p].vl_size[v] = 12;
      end
      source_random_length[p] = 8;
      source_high_vl[p] = 1'b1;
      source_vl15[p] = 1'b1;
      partner[p].random_length = 8;
    end
    link_up = 4'hF;
    release_resets();
    for (int p = 0; p < 4; p++) begin
      set_vl_sizes(p, 12);
      set_periods(p, 4, 32);
      start_traffic(p, 8);
      enable_port(p, 1'b1);
    end
    wait_all_active(3000.0);

    // lost flow control both ways
    for (int p = 0; p < 4; p++) begin
      faults[p].in_drop_fc = 50;
      faults[p].out_drop_control = 50;
    end
    #5000.0;
    for (int p = 0; p < 4; p++) begin
      faults[p].in_drop_fc = 0;
      faults[p].out_drop_control = 0;
    end

    // one corrupted packet each way, flow control faster than the round trip
    for (int p = 0; p < 4; p++) begin
      faults[p].in_corrupt_data = 100;
      faults[p].out_corrupt_data = 100;
    end
    do begin
      #1.0;
      done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (faults[p].in_corrupted > 0) faults[p].in_corrupt_data = 0;
        if (faults[p].out_corrupted > 0) faults[p].out_corrupt_data = 0;
        if (faults[p].in_corrupted == 0 || faults[p].out_corrupted == 0) done = 1'b0;
      end
    end while (!done);
    #4000.0;
    drain_and_check(4'hF, 8000.0);
    #3000.0;

    for (int p = 0; p < 4; p++) begin
      if (credit_empty_cycles[p] == 0) fail($sformatf("port %0d never ran out of transmit credit", p));
      for (int v = 0; v < 8; v++) begin
        if (sink_max_occupied[p][v] < vl_size[p][v] / 2) begin
          fail($sformatf("port %0d VL%0d switch-core buffer reached only %0d of %0d blocks", p, v,
                         sink_max_occupied[p][v], vl_size[p][v]));
        end
        register_read(port_status(p, TX_CREDIT + 10'(4 * v)), rdata);
        if (rdata[27:16] != 12'(tx_blocks[p][v])) begin
          fail($sformatf("port %0d VL%0d FCTBS %0d, blocks delivered %0d", p, v, rdata[27:16], tx_blocks[p][v] % 4096));
        end
      end
      check_credit_restored(p);
      $display("port %0d transmit credit short for %0d cycles, far end buffer peak %0d of %0d blocks", p,
               credit_empty_cycles[p], partner[p].max_occupied[0], partner[p].vl_size[0]);
    end

    case_credit_edge(1);
    case_fc_before_ack(2);
    drain_and_check(4'hF, 4000.0);
  endtask

  // reset pulse series

  // reset pins by number: 0 to 3 pcsN_rst_n, then core_rst_n and cfg_rst_n,
  // and 6 for all four pcs pins at once
  localparam int PIN_CORE = 4;
  localparam int PIN_CFG = 5;
  localparam int PINS_PCS = 6;

  // A wait on an edge of pcs_clk[p] with a variable p is evaluated in every
  // time step of every run of the sign-off build, which made the whole bench
  // about half as slow again, so the index here is a constant.
  task automatic pcs_falling_edge(int p);
    case (p)
      0: @(negedge pcs_clk[0]);
      1: @(negedge pcs_clk[1]);
      2: @(negedge pcs_clk[2]);
      default: @(negedge pcs_clk[3]);
    endcase
  endtask

  task automatic reset_pin_edge(int pin);
    if (pin == PIN_CORE) begin
      @(negedge core_clk);
    end else if (pin == PIN_CFG) begin
      @(negedge cfg_clk);
    end else begin
      pcs_falling_edge(pin);
    end
  endtask

  task automatic drive_reset_pin(int pin, logic level);
    if (pin == PIN_CORE) begin
      core_rst_n = level;
    end else if (pin == PIN_CFG) begin
      cfg_rst_n = level;
    end else begin
      pcs_rst_n[pin] = level;
    end
  endtask

  // Pulse k is low for lows[k] cycles of the pin's own clock, and gaps[k]
  // cycles high follow it before the next pulse. Returns at the last release.
  task automatic reset_series(int pin, int lows[$], int gaps[$]);
    reset_pin_edge(pin);
    foreach (lows[k]) begin
      drive_reset_pin(pin, 1'b0);
      repeat (lows[k]) reset_pin_edge(pin);
      drive_reset_pin(pin, 1'b1);
      if (k + 1 < lows.size()) begin
        repeat (gaps[k]) reset_pin_edge(pin);
      end
    end
  endtask

  function automatic string series_text(int lows[$], int gaps[$]);
    string text = $sformatf("%0d low", lows[0]);
    for (int k = 1; k < lows.size(); k++) begin
      text = {text, $sformatf(", %0d high, %0d low", gaps[k - 1], lows[k])};
    end
    return text;
  endfunction

  // The same series at every pin: one pulse alone, high times of 5, 3, 2
  // and 1 cycles after a long pulse and after a short one, and two longer
  // series that mix them.
  int series_lows[9][$];
  int series_gaps[9][$];

  task automatic make_series();
    series_lows[0] = '{20};
    series_gaps[0] = {};
    series_lows[1] = '{20, 4};
    series_gaps[1] = '{5};
    series_lows[2] = '{20, 4};
    series_gaps[2] = '{3};
    series_lows[3] = '{20, 4};
    series_gaps[3] = '{2};
    series_lows[4] = '{20, 4};
    series_gaps[4] = '{1};
    series_lows[5] = '{4, 4};
    series_gaps[5] = '{1};
    series_lows[6] = '{4, 4};
    series_gaps[6] = '{2};
    series_lows[7] = '{20, 4, 6, 4};
    series_gaps[7] = '{1, 3, 2};
    series_lows[8] = '{4, 5, 4, 4, 4};
    series_gaps[8] = '{3, 1, 1, 5};
  endtask

  // A fifo hand-over left hanging keeps its gate forced on through every
  // later core reset. A pcs reset at every port clears it, so that each
  // series is judged on its own.
  task automatic clear_hung_handover();
    pcs_series(0, 1'b0);
    #200.0;
  endtask

  // With the enable bits cleared by the reset, every gate must be closed
  // 100 ns after the last release, as after the single pulse, and that needs
  // every fifo through its reset hand-over.
  task automatic core_series_quiet();
    logic [31:0] rdata;
    bit error;
    real released;
    for (int s = 0; s < 9; s++) begin
      #(37.0 + 0.29 * s);
      reset_series(PIN_CORE, series_lows[s], series_gaps[s]);
      released = $realtime;
      reg_access(1'b0, ID, '0, rdata, error);
      if (error || rdata != 32'h4C4C5231) begin
        fail($sformatf("core reset series %s: ID 0x%08h, reg_error %0d", series_text(series_lows[s], series_gaps[s]),
                       rdata, error));
      end
      // the ID read itself can end after that point
      if ($realtime < released + 100.0) #(released + 100.0 - $realtime);
      register_read(GATE_STATUS, rdata);
      if (rdata[4:0] != 5'h0) begin
        fail($sformatf("core reset series %s: GATE_STATUS 0x%05h 100 ns after the last release",
                       series_text(series_lows[s], series_gaps[s]), rdata));
        clear_hung_handover();
      end
    end
  endtask

  // the same in traffic
  task automatic core_series_traffic(int s);
    logic [31:0] rdata;
    bit error;
    real released;

    wait_switch_core_empty(5000.0);
    for (int p = 0; p < 4; p++) begin
      enable_port(p, 1'b1);
    end
    wait_all_active(4000.0);
    for (int p = 0; p < 4; p++) begin
      start_traffic(p, 8);
    end
    #1000.0;
    reset_series(PIN_CORE, series_lows[s], series_gaps[s]);
    released = $realtime;
    reg_access(1'b0, ID, '0, rdata, error);
    if (error || rdata != 32'h4C4C5231) begin
      fail($sformatf("core reset series %s in traffic: ID 0x%08h, reg_error %0d",
                     series_text(series_lows[s], series_gaps[s]), rdata, error));
    end
    if ($realtime < released + 100.0) #(released + 100.0 - $realtime);
    register_read(GATE_STATUS, rdata);
    if (rdata[4:0] != 5'h0) begin
      fail($sformatf("core reset series %s in traffic: GATE_STATUS 0x%05h 100 ns after the last release",
                     series_text(series_lows[s], series_gaps[s]), rdata));
      clear_hung_handover();
    end
    check_reset_values();
  endtask

  task automatic test_core_series();
    make_series();
    for (int p = 0; p < 4; p++) begin
      stop_traffic(p);
    end
    #500.0;
    core_series_quiet();
    pair_sweep(PIN_CORE);
    core_series_traffic(7);
    wait_switch_core_empty(5000.0);
    for (int p = 0; p < 4; p++) begin
      enable_port(p, 1'b1);
    end
    wait_all_active(4000.0);
    for (int p = 0; p < 4; p++) begin
      start_traffic(p, 8);
    end
    #1500.0;
    drain_and_check(4'hF, 4000.0);
  endtask

  // pcs reset series at all four pins at once, each on its own clock
  task automatic pcs_series(int s, bit watch);
    fork
      begin
        reset_series(0, series_lows[s], series_gaps[s]);
        watch_first[0] = watch;
      end
      begin
        reset_series(1, series_lows[s], series_gaps[s]);
        watch_first[1] = watch;
      end
      begin
        reset_series(2, series_lows[s], series_gaps[s]);
        watch_first[2] = watch;
      end
      begin
        reset_series(3, series_lows[s], series_gaps[s]);
        watch_first[3] = watch;
      end
    join
  endtask

  // Each port must come back as after one pcs reset, with an INIT as its
  // first word and a clean cut on the line, so the far end counts no crc
  // error.
  task automatic pcs_series_traffic(int s);
    bit error;
    real took;
    int crc_errors[4];
    for (int p = 0; p < 4; p++) begin
      crc_errors[p] = partner[p].crc_errors;
    end
    pcs_series(s, 1'b1);
    for (int p = 0; p < 4; p++) begin
      probe_read(port_status(p, LINK), error);
    end
    for (int p = 0; p < 4; p++) begin
      wait_active(p, 3000.0, took);
      if (watch_first[p] || tx_first_kind[p] != TYPE_INIT) begin
        fail($sformatf("port %0d pcs reset series %s in traffic: first word of type %0d, not an INIT", p,
                       series_text(series_lows[s], series_gaps[s]), tx_first_kind[p]));
      end
      if (partner[p].crc_errors != crc_errors[p]) begin
        fail($sformatf("port %0d pcs reset series %s in traffic: far end counted %0d crc errors", p,
                       series_text(series_lows[s], series_gaps[s]), partner[p].crc_errors - crc_errors[p]));
      end
    end
    #800.0;
  endtask

  // every port gated off, and every gate closed again 100 ns after the last release
  task automatic pcs_series_quiet(int s);
    logic [31:0] rdata;
    #(23.0 + 0.37 * s);
    pcs_series(s, 1'b0);
    #100.0;
    register_read(GATE_STATUS, rdata);
    if (rdata[4:0] != 5'h0) begin
      fail($sformatf("pcs reset series %s with every port gated off: GATE_STATUS 0x%05h 100 ns after the last release",
                     series_text(series_lows[s], series_gaps[s]), rdata));
    end
  endtask

  task automatic test_pcs_series();
    real took;
    make_series();
    for (int p = 0; p < 4; p++) begin
      start_traffic(p, 8);
    end
    #1000.0;
    pcs_series_traffic(7);
    pcs_series_traffic(8);

    for (int p = 0; p < 4; p++) begin
      stop_traffic(p);
    end
    #1500.0;
    link_up = 4'h0;
    for (int p = 0; p < 4; p++) begin
      wait_gate(p, 1'b0, 3000.0);
    end
    for (int s = 0; s < 9; s++) begin
      pcs_series_quiet(s);
    end
    pair_sweep(PINS_PCS);
    for (int p = 0; p < 4; p++) begin
      watch_first[p] = 1'b1;
    end
    link_up = 4'hF;
    for (int p = 0; p < 4; p++) begin
      wait_active(p, 3000.0, took);
      if (watch_first[p] || tx_first_kind[p] != TYPE_INIT) begin
        fail($sformatf("port %0d sent a word of type %0d first after pcs reset series while gated off", p,
                       tx_first_kind[p]));
      end
      start_traffic(p, 8);
    end
    #1500.0;
    drain_and_check(4'hF, 4000.0);
  endtask

  // Register port reset series, first between accesses, then cutting one.
  // An access sampled in the first cycle after the last release completes,
  // and configuration, links and gates keep their state.
  task automatic test_cfg_series();
    logic [31:0] rdata;
    logic [31:0] timers;
    bit error;
    int cut[4] = '{4, 5, 7, 8};
    make_series();
    timers = {4'h0, 12'd65, 4'h0, 12'd257};
    for (int p = 0; p < 4; p++) begin
      register_write(port_ctrl(p) + 16'h0008, timers);
    end
    for (int k = 0; k < 13; k++) begin
      int series = k < 9 ? k : cut[k - 9];
      int p = k % 4;
      @(negedge cfg_clk);
      if (k >= 9) begin
        reg_req = 1'b1;
        reg_write = k % 2;
        reg_addr = k % 3 == 0 ? port_status(p, RX_PACKETS) : port_ctrl(p) + 16'h0008;
        reg_wdata = timers;
        repeat (k % 4) @(negedge cfg_clk);
      end
      fork
        begin
          @(negedge cfg_clk);
          reg_req = 1'b0;
        end
      join_none
      reset_series(PIN_CFG, series_lows[series], series_gaps[series]);
      reg_access(1'b0, ID, '0, rdata, error, 1'b1);
      if (error || rdata != 32'h4C4C5231) begin
        fail($sformatf("first access after register port reset series %s: ID 0x%08h, reg_error %0d",
                       series_text(series_lows[series], series_gaps[series]), rdata, error));
      end
      expect_read(port_ctrl(p) + 16'h0008, 32'h0FFF_0FFF, timers);
    end
    for (int p = 0; p < 4; p++) begin
      register_read(port_status(p, LINK), rdata);
      if (rdata[1:0] != 2'd2) fail($sformatf("port %0d left ACTIVE across register port reset series", p));
    end
    expect_read(GATE_STATUS, 32'h0000_FF1F, 32'h0000_FF1F);
  endtask

  // reset pulse pairs

  // One spacing of a pair puts the second pulse on the edge right after a
  // fifo side leaves its hold. The hold must then stay low for a second
  // cycle, or the other side's clock can miss the low cycle and the
  // hand-over never ends. Whether a single cycle is missed depends on the
  // phase between core_clk and pcs_clkN, so the pairs step that phase too.
  localparam int PAIR_PHASES = 12;
  localparam int PAIR_SPACINGS = 20;

  int pair_count;
  int pair_failures;
  string pair_first;

  // Waits for a falling core_clk edge in the given twelfth of the pcs_clk0
  // period after its rise. Each core cycle moves that phase by 0.26 ns, so
  // the bin comes within a few tens of cycles.
  task automatic seek_phase(int bin, output real phase_ns);
    for (int k = 0; k < 200; k++) begin
      @(negedge core_clk);
      phase_ns = $realtime - pcs0_rise_ns;
      if (int'($floor(phase_ns / PCS_PERIOD_NS * PAIR_PHASES)) == bin) begin
        return;
      end
    end
    fail($sformatf("reset pairs: no falling core_clk edge in phase bin %0d of %0d within 200 cycles", bin, PAIR_PHASES));
  endtask

  task automatic pulse_pair(int pin, int lows[$], int gaps[$]);
    if (pin == PIN_CORE) begin
      reset_series(PIN_CORE, lows, gaps);
    end else begin
      fork
        reset_series(0, lows, gaps);
        reset_series(1, lows, gaps);
        reset_series(2, lows, gaps);
        reset_series(3, lows, gaps);
      join
    end
  endtask

  // With every enable bit at 0, every gate must be closed once the hand-over
  // has ended. After a core pair the register block answers no access for
  // 28 cycles, so its sample comes late enough. After a pcs pair the read
  // starts 13 ns after the last release, and its sample, at least half a
  // cfg_clk period later, lies past 14 pcs_clk cycles and the cycle of the
  // force register.
  task automatic judge_pair(int pin, int lows[$], int gaps[$], real phase_ns, real released);
    logic [31:0] rdata;
    string what;
    if (pin != PIN_CORE && $realtime < released + 13.0) #(released + 13.0 - $realtime);
    register_read(GATE_STATUS, rdata);
    pair_count++;
    if (rdata[4:0] != 5'h0) begin
      what = $sformatf("%s, pcs_clk0 rise %0.3f ns before the start: GATE_STATUS 0x%05h", series_text(lows, gaps),
                       phase_ns, rdata);
      $display("%0.1f ns %s reset pair %s", $realtime, pin == PIN_CORE ? "core" : "pcs", what);
      pair_failures++;
      if (pair_first == "") begin
        pair_first = what;
      end
      clear_hung_handover();
    end
  endtask

  // A 20-cycle pulse and one cycle high at each phase, then a 4-cycle pulse
  // and each spacing, with the phase moved on by five twelfths from one
  // spacing to the next.
  task automatic pair_sweep(int pin);
    int lows[$];
    int gaps[$];
    real phase_ns;
    real start = $realtime;
    string name = pin == PIN_CORE ? "core" : "pcs";
    pair_count = 0;
    pair_failures = 0;
    pair_first = "";

    for (int bin = 0; bin < PAIR_PHASES; bin++) begin
      lows = '{20, 4};
      gaps = '{1};
      seek_phase(bin, phase_ns);
      pulse_pair(pin, lows, gaps);
      judge_pair(pin, lows, gaps, phase_ns, $realtime);
    end

    for (int spacing = 1; spacing <= PAIR_SPACINGS; spacing++) begin
      lows = '{4, 4};
      gaps = '{spacing};
      seek_phase((5 * spacing) % PAIR_PHASES, phase_ns);
      pulse_pair(pin, lows, gaps);
      judge_pair(pin, lows, gaps, phase_ns, $realtime);
    end

    $display("%s reset pairs: %0d pairs in %0.1f ns, gates left on after %0d", name, pair_count, $realtime - start,
             pair_failures);
    if (pair_failures != 0) begin
      fail($sformatf("%s reset pairs: gates left on after %0d of %0d pairs, first %s", name, pair_failures, pair_count,
                     pair_first));
    end
  endtask

  // core reset alone in mid-traffic

  task automatic wait_switch_core_empty(real timeout_ns);
    real start = $realtime;
    bit empty;
    do begin
      #50.0;
      empty = 1'b1;
      for (int p = 0; p < 4; p++) begin
        for (int v = 0; v < 8; v++) begin
          if (sink_occupied[p][v] != 0) empty = 1'b0;
        end
      end
    end while (!empty && $realtime - start < timeout_ns);
    if (!empty) fail("switch-core buffers did not empty");
  endtask

  task automatic check_reset_values();
    for (int p = 0; p < 4; p++) begin
      expect_read(port_ctrl(p), 32'h1, 32'h0);
      expect_read(port_ctrl(p) + 16'h0004, 32'h01FF_00FF, {7'h0, 9'd64, 8'h00, 8'(64 * p)});
      expect_read(port_ctrl(p) + 16'h0008, 32'h0FFF_0FFF, {4'h0, 12'd64, 4'h0, 12'd256});
      expect_read(port_ctrl(p) + 16'h000C, 32'h00FF_0FFF, {8'h0, 8'd32, 4'h0, 12'd67});
      for (int k = 0; k < 4; k++) begin
        expect_read(port_ctrl(p) + 16'h0010 + 16'(4 * k), 32'h0FFF_0FFF, {4'h0, 12'd1024, 4'h0, 12'd1024});
      end
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] rdata;
    bit error;
    real took;
    real enabled_at[4];
    logic [3:0] pending;
    int progress[4];
    int inits;
    int answers;
    real spacing;

    start_all(8);
    wait_all_active(3000.0);
    #3000.0;

    // Port 1 is in an INIT exchange when the core is reset. Its INIT is on
    // the line, and the far end's INIT_ACK to it arrives after the reset.
    @(negedge pcs_clk[1]);
    link_up[1] = 1'b0;
    wait_gate(1, 1'b0, 3000.0);
    inits = tx_init_words[1];
    @(negedge pcs_clk[1]);
    link_up[1] = 1'b1;
    took = $realtime;
    while (tx_init_words[1] == inits && $realtime - took < 3000.0) #1.0;
    if (tx_init_words[1] == inits) fail("port 1 sent no INIT after its link returned");
    answers = partner[1].init_acks_sent;
    #60.0;

    @(negedge core_clk);
    core_rst_n = 1'b0;
    #60.0;
    @(negedge cfg_clk);
    core_rst_n = 1'b1;
    reg_access(1'b0, ID, '0, rdata, error, 1'b1);
    if (error || rdata != 32'h4C4C5231) begin
      fail($sformatf("first access after core reset: ID 0x%08h, reg_error %0d", rdata, error));
    end
    check_reset_values();

    // Two core resets two cycles apart, the second one as short as allowed.
    // Every fifo must still finish its reset hand-over, and with the enable
    // bits at 0 every gate then closes.
    for (int k = 0; k < 8; k++) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (20) @(negedge core_clk);
      core_rst_n = 1'b1;
      repeat (2) @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (4) @(negedge core_clk);
      core_rst_n = 1'b1;
      #(100.0 + 0.7 * k);
      expect_read(GATE_STATUS, 32'h0000_001F, 32'h0);
    end

    // software waits for the switch core to empty the port's buffers
    wait_switch_core_empty(5000.0);
    if (partner[1].init_acks_sent == answers) fail("port 1 far end never answered the INIT sent before the reset");

    // the first INIT of port 2 after the reset is lost to a bad crc
    faults[2].out_corrupt_init = 1;
    inits = tx_init_words[2];

    // The bound is the 2048-cycle hold-off after a core reset (1.93 us), one
    // INIT exchange over the 300 ns round trip, and the polling of four ports.
    for (int p = 0; p < 4; p++) begin
      enable_port(p, 1'b1);
      enabled_at[p] = $realtime;
    end
    pending = 4'hF;
    while (pending != 0 && $realtime - enabled_at[3] < 4000.0) begin
      for (int p = 0; p < 4; p++) begin
        if (pending[p]) begin
          reg_access(1'b0, port_status(p, LINK), '0, rdata, error);
          if (!error && rdata[1:0] == 2'd2) begin
            pending[p] = 1'b0;
            took = $realtime - enabled_at[p];
            $display("port %0d ACTIVE %0.0f ns after software enabled it", p, took);
            if (took > 2800.0 + (p == 2 ? 1024.0 * core_period_ns : 0.0)) begin
              fail($sformatf("port %0d resynchronized %0.0f ns after its enable", p, took));
            end
            if (!rdata[2]) fail($sformatf("port %0d kept flag clear after the resync", p));
          end
        end
      end
    end
    if (pending != 0) fail($sformatf("ports 0x%0h never resynchronized after the core reset", pending));
    if (tx_init_words[2] - inits < 2) begin
      fail($sformatf("port 2 sent %0d INIT words after the reset, the first one lost", tx_init_words[2] - inits));
    end else begin
      spacing = tx_init_ns[2][inits + 1] - tx_init_ns[2][inits];
      $display("port 2 resent its lost INIT after %0.1f ns", spacing);
      if (spacing < 1008.0 * core_period_ns || spacing > 1040.0 * core_period_ns) begin
        fail($sformatf("port 2 resent its INIT %0.1f ns after the lost one, period 1024 cycles", spacing));
      end
    end
    for (int p = 0; p < 4; p++) begin
      progress[p] = tx_checked[p] + sink_good[p];
    end
    #3000.0;
    for (int p = 0; p < 4; p++) begin
      if (tx_checked[p] + sink_good[p] - progress[p] < 100) begin
        fail($sformatf("port %0d moved only %0d packets after the core reset", p, tx_checked[p] + sink_good[p] - progress[p]));
      end
      $display("port %0d: far end discarded %0d unacked packets at the resync", p, partner[p].discarded_ids.size());
    end
    drain_and_check(4'hF, 3000.0);
    test_core_series();
  endtask

  // pcs reset alone, and while the port is gated off

  task automatic test_reset_pcs();
    bit error;
    real took;
    logic [31:0] rdata;

    start_all(8);
    wait_all_active(3000.0);
    #2000.0;
    for (int p = 0; p < 4; p++) begin
      @(negedge pcs_clk[p]);
      pcs_rst_n[p] = 1'b0;
      #(20.0 + 7.0 * p);
      @(negedge cfg_clk);
      pcs_rst_n[p] = 1'b1;
      watch_first[p] = 1'b1;
      probe_read(port_status(p, LINK), error, 1'b1);
      #400.0;
      wait_active(p, 3000.0, took);
      if (watch_first[p] || tx_first_kind[p] != TYPE_INIT) begin
        fail($sformatf("port %0d sent a word of type %0d, not an INIT, first after its pcs reset", p, tx_first_kind[p]));
      end
      #1500.0;
    end

    // A pcs reset while gated off must leave no stale words behind. Traffic on
    // the port stops first, so the gate closes without a packet in flight.
    stop_traffic(2);
    #1500.0;
    @(negedge pcs_clk[2]);
    link_up[2] = 1'b0;
    wait_gate(2, 1'b0, 3000.0);
    #200.0;
    @(negedge pcs_clk[2]);
    pcs_rst_n[2] = 1'b0;
    #25.0;
    @(negedge cfg_clk);
    pcs_rst_n[2] = 1'b1;
    probe_read(port_status(2, LINK), error, 1'b1);
    #300.0;
    wait_gate(2, 1'b0, 3000.0);
    watch_first[2] = 1'b1;
    @(negedge pcs_clk[2]);
    link_up[2] = 1'b1;
    wait_active(2, 3000.0, took);
    if (tx_first_kind[2] != TYPE_INIT) begin
      fail($sformatf("port 2 sent a word of type %0d before its INIT after the pcs reset", tx_first_kind[2]));
    end
    start_traffic(2, 8);
    #2000.0;
    drain_and_check(4'hF, 4000.0);
    test_pcs_series();
  endtask

  // register port reset alone

  task automatic test_reset_cfg();
    logic [31:0] rdata;
    bit error;

    start_all(8);
    wait_all_active(3000.0);
    #1000.0;
    for (int k = 0; k < 8; k++) begin
      @(negedge cfg_clk);
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = k < 6 ? port_status(k % 4, RX_PACKETS) : port_ctrl(k % 4);
      repeat (k) @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (3 + k % 3) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      reg_access(1'b0, ID, '0, rdata, error, 1'b1);
      if (error || rdata != 32'h4C4C5231) begin
        fail($sformatf("first access after register port reset %0d: ID 0x%08h, reg_error %0d", k, rdata, error));
      end
      register_read(port_status(k % 4, LINK), rdata);
      if (rdata[1:0] != 2'd2) fail($sformatf("port %0d left ACTIVE after a register port reset", k % 4));
      #200.0;
    end
    test_cfg_series();
    #1000.0;
    for (int p = 0; p < 4; p++) begin
      if (sink_error_packets[p] != 0) fail($sformatf("port %0d marked packets bad across register port resets", p));
    end
    drain_and_check(4'hF, 3000.0);
  endtask

  // link down in mid-packet, each direction

  task automatic test_link_down();
    int rx_position[4] = '{1, 40, 100, 126};
    int tx_position[4] = '{2, 40, 100, 127};
    int errors_before;
    int packets_before;
    real dropped_at;
    real waited;
    real took;
    real bound_ns;

    // the switch core stalls across the drop, so the delivery queue is full
    // when the drain starts and the close must wait for room
    bound_ns = (64.0 + 24.0) * core_period_ns;
    for (int p = 0; p < 4; p++) begin
      source_gap_percent[p] = 60;
    end
    start_all(128);
    wait_all_active(3000.0);
    #500.0;

    for (int p = 0; p < 4; p++) begin
      // the open receive packet must close with an error-marked word
      waited = $realtime;
      while (sink_open_words[p] != rx_position[p] && $realtime - waited < 5000.0) #0.5;
      if (sink_open_words[p] != rx_position[p]) begin
        fail($sformatf("port %0d never delivered word %0d of a packet", p, rx_position[p]));
        continue;
      end
      sink_stall_cycles[p] = 24;
      repeat (4) @(posedge core_clk);
      @(negedge pcs_clk[p]);
      errors_before = sink_error_packets[p];
      link_up[p] = 1'b0;
      dropped_at = $realtime;
      while (sink_error_packets[p] == errors_before && $realtime - dropped_at < 2000.0) #0.5;
      took = $realtime - dropped_at;
      $display("port %0d link down after %0d delivered words: error-marked last word after %0.1f ns", p,
               rx_position[p], took);
      if (took > bound_ns) begin
        fail($sformatf("port %0d open receive packet closed %0.1f ns after link down, bound %0.1f ns", p,
                       took, bound_ns));
      end
      wait_gate(p, 1'b0, 3000.0);
      @(negedge pcs_clk[p]);
      link_up[p] = 1'b1;
      wait_active(p, 3000.0, took);
      #300.0;

      // the rest of the half-accepted transmit packet is taken in
      waited = $realtime;
      while (source_words_accepted[p] != tx_position[p] && $realtime - waited < 5000.0) #0.5;
      if (source_words_accepted[p] != tx_position[p]) begin
        fail($sformatf("port %0d never took word %0d of a packet", p, tx_position[p]));
        continue;
      end
      @(negedge pcs_clk[p]);
      packets_before = source_packets[p];
      link_up[p] = 1'b0;
      dropped_at = $realtime;
      while (source_packets[p] == packets_before && $realtime - dropped_at < 2000.0) #1.0;
      if (source_packets[p] == packets_before) begin
        fail($sformatf("port %0d half-accepted packet not completed after link down", p));
      end
      source_enable[p] = 1'b0;
      wait_gate(p, 1'b0, 3000.0);
      source_enable[p] = 1'b1;
      @(negedge pcs_clk[p]);
      link_up[p] = 1'b1;
      wait_active(p, 3000.0, took);
    end

    // clean traffic afterwards
    for (int p = 0; p < 4; p++) begin
      source_gap_percent[p] = 0;
      start_traffic(p, 8);
    end
    #2000.0;
    drain_and_check(4'hF, 4000.0);
    for (int p = 0; p < 4; p++) begin
      if (sink_error_packets[p] < 1 || sink_error_packets[p] > 2) begin
        fail($sformatf("port %0d delivered %0d error-marked packets over two link drops", p, sink_error_packets[p]));
      end
    end

    // drops in a pause of the far end, then receive fifo overflows
    for (int p = 0; p < 4; p++) begin
      start_traffic(p, 8);
    end
    for (int p = 0; p < 4; p++) begin
      case_drop_open_delivery(p);
    end
    case_fifo_overflow();
    for (int p = 0; p < 4; p++) begin
      start_traffic(p, 8);
    end
    #1500.0;
    drain_and_check(4'hF, 5000.0);
  endtask

  // bring-up registers with the link down, and accesses around gate-off

  task automatic test_registers();
    logic [31:0] rdata;
    logic [31:0] share[4];
    logic [31:0] timers[4];
    logic [31:0] periods[4];
    logic [31:0] sizes[4][4];
    bit error;
    real took;
    int outcomes[2];

    watchdog_ns = 90000.0;
    release_resets();
    expect_read(ID, 32'hFFFF_FFFF, 32'h4C4C5231);
    expect_read(GATE_STATUS, 32'h000F_FF1F, 32'h000F_0000);
    register_write(STORE_CTRL, 32'h1);
    expect_read(STORE_CTRL, 32'h1, 32'h1);
    expect_read(GATE_STATUS, 32'h0000_0010, 32'h0000_0010);
    register_write(STORE_CTRL, 32'h0);
    expect_read(STORE_CTRL, 32'h1, 32'h0);

    for (int p = 0; p < 4; p++) begin
      share[p] = {7'h0, 9'd64, 8'h00, 8'(64 * (3 - p))};
      timers[p] = {4'h0, 12'(60 + p), 4'h0, 12'(300 + p)};
      periods[p] = {8'h0, 8'(24 + p), 4'h0, 12'(40 + p)};
      register_write(port_ctrl(p) + 16'h0004, share[p]);
      register_write(port_ctrl(p) + 16'h0008, timers[p]);
      register_write(port_ctrl(p) + 16'h000C, periods[p]);
      for (int k = 0; k < 4; k++) begin
        sizes[p][k] = {4'h0, 12'(500 + 16 * k + 8 + p), 4'h0, 12'(500 + 16 * k + p)};
        register_write(port_ctrl(p) + 16'h0010 + 16'(4 * k), sizes[p][k]);
        vl_size[p][2 * k] = 500 + 16 * k + p;
        vl_size[p][2 * k + 1] = 500 + 16 * k + 8 + p;
      end
    end
    for (int p = 0; p < 4; p++) begin
      expect_read(port_ctrl(p) + 16'h0004, 32'h01FF_00FF, share[p]);
      expect_read(port_ctrl(p) + 16'h0008, 32'h0FFF_0FFF, timers[p]);
      expect_read(port_ctrl(p) + 16'h000C, 32'h00FF_0FFF, periods[p]);
      for (int k = 0; k < 4; k++) begin
        expect_read(port_ctrl(p) + 16'h0010 + 16'(4 * k), 32'h0FFF_0FFF, sizes[p][k]);
      end
      reg_access(1'b0, port_status(p, LINK), '0, rdata, error);
      if (!error || rdata != 0) fail($sformatf("port %0d status read with its gate off: reg_error %0d data 0x%08h", p, error, rdata));
    end
    reg_access(1'b0, 16'h0200, '0, rdata, error);
    if (!error || rdata != 0) fail("read of an unmapped top address did not return reg_error");
    reg_access(1'b1, 16'h0204, 32'hFFFF_FFFF, rdata, error);
    if (!error) fail("write of an unmapped top address did not return reg_error");

    // bring-up on the programmed values
    for (int p = 0; p < 4; p++) begin
      start_traffic(p, 8);
      enable_port(p, 1'b1);
    end
    link_up = 4'hF;
    wait_all_active(3000.0);
    expect_read(GATE_STATUS, 32'h0000_FF1F, 32'h0000_FF1F);

    // offsets of the port window that hold no register
    #500.0;
    for (int p = 0; p < 4; p++) begin
      logic [9:0] unused[6] = '{10'h00C, 10'h07C, 10'h0C0, 10'h110, 10'h204, 10'h3FC};
      logic [31:0] packets_before;
      register_read(port_status(p, TX_PACKETS), packets_before);
      foreach (unused[k]) begin
        reg_access(1'b1, port_status(p, unused[k]), 32'hFFFF_FFFF, rdata, error);
        if (error) fail($sformatf("port %0d write to unused offset 0x%03h returned reg_error", p, unused[k]));
        expect_read(port_status(p, unused[k]), 32'hFFFF_FFFF, 32'h0);
      end
      register_read(port_status(p, TX_PACKETS), rdata);
      if (packets_before == 0 || rdata < packets_before) begin
        fail($sformatf("port %0d TX_PACKETS went from %0d to %0d across writes to unused offsets", p, packets_before, rdata));
      end
    end
    for (int p = 0; p < 4; p++) begin
      reg_access(1'b1, port_ctrl(p) + 16'h0004, 32'h0040_0000, rdata, error);
      if (!error) fail($sformatf("port %0d store share write accepted with the gate on", p));
      reg_access(1'b1, port_ctrl(p) + 16'h0010, 32'h0000_0001, rdata, error);
      if (!error) fail($sformatf("port %0d VL size write accepted with the gate on", p));
      expect_read(port_ctrl(p) + 16'h0004, 32'h01FF_00FF, share[p]);
      expect_read(port_ctrl(p) + 16'h0010, 32'h0FFF_0FFF, sizes[p][0]);
    end
    #1000.0;
    for (int p = 0; p < 4; p++) begin
      if (partner[p].fc_since_resync == 0) begin
        fail($sformatf("port %0d sent no flow-control packet after bring-up", p));
        continue;
      end
      for (int v = 0; v < 8; v++) begin
        if (partner[p].first_fc_limit[v] != 12'(vl_size[p][v])) begin
          fail($sformatf("port %0d first flow-control packet gives VL%0d limit %0d, programmed size %0d", p, v,
                         partner[p].first_fc_limit[v], vl_size[p][v]));
        end
      end
    end
    #1000.0;
    stop_traffic(0);
    #1000.0;

    // A port status read swept across gate-off. The link drops from 12 ns
    // before the request to 45 ns after it, one pcs cycle further each time.
    for (int k = 0; k < 48; k++) begin
      @(negedge cfg_clk);
      fork
        begin
          #(48.0 + 1.2047 * k);
          @(negedge pcs_clk[0]);
          link_up[0] = 1'b0;
        end
      join_none
      repeat (6) @(negedge cfg_clk);
      probe_read(port_status(0, LINK), error, 1'b1);
      outcomes[error]++;
      #150.0;
      @(negedge pcs_clk[0]);
      link_up[0] = 1'b1;
      #150.0;
    end

    $display("reads around gate-off: %0d with data, %0d with reg_error", outcomes[0], outcomes[1]);
    if (outcomes[0] == 0 || outcomes[1] == 0) begin
      fail("the read sweep did not cross gate-off");
    end

    // and across the cycles after a core reset
    for (int k = 0; k < 12; k++) begin
      core_rst_n = 1'b0;
      #40.0;
      @(negedge cfg_clk);
      core_rst_n = 1'b1;
      repeat (k) @(negedge cfg_clk);
      probe_read(port_status(k % 4, LINK), error, 1'b1);
      probe_read(port_status(k % 4, SEQ), error);
      expect_read(ID, 32'hFFFF_FFFF, 32'h4C4C5231);
    end

    // back to traffic on defaults
    wait_switch_core_empty(5000.0);
    for (int p = 0; p < 4; p++) begin
      for (int v = 0; v < 8; v++) begin
        vl_size[p][v] = 1024;
      end
      start_traffic(p, 8);
      enable_port(p, 1'b1);
    end
    wait_all_active(3000.0);
    #1500.0;
    timer_cases();
    drain_and_check(4'hF, 3000.0);
  endtask

  // timer periods changed while the count runs

  localparam int TIMER_FC = 0;
  localparam int TIMER_NAK = 1;
  localparam int TIMER_REPLAY = 2;

  int timer_value[4][3];

  function automatic int timer_words(int kind, int p);
    case (kind)
      TIMER_FC:  return tx_fc_ns[p].size();
      TIMER_NAK: return tx_nak_ns[p].size();
      default:   return tx_replay_ns[p].size();
    endcase
  endfunction

  function automatic real timer_word_ns(int kind, int p, int index);
    case (kind)
      TIMER_FC:  return tx_fc_ns[p][index];
      TIMER_NAK: return tx_nak_ns[p][index];
      default:   return tx_replay_ns[p][index];
    endcase
  endfunction

  // time of word number index at the pcs, -1 after the timeout
  task automatic wait_timer_word(int kind, int p, int index, real timeout_ns, output real at_ns);
    real start = $realtime;
    while (timer_words(kind, p) <= index && $realtime - start < timeout_ns) #1.0;
    at_ns = timer_words(kind, p) > index ? timer_word_ns(kind, p, index) : -1.0;
  endtask

  task automatic program_timer(int kind, int p, int value);
    timer_value[p][kind] = value;
    if (kind == TIMER_FC) begin
      set_periods(p, value, 32);
    end else begin
      set_timers(p, timer_value[p][TIMER_REPLAY], timer_value[p][TIMER_NAK]);
    end
  endtask

  // The timer runs at 40 units when this starts. A period lowered above the
  // count and a raised one must time the count in progress, and one lowered
  // below it must expire at once, so its word leaves within 40 ns of the
  // write's acknowledge (which comes some 20 ns after the write takes
  // effect). The FC and NAK timers restart as they expire, the replay timer
  // once the replay has been read, a lag that the first interval measures.
  task automatic timer_change_case(int kind, int p, int first, string name);
    real unit_ns = 16.0 * core_period_ns;
    real tolerance_ns = 40.0;
    real lag_ns;
    real times[6];
    real expected;
    real requested;
    int changes[3] = '{24, 64, 2};

    wait_timer_word(kind, p, first, 2000.0, times[0]);
    wait_timer_word(kind, p, first + 1, 40.0 * unit_ns + 500.0, times[1]);
    if (times[0] < 0.0 || times[1] < 0.0) begin
      fail($sformatf("port %0d %s timer at 40 units: fewer than two words within %0.0f ns", p, name,
                     40.0 * unit_ns + 500.0));
      return;
    end
    lag_ns = kind == TIMER_REPLAY ? times[1] - times[0] - 40.0 * unit_ns : 0.0;
    $display("port %0d %s timer at 40 units: %0.1f ns between words", p, name, times[1] - times[0]);
    if (times[1] - times[0] - 40.0 * unit_ns - lag_ns > tolerance_ns
        || 40.0 * unit_ns + lag_ns - (times[1] - times[0]) > tolerance_ns) begin
      fail($sformatf("port %0d %s timer at 40 units: %0.1f ns between words, expected %0.1f ns", p, name,
                     times[1] - times[0], 40.0 * unit_ns));
    end

    // lowered above the count, then raised
    for (int k = 0; k < 2; k++) begin
      #(times[k + 1] + 150.0 - $realtime);
      program_timer(kind, p, changes[k]);
      expected = times[k + 1] + real'(changes[k]) * unit_ns + lag_ns;
      wait_timer_word(kind, p, first + k + 2, expected + 500.0 - $realtime, times[k + 2]);
      $display("port %0d %s timer set to %0d units 150 ns into the count: next word after %0.1f ns, expected %0.1f ns",
               p, name, changes[k], times[k + 2] - times[k + 1], expected - times[k + 1]);
      if (times[k + 2] < 0.0 || times[k + 2] - expected > tolerance_ns || expected - times[k + 2] > tolerance_ns) begin
        fail($sformatf("port %0d %s timer set to %0d units 150 ns into the count: next word after %0.1f ns, expected %0.1f ns",
                       p, name, changes[k], times[k + 2] < 0.0 ? -1.0 : times[k + 2] - times[k + 1],
                       expected - times[k + 1]));
        return;
      end
    end

    // lowered below the count
    #(times[3] + 500.0 - $realtime);
    requested = $realtime;
    program_timer(kind, p, changes[2]);
    wait_timer_word(kind, p, first + 4, reg_ack_ns + 200.0 - $realtime, times[4]);
    if (times[4] >= 0.0) begin
      $display("port %0d %s timer set to %0d units 500 ns into the count: next word %0.1f ns after the write was acknowledged",
               p, name, changes[2], times[4] - reg_ack_ns);
    end
    if (times[4] < requested || times[4] > reg_ack_ns + 40.0) begin
      fail($sformatf("port %0d %s timer set to %0d units 500 ns into the count: %s", p, name, changes[2],
                     times[4] < 0.0 ? $sformatf("no word within %0.0f ns of the write", $realtime - requested)
                                    : $sformatf("next word %0.1f ns after the write was acknowledged, bound 40 ns",
                                                times[4] - reg_ack_ns)));
    end
  endtask

  task automatic timer_cases();
    word_t words[$];
    real start;
    real last_fc;
    for (int p = 0; p < 4; p++) begin
      timer_value[p] = '{67, 64, 256};
    end

    // FC period of port 1. The far end keeps sending and the tile sends only
    // ACK words back, so no packet holds up an FC word that is due.
    source_enable[1] = 1'b0;
    while (source_busy[1]) #1.0;
    wait_timer_word(TIMER_FC, 1, tx_fc_ns[1].size(), 2000.0, last_fc);
    program_timer(TIMER_FC, 1, 40);
    timer_change_case(TIMER_FC, 1, tx_fc_ns[1].size(), "FC");
    program_timer(TIMER_FC, 1, 67);
    source_enable[1] = 1'b1;

    // NAK timeout of port 2, on a gap that the far end has nothing to fill
    partner[2].send_data = 1'b0;
    start = $realtime;
    while ((partner[2].unacked.size() != 0 || partner[2].out_words.size() != 0) && $realtime - start < 3000.0) #10.0;
    program_timer(TIMER_NAK, 2, 40);
    core_packet(words, 2, 2, 2_000_000, 1);
    stamp_packet(words, 0, partner[2].tx_next + 12'd5, partner[2].expected - 12'd1, 0);
    injected[2].push_back(words[0]);
    timer_change_case(TIMER_NAK, 2, tx_nak_ns[2].size(), "NAK");
    program_timer(TIMER_NAK, 2, 64);
    partner[2].send_data = 1'b1;

    // replay timeout of port 3, on one packet that the far end never acknowledges
    stop_traffic(3);
    wait_table_empty(3, 3000.0);
    partner[3].ack_interval_ns = 1.0e6;
    partner[3].ack_duplicates = 1'b0;
    program_timer(TIMER_REPLAY, 3, 40);
    source_words_accepted[3] = 0;
    source_enable[3] = 1'b1;
    while (source_words_accepted[3] == 0) #1.0;
    source_enable[3] = 1'b0;
    timer_change_case(TIMER_REPLAY, 3, tx_replay_ns[3].size(), "replay");
    partner[3].ack_interval_ns = 30.0;
    partner[3].ack_duplicates = 1'b1;
    program_timer(TIMER_REPLAY, 3, 256);
    wait_table_empty(3, 6000.0);
    start_traffic(3, 8);
  endtask

  // gating a port off and on in mid-traffic

  // The port is taken down by its link (port 1) or by software (port 2).
  // Ports 0 and 3 keep running beside it.
  task automatic test_gating(bit by_software);
    logic [31:0] rdata;
    real took;
    int p = by_software ? 2 : 1;

    for (int p = 0; p < 4; p++) begin
      sink_hold_cycles[p] = 600;
    end
    start_all(8);
    wait_all_active(3000.0);
    #1500.0;
    for (int round = 0; round < 3; round++) begin
      if (by_software) begin
        enable_port(p, 1'b0);
      end else begin
        @(negedge pcs_clk[p]);
        link_up[p] = 1'b0;
      end
      wait_gate(p, 1'b0, 3000.0);

      // the switch core returns blocks while the port is off
      #1000.0;
      if (by_software) begin
        enable_port(p, 1'b1);
      end else begin
        @(negedge pcs_clk[p]);
        link_up[p] = 1'b1;
      end
      wait_active(p, 3000.0, took);
      #800.0;
    end
    drain_and_check(4'hF, 6000.0);

    // full credit again once every block is back
    wait_switch_core_empty(3000.0);
    #2500.0;
    for (int q = 0; q < 4; q++) begin
      check_credit_restored(q);
    end

    // register writes around the gate of a quiet port
    if (by_software) begin
      bring_up_write_sweep();
      clear_write_aligned_all();
    end else begin
      clear_write_sweep();
    end
  endtask

  // cases from the protocol models

  task automatic clear_counters(int p);
    logic [9:0] counters[7] = '{CRC_ERRORS, DUPLICATES, REPLAYS, TIMEOUTS, DISCARDED, ACK_SENT, NAK_RECEIVED};
    foreach (counters[k]) begin
      register_write(port_status(p, counters[k]), 32'h0);
    end
  endtask

  task automatic expect_status(int p, logic [9:0] offset, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] rdata;
    register_read(port_status(p, offset), rdata);
    if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("port %0d %s: reads 0x%08h, expected 0x%08h", p, what, rdata & mask, value & mask));
    end
  endtask

  // The tile's packets sent after its far end lost its state are skipped at
  // the far end. Their number must equal the tile's DISCARDED count.
  task automatic check_discards(int p, int discarded, string name);
    if (discarded == 0) fail($sformatf("port %0d %s: nothing to discard, the case did not happen", p, name));
    if (tx_skipped[p] != discarded) begin
      fail($sformatf("port %0d %s: DISCARDED reads %0d, far end missed %0d of the tile's packets", p, name, discarded,
                     tx_skipped[p]));
    end
    $display("port %0d %s: %0d packets discarded and missed at the far end", p, name, discarded);
  endtask

  task automatic wait_table_empty(int p, real timeout_ns);
    logic [31:0] rdata;
    real start = $realtime;
    do begin
      #200.0;
      register_read(port_status(p, TABLE), rdata);
    end while (rdata[5:0] != 0 && $realtime - start < timeout_ns);
    if (rdata[5:0] != 0) fail($sformatf("port %0d table still holds %0d entries", p, rdata[5:0]));
  endtask

  // The far end loses its state while the tile's last packets wait in its
  // table. The tile keeps sending into the silence, so every packet that it
  // then discards is one that the far end never saw.
  task automatic far_end_reset(int p);
    source_enable[p] = 1'b0;
    wait_table_empty(p, 3000.0);
    clear_counters(p);
    partner[p].full_init = 1'b1;
    partner[p].core_reset(2000.0);
    tx_skip_allowed[p] = 1'b1;
    tx_skipped[p] = 0;
    source_enable[p] = 1'b1;
  endtask

  // credit sequence check on a dropped replay
  task automatic case_stale_flow_control(int p);
    logic [31:0] rdata;
    real start;
    faults[p].in_corrupt_data = 100;
    faults[p].fc_after_drop = 1'b1;
    start = $realtime;
    while (faults[p].in_corrupted == 0 && $realtime - start < 2000.0) #1.0;
    faults[p].in_corrupt_data = 0;
    start = $realtime;
    while (faults[p].fc_after_drop && $realtime - start < 3000.0) #1.0;
    if (faults[p].fc_after_drop) begin
      fail($sformatf("port %0d: the first replay of the corrupted packet never came", p));
      return;
    end

    // the far end's flow control passes the tile before the second replay
    #250.0;
    for (int v = 0; v < 8; v++) begin
      register_read(port_status(p, RX_CREDIT + 10'(4 * v)), rdata);
      if (rdata[11:0] != 12'(sink_blocks[p][v])) begin
        fail($sformatf("port %0d VL%0d ABR %0d after flow control ahead of a lost replay, blocks accepted %0d", p, v,
                       rdata[11:0], sink_blocks[p][v] % 4096));
      end
    end
    $display("port %0d: flow control ahead of a lost replay left ABR at the accepted blocks", p);
  endtask

  task automatic test_model_cases();
    logic [31:0] rdata;
    logic [31:0] duplicates_before;
    logic [31:0] crc_errors_before;
    word_t words[$];
    int discarded;
    int duplicates;
    int timeouts;
    int replays;
    real start;

    link_up = 4'hF;
    release_resets();
    set_vl_sizes(0, 12);
    set_timers(2, 40, 64);
    for (int p = 0; p < 4; p++) begin
      start_traffic(p, 8);
      enable_port(p, 1'b1);
    end
    partner[0].vl_mask = 8'h03;
    wait_all_active(3000.0);
    #1000.0;

    // port 3 stops acknowledging, so each replay runs its whole length
    partner[3].send_data = 1'b0;
    partner[3].ack_interval_ns = 1.0e6;
    replay_case_enable[3] = 1'b1;

    // port 0: flow control that names a later packet than the tile accepted
    faults[0].rng = 7;
    case_stale_flow_control(0);

    // port 0: the far end's core is reset, its first INIT is corrupted, and
    // its INIT_ACK after the resend reports kept = 1 in the same episode
    faults[0].in_corrupt_init = 1;
    far_end_reset(0);
    start = $realtime;
    while (partner[0].inits_sent == 0 && $realtime - start < 4000.0) #10.0;
    #400.0;
    expect_status(0, CRC_ERRORS, 32'hFFFF_FFFF, 32'd1, "CRC_ERRORS after a corrupted INIT");
    expect_status(0, LINK, 32'h3, 32'd2, "link state after a corrupted INIT");
    expect_status(0, DISCARDED, 32'hFFFF_FFFF, 32'd0, "DISCARDED after a corrupted INIT");
    start = $realtime;
    while (!partner[0].active && $realtime - start < 4000.0) #10.0;
    if (partner[0].inits_sent < 2) fail("port 0 far end completed without resending its INIT");
    wait_active(0, 3000.0, start);
    register_read(port_status(0, DISCARDED), rdata);
    discarded = rdata;

    // port 1: the far end's kept = 0 INIT arrives, then the link drops
    // before the tile completes, because every INIT_ACK to it is lost
    faults[1].in_drop_init_ack = 1000;
    far_end_reset(1);
    start = $realtime;
    while (partner[1].inits_sent == 0 && $realtime - start < 4000.0) #10.0;
    #500.0;
    expect_status(1, LINK, 32'h3, 32'd1, "link state with its INIT_ACK lost");
    register_read(port_status(1, DISCARDED), rdata);
    if (rdata == 0) fail("port 1 discarded nothing on a kept = 0 INIT");
    for (int v = 0; v < 8; v++) begin
      expect_status(1, TX_CREDIT + 10'(4 * v), 32'h0FFF_0FFF, 32'h0, "credit totals on a kept = 0 INIT");
    end
    @(negedge pcs_clk[1]);
    link_up[1] = 1'b0;
    wait_gate(1, 1'b0, 3000.0);
    faults[1].in_drop_init_ack = 0;
    @(negedge pcs_clk[1]);
    link_up[1] = 1'b1;
    wait_active(1, 3000.0, start);
    expect_status(1, DISCARDED, 32'hFFFF_FFFF, rdata, "DISCARDED across the next episode");

    // port 2: an INIT_ACK out of nowhere while ACTIVE, with a duplicate right
    // behind it, which the receive check holds back for a cycle
    register_read(port_status(2, DUPLICATES), duplicates_before);
    register_read(port_status(2, CRC_ERRORS), crc_errors_before);
    for (int k = 0; k < 3; k++) begin
      core_packet(words, 2, 2, 1_000_000 + k, 1);
      stamp_packet(words, 0, partner[2].tx_next - 12'd100, partner[2].expected - 12'd1, 0);
      injected[2].push_back(seal_control(control_word(TYPE_INIT_ACK, 12'(k * 1000), 12'(k * 700 + 5), 1'(k))));
      injected[2].push_back(words[0]);
      #300.0;
    end
    expect_status(2, LINK, 32'h7, 32'h6, "link state after stale INIT_ACK words");
    expect_status(2, DISCARDED, 32'hFFFF_FFFF, 32'd0, "DISCARDED after stale INIT_ACK words");
    expect_status(2, DUPLICATES, 32'hFFFF_FFFF, duplicates_before + 3, "DUPLICATES behind stale INIT_ACK words");
    expect_status(2, CRC_ERRORS, 32'hFFFF_FFFF, crc_errors_before, "CRC_ERRORS with duplicates behind stale INIT_ACK words");
    if (tx_init_words[2] != 1) fail($sformatf("port 2 sent %0d INIT words, one expected", tx_init_words[2]));

    // port 2: the far end's stand-alone ACK for the tile's only packet is lost
    stop_traffic(2);
    wait_table_empty(2, 3000.0);
    #1000.0;
    clear_counters(2);
    duplicates = partner[2].duplicates;
    faults[2].in_drop_ack_words = 1;
    source_words_accepted[2] = 0;
    source_enable[2] = 1'b1;
    while (source_words_accepted[2] == 0) #1.0;
    source_enable[2] = 1'b0;
    #3000.0;
    expect_status(2, TIMEOUTS, 32'hFFFF_FFFF, 32'd1, "TIMEOUTS after a lost ACK");
    expect_status(2, REPLAYS, 32'hFFFF_FFFF, 32'd1, "REPLAYS after a lost ACK");
    expect_status(2, TABLE, 32'h3F, 32'd0, "table after a lost ACK");
    if (partner[2].duplicates - duplicates != 1) begin
      fail($sformatf("port 2 far end saw %0d duplicates after a lost ACK, one expected", partner[2].duplicates - duplicates));
    end

    // port 2: the tile's stand-alone ACK for the far end's only packet is lost
    clear_counters(2);
    timeouts = partner[2].timeouts;
    replays = partner[2].replays;
    partner[2].replay_timeout_ns = 1500.0;
    faults[2].out_drop_ack_words = 1;
    ack_after_rx_ns[2].delete();
    start = partner[2].sent_count;
    partner[2].send_data = 1'b1;
    while (partner[2].sent_count == int'(start)) #1.0;
    partner[2].send_data = 1'b0;
    #4500.0;

    // the first ACK answers the lone packet, after at least the ACK interval
    if (ack_after_rx_ns[2].size() == 0) begin
      fail("port 2 sent no ACK for the far end's lone packet");
    end else if (ack_after_rx_ns[2][0] < 32.0 * core_period_ns) begin
      fail($sformatf("port 2 ACK left %0.1f ns after the last data word arrived, interval 32 cycles",
                     ack_after_rx_ns[2][0]));
    end
    expect_status(2, DUPLICATES, 32'hFFFF_FFFF, 32'd1, "DUPLICATES after its ACK was lost");
    expect_status(2, ACK_SENT, 32'hFFFF_FFFF, 32'd2, "ACK_SENT after its ACK was lost");
    if (partner[2].timeouts - timeouts != 1 || partner[2].replays - replays != 1 || partner[2].unacked.size() != 0) begin
      fail($sformatf("port 2 far end: %0d timeouts, %0d replays, %0d unacked after the tile's ACK was lost",
                     partner[2].timeouts - timeouts, partner[2].replays - replays, partner[2].unacked.size()));
    end

    // port 3: naks during a replay, at each slot phase
    start = $realtime;
    while (replay_case_done[3] < 8 && $realtime - start < 10000.0) #100.0;
    replay_case_enable[3] = 1'b0;
    partner[3].ack_interval_ns = 30.0;
    for (int k = 0; k < 2; k++) begin
      for (int phase = 0; phase < 4; phase++) begin
        if (replay_case_phases[3][k][phase] == 0) begin
          fail($sformatf("port 3 %s case never placed at slot phase %0d", k == 0 ? "restart" : "merge", phase));
        end
      end
    end
    $display("port 3: %0d naks placed during replays", replay_case_done[3]);
    register_read(port_status(3, TABLE_FULL), rdata);
    $display("port 3 TABLE_FULL %0d", rdata);
    if (rdata == 0) fail("port 3 TABLE_FULL stayed 0 with the table full and a first word waiting");

    // port 3: the far end starts an episode while the tile's packets are lost
    case_episode_replay(3);

    drain_and_check(4'hF, 5000.0);
    check_discards(0, discarded, "far end reset with a corrupted INIT");
    for (int v = 0; v < 8; v++) begin
      register_read(port_status(0, TX_CREDIT + 10'(4 * v)), rdata);
      if (rdata[27:16] != partner[0].abr[v]) begin
        fail($sformatf("port 0 VL%0d FCTBS %0d after the far end lost its state, far end counts %0d", v,
                       rdata[27:16], partner[0].abr[v]));
      end
    end
    register_read(port_status(1, DISCARDED), rdata);
    check_discards(1, rdata, "far end reset and a link drop before completion");
    for (int p = 0; p < 4; p++) begin
      if (partner[p].crc_errors != 0) fail($sformatf("port %0d far end counted %0d crc errors", p, partner[p].crc_errors));
    end
  endtask

  // directed cases of the credit, link-down and model case runs

  // The far end starts an INIT episode while the tile's last packets are lost
  // on the line. An ACK and an FC word that arrive in INIT are dropped, and
  // the completion replays the lost packets at once.
  task automatic case_episode_replay(int p);
    logic [31:0] rdata;
    logic [11:0] tile_next;
    logic [11:0] totals[8];
    logic [11:0] limits[8];
    logic [31:0] timeouts;
    int packets;
    int lost;
    int accepted_before;
    real took;
    real active_at;

    stop_traffic(p);
    wait_table_empty(p, 3000.0);
    #500.0;
    register_read(port_status(p, TIMEOUTS), timeouts);

    // packets that only a replay brings to the far end
    accepted_before = partner[p].accepted_count;
    faults[p].out_drop_data = 100;
    packets = source_packets[p];
    source_enable[p] = 1'b1;
    while (source_packets[p] - packets < 3) #1.0;
    source_enable[p] = 1'b0;
    while (source_busy[p]) #1.0;
    #200.0;
    faults[p].out_drop_data = 0;
    lost = source_packets[p] - packets;
    expect_status(p, TABLE, 32'h3F, lost, "table entries with the last packets lost");
    register_read(port_status(p, SEQ), rdata);
    tile_next = rdata[11:0];

    // the far end's first answer to the tile's INIT is lost, so the episode
    // lasts one INIT period
    faults[p].in_drop_init_ack = 1;
    injected[p].push_back(seal_control(control_word(TYPE_INIT, partner[p].tx_next, partner[p].expected, 1'b1)));
    #200.0;
    expect_status(p, LINK, 32'h3, 32'd1, "link state after the far end's INIT");
    for (int v = 0; v < 8; v++) begin
      totals[v] = partner[p].fctbs[v];
      limits[v] = partner[p].abr[v] + 12'(partner[p].vl_size[v]) - 12'(partner[p].occupied[v]);
    end
    injected[p].push_back(seal_control(control_word(TYPE_ACK, 12'd0, tile_next - 12'd1, 1'b1)));
    injected[p].push_back(fc_word(partner[p].tx_next - 12'd2, totals, limits));
    #100.0;
    expect_status(p, TABLE, 32'h3F, lost, "table entries after an ACK word in INIT");
    expect_status(p, LINK, 32'h3, 32'd1, "link state after an ACK and an FC word in INIT");

    wait_active(p, 3000.0, took);
    active_at = $realtime;
    while (partner[p].accepted_count - accepted_before < lost && $realtime - active_at < 600.0) #10.0;
    if (partner[p].accepted_count - accepted_before < lost) begin
      fail($sformatf("port %0d INIT completion with %0d packets lost left %0d at the far end within 600 ns", p, lost,
                     lost - (partner[p].accepted_count - accepted_before)));
    end
    expect_status(p, TIMEOUTS, 32'hFFFF_FFFF, timeouts, "TIMEOUTS after a replay at INIT completion");
    faults[p].in_drop_init_ack = 0;
    start_traffic(p, 8);
  endtask

  // A stand-alone ACK and an FC word both fall due during a long packet,
  // sent on VL15 so that it needs no credit. At its end the FC word goes
  // first and the ACK follows.
  task automatic case_fc_before_ack(int p);
    int sent;
    int acks_before;
    int timeouts_before;
    int vl_mask = source_vl_mask[p];
    bit vl15 = source_vl15[p];
    int random_length = source_random_length[p];
    int length = source_length[p];
    real start;

    stop_traffic(p);
    wait_table_empty(p, 3000.0);
    #500.0;
    register_write(port_status(p, ACK_SENT), 32'h0);
    acks_before = tx_ack_words[p];
    timeouts_before = partner[p].timeouts;
    source_vl_mask[p] = 8'h00;
    source_vl15[p] = 1'b1;
    source_random_length[p] = 0;
    source_length[p] = 128;
    for (int k = 0; k < 2; k++) begin
      sent = partner[p].sent_count;
      partner[p].send_data = 1'b1;
      while (partner[p].sent_count == sent) #1.0;
      partner[p].send_data = 1'b0;
      #(90.0 + 20.0 * k);
      source_enable[p] = 1'b1;
      while (!source_busy[p]) #0.5;
      source_enable[p] = 1'b0;
      start = $realtime;
      while (partner[p].unacked.size() != 0 && $realtime - start < 1000.0) #5.0;
      if (partner[p].unacked.size() != 0) begin
        fail($sformatf("port %0d far end packet not acknowledged within 1000 ns, ACK due with an FC word", p));
      end
      #200.0;
    end
    if (partner[p].timeouts != timeouts_before) begin
      fail($sformatf("port %0d far end timed out %0d times waiting for an ACK", p, partner[p].timeouts - timeouts_before));
    end
    expect_status(p, ACK_SENT, 32'hFFFF_FFFF, tx_ack_words[p] - acks_before, "ACK_SENT against the ACK words on the line");
    source_vl_mask[p] = vl_mask;
    source_vl15[p] = vl15;
    source_random_length[p] = random_length;
    start_traffic(p, length);
  endtask

  // VL15 goes without credit, and one-block packets stop exactly at the
  // limit that the far end advertised.
  task automatic case_credit_edge(int p);
    logic [31:0] rdata;
    int size = partner[p].vl_size[7];
    real hold_ns = partner[p].hold_ns;
    int vl_mask = source_vl_mask[p];
    bit vl15 = source_vl15[p];
    int random_length = source_random_length[p];
    int length = source_length[p];
    int packets;
    real start;

    stop_traffic(p);
    wait_table_empty(p, 3000.0);
    start = $realtime;
    while (partner[p].occupied[7] != 0 && $realtime - start < 2000.0) #50.0;
    source_random_length[p] = 0;

    // no credit on VL 7
    partner[p].vl_size[7] = 0;
    partner[p].fc_due = 1'b1;
    #400.0;
    register_read(port_status(p, TX_CREDIT + 10'(4 * 7)), rdata);
    if (rdata[11:0] != rdata[27:16]) begin
      fail($sformatf("port %0d VL7 limit %0d and total %0d after an FC word that gives no credit", p, rdata[11:0],
                     rdata[27:16]));
    end
    source_vl_mask[p] = 8'h00;
    source_vl15[p] = 1'b1;
    source_length[p] = 2;
    packets = source_packets[p];
    source_enable[p] = 1'b1;
    #300.0;
    source_enable[p] = 1'b0;
    if (source_packets[p] - packets < 10) begin
      fail($sformatf("port %0d took %0d VL15 packets in 300 ns with no credit on VL 7", p, source_packets[p] - packets));
    end

    // four blocks on VL 7, held by the far end for the whole case
    partner[p].vl_size[7] = 4;
    partner[p].hold_ns = 4000.0;
    partner[p].fc_due = 1'b1;
    start = $realtime;
    while (source_busy[p] && $realtime - start < 1000.0) #10.0;
    #400.0;
    register_read(port_status(p, TX_CREDIT + 10'(4 * 7)), rdata);
    if (rdata[11:0] - rdata[27:16] != 12'd4) begin
      fail($sformatf("port %0d VL7 limit %0d and total %0d after an FC word that gives 4 blocks", p, rdata[11:0],
                     rdata[27:16]));
    end
    source_vl_mask[p] = 8'h80;
    source_vl15[p] = 1'b0;
    source_length[p] = 1;
    packets = source_packets[p];
    source_enable[p] = 1'b1;
    #500.0;
    source_enable[p] = 1'b0;
    if (source_packets[p] - packets != 4) begin
      fail($sformatf("port %0d took %0d one-block VL7 packets on 4 blocks of credit", p, source_packets[p] - packets));
    end

    partner[p].vl_size[7] = size;
    partner[p].hold_ns = hold_ns;
    partner[p].fc_due = 1'b1;
    start = $realtime;
    while (source_busy[p] && $realtime - start < 1000.0) #10.0;
    if (source_busy[p]) fail($sformatf("port %0d VL7 packet still waiting after the credit returned", p));
    source_vl_mask[p] = vl_mask;
    source_vl15[p] = vl15;
    source_random_length[p] = random_length;
    start_traffic(p, length);
  endtask

  // A switch-core stall overflows the receive fifo in the middle of a long
  // packet. The rest of it is dropped up to the next sop, so the truncated
  // packet is abandoned and counted, and no crc error follows.
  task automatic overflow_port(int p);
    real start;
    for (int k = 0; k < 2; k++) begin
      start = $realtime;
      while (sink_open_words[p] != 20 + 30 * k && $realtime - start < 3000.0) #0.5;
      if (sink_open_words[p] != 20 + 30 * k) begin
        fail($sformatf("port %0d never delivered word %0d of a packet", p, 20 + 30 * k));
        return;
      end
      sink_stall_cycles[p] = 40;
      #800.0;
    end
  endtask

  task automatic case_fifo_overflow();
    logic [31:0] rdata;
    for (int p = 0; p < 4; p++) begin
      clear_counters(p);
      register_write(port_status(p, RX_DROPS), 32'h0);
      source_enable[p] = 1'b0;
      partner[p].packet_length = 128;
    end
    fork
      overflow_port(0);
      overflow_port(1);
      overflow_port(2);
      overflow_port(3);
    join
    for (int p = 0; p < 4; p++) begin
      partner[p].packet_length = 8;
    end
    #1500.0;
    for (int p = 0; p < 4; p++) begin
      expect_status(p, CRC_ERRORS, 32'hFFFF_FFFF, 32'd0, "CRC_ERRORS after receive fifo overflows");
      register_read(port_status(p, RX_DROPS), rdata);
      if (rdata == 0) fail($sformatf("port %0d counted no truncated packet after two receive fifo overflows", p));
    end
  endtask

  // The far end pauses in the middle of a packet, and the link drops once
  // every word before the pause has reached the switch core. The port has
  // nothing to send, and the drain still closes the open delivery before
  // the port goes idle.
  task automatic case_drop_open_delivery(int p);
    real waited;
    real dropped_at;
    real took;
    int errors_before;

    source_enable[p] = 1'b0;
    partner[p].packet_length = 128;
    waited = $realtime;
    while (!(partner[p].out_words.size() inside {[40:80]}) && $realtime - waited < 5000.0) @(posedge pcs_clk[p]);
    if (!(partner[p].out_words.size() inside {[40:80]})) begin
      fail($sformatf("port %0d far end never sent the middle of a packet", p));
      return;
    end
    far_end_pause[p] = 40;

    // one line delay and 15 pcs cycles later the pause has reached the switch core
    #((real'(line_delay_cycles) + 15.0) * PCS_PERIOD_NS);
    @(negedge pcs_clk[p]);
    errors_before = sink_error_packets[p];
    if (sink_open_words[p] == 0) fail($sformatf("port %0d no delivery open in the far end's pause", p));
    link_up[p] = 1'b0;
    dropped_at = $realtime;
    while (sink_error_packets[p] == errors_before && $realtime - dropped_at < 2000.0) #0.5;
    took = $realtime - dropped_at;
    $display("port %0d link down in a pause of the far end: error-marked last word after %0.1f ns", p, took);
    if (took > 64.0 * core_period_ns) begin
      fail($sformatf("port %0d open receive packet closed %0.1f ns after link down, bound %0.1f ns", p, took,
                     64.0 * core_period_ns));
    end
    wait_gate(p, 1'b0, 3000.0);
    @(negedge pcs_clk[p]);
    link_up[p] = 1'b1;
    wait_active(p, 3000.0, took);
    partner[p].packet_length = 8;
  endtask

  // A clearing write to quiet port 0 swept across gate-off. The link drops in
  // 0.15 ns steps over the few cycles in which the drain meets the write's
  // decode. Without reg_error the write clears the counter, and with it the
  // counter keeps its value, also once the port runs again.
  task automatic clear_write_sweep();
    logic [31:0] rdata;
    logic [31:0] count_before;
    logic [31:0] count_after;
    word_t bad;
    bit error;
    int cleared[2];
    real took;

    bad = seal_control(control_word(TYPE_ACK, 12'd0, 12'd0, 1'b1));
    bad[100] = ~bad[100];
    count_before = 0;
    for (int k = 0; k < 24; k++) begin
      if (count_before == 0) begin
        wait_active(0, 3000.0, took);
        injected[0].push_back(bad);
        #100.0;
        register_read(port_status(0, CRC_ERRORS), count_before);
        if (count_before == 0) fail("port 0 counted no crc error for a corrupted ACK word");
      end
      @(negedge cfg_clk);
      fork
        begin
          #(70.0 + 0.15 * k);
          @(negedge pcs_clk[0]);
          link_up[0] = 1'b0;
        end
      join_none
      repeat (6) @(negedge cfg_clk);
      reg_access(1'b1, port_status(0, CRC_ERRORS), 32'h0, rdata, error, 1'b1);
      cleared[error]++;
      #150.0;
      @(negedge pcs_clk[0]);
      link_up[0] = 1'b1;
      wait_gate(0, 1'b1, 3000.0);
      register_read(port_status(0, CRC_ERRORS), count_after);
      if (count_after != (error ? count_before : 32'h0)) begin
        fail($sformatf("port 0 CRC_ERRORS went from %0d to %0d across a clearing write that returned reg_error %0d",
                       count_before, count_after, error));
      end
      count_before = count_after;
    end
    $display("clearing writes around gate-off: %0d done, %0d with reg_error", cleared[0], cleared[1]);
    if (cleared[0] == 0 || cleared[1] == 0) fail("the clearing write sweep did not cross gate-off");
  endtask

  // The clearing write of clear_write_sweep, with the link drop a whole
  // number of core cycles from the first core edge that can sample the
  // request level raised at E1. A quiet port always drains in the same
  // cycles, so offsets -8 to 0 put its idle once at each cycle around the
  // write's decode, whatever the phase of the clocks. Neither end sends an
  // FC word meanwhile, which could move the drain by a cycle. The four ports
  // run side by side and take turns at the register port.
  bit register_taken;

  task automatic take_register_port();
    while (register_taken) @(negedge cfg_clk);
    register_taken = 1'b1;
  endtask

  task automatic turn_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] rdata, output bit error);
    take_register_port();
    reg_access(write, address, data, rdata, error);
    register_taken = 1'b0;
  endtask

  // Called at the falling cfg_clk edge where an access starts, so E1 comes
  // 15 ns later.
  task automatic drop_link_from_request(int p, int offset);
    fork
      begin
        real request_edge;
        real first_edge;
        @(posedge cfg_clk);
        request_edge = $realtime + 10.0;
        first_edge = core_rise_ns + core_rise_period_ns
                     * ($floor((request_edge - core_rise_ns) / core_rise_period_ns + 1.0e-6) + 1.0);
        #(first_edge + real'(offset) * core_rise_period_ns + 0.1 - $realtime);
        link_up[p] = 1'b0;
      end
    join_none
  endtask

  task automatic clear_write_aligned(int p);
    logic [31:0] rdata;
    logic [31:0] count_before;
    logic [31:0] count_after;
    word_t bad;
    bit error;
    bit refused;
    int cleared[2];
    real start;

    bad = seal_control(control_word(TYPE_ACK, 12'd0, 12'd0, 1'b1));
    bad[100] = ~bad[100];
    count_before = 0;
    for (int k = -8; k <= 0; k++) begin
      start = $realtime;
      do begin
        #100.0;
        turn_access(1'b0, port_status(p, LINK), '0, rdata, error);
      end while ((error || rdata[1:0] != 2'd2) && $realtime - start < 3000.0);
      if (error || rdata[1:0] != 2'd2) fail($sformatf("port %0d not ACTIVE within 3000 ns", p));
      #300.0;
      if (count_before == 0) begin
        injected[p].push_back(bad);
        #100.0;
        turn_access(1'b0, port_status(p, CRC_ERRORS), '0, count_before, error);
        if (count_before == 0) fail($sformatf("port %0d counted no crc error for a corrupted ACK word", p));
      end

      // a request within four edges of a write's answer waits, which
      // would move E1
      take_register_port();
      repeat (6) @(negedge cfg_clk);
      drop_link_from_request(p, k);
      reg_access(1'b1, port_status(p, CRC_ERRORS), 32'h0, rdata, refused, 1'b1);
      register_taken = 1'b0;
      cleared[refused]++;

      #150.0;
      pcs_falling_edge(p);
      link_up[p] = 1'b1;
      start = $realtime;
      do begin
        turn_access(1'b0, GATE_STATUS, '0, rdata, error);
      end while (!rdata[p] && $realtime - start < 3000.0);
      turn_access(1'b0, port_status(p, CRC_ERRORS), '0, count_after, error);
      if (count_after != (refused ? count_before : 32'h0)) begin
        fail($sformatf("port %0d CRC_ERRORS went from %0d to %0d across a clearing write that returned reg_error %0d, link drop %0d core cycles from the request edge",
                       p, count_before, count_after, refused, k));
      end
      count_before = count_after;
    end
    $display("port %0d aligned clearing writes: %0d done, %0d with reg_error", p, cleared[0], cleared[1]);
    if (cleared[0] == 0 || cleared[1] == 0) fail($sformatf("port %0d aligned clearing writes did not cross gate-off", p));
  endtask

  task automatic clear_write_aligned_all();
    for (int p = 0; p < 4; p++) begin
      partner[p].fc_period_ns = 1.0e6;
      set_periods(p, 4095, 32);
    end
    fork
      clear_write_aligned(0);
      clear_write_aligned(1);
      clear_write_aligned(2);
      clear_write_aligned(3);
    join

    // the FC periods go back while the links are down and the FC timers stand
    link_up = 4'h0;
    for (int p = 0; p < 4; p++) begin
      partner[p].fc_period_ns = 1000.0;
      wait_gate(p, 1'b0, 3000.0);
      set_periods(p, 67, 32);
    end
    link_up = 4'hF;
    wait_all_active(3000.0);
  endtask

  // A bring-up write to quiet port 3 swept across gate-on, the link rising in
  // 0.12 ns steps around the cycle in which the write is decoded. It takes
  // effect exactly when it completes without reg_error.
  task automatic bring_up_write_sweep();
    logic [31:0] rdata;
    logic [31:0] current;
    logic [31:0] value;
    logic [31:0] programmed;
    bit error;
    int written[2];
    real took;

    @(negedge pcs_clk[3]);
    link_up[3] = 1'b0;
    wait_gate(3, 1'b0, 3000.0);
    register_read(port_ctrl(3) + 16'h0010, current);
    programmed = current;
    for (int k = 0; k < 24; k++) begin
      value = k % 2 ? {4'h0, 12'd1024, 4'h0, 12'd1024} : {4'h0, 12'd1000, 4'h0, 12'd1000};
      @(negedge cfg_clk);
      fork
        begin
          #(13.0 + 0.12 * k);
          @(negedge pcs_clk[3]);
          link_up[3] = 1'b1;
        end
      join_none
      reg_access(1'b1, port_ctrl(3) + 16'h0010, value, rdata, error, 1'b1);
      written[error]++;
      register_read(port_ctrl(3) + 16'h0010, rdata);
      if ((rdata & 32'h0FFF_0FFF) != (error ? current : value)) begin
        fail($sformatf("port 3 VL_SIZE reads 0x%08h after a write of 0x%08h that returned reg_error %0d, before 0x%08h",
                       rdata, value, error, current));
      end
      current = rdata & 32'h0FFF_0FFF;
      @(negedge pcs_clk[3]);
      link_up[3] = 1'b0;
      wait_gate(3, 1'b0, 3000.0);
    end
    $display("bring-up writes around gate-on: %0d taken, %0d with reg_error", written[0], written[1]);
    if (written[0] == 0 || written[1] == 0) fail("the bring-up write sweep did not cross gate-on");
    register_write(port_ctrl(3) + 16'h0010, programmed);
    @(negedge pcs_clk[3]);
    link_up[3] = 1'b1;
    wait_active(3, 3000.0, took);
  endtask

  task automatic check_credit_restored(int p);
    logic [31:0] rdata;
    for (int v = 0; v < 8; v++) begin
      register_read(port_status(p, RX_CREDIT + 10'(4 * v)), rdata);
      if (rdata[27:16] != 0 || rdata[11:0] != partner[p].fctbs[v]) begin
        fail($sformatf("port %0d VL%0d reads ABR %0d occupied %0d with the switch core empty, far end sent %0d",
                       p, v, rdata[11:0], rdata[27:16], partner[p].fctbs[v]));
      end
      if (partner[p].last_fc_limit[v] - partner[p].fctbs[v] != 12'(vl_size[p][v])) begin
        fail($sformatf("port %0d VL%0d advertises %0d blocks with the switch core empty, size %0d", p, v,
                       12'(partner[p].last_fc_limit[v] - partner[p].fctbs[v]), vl_size[p][v]));
      end
    end
  endtask

  // directed replay and flow-control cases on port 0

  bit record_xbar_sops;
  real xbar_sop_ns[$];
  always @(posedge core_clk) begin
    if (record_xbar_sops && core_rst_n && xbar_tx_valid[0] && xbar_tx_ready[0] && xbar_tx_sop[0]) begin
      xbar_sop_ns.push_back($realtime);
    end
  end

  task automatic start_port(int p);
    real took;
    link_up = 4'hF;
    release_resets();
    enable_port(p, 1'b1);
    wait_active(p, 4000.0, took);
  endtask

  function automatic int sops_taken(int p);
    return source_packets[p] + ((source_busy[p] && source_words_accepted[p] > 0) ? 1 : 0);
  endfunction

  // the switch core hands over exactly count packets, then stops
  task automatic take_packets(int p, int count);
    int base = sops_taken(p);
    real start = $realtime;
    source_enable[p] = 1'b1;
    while (sops_taken(p) - base < count && $realtime - start < 5000.0) @(negedge core_clk);
    source_enable[p] = 1'b0;
    while (source_busy[p] && $realtime - start < 6000.0) @(negedge core_clk);
    if (sops_taken(p) - base != count) begin
      fail($sformatf("port %0d switch core handed over %0d packets, %0d wanted", p, sops_taken(p) - base, count));
    end
  endtask

  task automatic wait_tx_packets(int p, int count, real timeout_ns);
    real start = $realtime;
    while (tx_sequence[p].size() < count && $realtime - start < timeout_ns) #1.0;
  endtask

  function automatic word_t nak_word(logic [11:0] seq);
    return seal_control(control_word(TYPE_NAK, 12'd0, seq, 1'b0));
  endfunction

  function automatic string relative_list(logic [11:0] seen[$], logic [11:0] base, int limit = 16);
    string text = "";
    foreach (seen[i]) begin
      if (i == limit) return {text, " ..."};
      text = {text, $sformatf(" %0d", int'(12'(seen[i] - base)))};
    end
    return text;
  endfunction

  // A NAK for later during the replay from first. The replay runs on from
  // first for as long as it does, and unless that run reached newest, every
  // packet from later through newest follows it in order.
  function automatic void judge_merge(logic [11:0] first, logic [11:0] later, logic [11:0] newest, int delay);
    logic [11:0] seen[$] = tx_sequence[0];
    int run = 0;
    int due;
    while (run < seen.size() && seen[run] == first + 12'(run)) run++;
    if (run > 0 && seen[run - 1] == newest && run == seen.size()) begin
      return;
    end
    due = int'(12'(newest - later)) + 1;
    for (int i = 0; i < due; i++) begin
      if (run + i >= seen.size() || seen[run + i] != later + 12'(i)) begin
        fail($sformatf("port 0 nak for %0d arriving %0d pcs cycles after the nak for 0, during its replay: packets sent%s, %0d missing from the replay",
                       int'(12'(later - first)), delay, relative_list(seen, first), int'(12'(later - first + 12'(i)))));
        return;
      end
    end
    if (run + due != seen.size()) begin
      fail($sformatf("port 0 nak for %0d arriving %0d pcs cycles after the nak for 0: packets sent%s, more than the replay",
                     int'(12'(later - first)), delay, relative_list(seen, first)));
    end
  endfunction

  // Packets 0 to 15 wait unacknowledged. A NAK for 0 starts a replay, and a
  // NAK for 12 arrives while it runs, swept over 24 pcs cycles so that it
  // meets each replay packet boundary.
  task automatic test_replay_merge();
    logic [11:0] first;
    logic [11:0] newest;
    partner[0].send_data = 1'b0;
    partner[0].ack_interval_ns = 1.0e6;
    partner[0].ack_duplicates = 1'b0;
    start_port(0);
    #500.0;
    record_tx[0] = 1'b1;
    for (int delay = 10; delay < 34; delay++) begin
      tx_sequence[0].delete();
      take_packets(0, 16);
      wait_tx_packets(0, 16, 1000.0);
      if (tx_sequence[0].size() != 16) begin
        fail($sformatf("port 0 sent %0d of 16 packets", tx_sequence[0].size()));
        break;
      end
      first = tx_sequence[0][0];
      newest = tx_sequence[0][15];
      #100.0;

      tx_sequence[0].delete();
      pcs_falling_edge(0);
      injected[0].push_back(nak_word(first));
      repeat (delay) pcs_falling_edge(0);
      injected[0].push_back(nak_word(first + 12'd12));
      #600.0;
      judge_merge(first, first + 12'd12, newest, delay);

      injected[0].push_back(seal_control(control_word(TYPE_ACK, 12'd0, newest, 1'b1)));
      wait_table_empty(0, 2000.0);
    end
    record_tx[0] = 1'b0;
    partner[0].ack_interval_ns = 30.0;
    partner[0].ack_duplicates = 1'b1;
    start_traffic(0, 8);
    #1000.0;
    drain_and_check(4'h1, 3000.0);
    check_replay_causes(0);
  endtask

  // words leaving pcs_tx and words taken at pcs_rx on port 0, while a case
  // records them
  bit record_line;
  int line_tx_kind[$];
  logic [11:0] line_tx_seq[$];
  real line_tx_ns[$];
  int line_rx_kind[$];
  real line_rx_ns[$];
  always @(posedge pcs_clk[0]) begin
    if (record_line) begin
      if (pcs_tx_valid[0] && pcs_tx_ready[0] && pcs_tx_sop[0]) begin
        line_tx_kind.push_back(word_type(pcs_tx_data[0]));
        line_tx_seq.push_back(word_seq(pcs_tx_data[0]));
        line_tx_ns.push_back($realtime);
      end
      if (pcs_rx_valid[0] && pcs_rx_sop[0]) begin
        line_rx_kind.push_back(word_type(pcs_rx_data[0]));
        line_rx_ns.push_back($realtime);
      end
    end
  end

  function automatic word_t duplicate_word(logic [11:0] seq);
    word_t w = control_word(TYPE_DATA, seq, 12'd0, 1'b0);
    w[207:200] = header_check(w);
    return seal_control(w);
  endfunction

  // The ACK owed for the duplicate must leave after the replay that the NAK
  // asks for. Both words take the same receive path, and their decode cycles
  // therefore lie fewer core cycles apart than the interval. The ACK cannot
  // fall due before the NAK is decoded.
  function automatic void judge_ack_order(int round, int gap, int interval, logic [11:0] first, logic [11:0] newest);
    real duplicate_ns = -1.0;
    real nak_ns = -1.0;
    int due = int'(12'(newest - first)) + 1;
    int replayed = 0;
    int acks = 0;
    int ack_after = -1;
    string text;
    foreach (line_rx_kind[i]) begin
      if (line_rx_kind[i] == TYPE_DATA && duplicate_ns < 0.0) duplicate_ns = line_rx_ns[i];
      if (line_rx_kind[i] == TYPE_NAK && nak_ns < 0.0) nak_ns = line_rx_ns[i];
    end
    text = $sformatf("port 0 round %0d, NAK %0d pcs cycles (%0.2f core cycles) after the duplicate, ACK interval %0d",
                     round, gap, (nak_ns - duplicate_ns) / core_period_ns, interval);
    if (duplicate_ns < 0.0 || nak_ns < duplicate_ns || nak_ns - duplicate_ns >= real'(interval) * core_period_ns) begin
      fail($sformatf("%s: duplicate or NAK not taken at pcs_rx in order and within the interval", text));
      return;
    end
    foreach (line_tx_kind[i]) begin
      if (line_tx_ns[i] > duplicate_ns) begin
        if (line_tx_kind[i] == TYPE_DATA && int'(12'(line_tx_seq[i] - first)) < due) begin
          replayed++;
        end else if (line_tx_kind[i] == TYPE_ACK) begin
          acks++;
          if (ack_after < 0) ack_after = replayed;
        end
      end
    end
    if (replayed != due) begin
      fail($sformatf("%s: %0d of %0d packets replayed", text, replayed, due));
    end else if (acks != 1) begin
      fail($sformatf("%s: %0d ACK words sent for the duplicate, 1 due", text, acks));
    end else if (ack_after != due) begin
      fail($sformatf("%s: ACK sent after %0d of %0d replayed packets", text, ack_after, due));
    end
  endfunction

  // Two packets wait unacknowledged, and the port owes nothing. A duplicate
  // arrives, and a NAK for the older packet follows it 3 to 10 pcs cycles
  // later. The ACK interval is the fewest core cycles longer than that
  // spacing, so the ACK falls due as late as the rules allow, in the cycles
  // around the NAK's decoding. The sweep runs twice, and the second pass
  // meets other clock phases.
  task automatic test_replay_ack_order();
    logic [11:0] first;
    logic [11:0] newest;
    logic [11:0] last_received;
    int gap;
    int interval;
    watchdog_ns = 90000.0;
    partner[0].send_data = 1'b0;
    partner[0].ack_interval_ns = 1.0e6;
    partner[0].ack_duplicates = 1'b0;
    #300.0;
    for (int round = 0; round < 16; round++) begin
      gap = 3 + round % 8;
      interval = int'($floor(real'(gap) * PCS_PERIOD_NS / core_period_ns)) + 1;
      set_periods(0, 4095, interval);
      tx_sequence[0].delete();
      record_tx[0] = 1'b1;
      take_packets(0, 2);
      wait_tx_packets(0, 2, 1000.0);
      record_tx[0] = 1'b0;
      if (tx_sequence[0].size() != 2) begin
        fail($sformatf("port 0 sent %0d of 2 packets", tx_sequence[0].size()));
        break;
      end
      first = tx_sequence[0][0];
      newest = tx_sequence[0][1];
      last_received = partner[0].tx_next - 12'd1;
      #100.0;

      line_tx_kind.delete();
      line_tx_seq.delete();
      line_tx_ns.delete();
      line_rx_kind.delete();
      line_rx_ns.delete();
      record_line = 1'b1;
      pcs_falling_edge(0);
      injected[0].push_back(duplicate_word(last_received));
      repeat (gap) pcs_falling_edge(0);
      injected[0].push_back(nak_word(first));
      #400.0;
      record_line = 1'b0;
      judge_ack_order(round, gap, interval, first, newest);

      injected[0].push_back(seal_control(control_word(TYPE_ACK, 12'd0, newest, 1'b1)));
      #150.0;
    end
    set_periods(0, 67, 32);
    wait_table_empty(0, 2000.0);
    partner[0].ack_interval_ns = 30.0;
    partner[0].ack_duplicates = 1'b1;
    start_traffic(0, 8);
    #1000.0;
    drain_and_check(4'h1, 3000.0);
    check_replay_causes(0);
  endtask

  // From the NAK for first on: new packets only before the replay or after
  // it, and the replay from first through the newest packet unbroken.
  function automatic void judge_boundary(logic [11:0] first, logic [11:0] newest, int round);
    logic [11:0] seen[$] = tx_sequence[0];
    logic [11:0] highest = newest;
    logic [11:0] next;
    logic [11:0] last;
    bit started;
    bit running;
    string text = $sformatf("port 0 round %0d, packets sent from the nak on:%s", round, relative_list(seen, first, 10));
    foreach (seen[i]) begin
      if (seq_before(highest, seen[i])) begin
        if (running) begin
          fail($sformatf("%s, new packet %0d inside the replay of 0 to %0d", text, int'(12'(seen[i] - first)),
                         int'(12'(last - first))));
          return;
        end
        if (seen[i] != highest + 12'd1) begin
          fail($sformatf("%s, new packet %0d after %0d", text, int'(12'(seen[i] - first)), int'(12'(highest - first))));
          return;
        end
        highest = seen[i];
      end else if (!started) begin
        if (seen[i] != first) begin
          fail($sformatf("%s, replay began at %0d", text, int'(12'(seen[i] - first))));
          return;
        end
        started = 1'b1;
        last = highest;
        running = seen[i] != last;
        next = seen[i] + 12'd1;
      end else if (running && seen[i] == next) begin
        running = next != last;
        next++;
      end else begin
        fail($sformatf("%s, packet %0d sent again outside the replay", text, int'(12'(seen[i] - first))));
        return;
      end
    end
    if (!started || running) begin
      fail($sformatf("port 0 round %0d: replay from the nak %s, packets sent:%s", round,
                     started ? "unfinished" : "never sent", relative_list(seen, first)));
    end
  endfunction

  // Each round starts with an INIT exchange, after which a replay is decided
  // one cycle sooner, and six packets, of which packet 0 is lost on the line,
  // so the far end NAKs it. The switch core is enabled from 2.5 ns before the
  // NAK's arrival at the pcs_rx pins to 0.25 ns after it, in steps of
  // 0.25 ns, so that sops pass the pins between the arrival and the replay
  // decision. The NAK reaches the pins 120 pcs cycles after the far end sends
  // it. Packets are 2 words long, because the store write of a longer packet
  // 6 still holds the decision back in the one cycle that matters.
  task automatic test_replay_boundary();
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    logic [11:0] first;
    logic [11:0] newest;
    int naks_before;
    int arrivals;
    real arrival;
    real start;
    real took;
    partner[0].send_data = 1'b0;
    source_length[0] = 2;
    start_port(0);
    for (int round = 0; round < 12; round++) begin
      if (round > 0) begin
        wait_table_empty(0, 3000.0);
        pcs_falling_edge(0);
        link_up[0] = 1'b0;
        wait_gate(0, 1'b0, 3000.0);
        pcs_falling_edge(0);
        link_up[0] = 1'b1;
        wait_active(0, 3000.0, took);
      end
      #200.0;
      register_read(port_status(0, REPLAYS), replays_before);
      naks_before = partner[0].naks_sent;
      arrivals = rx_nak_ns[0].size();
      tx_sequence[0].delete();
      record_tx[0] = 1'b1;
      faults[0].out_drop_data_packets = 1;
      take_packets(0, 6);

      start = $realtime;
      while (partner[0].naks_sent == naks_before && $realtime - start < 2000.0) pcs_falling_edge(0);
      if (partner[0].naks_sent == naks_before || tx_sequence[0].size() != 6) begin
        fail($sformatf("port 0 round %0d: %0d packets sent and no nak from the far end", round, tx_sequence[0].size()));
        break;
      end
      first = tx_sequence[0][0];
      newest = tx_sequence[0][5];
      repeat (117) pcs_falling_edge(0);
      #(0.5 + 0.25 * real'(round));
      tx_sequence[0].delete();
      xbar_sop_ns.delete();
      record_xbar_sops = 1'b1;
      source_enable[0] = 1'b1;
      #150.0;
      source_enable[0] = 1'b0;
      while (source_busy[0]) #1.0;
      #100.0;
      record_tx[0] = 1'b0;
      record_xbar_sops = 1'b0;
      if (rx_nak_ns[0].size() == arrivals || xbar_sop_ns.size() < 2) begin
        fail($sformatf("port 0 round %0d: no NAK arrived or fewer than two sops taken", round));
        break;
      end
      arrival = rx_nak_ns[0][arrivals];
      $display("port 0 round %0d: sops taken %0.1f and %0.1f core cycles after the NAK's arrival, packets sent from then on:%s",
               round, (xbar_sop_ns[0] - arrival) / core_period_ns, (xbar_sop_ns[1] - arrival) / core_period_ns,
               relative_list(tx_sequence[0], first));
      judge_boundary(first, newest, round);

      #400.0;
      register_read(port_status(0, REPLAYS), replays_after);
      if (partner[0].naks_sent - naks_before != 1 || replays_after - replays_before != 1) begin
        fail($sformatf("port 0 round %0d: far end sent %0d NAKs and the port started %0d replays for one lost packet",
                       round, partner[0].naks_sent - naks_before, replays_after - replays_before));
      end
    end
    drain_and_check(4'h1, 3000.0);
  endtask

  // The link drops in traffic with packets on the line and a sop waiting at
  // xbar_tx. The resync must replay from the far end's expected number
  // before any new packet, and take no sop until that replay has begun.
  task automatic test_resync_replay();
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    logic [11:0] resume;
    logic [11:0] highest;
    logic [11:0] seen[$];
    int naks_before;
    int answers;
    int taken;
    real took;
    real answered;
    real replayed;
    start_port(0);
    start_traffic(0, 8);
    #2000.0;
    register_read(port_status(0, REPLAYS), replays_before);
    naks_before = partner[0].naks_sent;
    tx_sequence[0].delete();
    record_tx[0] = 1'b1;
    #300.0;

    pcs_falling_edge(0);
    link_up[0] = 1'b0;
    wait_gate(0, 1'b0, 3000.0);
    #200.0;
    highest = tx_sequence[0][tx_sequence[0].size() - 1];
    resume = partner[0].expected;
    $display("port 0 link down with packets %0d to %0d lost on the line", resume, highest);
    if (!seq_before(resume, highest) || !source_busy[0]) begin
      fail($sformatf("port 0 link drop: far end expects %0d, last sent %0d, sop waiting %0d", resume, highest,
                     source_busy[0]));
    end

    tx_sequence[0].delete();
    tx_sequence_ns[0].delete();
    xbar_sop_ns.delete();
    answers = rx_init_ack_ns[0].size();
    record_xbar_sops = 1'b1;
    pcs_falling_edge(0);
    link_up[0] = 1'b1;
    wait_active(0, 3000.0, took);
    wait_tx_packets(0, 40, 2000.0);
    record_xbar_sops = 1'b0;
    record_tx[0] = 1'b0;
    seen = tx_sequence[0];

    if (seen.size() < 40 || rx_init_ack_ns[0].size() == answers) begin
      fail($sformatf("port 0 sent %0d packets after the link returned", seen.size()));
    end else begin
      foreach (seen[i]) begin
        if (i < 40 && seen[i] != resume + 12'(i)) begin
          fail($sformatf("port 0 after the resync: packets%s left, replay from %0d due (last sent before the drop %0d)",
                         relative_list(seen, 12'd0, i < 4 ? 5 : i + 1), resume, highest));
          break;
        end
      end

      // sops taken from the far end's INIT_ACK to the first replayed word
      answered = rx_init_ack_ns[0][answers];
      replayed = -1.0;
      foreach (seen[i]) begin
        if (replayed < 0.0 && seen[i] == resume) replayed = tx_sequence_ns[0][i];
      end
      taken = 0;
      foreach (xbar_sop_ns[i]) begin
        if (xbar_sop_ns[i] >= answered && (replayed < 0.0 || xbar_sop_ns[i] < replayed)) taken++;
      end
      if (replayed < 0.0 || taken != 0) begin
        fail($sformatf("port 0 took %0d sops at xbar_tx between the INIT_ACK's arrival and the replay from %0d%s",
                       taken, resume, replayed < 0.0 ? ", which never left" : ""));
      end
    end

    #1500.0;
    register_read(port_status(0, REPLAYS), replays_after);
    if (partner[0].naks_sent != naks_before || replays_after - replays_before != 1) begin
      fail($sformatf("port 0 resync: far end sent %0d NAKs and the port started %0d replays, one replay expected",
                     partner[0].naks_sent - naks_before, replays_after - replays_before));
    end
    drain_and_check(4'h1, 4000.0);
  endtask

  // INIT_ACK of an earlier episode after link cuts

  function automatic real first_answer_after(real after_ns);
    for (int i = 0; i < rx_init_ack_ns[0].size(); i++) begin
      if (rx_init_ack_ns[0][i] > after_ns) return rx_init_ack_ns[0][i];
    end
    return -1.0;
  endfunction

  // Both ends drop and return, and the INIT of the new episode leaves with
  // tx_ready then held low. The tile's receive link alone is cut count times,
  // 12 ns low and 12 ns high, before the far end's answer to that INIT
  // arrives, so the answer meets the last episode with its INIT still held
  // at the pins. The port must drop it and complete only on the answer to
  // the INIT that leaves once tx_ready returns.
  task automatic stale_answer_round(int count);
    int inits;
    int reads;
    real start;
    real hold_ns;
    real init_ns;
    real rise_ns;
    real stale_ns;
    real left_ns;
    real active_ns = -1.0;
    real took;
    logic [31:0] rdata;
    bit error;

    hold_ns = 2.0 * real'(line_delay_cycles) * PCS_PERIOD_NS + 400.0;
    start_traffic(0, 8);
    #1500.0;

    // drop at both ends
    inits = tx_init_ns[0].size();
    ready_hold_ns[0] = hold_ns;
    pcs_falling_edge(0);
    link_up[0] = 1'b0;
    wait_gate(0, 1'b0, 3000.0);
    #200.0;
    pcs_falling_edge(0);
    link_up[0] = 1'b1;
    start = $realtime;
    while (tx_init_ns[0].size() == inits && $realtime - start < 3000.0) pcs_falling_edge(0);
    if (tx_init_ns[0].size() == inits) begin
      fail($sformatf("port 0 sent no INIT within 3000 ns of the link's return (%0d cuts)", count));
      ready_hold_ns[0] = 0.0;
      return;
    end
    init_ns = tx_init_ns[0][inits];

    // LINK must not read ACTIVE before an answer to the last INIT arrives
    fork
      begin
        repeat (4) pcs_falling_edge(0);
        for (int k = 0; k < count; k++) begin
          link_cut[0] = 1'b1;
          repeat (10) pcs_falling_edge(0);
          link_cut[0] = 1'b0;
          rise_ns = $realtime;
          repeat (10) pcs_falling_edge(0);
        end
      end
      begin
        start = $realtime;
        while (!(tx_init_ns[0].size() > inits + 1 && first_answer_after(tx_init_ns[0][inits + 1]) > 0.0)
               && $realtime - start < hold_ns + 2000.0) begin
          reg_access(1'b0, port_status(0, LINK), '0, rdata, error);
          reads++;
          if (!error && rdata[1:0] == 2'd2 && active_ns < 0.0
              && !(tx_init_ns[0].size() > inits + 1 && first_answer_after(tx_init_ns[0][inits + 1]) > 0.0)) begin
            active_ns = $realtime;
          end
        end
      end
    join

    stale_ns = first_answer_after(init_ns);
    left_ns = tx_init_ns[0].size() > inits + 1 ? tx_init_ns[0][inits + 1] : -1.0;
    $display("port 0, %0d link cuts: INIT left at %0.1f ns, last cut ended at %0.1f ns, its answer arrived at %0.1f ns, next INIT left at %0.1f ns, %0d LINK reads",
             count, init_ns, rise_ns, stale_ns, left_ns, reads);
    if (left_ns < init_ns + hold_ns || stale_ns < rise_ns || stale_ns > left_ns) begin
      fail($sformatf("port 0, %0d link cuts: the INIT_ACK did not arrive between the last cut and the next INIT, the case missed",
                     count));
    end
    if (active_ns >= 0.0) begin
      fail($sformatf("port 0 LINK read ACTIVE at %0.1f ns, after %0d link cuts, on the INIT_ACK of %0.1f ns that answers the INIT of %0.1f ns, before the INIT of the last episode left at %0.1f ns",
                     active_ns, count, stale_ns, init_ns, left_ns));
    end
    wait_active(0, 3000.0, took);
    #1000.0;
    drain_and_check(4'h1, 4000.0);
  endtask

  // Counts of 8 and 16 bring a three-bit episode number back to the one of
  // the stale answer, and 7 and 9 do not. The 16 cuts need a longer line to
  // fit before the answer.
  task automatic test_stale_answer();
    watchdog_ns = $realtime + 40000.0;
    cut_order_watch = 1'b1;
    stale_answer_round(7);
    stale_answer_round(8);
    stale_answer_round(9);
    line_delay_cycles = 240;
    stale_answer_round(16);
    line_delay_cycles = 119;
    cut_order_watch = 1'b0;
  endtask

  // A NAK word from the far end takes a bit error that turns it into a DATA
  // header with a bad header check. The port NAKs, but the far end has
  // nothing to send, so the NAK stays outstanding. Its FC words must still
  // refresh the transmit credit for one-way traffic.
  task automatic test_credit_one_way();
    word_t bad;
    logic [31:0] rdata;
    int sent_before;
    int naks_before;
    int fc_before;
    int checked_before;
    int taken_before;
    int delivered_before;
    real start;
    for (int v = 0; v < 8; v++) begin
      partner[0].vl_size[v] = 64;
    end
    partner[0].send_data = 1'b0;
    partner[0].fc_period_ns = 500.0;
    source_vl15[0] = 1'b0;
    source_vl_mask[0] = 8'hFF;
    source_length[0] = 8;
    start_port(0);
    #500.0;

    sent_before = partner[0].sent_count;
    delivered_before = sink_good[0];
    partner[0].packet_length = 8;
    partner[0].send_data = 1'b1;
    while (partner[0].sent_count - sent_before < 6) #1.0;
    partner[0].send_data = 1'b0;
    start = $realtime;
    while ((sink_good[0] - delivered_before < 6 || partner[0].unacked.size() != 0) && $realtime - start < 2000.0) #10.0;
    if (sink_good[0] - delivered_before != 6 || partner[0].unacked.size() != 0) begin
      fail($sformatf("port 0 delivered %0d of the far end's 6 packets, %0d unacknowledged", sink_good[0] - delivered_before,
                     partner[0].unacked.size()));
    end

    bad = nak_word(partner[0].expected);
    bad[253] = ~bad[253];
    if (word_type(bad) != TYPE_DATA || header_check(bad) == bad[207:200]) begin
      fail("corrupted NAK word is not a DATA header with a bad header check");
    end
    naks_before = tx_nak_ns[0].size();
    injected[0].push_back(bad);
    #300.0;
    if (tx_nak_ns[0].size() == naks_before) begin
      fail("port 0 sent no NAK after a DATA header with a bad header check");
    end

    fc_before = rx_fc_words[0];
    checked_before = tx_checked[0];
    taken_before = sops_taken(0);
    start = $realtime;
    source_enable[0] = 1'b1;
    while (sops_taken(0) - taken_before < 200 && $realtime - start < 8000.0) @(negedge core_clk);
    source_enable[0] = 1'b0;
    while (tx_checked[0] - checked_before < sops_taken(0) - taken_before && $realtime - start < 9000.0) #50.0;
    if (tx_checked[0] - checked_before < 200) begin
      fail($sformatf("port 0 far end accepted %0d of 200 one-way packets in %0.0f ns, %0d FC words arrived after the bad header, xbar_tx_credit 0x%02h",
                     tx_checked[0] - checked_before, $realtime - start, rx_fc_words[0] - fc_before,
                     xbar_tx_credit[0]));
    end
    for (int v = 0; v < 8; v++) begin
      register_read(port_status(0, TX_CREDIT + 10'(4 * v)), rdata);
      if (rdata[27:16] != 12'(tx_blocks[0][v])) begin
        fail($sformatf("port 0 VL%0d FCTBS %0d, blocks accepted at the far end %0d", v, rdata[27:16],
                       tx_blocks[0][v] % 4096));
      end
    end

    // a packet from the far end clears the NAK, and the rest drains
    partner[0].send_data = 1'b1;
    #300.0;
    drain_and_check(4'h1, 8000.0);
  endtask

  // pcs reset pulses on a short line

  // The line is 16 pcs cycles each way, so the far end's INIT_ACK arrives
  // some 40 ns after the INIT that it answers. Each port gets 40 pulses of
  // 9 to 12 cycles low, one every 33 to 49 cycles, and the answer to the
  // INIT of one episode often lands in the next one, before its INIT leaves.
  task automatic test_init_order();
    int lows[4][$];
    int gaps[4][$];
    int rng;
    int early;
    real took;

    line_delay_cycles = 16;
    for (int p = 0; p < 4; p++) begin
      partner[p].full_init = 1'b1;
    end
    start_all(8);
    wait_all_active(4000.0);
    #1000.0;

    for (int p = 0; p < 4; p++) begin
      rng = 77 + 13 * p;
      for (int k = 0; k < 40; k++) begin
        rng = rng * 1103515245 + 12345;
        lows[p].push_back(9 + ((rng >>> 8) & 32'h7FFF) % 4);
        rng = rng * 1103515245 + 12345;
        gaps[p].push_back(33 + ((rng >>> 8) & 32'h7FFF) % 17 - lows[p][k]);
      end
    end
    init_order_watch = 1'b1;
    fork
      reset_series(0, lows[0], gaps[0]);
      reset_series(1, lows[1], gaps[1]);
      reset_series(2, lows[2], gaps[2]);
      reset_series(3, lows[3], gaps[3]);
    join

    for (int p = 0; p < 4; p++) begin
      wait_active(p, 3000.0, took);
    end
    #1500.0;
    init_order_watch = 1'b0;
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d INIT_ACK words arrived after a pcs reset and before the INIT of the episode", p,
               early_init_acks[p]);
      early += early_init_acks[p];
    end
    if (early == 0) fail("no INIT_ACK arrived ahead of an INIT, the pulses missed the case");
    drain_and_check(4'hF, 4000.0);
  endtask

  // register accesses cut by a core reset

  real reg_ack_rise_ns;

  always @(posedge reg_ack) begin
    reg_ack_rise_ns = $realtime;
  end

  // A read of TIMERS 0 or a write of PERIODS 0, with core_rst_n low from 0
  // to 5 cfg_clk edges after E0, for 4 to 30 core cycles. An access answered
  // before the reset keeps its answer. Any other access is performed again
  // after the release, or a read shows the answer given before the reset.
  task automatic test_access_reset();
    localparam logic [15:0] TIMERS0 = 16'h0108;
    localparam logic [15:0] PERIODS0 = 16'h010C;
    int lengths[4] = '{4, 9, 17, 30};
    logic [31:0] rdata;
    logic [31:0] periods;
    bit error;
    bit answered;
    real reset_ns;
    real delay;
    int step;
    int cut[2];
    string name;

    release_resets();
    for (int kind = 0; kind < 2; kind++) begin
      bit write = 1'(kind);
      for (int edges = 0; edges <= 5; edges++) begin
        foreach (lengths[n]) begin
          register_write(TIMERS0, 32'h0030_0200);
          reg_ack_rise_ns = 1.0e9;
          reset_ns = 1.0e9;
          delay = 0.3 + 0.61 * real'(step % 7);
          step++;
          @(negedge cfg_clk);
          fork
            reg_access(write, write ? PERIODS0 : TIMERS0, 32'h0011_0022, rdata, error, 1'b1);
            begin
              @(posedge cfg_clk);
              repeat (edges) @(posedge cfg_clk);
              #(delay);
              core_rst_n = 1'b0;
              reset_ns = $realtime;
              repeat (lengths[n]) @(negedge core_clk);
              core_rst_n = 1'b1;
            end
          join
          answered = reg_ack_rise_ns < reset_ns;
          cut[kind] += answered ? 0 : 1;
          name = $sformatf("core_rst_n low %0.2f ns after E%0d for %0d cycles", delay, edges, lengths[n]);
          if (write) begin
            name = {"write of PERIODS 0, ", name};
          end else begin
            name = {"read of TIMERS 0, ", name};
          end
          if (answered) begin
            name = {name, ", reg_ack before the reset"};
          end else begin
            name = {name, ", reg_ack after it"};
          end
          if (error) fail($sformatf("%s: reg_error", name));
          if (write) begin
            register_read(PERIODS0, periods);
            if ((periods & 32'h00FF_0FFF) != (answered ? 32'h0020_0043 : 32'h0011_0022)) begin
              fail($sformatf("%s: PERIODS 0 reads 0x%08h", name, periods));
            end
          end else if (answered ? rdata != 32'h0030_0200 : !(rdata inside {32'h0030_0200, 32'h0040_0100})) begin
            fail($sformatf("%s: data 0x%08h", name, rdata));
          end
        end
      end
    end
    $display("accesses cut by a core reset: %0d of 24 reads, %0d of 24 writes", cut[0], cut[1]);
    if (cut[0] == 0 || cut[1] == 0) fail("the core reset sweep cut no read or no write");
    expect_read(ID, 32'hFFFF_FFFF, 32'h4C4C5231);
  endtask

  // writes answered just before a core reset

  int reg_ack_rises;

  always @(posedge reg_ack) begin
    reg_ack_rises++;
  end

  // The reset thread counts edges from E0 or from the rise of reg_ack, and
  // the read goes out as soon as the write's handshake ends, so it must wait
  // for the repeat.
  task automatic answered_write_case(bit from_ack, int edges, real delay, int length, output bit ack_first);
    localparam logic [15:0] PERIODS0 = 16'h010C;
    logic [31:0] value = 32'h0011_0022 + 32'h0001_0001 * 32'(reg_accesses % 16);
    logic [31:0] rdata;
    logic [31:0] periods;
    bit error;
    real reset_ns = 1.0e9;
    real ack_ns;
    real gap;
    int rises = reg_ack_rises;
    string name;

    @(negedge cfg_clk);
    fork
      begin
        if (from_ack) begin
          @(posedge reg_ack);
        end else begin
          @(posedge cfg_clk);
        end
        repeat (edges) @(posedge cfg_clk);
        #(delay);
        core_rst_n = 1'b0;
        reset_ns = $realtime;
        repeat (length) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        reg_access(1'b1, PERIODS0, value, rdata, error, 1'b1);
        ack_ns = reg_ack_rise_ns;
        register_read(PERIODS0, periods);
      end
    join
    repeat (20) @(negedge cfg_clk);

    gap = (reset_ns - ack_ns) / 10.0;
    ack_first = gap > 0.0;
    name = $sformatf("write of PERIODS 0 with core_rst_n low %0.2f ns after %s for %0d cycles, %0.2f cfg_clk cycles %s reg_ack rose",
                     delay, from_ack ? "the rise of reg_ack" : $sformatf("E%0d", edges), length, ack_first ? gap : -gap,
                     ack_first ? "after" : "before");
    if (error) fail($sformatf("%s: reg_error", name));
    if ((periods & 32'h00FF_0FFF) != value) begin
      fail($sformatf("%s: PERIODS 0 reads 0x%08h after the release, written 0x%08h", name, periods, value));
    end
    if (reg_ack_rises - rises != 2) begin
      fail($sformatf("%s: reg_ack rose %0d times for the write and the read after it", name, reg_ack_rises - rises));
    end
  endtask

  // A write of PERIODS 0 with the core reset asserted at E6 or E7, or less
  // than one cfg_clk cycle after reg_ack rises, which is within four edges of
  // the answer taken at E4. The written value must read back after the
  // release, with one reg_ack for the write.
  task automatic test_answered_write_reset();
    int lengths[2] = '{4, 30};
    real delays[3] = '{0.3, 4.6, 9.1};
    bit ack_first[3];
    int answered;
    int cases;

    watchdog_ns = $realtime + 20000.0;
    foreach (lengths[n]) begin
      foreach (delays[d]) begin
        answered_write_case(1'b0, 6, delays[d], lengths[n], ack_first[0]);
        answered_write_case(1'b0, 7, delays[d], lengths[n], ack_first[1]);
        answered_write_case(1'b1, 0, delays[d], lengths[n], ack_first[2]);
        foreach (ack_first[k]) begin
          answered += ack_first[k] ? 1 : 0;
          cases++;
        end
      end
    end
    $display("writes with a core reset around reg_ack: %0d of %0d answered before the reset", answered, cases);
    if (answered < 6) fail("fewer than 6 writes were answered before the core reset");
  endtask

  // status counters on a quiet link

  // An FC word reaches the pcs pins some 8 ns after it is counted. A read
  // with an FC word at the pins within this lag of it gives a range only.
  localparam real FC_LAG_NS = 50.0;
  localparam int FC_SENT_INDEX = 11;

  typedef struct {
    int          index;
    logic [31:0] value;
    real         request_ns;
    real         ack_ns;
    bit [2:0]    parities;
  } counter_access_t;

  function automatic string counter_name(int index);
    string names[13] = '{"TX_PACKETS", "RX_PACKETS", "REPLAYS", "NAK_SENT", "NAK_RECEIVED", "CRC_ERRORS",
                         "DUPLICATES", "RX_DROPS", "TABLE_FULL", "DISCARDED", "ACK_SENT", "FC_SENT", "TIMEOUTS"};
    return names[index];
  endfunction

  function automatic int fc_words_by(int p, real at_ns);
    int count = 0;
    foreach (tx_fc_ns[p][i]) begin
      if (tx_fc_ns[p][i] <= at_ns) count++;
    end
    return count;
  endfunction

  function automatic string line_activity(int p);
    return $sformatf("%0d DATA, %0d ACK and %0d NAK words sent, %0d NAK words and %0d packets received",
                     tx_data_words[p], tx_ack_words[p], tx_nak_ns[p].size(), rx_nak_ns[p].size(),
                     sink_good[p] + sink_error_packets[p]);
  endfunction

  // parities of the core cycle count at the next three rising cfg_clk edges,
  // called on a falling edge
  function automatic bit [2:0] predicted_parities();
    bit [2:0] parities;
    for (int j = 0; j < 3; j++) begin
      real edge_ns = $realtime + 5.0 + 10.0 * j;
      longint rises = longint'($ceil((edge_ns - core_rise_ns) / core_rise_period_ns)) - 1;
      parities[j] = 1'((core_cycles + rises) % 2);
    end
    return parities;
  endfunction

  // The access starts at the first falling cfg_clk edge, after the gap,
  // whose predicted parities match want under mask, and records the ones
  // that it met.
  task automatic counter_access(int p, int index, bit write, int gap, bit [2:0] mask, bit [2:0] want,
                                output counter_access_t access);
    longint edge_cycles[3];
    bit error;
    int waited;

    repeat (gap + 1) @(negedge cfg_clk);
    while ((predicted_parities() & mask) != (want & mask) && waited < 24) begin
      @(negedge cfg_clk);
      waited++;
    end

    access.index = index;
    access.request_ns = $realtime;
    fork
      for (int j = 0; j < 3; j++) begin
        @(posedge cfg_clk);
        edge_cycles[j] = core_cycles;
      end
    join_none
    reg_access(write, port_status(p, TX_PACKETS + 10'(4 * index)), 32'h0, access.value, error, 1'b1);
    access.ack_ns = reg_ack_ns;
    for (int j = 0; j < 3; j++) begin
      access.parities[j] = edge_cycles[j][0];
    end
    if (error) fail($sformatf("port %0d %s %s returned reg_error", p, write ? "write of" : "read of", counter_name(index)));
  endtask

  // Every counter but FC_SENT must read 0. FC_SENT must read the FC words
  // that reached the pins after its base, which lies between base_from_ns
  // and base_to_ns, and never go back.
  //
  // A counter that flips between two values on alternate core cycles can
  // look steady to reads at a fixed spacing, because a cfg_clk cycle is
  // 10.6 core cycles. With both_parities set, the rounds go on until every
  // counter has exact reads started on odd and on even core cycle counts at
  // each of the three rising cfg_clk edges after the start, and a read waits
  // for a start that gives the parities still missing.
  task automatic read_counters_quiet(int p, string phase, real base_from_ns, real base_to_ns, int min_rounds,
                                     bit both_parities);
    counter_access_t round_reads[$];
    counter_access_t access;
    bit seen[13][3][2];
    bit [2:0] mask;
    bit [2:0] want;
    bit done;
    bit have_fc;
    logic [31:0] last_fc;
    int low;
    int high;
    int reads;
    int round;

    do begin
      for (int n = 0; n < 13; n++) begin
        int index = (n + 5 * round) % 13;
        bit missing;
        missing = 1'b0;
        for (int j = 0; j < 3; j++) begin
          mask[j] = both_parities && (seen[index][j][0] != seen[index][j][1]);
          want[j] = seen[index][j][0];
          missing |= both_parities && !(seen[index][j][0] && seen[index][j][1]);
        end
        if (round < min_rounds || missing) begin
          counter_access(p, index, 1'b0, (n + round) % 4, mask, want, access);
          round_reads.push_back(access);
        end
      end
      #(FC_LAG_NS);

      foreach (round_reads[k]) begin
        access = round_reads[k];
        low = 0;
        high = 0;
        if (access.index == FC_SENT_INDEX) begin
          low = fc_words_by(p, access.request_ns) - fc_words_by(p, base_to_ns);
          high = fc_words_by(p, access.ack_ns + FC_LAG_NS) - fc_words_by(p, base_from_ns);
          if (have_fc && access.value < last_fc) begin
            fail($sformatf("port %0d %s: FC_SENT went back from %0d to %0d", p, phase, last_fc, access.value));
          end
          have_fc = 1'b1;
          last_fc = access.value;
        end
        if (access.value < low || access.value > high) begin
          fail($sformatf("port %0d %s: %s reads %0d at %0.1f ns, expected %0s", p, phase, counter_name(access.index),
                         access.value, access.request_ns,
                         low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d by the FC words at the pins", low, high)));
        end
        if (low == high) begin
          for (int j = 0; j < 3; j++) begin
            seen[access.index][j][access.parities[j]] = 1'b1;
          end
        end
      end
      reads += round_reads.size();
      round_reads.delete();
      round++;

      done = 1'b1;
      for (int index = 0; index < 13; index++) begin
        for (int j = 0; j < 3; j++) begin
          done &= !both_parities || (seen[index][j][0] && seen[index][j][1]);
        end
      end
    end while (!(done && round >= min_rounds) && round < 10);

    for (int index = 0; index < 13; index++) begin
      for (int j = 0; j < 3; j++) begin
        if (both_parities && !(seen[index][j][0] && seen[index][j][1])) begin
          fail($sformatf("port %0d %s: exact reads of %s did not start on both odd and even core cycles", p, phase,
                         counter_name(index)));
          break;
        end
      end
    end
    $display("port %0d counters %s: %0d reads in %0d rounds, FC_SENT %0d", p, phase, reads, round, last_fc);
  endtask

  // The ports come up after a core reset with no traffic. Only FC words
  // pass in either direction until the end, so every counter but FC_SENT
  // holds still, first at its reset value and then at 0 after a clearing
  // write.
  task automatic test_counters_quiet();
    counter_access_t access;
    string activity[4];
    real enabled_ns;
    real clear_from_ns;
    real clear_to_ns;
    real start;
    int fc_words;

    watchdog_ns = $realtime + 60000.0;
    core_rst_n = 1'b0;
    #40.0;
    @(negedge cfg_clk);
    core_rst_n = 1'b1;
    link_up = 4'hF;
    for (int p = 0; p < 4; p++) begin
      stop_traffic(p);
      activity[p] = line_activity(p);
    end
    enabled_ns = $realtime;
    for (int p = 0; p < 4; p++) begin
      enable_port(p, 1'b1);
    end
    wait_all_active(4000.0);

    for (int p = 0; p < 4; p++) begin
      read_counters_quiet(p, "after bring-up", enabled_ns, enabled_ns, 1, 1'b0);

      // clear FC_SENT first, just after an FC word has left
      fc_words = tx_fc_ns[p].size();
      start = $realtime;
      while (tx_fc_ns[p].size() == fc_words && $realtime - start < 3000.0) #1.0;
      if (tx_fc_ns[p].size() == fc_words) fail($sformatf("port %0d sent no FC word for 3000 ns", p));
      for (int n = 0; n < 13; n++) begin
        counter_access(p, (n + FC_SENT_INDEX) % 13, 1'b1, n % 4, 3'b000, 3'b000, access);
        if (n == 0) begin
          clear_from_ns = access.request_ns;
          clear_to_ns = access.ack_ns + FC_LAG_NS;
        end
      end

      read_counters_quiet(p, "after clearing", clear_from_ns, clear_to_ns, 3, 1'b1);
    end

    for (int p = 0; p < 4; p++) begin
      if (line_activity(p) != activity[p]) begin
        fail($sformatf("port %0d line not quiet during the counter reads: %s before, %s after", p, activity[p],
                       line_activity(p)));
      end
    end
  endtask

  initial begin
    string test = "workload";
    init();
    void'($value$plusargs("test=%s", test));
    $display("test %s, core clock %0.4f ns", test, core_period_ns);
    case (test)
      "workload":   test_workload();
      "replay_nak": begin
        test_replay_nak();
        test_replay_merge();
        test_replay_ack_order();
      end
      "errors":     test_errors();
      "credit": begin
        test_credit();
        test_credit_one_way();
      end
      "reset_core": test_reset_core();
      "reset_pcs": begin
        test_reset_pcs();
        test_init_order();
      end
      "reset_cfg": begin
        test_reset_cfg();
        test_replay_boundary();
      end
      "link_down": begin
        test_link_down();
        test_resync_replay();
        test_stale_answer();
      end
      "registers": begin
        test_registers();
        test_access_reset();
        test_answered_write_reset();
        test_counters_quiet();
      end
      "gating_link":     test_gating(1'b0);
      "gating_software": test_gating(1'b1);
      "model_cases":     test_model_cases();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule

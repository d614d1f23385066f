module llr_tile_register_block (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request_level,
  input  logic            held_write,
  input  logic [15:2]     held_address,
  input  logic [31:0]     held_wdata,
  output logic            done_level,
  output logic [31:0]     answer_rdata,
  output logic            answer_error,
  output logic            core_alive,
  output logic [3:0]      config_select,
  output logic            config_write,
  output logic [2:0]      config_offset,
  output logic [31:0]     config_wdata,
  input  logic [3:0][31:0] config_rdata,
  input  logic [3:0]      config_error,
  output logic            store_enable,
  input  logic [3:0]      gate_enable,
  input  logic [3:0]      port_clock_enable,
  input  logic            store_clock_enable,
  input  logic [3:0]      link_up_sync,
  input  logic [3:0]      port_run,
  input  logic [3:0]      port_idle,
  output logic [3:0]      port_access_busy,
  output logic [3:0]      csr_req,
  output logic            csr_write,
  output logic [9:0]      csr_addr,
  input  logic [3:0]      csr_ack,
  input  logic [3:0][31:0] csr_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4C4C_5231;

  logic request_sync;

  llr_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_sync)
  );

  // take the held request
  logic        active;
  logic        decode;
  logic        start;
  logic        access_write;
  logic [15:2] access_address;
  logic [31:0] access_wdata;

  // After a core reset no access starts for 28 cycles, so the done level
  // stays low for over three cfg_clk cycles and the register port sees it.
  logic [4:0] settle_count;
  logic       settled;

  assign settled = settle_count == 5'd28;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 5'd0;
      core_alive <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 5'd1;
      end
      core_alive <= settled;
    end
  end

  assign start = request_sync && !active && !done_level && settled;

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= held_write;
      access_address <= held_address;
      access_wdata <= held_wdata;
    end
  end

  // address decode
  logic       top_region;
  logic       port_region;
  logic [1:0] target_port;
  logic       id_hit;
  logic       store_ctrl_hit;
  logic       gate_status_hit;
  logic       config_hit;
  logic [1:0] config_port;

  assign top_region = access_address[15:12] == 4'd0;
  assign port_region = access_address[15:12] >= 4'd1 && access_address[15:12] <= 4'd4;
  assign target_port = 2'(access_address[15:12] - 4'd1);
  assign id_hit = top_region && access_address[11:2] == 10'h000;
  assign store_ctrl_hit = top_region && access_address[11:2] == 10'h001;
  assign gate_status_hit = top_region && access_address[11:2] == 10'h002;
  assign config_hit = top_region && access_address[11:8] == 4'h1 && !access_address[5];
  assign config_port = access_address[7:6];

  // configuration slices
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      config_select[p] = decode && config_hit && config_port == 2'(p);
    end
  end

  assign config_write = access_write;
  assign config_offset = access_address[4:2];
  assign config_wdata = access_wdata;

  // top registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_enable <= 1'b0;
    end else if (decode && store_ctrl_hit && access_write) begin
      store_enable <= access_wdata[0];
    end
  end

  logic [31:0] gate_status;

  always_comb begin
    gate_status = '0;
    gate_status[3:0] = port_clock_enable;
    gate_status[4] = store_clock_enable;
    gate_status[11:8] = link_up_sync;
    gate_status[15:12] = port_run;
    gate_status[19:16] = port_idle;
  end

  logic [31:0] top_rdata;
  logic        top_error;

  always_comb begin
    top_rdata = '0;
    top_error = 1'b0;
    if (id_hit) begin
      top_rdata = ID_VALUE;
    end else if (store_ctrl_hit) begin
      top_rdata[0] = store_enable;
    end else if (gate_status_hit) begin
      top_rdata = gate_status;
    end else if (config_hit) begin
      top_rdata = config_rdata[config_port];
      top_error = config_error[config_port];
    end else begin
      top_error = 1'b1;
    end
  end

  // port status over csr, only while the port's gate is enabled
  logic       port_start;
  logic [2:0] csr_stage;

  assign port_start = decode && port_region && gate_enable[target_port];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_access_busy[p] = (port_start || csr_stage != '0) && target_port == 2'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_stage <= '0;
      csr_req <= '0;
    end else begin
      csr_stage <= {csr_stage[1:0], port_start};
      for (int p = 0; p < 4; p++) begin
        csr_req[p] <= port_start && target_port == 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_start) begin
      csr_write <= access_write;
      csr_addr <= access_address[11:2];
    end
  end

  // answer and handshake
  logic finish;

  assign finish = (decode && !port_start) || csr_stage[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      decode <= 1'b0;
      done_level <= 1'b0;
    end else begin
      decode <= start;
      if (start) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
      if (finish) begin
        done_level <= 1'b1;
      end else if (!request_sync) begin
        done_level <= 1'b0;
      end
    end
  end

  // csr_ack must come exactly two cycles after csr_req, a missing one completes with an error instead of hanging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_rdata <= '0;
      answer_error <= 1'b0;
    end else if (csr_stage[2]) begin
      answer_rdata <= csr_ack[target_port] && !access_write ? csr_rdata[target_port] : '0;
      answer_error <= !csr_ack[target_port];
    end else if (decode) begin
      answer_rdata <= top_region && !access_write ? top_rdata : '0;
      answer_error <= top_region ? top_error : 1'b1;
    end
  end

endmodule

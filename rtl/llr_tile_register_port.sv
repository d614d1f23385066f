module llr_tile_register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // byte lanes are ignored, every register is a full word
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        request_level,
  output logic        held_write,
  output logic [15:2] held_address,
  output logic [31:0] held_wdata,
  input  logic        done_level,
  input  logic [31:0] answer_rdata,
  input  logic        answer_error
);

  logic done_sync;

  llr_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk (clk),
    .d   (done_level),
    .q   (done_sync)
  );

  // input capture
  logic request_in;
  logic ack_state;
  logic start;
  logic finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  // a new request also waits for the core side to drop done, which covers an access that a cfg reset cut short
  assign start = !request_level && !ack_state && request_in && !done_sync && core_ready;
  assign finish = request_level && done_sync;

  // address and data stay frozen while a request is open, so the core side samples them stable
  always_ff @(posedge clk) begin
    if (!request_level && !ack_state && !start) begin
      held_write <= reg_write;
      held_address <= reg_addr[15:2];
      held_wdata <= reg_wdata;
    end
  end

  // handshake states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      ack_state <= 1'b0;
    end else if (start) begin
      request_level <= 1'b1;
    end else if (finish) begin
      request_level <= 1'b0;
      ack_state <= 1'b1;
    end else if (ack_state && !request_in) begin
      ack_state <= 1'b0;
    end
  end

  // answer, qualified by the synchronized done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (finish) begin
      reg_rdata <= answer_rdata;
      reg_error <= answer_error;
    end
  end

  logic ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= finish || (ack_state && request_in);
    end
  end

  // masked by the synchronizer outputs themselves, a register here would keep ack high for one more cycle of reset
  assign reg_ack = ack && rst_n && core_ready;

endmodule

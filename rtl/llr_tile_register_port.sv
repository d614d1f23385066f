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
  input  logic        answer_error,
  input  logic        core_alive
);

  logic done_sync;
  logic alive_sync;

  llr_sync #(
    .WIDTH (2)
  ) u_done_sync (
    .clk (clk),
    .d   ({done_level, core_alive}),
    .q   ({done_sync, alive_sync})
  );

  // input capture
  logic request_in;
  logic ack_state;
  logic start;
  logic finish;
  logic repeat_start;
  logic repeating;
  logic frozen;
  logic frozen_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  // a new request also waits for the core side to drop done, which covers an access that a cfg reset cut short
  assign start = !request_level && !ack_state && request_in && !done_sync && core_ready && !frozen && !frozen_last;

  // address and data stay frozen while a request is open, so the core side samples them stable
  always_ff @(posedge clk) begin
    if (!request_level && !ack_state && !start && !frozen) begin
      held_write <= reg_write;
      held_address <= reg_addr[15:2];
      held_wdata <= reg_wdata;
    end
  end

  // The answer is taken when done is first seen and used only if done is
  // still high three edges later. A core reset clears done and the answer
  // together, so an answer cleared before it was taken shows as a fall of
  // done within those edges, and the request then stays up for the repeat.
  logic [1:0] done_seen;

  assign finish = request_level && done_sync && done_seen == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n || !request_level || !done_sync) begin
      done_seen <= 2'd0;
    end else if (done_seen != 2'd3) begin
      done_seen <= done_seen + 2'd1;
    end
  end

  logic [31:0] answer_taken;
  logic        error_taken;

  always_ff @(posedge clk) begin
    if (request_level && done_sync && done_seen == 2'd0) begin
      answer_taken <= answer_rdata;
      error_taken <= answer_error;
    end
  end

  // A core reset asserted just before a write was answered is seen here up
  // to four edges after the answer. The write is then performed once more
  // after the release, from the held request, and its answer is dropped.
  logic [3:0] write_answered;
  logic       repeat_pending;

  assign frozen = (|write_answered) | repeat_pending;
  assign repeat_start = repeat_pending && !request_level && !done_sync && alive_sync && core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_answered <= 4'd0;
      repeat_pending <= 1'b0;
      frozen_last <= 1'b0;
    end else begin
      write_answered <= {write_answered[2:0], finish && held_write && !repeating};
      frozen_last <= frozen;
      if (repeat_start) begin
        repeat_pending <= 1'b0;
      end else if ((|write_answered) && !alive_sync) begin
        repeat_pending <= 1'b1;
      end
    end
  end

  // handshake states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      ack_state <= 1'b0;
      repeating <= 1'b0;
    end else if (start || repeat_start) begin
      request_level <= 1'b1;
      repeating <= repeat_start;
    end else if (finish) begin
      request_level <= 1'b0;
      ack_state <= !repeating;
      repeating <= 1'b0;
    end else if (ack_state && !request_in) begin
      ack_state <= 1'b0;
    end
  end

  // answer, qualified by the synchronized done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (finish && !repeating) begin
      reg_rdata <= answer_taken;
      reg_error <= error_taken;
    end
  end

  logic ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= (finish && !repeating) || (ack_state && request_in);
    end
  end

  // masked by the synchronizer outputs themselves, a register here would keep ack high for one more cycle of reset
  assign reg_ack = ack && rst_n && core_ready;

endmodule

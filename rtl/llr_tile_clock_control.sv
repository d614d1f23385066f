module llr_tile_clock_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] pcs_rst_n,
  input  logic [3:0] link_up,
  input  logic [3:0] port_enable,
  input  logic       store_enable,
  input  logic [3:0] port_idle,
  input  logic [3:0] fifo_busy,
  input  logic [3:0] port_access_busy,
  input  logic       store_busy,
  output logic [3:0] link_up_sync,
  output logic [3:0] port_run,
  output logic [3:0] gate_enable,
  output logic [3:0] port_clock_enable,
  output logic       store_clock_enable
);

  localparam logic [3:0] FORCE_CYCLES = 4'd8;

  for (genvar p = 0; p < 4; p++) begin : gen_link_up
    llr_sync #(
      .WIDTH (1)
    ) u_link_up_sync (
      .clk (clk),
      .d   (link_up[p]),
      .q   (link_up_sync[p])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_run <= '0;
    end else begin
      port_run <= port_enable & link_up_sync;
    end
  end

  // set by port_run, cleared only when idle with no register access in flight
  logic [3:0] gate_enable_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (port_run[p]) begin
        gate_enable_next[p] = 1'b1;
      end else if (port_idle[p] && !port_access_busy[p]) begin
        gate_enable_next[p] = 1'b0;
      end else begin
        gate_enable_next[p] = gate_enable[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= '0;
    end else begin
      gate_enable <= gate_enable_next;
    end
  end

  // forcing after core or pcs reset
  logic [3:0][3:0] force_count;
  logic [3:0]      force_next;
  logic [3:0]      port_force;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n || !pcs_rst_n[p]) begin
        force_count[p] <= FORCE_CYCLES;
      end else if (force_count[p] != '0) begin
        force_count[p] <= force_count[p] - 4'd1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      force_next[p] = force_count[p] != '0 || fifo_busy[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_force <= '1;
    end else begin
      port_force <= force_next;
    end
  end

  // one or gate between the enable flops and each port gate
  assign port_clock_enable = gate_enable | port_force;

  // g4 takes the next state of the port enables so it never opens a cycle late
  logic store_clock_enable_next;

  assign store_clock_enable_next = |gate_enable_next || |force_next || store_enable || store_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_clock_enable <= 1'b1;
    end else begin
      store_clock_enable <= store_clock_enable_next;
    end
  end

endmodule

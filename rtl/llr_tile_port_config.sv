module llr_tile_port_config #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        select,
  input  logic        write,
  input  logic [2:0]  offset,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits outside the register fields are dropped
  input  logic [31:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        gate_enable,
  output logic [31:0] rdata,
  output logic        error,
  output logic        port_enable,
  output logic [7:0]  store_base,
  output logic [8:0]  store_rows,
  output logic [11:0] replay_timeout,
  output logic [11:0] nak_timeout,
  output logic [11:0] fc_period,
  output logic [7:0]  ack_interval,
  output logic [95:0] vl_size
);

  localparam logic [2:0] PORT_CTRL = 3'd0;
  localparam logic [2:0] STORE_SHARE = 3'd1;
  localparam logic [2:0] TIMERS = 3'd2;
  localparam logic [2:0] PERIODS = 3'd3;

  // share and buffer sizes are frozen while the port runs
  logic bring_up_register;

  assign bring_up_register = offset == STORE_SHARE || offset[2];
  assign error = select && write && gate_enable && bring_up_register;

  logic write_strobe;

  assign write_strobe = select && write && !error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      store_base <= 8'(64 * PORT);
      store_rows <= 9'd64;
      replay_timeout <= 12'd256;
      nak_timeout <= 12'd64;
      fc_period <= 12'd67;
      ack_interval <= 8'd32;
      vl_size <= {8{12'd1024}};
    end else if (write_strobe) begin
      case (offset)
        PORT_CTRL: begin
          port_enable <= wdata[0];
        end
        STORE_SHARE: begin
          store_base <= wdata[7:0];
          store_rows <= wdata[24:16];
        end
        TIMERS: begin
          replay_timeout <= wdata[11:0];
          nak_timeout <= wdata[27:16];
        end
        PERIODS: begin
          fc_period <= wdata[11:0];
          ack_interval <= wdata[23:16];
        end
        default: begin
          for (int pair = 0; pair < 4; pair++) begin
            if (offset[1:0] == 2'(pair)) begin
              vl_size[24*pair +: 12] <= wdata[11:0];
              vl_size[24*pair + 12 +: 12] <= wdata[27:16];
            end
          end
        end
      endcase
    end
  end

  always_comb begin
    rdata = '0;
    case (offset)
      PORT_CTRL: begin
        rdata[0] = port_enable;
      end
      STORE_SHARE: begin
        rdata[7:0] = store_base;
        rdata[24:16] = store_rows;
      end
      TIMERS: begin
        rdata[11:0] = replay_timeout;
        rdata[27:16] = nak_timeout;
      end
      PERIODS: begin
        rdata[11:0] = fc_period;
        rdata[23:16] = ack_interval;
      end
      default: begin
        for (int pair = 0; pair < 4; pair++) begin
          if (offset[1:0] == 2'(pair)) begin
            rdata[11:0] = vl_size[24*pair +: 12];
            rdata[27:16] = vl_size[24*pair + 12 +: 12];
          end
        end
      end
    endcase
  end

endmodule

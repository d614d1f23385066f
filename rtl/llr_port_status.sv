module llr_port_status (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              csr_req,
  input  logic              csr_write,
  input  logic [9:0]        csr_addr,
  output logic              csr_ack,
  output logic [31:0]       csr_rdata,
  output logic              busy,

  input  logic [1:0]        link_state,
  input  logic              kept,
  input  logic              nak_outstanding,
  input  logic              replay_active,
  input  logic [11:0]       tx_next,
  input  logic [11:0]       expected,
  input  logic [5:0]        table_count,
  input  logic [9:0]        store_used,

  input  logic              count_tx_packet,
  input  logic              count_rx_packet,
  input  logic              count_replay,
  input  logic              count_nak_sent,
  input  logic              count_nak_received,
  input  logic              count_crc_error,
  input  logic              count_duplicate,
  input  logic              count_rx_drop,
  input  logic              count_table_full,
  input  logic [5:0]        count_discarded,
  input  logic              count_ack_sent,
  input  logic              count_fc_sent,
  input  logic              count_timeout,

  input  logic [7:0][11:0]  fccl_tx,
  input  logic [7:0][11:0]  fctbs,
  input  logic [7:0][11:0]  abr,
  input  logic [7:0][11:0]  occupied
);

  localparam int COUNTERS = 13;
  localparam logic [9:0] COUNTER_BASE = 10'h004;

  // request register
  logic       request;
  logic       request_write;
  logic [9:0] request_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_addr <= 10'd0;
    end else begin
      request <= csr_req;
      request_write <= csr_write;
      request_addr <= csr_addr;
    end
  end

  // counters, a clearing write wins over an increment
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][5:0]  increment;

  assign increment[0] = {5'd0, count_tx_packet};
  assign increment[1] = {5'd0, count_rx_packet};
  assign increment[2] = {5'd0, count_replay};
  assign increment[3] = {5'd0, count_nak_sent};
  assign increment[4] = {5'd0, count_nak_received};
  assign increment[5] = {5'd0, count_crc_error};
  assign increment[6] = {5'd0, count_duplicate};
  assign increment[7] = {5'd0, count_rx_drop};
  assign increment[8] = {5'd0, count_table_full};
  assign increment[9] = count_discarded;
  assign increment[10] = {5'd0, count_ack_sent};
  assign increment[11] = {5'd0, count_fc_sent};
  assign increment[12] = {5'd0, count_timeout};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (request && request_write && request_addr == COUNTER_BASE + 10'(i)) begin
          counter[i] <= 32'd0;
        end else begin
          counter[i] <= counter[i] + {26'd0, increment[i]};
        end
      end
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (request_addr == 10'h000) begin
      read_value = {27'd0, replay_active, nak_outstanding, kept, link_state};
    end else if (request_addr == 10'h001) begin
      read_value = {4'd0, expected, 4'd0, tx_next};
    end else if (request_addr == 10'h002) begin
      read_value = {6'd0, store_used, 10'd0, table_count};
    end else if (request_addr[9:3] == 7'h04) begin
      read_value = {4'd0, fctbs[request_addr[2:0]], 4'd0, fccl_tx[request_addr[2:0]]};
    end else if (request_addr[9:3] == 7'h05) begin
      read_value = {4'd0, occupied[request_addr[2:0]], 4'd0, abr[request_addr[2:0]]};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (request_addr == COUNTER_BASE + 10'(i)) begin
        read_value = counter[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= 32'd0;
    end else begin
      csr_ack <= request;
      csr_rdata <= request ? read_value : 32'd0;
    end
  end

  assign busy = request | csr_ack;

endmodule

module llr_tile_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       slot,
  input  logic [3:0]       port_request,
  input  logic [3:0]       port_write,
  input  logic [3:0][7:0]  port_row,
  input  logic [3:0][255:0] port_wdata,
  output logic [3:0][255:0] port_rdata,
  output logic [3:0]       port_rvalid,
  output logic             busy
);

  // write crossbar, port p drives bank group (p + slot) mod 4
  logic [3:0]        request_valid_next;
  logic [3:0]        request_write_next;
  logic [3:0][7:0]   request_row_next;
  logic [3:0][255:0] request_wdata_next;

  logic [3:0][3:0] write_select;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int p = 0; p < 4; p++) begin
        write_select[g][p] = 2'(p + int'(slot)) == 2'(g);
      end
    end
  end

  // only the valid bit waits for store_req, row and data are steered by the slot alone
  always_comb begin
    request_valid_next = '0;
    request_write_next = '0;
    request_row_next = '0;
    request_wdata_next = '0;
    for (int g = 0; g < 4; g++) begin
      for (int p = 0; p < 4; p++) begin
        request_valid_next[g] |= write_select[g][p] & port_request[p];
        request_write_next[g] |= write_select[g][p] & port_write[p];
        request_row_next[g] |= {8{write_select[g][p]}} & port_row[p];
        request_wdata_next[g] |= {256{write_select[g][p]}} & port_wdata[p];
      end
    end
  end

  // request registers beside the bank groups
  logic [3:0]        request_valid;
  logic [3:0]        request_write;
  logic [3:0][7:0]   request_row;
  logic [3:0][255:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= request_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= request_write_next;
    request_row <= request_row_next;
    request_wdata <= request_wdata_next;
  end

  // bank groups
  logic [3:0][255:0] bank_rdata;

  for (genvar g = 0; g < 4; g++) begin : gen_group
    for (genvar m = 0; m < 4; m++) begin : gen_macro
      llr_sram_256x64 u_sram (
        .clk          (clk),
        .chip_enable  (request_valid[g]),
        .write_enable (request_write[g]),
        .address      (request_row[g]),
        .write_data   (request_wdata[g][64*m +: 64]),
        .read_data    (bank_rdata[g][64*m +: 64])
      );
    end
  end

  // owner tracking for the read side, stale for two cycles after g4 opens while no read can be pending
  logic [1:0] slot_request;
  logic [1:0] slot_access;
  logic [3:0] read_pending;

  always_ff @(posedge clk) begin
    slot_request <= slot;
    slot_access <= slot_request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= request_valid & ~request_write;
    end
  end

  // read crossbar, indexed by the slot of the access
  logic [3:0]        return_valid_next;
  logic [3:0][255:0] return_data_next;

  logic [3:0][3:0] read_select;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 4; g++) begin
        read_select[p][g] = 2'(p + int'(slot_access)) == 2'(g) && read_pending[g];
      end
    end
  end

  always_comb begin
    return_valid_next = '0;
    return_data_next = '0;
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 4; g++) begin
        return_valid_next[p] |= read_select[p][g];
        return_data_next[p] |= {256{read_select[p][g]}} & bank_rdata[g];
      end
    end
  end

  // return registers beside the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_rvalid <= '0;
    end else begin
      port_rvalid <= return_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    port_rdata <= return_data_next;
  end

  // keep g4 open until the pipeline drains, or a stale request would reach the macros when it opens again
  assign busy = |request_valid || |read_pending || |port_rvalid;

endmodule

module llr_tile_free_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic        free_valid,
  input  logic [2:0]  free_vl,
  input  logic [6:0]  free_count,
  output logic [95:0] free_total
);

  // capture at the pins, the input budget leaves no room for the adder
  logic       return_valid;
  logic [2:0] return_vl;
  logic [6:0] return_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_vl <= free_vl;
    return_count <= free_count;
  end

  // returns are dropped only from a core reset to the first enable after it,
  // because the partition keeps its delivered counts across a disable
  logic armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (port_enable) begin
      armed <= 1'b1;
    end
  end

  // totals per vl, mod 4096
  always_ff @(posedge clk) begin
    for (int v = 0; v < 8; v++) begin
      if (!rst_n) begin
        free_total[12*v +: 12] <= '0;
      end else if (armed && return_valid && return_vl == 3'(v)) begin
        free_total[12*v +: 12] <= free_total[12*v +: 12] + 12'(return_count);
      end
    end
  end

endmodule

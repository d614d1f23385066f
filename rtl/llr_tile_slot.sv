module llr_tile_slot (
  input  logic           clk,
  input  logic           rst_n,
  output logic [1:0]     slot,
  output logic [3:0][1:0] store_bank
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // bank group of each port in the next cycle, (p + slot + 1) mod 4
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        store_bank[p] <= 2'(p + 1);
      end else begin
        store_bank[p] <= 2'(p + 2) + slot;
      end
    end
  end

endmodule

module llr_port_credit (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [95:0]       cfg_vl_size,
  input  logic [95:0]       free_total,

  // credit check of the packet at the transmit head
  input  logic [3:0]        check_vl,
  input  logic [6:0]        check_blocks,
  output logic              check_ok,

  input  logic              issue_event,
  input  logic [3:0]        issue_vl,
  input  logic [6:0]        issue_blocks,

  input  logic              accept_event,
  input  logic [3:0]        accept_vl,
  input  logic [6:0]        accept_blocks,

  input  logic              fc_event,
  input  logic [191:0]      fc_body,

  input  logic              clear_totals,

  output logic [7:0]        xbar_tx_credit,
  output logic [7:0][11:0]  fctbs,
  output logic [7:0][11:0]  fccl_tx,
  output logic [7:0][11:0]  abr,
  output logic [7:0][11:0]  fc_limit,
  output logic [7:0][11:0]  occupied
);

  logic [7:0][11:0] delivered;
  logic [7:0][11:0] available;

  // one-cycle check from registered totals
  logic [11:0] selected;
  logic [11:0] remaining;

  assign selected = available[check_vl[2:0]];
  assign remaining = selected - {5'd0, check_blocks};
  assign check_ok = (check_vl == 4'd15) | ~remaining[11] | (remaining == 12'h800);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_totals) begin
      fctbs <= '0;
      fccl_tx <= '0;
      abr <= '0;
    end else begin
      for (int v = 0; v < 8; v++) begin
        if (issue_event && issue_vl != 4'd15 && int'(issue_vl[2:0]) == v) begin
          fctbs[v] <= fctbs[v] + {5'd0, issue_blocks};
        end
        if (fc_event) begin
          fccl_tx[v] <= fc_body[191-24*v-12 -: 12];
          abr[v] <= fc_body[191-24*v -: 12];
        end else if (accept_event && accept_vl != 4'd15 && int'(accept_vl[2:0]) == v) begin
          abr[v] <= abr[v] + {5'd0, accept_blocks};
        end
      end
    end
  end

  // kept across INIT, cleared by core reset only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= '0;
    end else begin
      for (int v = 0; v < 8; v++) begin
        if (accept_event && accept_vl != 4'd15 && int'(accept_vl[2:0]) == v) begin
          delivered[v] <= delivered[v] + {5'd0, accept_blocks};
        end
      end
    end
  end

  // derived totals, one cycle behind; the limit takes abr and delivered
  // from the same cycle, so an accept never shows in one without the other
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= '0;
      fc_limit <= '0;
      occupied <= '0;
      xbar_tx_credit <= '0;
    end else begin
      for (int v = 0; v < 8; v++) begin
        available[v] <= fccl_tx[v] - fctbs[v];
        fc_limit[v] <= abr[v] + cfg_vl_size[12*v +: 12] - delivered[v] + free_total[12*v +: 12];
        occupied[v] <= delivered[v] - free_total[12*v +: 12];
        xbar_tx_credit[v] <= (available[v] != 12'd0) & (available[v] <= 12'h800);
      end
    end
  end

endmodule

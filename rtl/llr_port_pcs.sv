module llr_port_pcs
  import llr_pkg::*;
(
  input  logic         pcs_clk,
  input  logic         pcs_rst_n,

  input  logic [255:0] pcs_rx_data,
  input  logic         pcs_rx_valid,
  input  logic         pcs_rx_sop,
  input  logic         pcs_rx_eop,
  input  logic         pcs_rx_link_up,

  output logic [255:0] pcs_tx_data,
  output logic         pcs_tx_valid,
  output logic         pcs_tx_sop,
  output logic         pcs_tx_eop,
  input  logic         pcs_tx_ready,

  output logic         rx_write_valid,
  output logic [262:0] rx_write_data,
  input  logic         rx_write_full,

  input  logic         tx_read_empty,
  input  logic [260:0] tx_read_data,
  output logic         tx_read_pop,
  input  logic         tx_clear,

  input  logic [2:0]   episode_gray
);

  // receive port registers
  logic [255:0] rx_data;
  logic         rx_valid;
  logic         rx_sop;
  logic         rx_eop;
  logic         link_up;
  logic         dropping;

  // each word takes the episode of the last INIT that left at an earlier edge
  logic       init_left;
  logic [2:0] init_left_episode;
  logic       rx_init_left;
  logic [2:0] rx_init_episode;

  // current episode of the core side
  logic [2:0] episode_gray_sync;
  logic [2:0] episode;

  llr_sync #(.WIDTH(3)) u_episode_sync (
    .clk(pcs_clk),
    .d  (episode_gray),
    .q  (episode_gray_sync)
  );

  assign episode[2] = episode_gray_sync[2];
  assign episode[1] = ^episode_gray_sync[2:1];
  assign episode[0] = ^episode_gray_sync[2:0];

  always_ff @(posedge pcs_clk) begin
    rx_data <= pcs_rx_data;
    rx_sop <= pcs_rx_sop;
    rx_eop <= pcs_rx_eop;
    rx_init_left <= init_left;
    rx_init_episode <= init_left_episode;
  end

  always_ff @(posedge pcs_clk) begin
    if (!pcs_rst_n) begin
      rx_valid <= 1'b0;
      link_up <= 1'b0;
    end else begin
      rx_valid <= pcs_rx_valid;
      link_up <= pcs_rx_link_up;
    end
  end

  // a full fifo drops the rest of the packet up to the next sop
  logic rx_accept;

  assign rx_accept = rx_valid & link_up & ~rx_write_full & (rx_sop | ~dropping);
  assign rx_write_valid = rx_accept;
  // the header check goes with each word, so the core side can apply a
  // header ack in the cycle the word leaves the fifo
  logic header_ok;

  assign header_ok = crc8_header(rx_data[255:HCRC_COVER_LSB]) == rx_data[HCRC_MSB:HCRC_LSB];
  assign rx_write_data = {rx_init_left, rx_init_episode, header_ok, rx_data, rx_sop, rx_eop};

  always_ff @(posedge pcs_clk) begin
    if (!pcs_rst_n) begin
      dropping <= 1'b0;
    end else if (rx_valid) begin
      if (!link_up || rx_write_full) begin
        dropping <= 1'b1;
      end else if (rx_sop) begin
        dropping <= 1'b0;
      end
    end
  end

  // transmit port registers, words are discarded while the link is down
  logic       take;
  logic       tx_init;
  logic [2:0] tx_episode;

  assign take = ~pcs_tx_valid | pcs_tx_ready;
  assign tx_read_pop = ~tx_read_empty & (take | ~link_up);

  always_ff @(posedge pcs_clk) begin
    if (!pcs_rst_n) begin
      pcs_tx_valid <= 1'b0;
    end else if (!link_up) begin
      pcs_tx_valid <= 1'b0;
    end else if (take) begin
      pcs_tx_valid <= ~tx_read_empty;
    end
  end

  always_ff @(posedge pcs_clk) begin
    if (take) begin
      pcs_tx_data <= tx_read_data[257:2];
      tx_episode <= tx_read_data[260:258];
    end
  end

  // INIT words leaving the pins
  // An episode in which no INIT leaves must still void the record of an
  // earlier one, or the 3-bit number matches again eight episodes later.
  // Episodes start at least two core cycles apart, so the synchronized number
  // never passes a full wrap between two pcs_clk edges.
  always_ff @(posedge pcs_clk) begin
    if (!pcs_rst_n || tx_clear) begin
      tx_init <= 1'b0;
      init_left <= 1'b0;
      init_left_episode <= 3'd0;
    end else begin
      if (take) begin
        tx_init <= tx_read_data[1] & ~tx_read_empty & (tx_read_data[2+TYPE_MSB:2+TYPE_LSB] == TYPE_INIT);
      end
      if (pcs_tx_valid && pcs_tx_ready && tx_init) begin
        init_left <= 1'b1;
        init_left_episode <= tx_episode;
      end else if (init_left_episode != episode) begin
        init_left <= 1'b0;
      end
    end
  end

  always_ff @(posedge pcs_clk) begin
    if (!pcs_rst_n) begin
      pcs_tx_sop <= 1'b0;
      pcs_tx_eop <= 1'b0;
    end else if (take) begin
      pcs_tx_sop <= tx_read_data[1] & ~tx_read_empty;
      pcs_tx_eop <= tx_read_data[0] & ~tx_read_empty;
    end
  end

endmodule

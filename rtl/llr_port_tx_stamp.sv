module llr_port_tx_stamp
  import llr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // issue from the transmit mux
  input  logic         issue_valid,
  input  logic         issue_control,
  input  logic [255:0] control_word,
  input  logic [255:0] head_data,
  input  logic         head_sop,
  input  logic         head_eop,
  input  logic [4:0]   head_bytes,
  input  logic [3:0]   head_vl,
  input  logic [11:0]  seq,
  input  logic [11:0]  ack,
  input  logic         issue_send,
  input  logic         issue_store,
  input  logic [9:0]   issue_address,

  output logic         store_pending,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic         out_send,
  output logic         out_store,
  output logic [9:0]   out_address
);

  localparam logic [15:0] CRC_START = crc16_word(CRC16_INIT, '0);

  // stamp header and trailer
  logic [255:0] stamped;
  logic [47:0]  header;

  assign header = {TYPE_DATA, head_vl, head_data[LENGTH_MSB:LENGTH_LSB], seq, ack, 1'b1, 7'd0};

  always_comb begin
    stamped = head_data;
    if (head_sop) begin
      stamped[255:HCRC_COVER_LSB] = header;
      stamped[HCRC_MSB:HCRC_LSB] = crc8_header(header);
    end
    if (head_eop) begin
      stamped[BYTES_MSB:BYTES_LSB] = head_bytes;
    end
  end

  // stage 1
  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic         stage1_sop;
  logic         stage1_eop;
  logic         stage1_send;
  logic         stage1_store;
  logic [9:0]   stage1_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_send <= 1'b0;
      stage1_store <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage1_send <= issue_valid & issue_send;
      stage1_store <= issue_valid & issue_store;
    end
  end

  always_ff @(posedge clk) begin
    stage1_data <= issue_control ? control_word : stamped;
    stage1_sop <= issue_control | head_sop;
    stage1_eop <= issue_control | head_eop;
    stage1_address <= issue_address;
  end

  // stage 2: partial crc of the word
  logic         stage2_valid;
  logic [255:0] stage2_data;
  logic         stage2_sop;
  logic         stage2_eop;
  logic         stage2_send;
  logic         stage2_store;
  logic [9:0]   stage2_address;
  logic [15:0]  stage2_partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_send <= 1'b0;
      stage2_store <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_send <= stage1_send;
      stage2_store <= stage1_store;
    end
  end

  always_ff @(posedge clk) begin
    stage2_data <= stage1_data;
    stage2_sop <= stage1_sop;
    stage2_eop <= stage1_eop;
    stage2_address <= stage1_address;
    stage2_partial <= crc16_partial({stage1_data[255:16], stage1_eop ? 16'h0000 : stage1_data[15:0]});
  end

  // stage 3: running crc, appended on the last word
  logic [15:0] crc_state;
  logic [15:0] crc_value;

  assign crc_value = (stage2_sop ? CRC_START : crc16_advance(crc_state)) ^ stage2_partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_state <= 16'h0000;
      out_valid <= 1'b0;
      out_send <= 1'b0;
      out_store <= 1'b0;
    end else begin
      if (stage2_valid) begin
        crc_state <= crc_value;
      end
      out_valid <= stage2_valid;
      out_send <= stage2_send;
      out_store <= stage2_store;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= {stage2_data[255:16], stage2_eop ? crc_value : stage2_data[15:0]};
    out_sop <= stage2_sop;
    out_eop <= stage2_eop;
    out_address <= stage2_address;
  end

  assign store_pending = stage1_store | stage2_store;

endmodule

package llr_pkg;

  // link word types
  localparam logic [3:0] TYPE_DATA = 4'd1;
  localparam logic [3:0] TYPE_ACK = 4'd2;
  localparam logic [3:0] TYPE_NAK = 4'd3;
  localparam logic [3:0] TYPE_FC = 4'd4;
  localparam logic [3:0] TYPE_INIT = 4'd5;
  localparam logic [3:0] TYPE_INIT_ACK = 4'd6;

  // header fields of the first word
  localparam int TYPE_MSB = 255;
  localparam int TYPE_LSB = 252;
  localparam int VL_MSB = 251;
  localparam int VL_LSB = 248;
  localparam int LENGTH_MSB = 247;
  localparam int LENGTH_LSB = 240;
  localparam int SEQ_MSB = 239;
  localparam int SEQ_LSB = 228;
  localparam int ACK_MSB = 227;
  localparam int ACK_LSB = 216;
  localparam int ACK_VALID_BIT = 215;
  localparam int KEPT_BIT = 215;
  localparam int HCRC_MSB = 207;
  localparam int HCRC_LSB = 200;
  localparam int HCRC_COVER_LSB = 208;

  // trailer of the last word
  localparam int BYTES_MSB = 20;
  localparam int BYTES_LSB = 16;
  localparam int CRC_MSB = 15;
  localparam int CRC_LSB = 0;

  // flow-control body: data vl v at [FC_BODY_MSB - 24v -: 24] = {fctbs, fccl}
  localparam int FC_BODY_MSB = 207;

  localparam logic [15:0] CRC16_POLY = 16'h100B;
  localparam logic [15:0] CRC16_INIT = 16'hFFFF;
  localparam logic [7:0] CRC8_POLY = 8'h07;

  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_INIT = 2'd1;
  localparam logic [1:0] LINK_ACTIVE = 2'd2;
  localparam logic [1:0] LINK_DRAIN = 2'd3;

  localparam int INIT_PERIOD = 1024;

  // crc-16 over one word, bit 255 first
  function automatic logic [15:0] crc16_word(input logic [15:0] crc_in, input logic [255:0] data);
    logic [15:0] crc;
    logic feedback;
    crc = crc_in;
    for (int i = 255; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC16_POLY;
      end
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc8_bits(input logic [47:0] data);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC8_POLY;
      end
    end
    return crc;
  endfunction

  // the serial forms above only build the constant masks below; the logic
  // uses one balanced xor tree per check bit
  function automatic logic [15:0][255:0] crc16_data_masks();
    logic [15:0][255:0] masks;
    logic [255:0] unit;
    logic [15:0] column;
    masks = '0;
    for (int i = 0; i < 256; i++) begin
      unit = '0;
      unit[i] = 1'b1;
      column = crc16_word(16'h0000, unit);
      for (int j = 0; j < 16; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0][15:0] crc16_state_masks();
    logic [15:0][15:0] masks;
    logic [15:0] column;
    masks = '0;
    for (int i = 0; i < 16; i++) begin
      column = crc16_word(16'(1 << i), '0);
      for (int j = 0; j < 16; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [7:0][47:0] crc8_masks();
    logic [7:0][47:0] masks;
    logic [7:0] column;
    masks = '0;
    for (int i = 0; i < 48; i++) begin
      column = crc8_bits(48'(1) << i);
      for (int j = 0; j < 8; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [15:0][255:0] CRC16_DATA_MASK = crc16_data_masks();
  localparam logic [15:0][15:0] CRC16_STATE_MASK = crc16_state_masks();
  localparam logic [7:0][47:0] CRC8_MASK = crc8_masks();

  // crc-16 of one word from a zero state
  function automatic logic [15:0] crc16_partial(input logic [255:0] data);
    logic [15:0] crc;
    for (int j = 0; j < 16; j++) begin
      crc[j] = ^(data & CRC16_DATA_MASK[j]);
    end
    return crc;
  endfunction

  // advance a crc-16 state over 256 zero bits
  function automatic logic [15:0] crc16_advance(input logic [15:0] crc_in);
    logic [15:0] crc;
    for (int j = 0; j < 16; j++) begin
      crc[j] = ^(crc_in & CRC16_STATE_MASK[j]);
    end
    return crc;
  endfunction

  // header check over bits [255:208]
  function automatic logic [7:0] crc8_header(input logic [47:0] data);
    logic [7:0] crc;
    for (int j = 0; j < 8; j++) begin
      crc[j] = ^(data & CRC8_MASK[j]);
    end
    return crc;
  endfunction

  // 64-byte blocks of a packet of length words
  function automatic logic [6:0] packet_blocks(input logic [7:0] length);
    return length[7:1] + {6'd0, length[0]};
  endfunction

endpackage

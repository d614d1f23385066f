module llr_port_tx_input
  import llr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] xbar_tx_data,
  input  logic         xbar_tx_valid,
  output logic         xbar_tx_ready,
  input  logic         xbar_tx_sop,
  input  logic         xbar_tx_eop,
  input  logic [4:0]   xbar_tx_bytes,
  input  logic [3:0]   xbar_tx_vl,

  // check of a waiting first word
  input  logic         allow_new,
  input  logic [4:0]   transmit_words,
  output logic [3:0]   check_vl,
  output logic [6:0]   check_blocks,
  input  logic         credit_ok,
  input  logic         credit_changed,
  input  logic         table_room,
  input  logic [10:0]  store_free,
  output logic         count_table_full,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic         head_sop,
  output logic         head_eop,
  output logic [4:0]   head_bytes,
  output logic [3:0]   head_vl,
  input  logic         head_pop,

  output logic         sop_taken,
  output logic         idle
);

  localparam int ENTRY_BITS = 267;

  // port registers
  logic                  pin_presented;
  logic                  pin_valid;
  logic                  pin_waiting;
  logic [ENTRY_BITS-1:0] pin_entry;
  logic                  in_packet;

  always_ff @(posedge clk) begin
    pin_entry <= {xbar_tx_data, xbar_tx_sop, xbar_tx_eop, xbar_tx_bytes, xbar_tx_vl};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_presented <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      pin_presented <= xbar_tx_valid;
      pin_valid <= xbar_tx_valid & xbar_tx_ready;
    end
  end

  // a word held at the pins, now also in the port register
  assign pin_waiting = pin_presented & ~pin_valid;

  // Three buffer entries and the head register. Every word is written to the
  // buffer, so its write enable does not wait for the issue decision. A word
  // that finds the buffer empty and the head free also goes straight to the
  // head, and its entry is released in the same cycle.
  logic [ENTRY_BITS-1:0] buffer [3];
  logic [1:0]            buffer_write;
  logic [1:0]            buffer_read;
  logic [1:0]            buffer_count;
  logic [ENTRY_BITS-1:0] buffer_out;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  buffer_empty;
  logic                  buffer_push;
  logic                  head_load;

  // words outside a packet are dropped, as after a core reset in mid-packet
  assign buffer_push = pin_valid & (pin_entry[10] | in_packet);
  assign buffer_empty = buffer_count == 2'd0;
  assign head_load = (~head_valid | head_pop) & (~buffer_empty | buffer_push);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (buffer_push && buffer_write == 2'(i)) begin
        buffer[i] <= pin_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffer_count <= 2'd0;
    end else begin
      if (buffer_push) begin
        buffer_write <= (buffer_write == 2'd2) ? 2'd0 : buffer_write + 2'd1;
      end
      if (head_load) begin
        buffer_read <= (buffer_read == 2'd2) ? 2'd0 : buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, head_load};
    end
  end

  // pointers run 0 to 2, the third entry serves the unused code too
  always_comb begin
    case (buffer_read)
      2'd0: buffer_out = buffer[0];
      2'd1: buffer_out = buffer[1];
      default: buffer_out = buffer[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (~head_valid | head_pop) begin
      head_valid <= ~buffer_empty | buffer_push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_entry <= buffer_empty ? pin_entry : buffer_out;
    end
  end

  assign head_data = head_entry[ENTRY_BITS-1:11];
  assign head_sop = head_entry[10];
  assign head_eop = head_entry[9];
  assign head_bytes = head_entry[8:4];
  assign head_vl = head_entry[3:0];

  // ready leaves room for the word in the port register and one more
  logic [2:0] stored_next;
  logic       in_packet_next;
  logic       space;

  assign stored_next = {2'b0, head_valid & ~head_pop} + {1'b0, buffer_count} + {2'b0, buffer_push};
  assign space = stored_next <= 3'd2;

  always_comb begin
    in_packet_next = in_packet;
    if (pin_valid) begin
      in_packet_next = ~pin_entry[9] & (pin_entry[10] | in_packet);
    end
  end

  // A new sop waits while PACE_WORDS or more words are queued toward the line,
  // so that its table entry is not claimed long before the line can take it.
  // Eleven covers the 13 cycles from the count to the pcs side of the fifo
  // (9.5 words at 1.28 ns) and the two words by which the core-side count lags.
  localparam int PACE_WORDS = 11;

  logic [5:0] queued;
  logic       pace;

  assign queued = {1'b0, transmit_words} + {4'd0, buffer_count} + {5'd0, head_valid} + {5'd0, pin_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace <= 1'b0;
    end else begin
      pace <= queued < 6'(PACE_WORDS);
    end
  end

  // The check reads the table, store and credit state, so it waits until the
  // last transferred sop has been issued and two more cycles, in which the
  // store space and the credit totals catch up with the issue.
  logic       issue_pending;
  logic [1:0] settle_count;
  logic       settled;

  assign settled = ~issue_pending & (settle_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pending <= 1'b0;
      settle_count <= 2'd0;
    end else begin
      if (head_pop && head_sop) begin
        issue_pending <= 1'b0;
      end else if (pin_valid && pin_entry[10]) begin
        issue_pending <= 1'b1;
      end
      if ((head_pop && head_sop) || credit_changed) begin
        settle_count <= 2'd2;
      end else if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end
    end
  end

  // check of the sop held at the pins, from the port register
  logic [7:0] check_length;
  logic       sop_waiting;
  logic       store_room;
  logic       check_pass;
  logic       ready_idle;

  assign check_length = pin_entry[11+LENGTH_MSB:11+LENGTH_LSB];
  assign check_vl = pin_entry[3:0];
  assign check_blocks = packet_blocks(check_length);
  assign sop_waiting = pin_waiting & pin_entry[10] & ~in_packet_next;
  assign store_room = table_room & (store_free >= {3'd0, check_length});
  assign check_pass = allow_new & settled & pace & space & credit_ok & store_room;

  // a word held outside a packet is the rest of a cut packet and is dropped
  always_comb begin
    if (in_packet_next) begin
      ready_idle = space;
    end else if (pin_waiting) begin
      ready_idle = pin_entry[10] ? check_pass : space;
    end else begin
      ready_idle = 1'b0;
    end
  end

  // the word now at the pins picks between two precomputed values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      xbar_tx_ready <= 1'b0;
      count_table_full <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      if (xbar_tx_valid && xbar_tx_ready) begin
        xbar_tx_ready <= ~xbar_tx_eop & space;
      end else begin
        xbar_tx_ready <= ready_idle;
      end
      count_table_full <= sop_waiting & allow_new & settled & pace & space & credit_ok & ~store_room;
    end
  end

  assign sop_taken = issue_pending | (pin_valid & pin_entry[10]);

  // a sop may still be taken in the first cycle of a drain
  assign idle = ~xbar_tx_ready & ~head_valid & buffer_empty & ~pin_valid & ~in_packet;

endmodule

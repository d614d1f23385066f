module llr_port_tx_input #(
  parameter int REPLAY_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] xbar_tx_data,
  input  logic         xbar_tx_valid,
  output logic         xbar_tx_ready,
  input  logic         xbar_tx_sop,
  input  logic         xbar_tx_eop,
  input  logic [4:0]   xbar_tx_bytes,
  input  logic [3:0]   xbar_tx_vl,

  input  logic         allow_new,
  input  logic [5:0]   table_count,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic         head_sop,
  output logic         head_eop,
  output logic [4:0]   head_bytes,
  output logic [3:0]   head_vl,
  input  logic         head_pop,

  output logic         idle
);

  localparam int ENTRY_BITS = 267;

  // port registers
  logic                  pin_valid;
  logic [ENTRY_BITS-1:0] pin_entry;
  logic                  in_packet;

  always_ff @(posedge clk) begin
    pin_entry <= {xbar_tx_data, xbar_tx_sop, xbar_tx_eop, xbar_tx_bytes, xbar_tx_vl};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= xbar_tx_valid & xbar_tx_ready;
    end
  end

  // three buffer entries and the head register; words always pass through
  // the buffer, so its write enable does not wait for the issue decision
  logic [ENTRY_BITS-1:0] buffer [3];
  logic [1:0]            buffer_write;
  logic [1:0]            buffer_read;
  logic [1:0]            buffer_count;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  buffer_empty;
  logic                  buffer_pop;

  assign buffer_empty = buffer_count == 2'd0;
  assign buffer_pop = (~head_valid | head_pop) & ~buffer_empty;

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      buffer[buffer_write] <= pin_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffer_count <= 2'd0;
    end else begin
      if (pin_valid) begin
        buffer_write <= (buffer_write == 2'd2) ? 2'd0 : buffer_write + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read <= (buffer_read == 2'd2) ? 2'd0 : buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + {1'b0, pin_valid} - {1'b0, buffer_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (~head_valid | head_pop) begin
      head_valid <= ~buffer_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      head_entry <= buffer[buffer_read];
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

  assign stored_next = {2'b0, (head_valid & ~head_pop) | buffer_pop} + {1'b0, buffer_count} + {2'b0, pin_valid} - {2'b0, buffer_pop};

  always_comb begin
    in_packet_next = in_packet;
    if (pin_valid) begin
      in_packet_next = ~pin_entry[9] & (pin_entry[10] | in_packet);
    end
  end

  // a sop is taken only with a table entry kept for it, so a packet that the
  // switch core has begun can always be completed into the store, even in a
  // drain with the link down; the word now at the pins decides between the
  // three precomputed cases, which keeps two mux levels after the pins
  logic [2:0] sops_waiting;
  logic [6:0] entries_claimed;
  logic       room_after_pin;
  logic       room_after_sop;
  logic       space;
  logic       ready_next_sop;
  logic       ready_next_sop_after_sop;
  logic       ready_idle;
  logic       take;

  assign entries_claimed = {1'b0, table_count} + {4'd0, sops_waiting} + {6'd0, pin_valid & pin_entry[10]} + 7'd1;
  assign room_after_pin = entries_claimed <= 7'(REPLAY_ENTRIES);
  assign room_after_sop = entries_claimed < 7'(REPLAY_ENTRIES);
  assign space = stored_next <= 3'd2;
  assign ready_next_sop = space & allow_new & room_after_pin;
  assign ready_next_sop_after_sop = space & allow_new & room_after_sop;
  assign ready_idle = space & (in_packet_next | (allow_new & room_after_pin));
  assign take = xbar_tx_valid & xbar_tx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sops_waiting <= 3'd0;
    end else begin
      sops_waiting <= sops_waiting + {2'd0, pin_valid & pin_entry[10]} - {2'd0, head_pop & head_sop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      xbar_tx_ready <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      if (!take) begin
        xbar_tx_ready <= ready_idle;
      end else if (!xbar_tx_eop) begin
        xbar_tx_ready <= space;
      end else if (xbar_tx_sop) begin
        xbar_tx_ready <= ready_next_sop_after_sop;
      end else begin
        xbar_tx_ready <= ready_next_sop;
      end
    end
  end

  assign idle = ~head_valid & buffer_empty & ~pin_valid & ~in_packet;

endmodule

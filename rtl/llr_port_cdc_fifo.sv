module llr_port_cdc_fifo #(
  parameter int WIDTH = 258
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic [3:0]       write_count,
  output logic             write_busy,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_pop,
  output logic             read_empty,
  output logic [WIDTH-1:0] read_data,
  output logic             read_busy
);

  logic [WIDTH-1:0] memory [8];

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;
  logic [3:0] read_gray_sync;

  logic       write_hold;
  logic [2:0] write_ack_pipe;
  logic       write_ack;
  logic       write_ack_low_seen;
  logic       read_hold;
  logic [2:0] read_ack_pipe;
  logic       read_ack;
  logic       read_ack_low_seen;

  logic read_hold_in_write;
  logic read_ack_in_write;
  logic write_hold_in_read;
  logic write_ack_in_read;

  logic write_clear;
  logic write_clear_late;
  logic read_clear;
  logic read_clear_late;

  // unit reset handshake
  llr_sync #(.WIDTH(2)) u_read_to_write (
    .clk(write_clk),
    .d  ({read_hold, read_ack}),
    .q  ({read_hold_in_write, read_ack_in_write})
  );

  llr_sync #(.WIDTH(2)) u_write_to_read (
    .clk(read_clk),
    .d  ({write_hold, write_ack}),
    .q  ({write_hold_in_read, write_ack_in_read})
  );

  // a side leaves its hold only on an acknowledge seen low after the hold
  // began, so a stale acknowledge from an earlier reset cannot release it.
  // A release keeps the hold low for a second cycle even under a new reset,
  // since the other clock can miss a single low cycle and would then keep
  // its acknowledge high for good.
  // The acknowledge rises two cycles after the own pointer is cleared, so the
  // other side sees the pointer at 0 before it may leave its hold.
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_hold <= write_hold | ~write_ack_low_seen | ~read_ack_in_write;
      write_ack_low_seen <= (write_hold & write_ack_low_seen) | ~read_ack_in_write;
      write_ack_pipe <= '0;
      write_ack <= 1'b0;
    end else begin
      write_ack_low_seen <= write_hold & (write_ack_low_seen | ~read_ack_in_write);
      if (write_hold && write_ack_low_seen && read_ack_in_write) begin
        write_hold <= 1'b0;
      end
      write_ack_pipe <= {write_ack_pipe[1:0], 1'b1} & {3{read_hold_in_write}};
      write_ack <= write_ack_pipe[2] & read_hold_in_write;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_hold <= read_hold | ~read_ack_low_seen | ~write_ack_in_read;
      read_ack_low_seen <= (read_hold & read_ack_low_seen) | ~write_ack_in_read;
      read_ack_pipe <= '0;
      read_ack <= 1'b0;
    end else begin
      read_ack_low_seen <= read_hold & (read_ack_low_seen | ~write_ack_in_read);
      if (read_hold && read_ack_low_seen && write_ack_in_read) begin
        read_hold <= 1'b0;
      end
      read_ack_pipe <= {read_ack_pipe[1:0], 1'b1} & {3{write_hold_in_read}};
      read_ack <= read_ack_pipe[2] & write_hold_in_read;
    end
  end

  // A pointer is cleared two cycles after the hold that orders it, so the
  // other side sees the hold before the jump to 0, whatever the skew between
  // the two crossing paths within their bound of one core period.
  assign write_clear = write_hold | read_hold_in_write;
  assign read_clear = read_hold | write_hold_in_read;

  always_ff @(posedge write_clk) begin
    write_clear_late <= write_clear;
  end

  always_ff @(posedge read_clk) begin
    read_clear_late <= read_clear;
  end

  assign write_busy = write_clear | write_clear_late;
  assign read_busy = read_clear | read_clear_late;

  // write side
  llr_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk(write_clk),
    .d  (read_gray),
    .q  (read_gray_sync)
  );

  logic [3:0] read_binary_in_write;
  logic [3:0] write_binary_next;
  logic       write_enable;

  assign read_binary_in_write[3] = read_gray_sync[3];
  assign read_binary_in_write[2] = ^read_gray_sync[3:2];
  assign read_binary_in_write[1] = ^read_gray_sync[3:1];
  assign read_binary_in_write[0] = ^read_gray_sync[3:0];

  assign write_full = write_busy | (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign write_count = write_busy ? 4'd8 : write_binary - read_binary_in_write;
  assign write_enable = write_valid & ~write_full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_clear_late) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      memory[write_binary[2:0]] <= write_data;
    end
  end

  // read side
  llr_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk(read_clk),
    .d  (write_gray),
    .q  (write_gray_sync)
  );

  logic [3:0] read_binary_next;

  assign read_empty = read_busy | (read_gray == write_gray_sync);
  assign read_data = memory[read_binary[2:0]];
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_clear_late) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_pop && !read_empty) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule

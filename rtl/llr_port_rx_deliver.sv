module llr_port_rx_deliver (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic         write_sop,
  input  logic         write_eop,
  input  logic         write_error,
  input  logic [4:0]   write_bytes,
  input  logic [3:0]   write_vl,
  output logic [2:0]   count,

  output logic [255:0] xbar_rx_data,
  output logic         xbar_rx_valid,
  input  logic         xbar_rx_ready,
  output logic         xbar_rx_sop,
  output logic         xbar_rx_eop,
  output logic [4:0]   xbar_rx_bytes,
  output logic [3:0]   xbar_rx_vl,
  output logic         xbar_rx_error,

  output logic         idle
);

  localparam int ENTRY_BITS = 268;

  logic [ENTRY_BITS-1:0] queue [4];
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [ENTRY_BITS-1:0] head;
  logic                  queue_empty;
  logic                  take;
  logic                  pop;

  assign queue_empty = count == 3'd0;
  assign head = queue[read_pointer];

  // the switch core's ready selects between the held and the next word
  assign take = ~xbar_rx_valid | xbar_rx_ready;
  assign pop = take & ~queue_empty;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      queue[write_pointer] <= {write_data, write_sop, write_eop, write_error, write_bytes, write_vl};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, write_valid} - {2'd0, pop};
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_rx_valid <= 1'b0;
      xbar_rx_sop <= 1'b0;
      xbar_rx_eop <= 1'b0;
      xbar_rx_error <= 1'b0;
      xbar_rx_bytes <= 5'd0;
      xbar_rx_vl <= 4'd0;
    end else if (take) begin
      xbar_rx_valid <= ~queue_empty;
      xbar_rx_sop <= head[11] & ~queue_empty;
      xbar_rx_eop <= head[10] & ~queue_empty;
      xbar_rx_error <= head[9] & ~queue_empty;
      xbar_rx_bytes <= head[8:4];
      xbar_rx_vl <= head[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      xbar_rx_data <= head[ENTRY_BITS-1:12];
    end
  end

  assign idle = queue_empty & ~xbar_rx_valid;

endmodule

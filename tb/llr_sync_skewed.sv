package llr_skew;

  timeunit 1ns;
  timeprecision 1ps;

  // Bits of each synchronizer, by instance name, that reach its first stage
  // late, and how late. An instance without its own delay takes late_ns.
  // The 0.9 ns stays within the crossing's skew bound of 941 ps, while the
  // partition's 80 ps of clock skew can add up to about 1.02 ns.
  logic [31:0] late_bits[string];
  real late_ns_by[string];
  real late_ns = 0.9;

  // captures in which a late bit still had its old value, by instance and
  // by bit (instance[bit])
  int late_captures[string];
  int late_bit_captures[string];

  function automatic real delay_of(string name);
    return late_ns_by.exists(name) ? late_ns_by[name] : late_ns;
  endfunction

endpackage

// Stand-in for llr_sync in the fifo testbench. A chosen bit reaches the first
// stage its instance's delay after its change, so a change that lands within
// that window before an edge is taken one destination edge late.
module llr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] skewed;
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  string path;
  string name;

  initial begin
    path = $sformatf("%m");
    name = path;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        name = path.substr(i + 1, path.len() - 1);
        break;
      end
    end
  end

  always @(d) begin
    skewed <= #(llr_skew::delay_of(name)) d;
  end

  always @(posedge clk) begin
    late = llr_skew::late_bits.exists(name) ? llr_skew::late_bits[name][WIDTH-1:0] : '0;
    if (((skewed ^ d) & late) != '0) begin
      llr_skew::late_captures[name]++;
    end
    for (int i = 0; i < WIDTH; i++) begin
      if (late[i] && (skewed[i] ^ d[i]) === 1'b1) begin
        llr_skew::late_bit_captures[$sformatf("%s[%0d]", name, i)]++;
      end
    end
    stage1 <= (d & ~late) | (skewed & late);
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule

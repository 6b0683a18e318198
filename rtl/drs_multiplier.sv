// Signed multiplier in two register stages, split on the low bits of b.
module drs_multiplier #(
  parameter int A_WIDTH   = 16,
  parameter int B_WIDTH   = 16,
  parameter int LOW_WIDTH = 8
) (
  input  logic                                clk,
  input  logic signed [A_WIDTH-1:0]           a,
  input  logic signed [B_WIDTH-1:0]           b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]   product
);

  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [LOW_WIDTH:0]              b_low;
  logic signed [HIGH_WIDTH-1:0]           b_high;
  logic signed [A_WIDTH+LOW_WIDTH:0]      partial_low;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0]   partial_high;

  assign b_low  = $signed({1'b0, b[LOW_WIDTH-1:0]});
  assign b_high = b[B_WIDTH-1:LOW_WIDTH];

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    partial_low  <= a * b_low;
    partial_high <= a * b_high;
  end

  // SUM
  logic signed [A_WIDTH+B_WIDTH-1:0] high_term;
  logic signed [A_WIDTH+B_WIDTH-1:0] low_term;

  assign high_term = (A_WIDTH+B_WIDTH)'(partial_high) <<< LOW_WIDTH;
  assign low_term  = (A_WIDTH+B_WIDTH)'(partial_low);

  always_ff @(posedge clk) begin
    product <= high_term + low_term;
  end

endmodule

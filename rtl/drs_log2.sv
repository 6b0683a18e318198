// Base-2 logarithm of a 41-bit power in Q6.16, 0 for an input of 0.
module drs_log2 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [40:0] value,
  output logic        out_valid,
  output logic [21:0] result
);

  // log2(1 + j/32) and its step to j + 1, in units of 2^-16
  function automatic logic [27:0] table_entry (input logic [4:0] index);
    logic [27:0] entry;
    case (index)
      5'd0 : entry = {16'd0, 12'd2909};
      5'd1 : entry = {16'd2909, 12'd2823};
      5'd2 : entry = {16'd5732, 12'd2741};
      5'd3 : entry = {16'd8473, 12'd2663};
      5'd4 : entry = {16'd11136, 12'd2591};
      5'd5 : entry = {16'd13727, 12'd2521};
      5'd6 : entry = {16'd16248, 12'd2456};
      5'd7 : entry = {16'd18704, 12'd2394};
      5'd8 : entry = {16'd21098, 12'd2335};
      5'd9 : entry = {16'd23433, 12'd2278};
      5'd10: entry = {16'd25711, 12'd2225};
      5'd11: entry = {16'd27936, 12'd2173};
      5'd12: entry = {16'd30109, 12'd2125};
      5'd13: entry = {16'd32234, 12'd2078};
      5'd14: entry = {16'd34312, 12'd2034};
      5'd15: entry = {16'd36346, 12'd1990};
      5'd16: entry = {16'd38336, 12'd1950};
      5'd17: entry = {16'd40286, 12'd1910};
      5'd18: entry = {16'd42196, 12'd1872};
      5'd19: entry = {16'd44068, 12'd1836};
      5'd20: entry = {16'd45904, 12'd1801};
      5'd21: entry = {16'd47705, 12'd1767};
      5'd22: entry = {16'd49472, 12'd1735};
      5'd23: entry = {16'd51207, 12'd1704};
      5'd24: entry = {16'd52911, 12'd1673};
      5'd25: entry = {16'd54584, 12'd1645};
      5'd26: entry = {16'd56229, 12'd1616};
      5'd27: entry = {16'd57845, 12'd1589};
      5'd28: entry = {16'd59434, 12'd1563};
      5'd29: entry = {16'd60997, 12'd1537};
      5'd30: entry = {16'd62534, 12'd1513};
      5'd31: entry = {16'd64047, 12'd1489};
      default: entry = '0;
    endcase
    return entry;
  endfunction

  logic [6:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], in_valid};
    end
  end

  assign out_valid = valid[6];

  // LEADING ONE
  logic [5:0]  exponent;
  logic [40:0] value_1;
  logic [5:0]  exponent_1;

  always_comb begin
    exponent = '0;
    for (int bit_index = 0; bit_index < 41; bit_index++) begin
      if (value[bit_index]) begin
        exponent = 6'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    value_1    <= value;
    exponent_1 <= exponent;
  end

  // NORMALIZE
  logic [40:0] normal;
  logic [4:0]  index_2;
  logic [10:0] low_2;
  logic [5:0]  exponent_2;

  assign normal = value_1 << (6'd40 - exponent_1);

  always_ff @(posedge clk) begin
    index_2    <= normal[39:35];
    low_2      <= normal[34:24];
    exponent_2 <= exponent_1;
  end

  // TABLE
  logic [15:0] base_3;
  logic [11:0] step_3;
  logic [10:0] low_3;
  logic [5:0]  exponent_3;

  always_ff @(posedge clk) begin
    {base_3, step_3} <= table_entry(index_2);
    low_3            <= low_2;
    exponent_3       <= exponent_2;
  end

  // INTERPOLATION
  logic signed [24:0] product;
  logic [15:0]        base_4;
  logic [15:0]        base_5;
  logic [5:0]         exponent_4;
  logic [5:0]         exponent_5;

  drs_multiplier #(
    .A_WIDTH   (13),
    .B_WIDTH   (12),
    .LOW_WIDTH (6)
  ) u_interpolation (
    .clk     (clk),
    .a       (signed'({1'b0, step_3})),
    .b       (signed'({1'b0, low_3})),
    .product (product)
  );

  always_ff @(posedge clk) begin
    base_4     <= base_3;
    base_5     <= base_4;
    exponent_4 <= exponent_3;
    exponent_5 <= exponent_4;
  end

  always_ff @(posedge clk) begin
    result <= {exponent_5, 16'd0} + {6'd0, base_5} + 22'(product[22:11]);
  end

endmodule

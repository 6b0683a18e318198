// One multiply-accumulate column of the polyphase bank.
module drs_mac_column (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid,
  input  logic               first,
  input  logic               last,
  input  logic signed [15:0] sample,
  input  logic signed [15:0] coefficient,
  output logic               done,
  output logic signed [35:0] sum
);

  // MULTIPLIER
  logic signed [31:0] product;
  logic [1:0]         valid_delay;
  logic [1:0]         first_delay;
  logic [1:0]         last_delay;

  drs_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .LOW_WIDTH (8)
  ) u_multiplier (
    .clk     (clk),
    .a       (sample),
    .b       (coefficient),
    .product (product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      first_delay <= '0;
      last_delay  <= '0;
    end else begin
      valid_delay <= {valid_delay[0], valid};
      first_delay <= {first_delay[0], first};
      last_delay  <= {last_delay[0], last};
    end
  end

  // ACCUMULATOR
  logic signed [35:0] addend;

  assign addend = first_delay[1] ? 36'sd0 : sum;

  always_ff @(posedge clk) begin
    if (valid_delay[1]) begin
      sum <= addend + 36'(product);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= valid_delay[1] && last_delay[1];
    end
  end

endmodule

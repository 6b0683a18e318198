// Restoring divider for a fraction: floor(numerator 2^16 / divisor), numerator < divisor.
module drs_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [21:0] numerator,
  input  logic [24:0] divisor,
  output logic        done,
  output logic [15:0] quotient
);

  logic [4:0]  steps_left;
  logic [25:0] remainder;
  logic [24:0] divisor_hold;
  logic [25:0] shifted;
  logic        fits;

  assign shifted = {remainder[24:0], 1'b0};
  assign fits    = (shifted >= {1'b0, divisor_hold});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      done       <= 1'b0;
    end else begin
      done <= (steps_left == 5'd1);
      if (start) begin
        steps_left <= 5'd16;
      end else if (steps_left != 5'd0) begin
        steps_left <= steps_left - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder    <= {4'd0, numerator};
      divisor_hold <= divisor;
      quotient     <= '0;
    end else if (steps_left != 5'd0) begin
      remainder <= fits ? shifted - {1'b0, divisor_hold} : shifted;
      quotient  <= {quotient[14:0], fits};
    end
  end

endmodule

// Reset synchronizer with asynchronous assertion and synchronous release.
module drs_reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Scan test drives every reset straight from the pad
  assign sync_rst_n = test_mode ? rst_n : stage[STAGES-1];

endmodule

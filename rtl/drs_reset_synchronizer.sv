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

  // Scan test drives every reset straight from the pad. The bypass is one
  // instantiated mux cell, so that case analysis on test_mode cuts the pad's
  // path to the reset pins; as gates, synthesis let it reach them in function.
  sg13g2_mux2_1 u_bypass_mux (
    .A0 (stage[STAGES-1]),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (sync_rst_n)
  );

endmodule

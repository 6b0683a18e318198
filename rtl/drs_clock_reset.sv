// Core resets and the SPI clock selection.
module drs_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic spi_sclk,
  output logic core_rst_n,
  output logic sync_rst_n,
  output logic spi_clk
);

  // CORE RESET
  drs_reset_synchronizer #(
    .STAGES (2)
  ) u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  // SYNCHRONOUS RESET FOR SRAM REQUEST PATHS
  // A plain register chain without reset, so that this reset reaches the
  // SRAM enables only at clock edges and never inside their sampling window.
  logic [1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], core_rst_n};
  end

  sg13g2_mux2_1 u_sync_bypass_mux (
    .A0 (sync_stage[1]),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (sync_rst_n)
  );

  // SPI CLOCK
  // An instantiated mux cell keeps the clock selection a single known cell
  // for the tree builder and the timing constraints.
  sg13g2_mux2_1 u_spi_clock_mux (
    .A0 (spi_sclk),
    .A1 (clk),
    .S  (test_mode),
    .X  (spi_clk)
  );

endmodule

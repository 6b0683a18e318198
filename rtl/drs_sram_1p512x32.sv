// Single-port 512x32 SRAM with registered pins and its BIST collar.
module drs_sram_1p512x32
  import drs_pkg::*;
(
  input  logic              clk,
  input  logic              sync_rst_n,

  input  logic              enable,
  input  logic              write,
  input  logic [8:0]        address,
  input  logic [31:0]       write_data,
  input  logic [31:0]       write_mask,
  output logic [31:0]       read_data,

  input  drs_bist_request_t bist_request,
  output logic              bist_mismatch
);

  localparam int WIDTH = 32;

  // FUNCTIONAL PINS
  logic             macro_enable;
  logic             macro_write;
  logic             macro_read;
  logic [8:0]       macro_address;
  logic [WIDTH-1:0] macro_write_data;
  logic [WIDTH-1:0] macro_write_mask;
  logic             functional_enable;

  assign functional_enable = enable & ~bist_request.active;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      macro_enable <= 1'b0;
      macro_write  <= 1'b0;
      macro_read   <= 1'b0;
    end else begin
      macro_enable <= functional_enable;
      macro_write  <= functional_enable & write;
      macro_read   <= functional_enable & ~write;
    end
  end

  always_ff @(posedge clk) begin
    macro_address    <= address;
    macro_write_data <= write_data;
    macro_write_mask <= write_mask;
  end

  // BIST PINS
  // BIST_EN trails the active flag by two cycles, so the macro sees an idle
  // cycle between the last functional access and the switch of port sets.
  logic       bist_active_delayed;
  logic       bist_enable;
  logic       bist_memory_enable;
  logic       bist_write;
  logic       bist_read;
  logic [8:0] bist_address;
  logic       bist_data;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      bist_memory_enable <= 1'b0;
      bist_write         <= 1'b0;
      bist_read          <= 1'b0;
    end else begin
      bist_memory_enable <= bist_request.active & bist_request.enable;
      bist_write         <= bist_request.active & bist_request.enable & bist_request.write;
      bist_read          <= bist_request.active & bist_request.enable & bist_request.read;
    end
  end

  // Not reset: a reset that dropped BIST_EN together with BIST_MEN would
  // leave no idle cycle, and the active flag clears in reset anyway.
  always_ff @(posedge clk) begin
    bist_active_delayed <= bist_request.active;
    bist_enable         <= bist_active_delayed;
    bist_address        <= bist_request.address;
    bist_data           <= bist_request.data;
  end

  // MACRO
  logic [WIDTH-1:0] macro_read_data;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (macro_address),
    .A_DIN       (macro_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (macro_write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({WIDTH{bist_data}}),
    .A_BIST_BM   ({WIDTH{1'b1}})
  );

  // READ DATA
  // The macro holds DOUT between reads, so the capture register loads every cycle.
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // BIST COMPARE
  logic [2:0] expected_read;
  logic [2:0] expected_data;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      expected_read <= 3'b000;
    end else begin
      expected_read <= {expected_read[1:0], bist_request.active & bist_request.enable & bist_request.read};
    end
  end

  always_ff @(posedge clk) begin
    expected_data <= {expected_data[1:0], bist_request.data};
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= expected_read[2] & (read_data != {WIDTH{expected_data[2]}});
    end
  end

endmodule

// SPI master in mode 0 for the register port.
`timescale 1ns/1ps
module drs_spi_host
  import drs_tb_pkg::*;
(
  input  logic judge,
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  // spi_cs_n rises once at the start, so that the SPI logic's asynchronous
  // reset sees an edge from any start state
  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    #(0.1);
    spi_cs_n = 1'b1;
  end

  // FRAME SERVER
  // The one process that drives the pins, for every frame that host::frame
  // asks for
  initial forever begin
    real half;
    while (!frame_pending)
      @(frame_requested);
    if (frame_idle_check && judge && spi_miso !== 1'b0)
      tb_error("spi_miso not low between frames");
    half = spi_period_ns / 2.0;
    frame_response = '0;
    spi_cs_n = 1'b0;
    if (spi_skew_ns > 0.0)
      #(spi_skew_ns);
    spi_mosi = frame_command[31];
    #(half - spi_skew_ns);
    for (int i = 31; i >= 32 - frame_bits; i--) begin
      spi_sclk = 1'b1;
      frame_response[i] = spi_miso;
      if (i == 0)
        spi_last_rise = $realtime;
      #(half);
      spi_sclk = 1'b0;
      if (spi_skew_ns > 0.0)
        #(spi_skew_ns);
      spi_mosi = (i > 0) ? frame_command[i - 1] : 1'b0;
      #(half - spi_skew_ns);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(spi_gap_ns);
    frame_pending = 1'b0;
    -> frame_served;
  end

endmodule

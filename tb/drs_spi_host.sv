// SPI master in mode 0 for the register port.
`timescale 1ns/1ps
module drs_spi_host (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  real     period_ns = 100.0;   // 10 MHz, the fastest the port allows
  real     gap_ns    = 100.0;   // spi_cs_n high between frames
  real     skew_ns   = 0.0;     // spi_mosi changes this long after a falling edge
  int      frames    = 0;
  realtime last_rise = 0;       // time of the 32nd rising edge of the last full frame

  // spi_cs_n rises once at the start, so that the SPI logic's asynchronous
  // reset sees an edge from any start state
  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    #(0.1);
    spi_cs_n = 1'b1;
  end

  // One frame of up to 32 bits; fewer bits leave it unfinished
  logic [31:0] request_command;
  logic [31:0] request_response;
  int          request_bits;
  logic        request_pending = 1'b0;

  // The frame is driven by one server process, so that a call costs the
  // simulator's compiler a few statements instead of a copy of the frame.
  initial forever begin
    real half;
    wait (request_pending);
    half = period_ns / 2.0;
    request_response = '0;
    spi_cs_n = 1'b0;
    if (skew_ns > 0.0)
      #(skew_ns);
    spi_mosi = request_command[31];
    #(half - skew_ns);
    for (int i = 31; i >= 32 - request_bits; i--) begin
      spi_sclk = 1'b1;
      request_response[i] = spi_miso;
      if (i == 0)
        last_rise = $realtime;
      #(half);
      spi_sclk = 1'b0;
      if (skew_ns > 0.0)
        #(skew_ns);
      spi_mosi = (i > 0) ? request_command[i - 1] : 1'b0;
      #(half - skew_ns);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    frames++;
    #(gap_ns);
    request_pending = 1'b0;
  end

  task automatic transfer(input logic [31:0] command, output logic [31:0] response, input int bits = 32);
    request_command = command;
    request_bits = bits;
    request_pending = 1'b1;
    wait (!request_pending);
    response = request_response;
  endtask

endmodule

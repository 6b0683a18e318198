// Bench that checks every control output of the chip is known after reset.
`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 8.6806;
  localparam int  RESET_CYCLES = 8;
  localparam int  PORTS = 12;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;
  logic [7:0]  adc_sdata;
  wire         adc_bclk;
  wire         adc_fsync;
  wire  [15:0] out_data;
  wire         out_clk;
  wire         out_valid;
  wire         out_sync;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         lock;
  wire         irq;
  logic        bist_start;
  wire         bist_done;
  wire         bist_fail;

  drs_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .adc_sdata  (adc_sdata),
    .adc_bclk   (adc_bclk),
    .adc_fsync  (adc_fsync),
    .out_data   (out_data),
    .out_clk    (out_clk),
    .out_valid  (out_valid),
    .out_sync   (out_sync),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .lock       (lock),
    .irq        (irq),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // CLOCK
  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // CONTROL OUTPUTS
  // One bit for each port, set while any of its bits is X or Z.
  logic [PORTS-1:0] unknown;
  string            port_name [PORTS] = '{"adc_bclk", "adc_fsync", "out_clk", "out_valid", "out_sync",
                                          "spi_miso", "lock", "irq", "bist_done", "bist_fail",
                                          "scan_out", "out_data"};

  always_comb begin
    unknown[0]  = $isunknown(adc_bclk);
    unknown[1]  = $isunknown(adc_fsync);
    unknown[2]  = $isunknown(out_clk);
    unknown[3]  = $isunknown(out_valid);
    unknown[4]  = $isunknown(out_sync);
    unknown[5]  = $isunknown(spi_miso);
    unknown[6]  = $isunknown(lock);
    unknown[7]  = $isunknown(irq);
    unknown[8]  = $isunknown(bist_done);
    unknown[9]  = $isunknown(bist_fail);
    unknown[10] = $isunknown(scan_out);
    unknown[11] = $isunknown(out_data);
  end

  // STIMULUS AND CHECKS
  int  cycles;
  int  unknown_cycles [PORTS];
  real first_ns [PORTS];
  int  failures;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 200;

    rst_n      = 1'b1;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    adc_sdata  = '0;
    spi_sclk   = 1'b0;
    spi_cs_n   = 1'b1;
    spi_mosi   = 1'b0;
    bist_start = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      unknown_cycles[port] = 0;
      first_ns[port] = -1.0;
    end

    // The reset falls after the first clock edge so that every flip-flop sees
    // its negative edge, whatever order the simulator starts processes in.
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    $display("RESET released at %0.3f ns", $realtime);

    repeat (cycles) begin
      @(negedge clk);
      for (int port = 0; port < PORTS; port++) begin
        if (unknown[port]) begin
          if (unknown_cycles[port] == 0)
            first_ns[port] = $realtime;
          unknown_cycles[port]++;
        end
      end
    end

    failures = 0;
    for (int port = 0; port < PORTS; port++) begin
      $display("PORT %s %0d %0d %0.3f", port_name[port], cycles, unknown_cycles[port], first_ns[port]);
      if (unknown_cycles[port] != 0)
        failures++;
    end
    if (failures != 0)
      $display("FOUR STATE FAIL %0d ports unknown after reset", failures);
    else
      $display("FOUR STATE PASS");
    $finish;
  end

endmodule

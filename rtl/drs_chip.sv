// Istres-DRS chip top: the pad ring around the core.
module drs_chip #(
  parameter int COLUMNS = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,

  input  wire [7:0]  adc_sdata,
  output wire        adc_bclk,
  output wire        adc_fsync,

  output wire [15:0] out_data,
  output wire        out_clk,
  output wire        out_valid,
  output wire        out_sync,

  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        lock,
  output wire        irq,

  input  wire        bist_start,
  output wire        bist_done,
  output wire        bist_fail
);

  // PAD SIDE OF THE INPUTS
  // Input pads are joined to their ports through nets of their own, because
  // the kit's pad model declares the pad pin inout and a simulator will not
  // join an inout to an input port.
  wire        clk_pad;
  wire        rst_n_pad;
  wire        test_mode_pad;
  wire        scan_en_pad;
  wire [3:0]  scan_in_pad;
  wire [7:0]  adc_sdata_pad;
  wire        spi_sclk_pad;
  wire        spi_cs_n_pad;
  wire        spi_mosi_pad;
  wire        bist_start_pad;

  assign clk_pad        = clk;
  assign rst_n_pad      = rst_n;
  assign test_mode_pad  = test_mode;
  assign scan_en_pad    = scan_en;
  assign scan_in_pad    = scan_in;
  assign adc_sdata_pad  = adc_sdata;
  assign spi_sclk_pad   = spi_sclk;
  assign spi_cs_n_pad   = spi_cs_n;
  assign spi_mosi_pad   = spi_mosi;
  assign bist_start_pad = bist_start;

  // CORE SIDE OF THE PADS
  wire        clk_core;
  wire        rst_n_core;
  wire        test_mode_core;
  wire        scan_en_core;
  wire [3:0]  scan_in_core;
  wire [3:0]  scan_out_core;
  wire [7:0]  adc_sdata_core;
  wire        adc_bclk_core;
  wire        adc_fsync_core;
  wire [15:0] out_data_core;
  wire        out_clk_core;
  wire        out_valid_core;
  wire        out_sync_core;
  wire        spi_sclk_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;
  wire        lock_core;
  wire        irq_core;
  wire        bist_start_core;
  wire        bist_done_core;
  wire        bist_fail_core;

  // PADS
  // Supply pins of the pad cells are left open here and joined in the layout.
  // WEST EDGE, SOUTH TO NORTH
  sg13g2_IOPadIn                 u_pad_adc_sdata_0      (.pad (adc_sdata_pad[0]), .p2c (adc_sdata_core[0]));
  sg13g2_IOPadIn                 u_pad_adc_sdata_1      (.pad (adc_sdata_pad[1]), .p2c (adc_sdata_core[1]));
  sg13g2_IOPadIn                 u_pad_adc_sdata_2      (.pad (adc_sdata_pad[2]), .p2c (adc_sdata_core[2]));
  sg13g2_IOPadIn                 u_pad_adc_sdata_3      (.pad (adc_sdata_pad[3]), .p2c (adc_sdata_core[3]));
  sg13g2_IOPadOut16mA            u_pad_adc_bclk         (.pad (adc_bclk), .c2p (adc_bclk_core));
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_west       ();
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_west         ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_west         ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_west       ();
  sg13g2_IOPadOut16mA            u_pad_adc_fsync        (.pad (adc_fsync), .c2p (adc_fsync_core));
  sg13g2_IOPadIn                 u_pad_adc_sdata_4      (.pad (adc_sdata_pad[4]), .p2c (adc_sdata_core[4]));
  sg13g2_IOPadIn                 u_pad_adc_sdata_5      (.pad (adc_sdata_pad[5]), .p2c (adc_sdata_core[5]));
  sg13g2_IOPadIn                 u_pad_adc_sdata_6      (.pad (adc_sdata_pad[6]), .p2c (adc_sdata_core[6]));
  sg13g2_IOPadIn                 u_pad_adc_sdata_7      (.pad (adc_sdata_pad[7]), .p2c (adc_sdata_core[7]));

  // EAST EDGE, SOUTH TO NORTH
  sg13g2_IOPadOut16mA            u_pad_out_data_0       (.pad (out_data[0]), .c2p (out_data_core[0]));
  sg13g2_IOPadOut16mA            u_pad_out_data_1       (.pad (out_data[1]), .c2p (out_data_core[1]));
  sg13g2_IOPadOut16mA            u_pad_out_data_2       (.pad (out_data[2]), .c2p (out_data_core[2]));
  sg13g2_IOPadOut16mA            u_pad_out_data_3       (.pad (out_data[3]), .c2p (out_data_core[3]));
  sg13g2_IOPadOut16mA            u_pad_out_data_4       (.pad (out_data[4]), .c2p (out_data_core[4]));
  sg13g2_IOPadOut16mA            u_pad_out_data_5       (.pad (out_data[5]), .c2p (out_data_core[5]));
  sg13g2_IOPadOut16mA            u_pad_out_data_6       (.pad (out_data[6]), .c2p (out_data_core[6]));
  sg13g2_IOPadOut16mA            u_pad_out_data_7       (.pad (out_data[7]), .c2p (out_data_core[7]));
  sg13g2_IOPadOut16mA            u_pad_out_valid        (.pad (out_valid), .c2p (out_valid_core));
  sg13g2_IOPadOut16mA            u_pad_out_sync         (.pad (out_sync), .c2p (out_sync_core));
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_east       ();
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_east         ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_east         ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_east       ();
  sg13g2_IOPadOut16mA            u_pad_out_clk          (.pad (out_clk), .c2p (out_clk_core));
  sg13g2_IOPadOut16mA            u_pad_out_data_8       (.pad (out_data[8]), .c2p (out_data_core[8]));
  sg13g2_IOPadOut16mA            u_pad_out_data_9       (.pad (out_data[9]), .c2p (out_data_core[9]));
  sg13g2_IOPadOut16mA            u_pad_out_data_10      (.pad (out_data[10]), .c2p (out_data_core[10]));
  sg13g2_IOPadOut16mA            u_pad_out_data_11      (.pad (out_data[11]), .c2p (out_data_core[11]));
  sg13g2_IOPadOut16mA            u_pad_out_data_12      (.pad (out_data[12]), .c2p (out_data_core[12]));
  sg13g2_IOPadOut16mA            u_pad_out_data_13      (.pad (out_data[13]), .c2p (out_data_core[13]));
  sg13g2_IOPadOut16mA            u_pad_out_data_14      (.pad (out_data[14]), .c2p (out_data_core[14]));
  sg13g2_IOPadOut16mA            u_pad_out_data_15      (.pad (out_data[15]), .c2p (out_data_core[15]));

  // NORTH EDGE, WEST TO EAST
  sg13g2_IOPadIn                 u_pad_spi_sclk         (.pad (spi_sclk_pad), .p2c (spi_sclk_core));
  sg13g2_IOPadIn                 u_pad_spi_cs_n         (.pad (spi_cs_n_pad), .p2c (spi_cs_n_core));
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_north_0      ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_north_0      ();
  sg13g2_IOPadIn                 u_pad_spi_mosi         (.pad (spi_mosi_pad), .p2c (spi_mosi_core));
  sg13g2_IOPadOut16mA            u_pad_spi_miso         (.pad (spi_miso), .c2p (spi_miso_core));
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_north_1      ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_north_1      ();
  sg13g2_IOPadOut16mA            u_pad_lock             (.pad (lock), .c2p (lock_core));
  sg13g2_IOPadOut16mA            u_pad_irq              (.pad (irq), .c2p (irq_core));

  // SOUTH EDGE, WEST TO EAST
  sg13g2_IOPadIn                 u_pad_clk              (.pad (clk_pad), .p2c (clk_core));
  sg13g2_IOPadIn                 u_pad_rst_n            (.pad (rst_n_pad), .p2c (rst_n_core));
  sg13g2_IOPadIn                 u_pad_test_mode        (.pad (test_mode_pad), .p2c (test_mode_core));
  sg13g2_IOPadIn                 u_pad_scan_en          (.pad (scan_en_pad), .p2c (scan_en_core));
  sg13g2_IOPadIn                 u_pad_scan_in_0        (.pad (scan_in_pad[0]), .p2c (scan_in_core[0]));
  sg13g2_IOPadIn                 u_pad_scan_in_1        (.pad (scan_in_pad[1]), .p2c (scan_in_core[1]));
  sg13g2_IOPadIn                 u_pad_scan_in_2        (.pad (scan_in_pad[2]), .p2c (scan_in_core[2]));
  sg13g2_IOPadIn                 u_pad_scan_in_3        (.pad (scan_in_pad[3]), .p2c (scan_in_core[3]));
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_south        ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_south        ();
  sg13g2_IOPadIn                 u_pad_bist_start       (.pad (bist_start_pad), .p2c (bist_start_core));
  sg13g2_IOPadOut16mA            u_pad_scan_out_0       (.pad (scan_out[0]), .c2p (scan_out_core[0]));
  sg13g2_IOPadOut16mA            u_pad_scan_out_1       (.pad (scan_out[1]), .c2p (scan_out_core[1]));
  sg13g2_IOPadOut16mA            u_pad_scan_out_2       (.pad (scan_out[2]), .c2p (scan_out_core[2]));
  sg13g2_IOPadOut16mA            u_pad_scan_out_3       (.pad (scan_out[3]), .c2p (scan_out_core[3]));
  sg13g2_IOPadOut16mA            u_pad_bist_done        (.pad (bist_done), .c2p (bist_done_core));
  sg13g2_IOPadOut16mA            u_pad_bist_fail        (.pad (bist_fail), .c2p (bist_fail_core));

  // CORE
  drs_core #(
    .COLUMNS (COLUMNS)
  ) u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    (scan_in_core),
    .scan_out   (scan_out_core),
    .adc_sdata  (adc_sdata_core),
    .adc_bclk   (adc_bclk_core),
    .adc_fsync  (adc_fsync_core),
    .out_data   (out_data_core),
    .out_clk    (out_clk_core),
    .out_valid  (out_valid_core),
    .out_sync   (out_sync_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .lock       (lock_core),
    .irq        (irq_core),
    .bist_start (bist_start_core),
    .bist_done  (bist_done_core),
    .bist_fail  (bist_fail_core)
  );

endmodule

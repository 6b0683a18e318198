// Istres-DRS core logic and its ten SRAMs, between the pad ring and the units.
module drs_core
  import drs_pkg::*;
#(
  parameter int COLUMNS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [7:0]  adc_sdata,
  output logic        adc_bclk,
  output logic        adc_fsync,

  output logic [15:0] out_data,
  output logic        out_clk,
  output logic        out_valid,
  output logic        out_sync,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        lock,
  output logic        irq,

  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // CLOCKS AND RESETS
  logic core_rst_n;             // asynchronous assertion, synchronous release
  logic sync_rst_n;             // synchronous assertion and release, for SRAM request paths
  logic spi_clk;                // spi_sclk, or clk in test mode

  drs_clock_reset u_clock_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .spi_sclk   (spi_sclk),
    .core_rst_n (core_rst_n),
    .sync_rst_n (sync_rst_n),
    .spi_clk    (spi_clk)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // REGISTERS AND SPI
  drs_config_t config_bus;
  logic        spi_request;     // toggles once per complete SPI frame
  logic        spi_write;
  logic [6:0]  spi_address;
  logic [15:0] spi_write_data;
  logic        spi_armed;
  logic        register_acknowledge;   // toggles when read data is ready
  logic [15:0] register_read_data;

  drs_spi_slave u_spi_slave (
    .spi_clk              (spi_clk),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso),
    .test_mode            (test_mode),
    .core_rst_n           (core_rst_n),
    .spi_armed            (spi_armed),
    .spi_request          (spi_request),
    .spi_write            (spi_write),
    .spi_address          (spi_address),
    .spi_write_data       (spi_write_data),
    .register_acknowledge (register_acknowledge),
    .register_read_data   (register_read_data)
  );

  // Host access to the replica, coefficient and bin-state memories
  logic        host_write;
  logic [8:0]  host_address;
  logic [63:0] host_write_data;
  logic        replica_request;
  logic        replica_acknowledge;
  logic [31:0] replica_read_data;
  logic        coefficient_request;
  logic        coefficient_acknowledge;
  logic [63:0] coefficient_read_data;
  logic        bin_request;
  logic        bin_bank;
  logic        bin_acknowledge;
  logic [47:0] bin_read_data;

  // Datapath status
  logic [31:0] ratio;
  logic        locked;
  logic [4:0]  peak_bin;
  logic [7:0]  peak_offset;
  logic [15:0] residual;
  logic [7:0]  lag;
  logic [6:0]  phase;
  logic        slip;
  logic [8:0]  entering_offset;        // REPLICA_OFFSET
  logic [8:0]  entering_offset_next;
  logic [8:0]  leaving_offset;
  logic [8:0]  peak_replica_offset;
  logic        recentring;
  logic        recentre_start;
  logic        wrap_held;
  logic [15:0] block_count;

  // BIST status
  logic        bist_active;
  logic [9:0]  bist_fail_map;

  // Frame timing
  logic [10:0] frame_cycle;
  logic        frame_start;
  logic [8:0]  frame_index;
  logic        bit_strobe;
  logic [6:0]  bit_index;
  logic        clearing;
  logic [8:0]  clear_address;
  logic        active;

  drs_registers u_registers (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .sync_rst_n              (sync_rst_n),
    .scan_en                 (scan_en),
    .spi_armed               (spi_armed),
    .spi_cs_n                (spi_cs_n),
    .spi_request             (spi_request),
    .spi_write               (spi_write),
    .spi_address             (spi_address),
    .spi_write_data          (spi_write_data),
    .register_acknowledge    (register_acknowledge),
    .register_read_data      (register_read_data),
    .config_bus              (config_bus),
    .irq                     (irq),
    .host_write              (host_write),
    .host_address            (host_address),
    .host_write_data         (host_write_data),
    .replica_request         (replica_request),
    .replica_acknowledge     (replica_acknowledge),
    .replica_read_data       (replica_read_data),
    .coefficient_request     (coefficient_request),
    .coefficient_acknowledge (coefficient_acknowledge),
    .coefficient_read_data   (coefficient_read_data),
    .bin_request             (bin_request),
    .bin_bank                (bin_bank),
    .bin_acknowledge         (bin_acknowledge),
    .bin_read_data           (bin_read_data),
    .ratio                   (ratio),
    .locked                  (locked),
    .peak_bin                (peak_bin),
    .peak_offset             (peak_offset),
    .residual                (residual),
    .lag                     (lag),
    .phase                   (phase),
    .slip                    (slip),
    .clearing                (clearing),
    .active                  (active),
    .entering_offset         (entering_offset),
    .peak_replica_offset     (peak_replica_offset),
    .recentring              (recentring),
    .recentre_start          (recentre_start),
    .wrap_held               (wrap_held),
    .block_count             (block_count),
    .bist_active             (bist_active),
    .bist_done               (bist_done),
    .bist_fail               (bist_fail),
    .bist_fail_map           (bist_fail_map)
  );

  // MEMORY BIST
  drs_bist_request_t bist_request;
  logic [3:0]        history_bist_mismatch;
  logic              replica_bist_mismatch;
  logic [3:0]        bin_bist_mismatch;
  logic              coefficient_bist_mismatch;

  drs_memory_bist u_memory_bist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sync_rst_n    (sync_rst_n),
    .bist_start    (bist_start),
    .bist_request  (bist_request),
    .mismatch      ({coefficient_bist_mismatch, bin_bist_mismatch,
                     replica_bist_mismatch, history_bist_mismatch}),
    .bist_active   (bist_active),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_fail_map (bist_fail_map)
  );

  // FRAME TIMEBASE
  drs_timebase u_timebase (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run           (config_bus.run),
    .halt          (bist_active),
    .frame_cycle   (frame_cycle),
    .frame_start   (frame_start),
    .frame_index   (frame_index),
    .bit_strobe    (bit_strobe),
    .bit_index     (bit_index),
    .clearing      (clearing),
    .clear_address (clear_address),
    .active        (active),
    .adc_bclk      (adc_bclk),
    .adc_fsync     (adc_fsync)
  );

  // CAPTURE
  logic                          slot_valid;
  logic [1:0]                    slot;
  logic [LANES-1:0][15:0]        slot_samples;

  drs_capture u_capture (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .adc_sdata    (adc_sdata),
    .adc_bclk     (adc_bclk),
    .bit_strobe   (bit_strobe),
    .bit_index    (bit_index),
    .active       (active),
    .slot_valid   (slot_valid),
    .slot         (slot),
    .slot_samples (slot_samples)
  );

  // HISTORY
  logic                          pair_valid;
  logic                          pair_ready;
  logic [4:0]                    pair_channel;
  logic [15:0]                   pair_new;
  logic [15:0]                   pair_leaving;
  logic                          window_request;
  logic [4:0]                    window_channel;
  logic [7:0]                    window_lag;
  logic                          window_valid;
  logic [TAPS-1:0][15:0]         window_samples;

  drs_history u_history (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sync_rst_n     (sync_rst_n),
    .scan_en        (scan_en),
    .frame_cycle    (frame_cycle),
    .frame_index    (frame_index),
    .active         (active),
    .clearing       (clearing),
    .clear_address  (clear_address),
    .slot_valid     (slot_valid),
    .slot           (slot),
    .slot_samples   (slot_samples),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_channel   (pair_channel),
    .pair_new       (pair_new),
    .pair_leaving   (pair_leaving),
    .window_request (window_request),
    .window_channel (window_channel),
    .window_lag     (window_lag),
    .window_valid   (window_valid),
    .window_samples (window_samples),
    .bist_request   (bist_request),
    .bist_mismatch  (history_bist_mismatch)
  );

  // DECHIRP
  logic                          diff_valid;
  logic                          diff_ready;
  logic [4:0]                    diff_channel;
  logic signed [DIFF_WIDTH-1:0]  diff_i;
  logic signed [DIFF_WIDTH-1:0]  diff_q;

  drs_dechirp u_dechirp (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .sync_rst_n           (sync_rst_n),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .frame_index          (frame_index),
    .entering_offset_next (entering_offset_next),
    .leaving_offset       (leaving_offset),
    .pair_valid           (pair_valid),
    .pair_ready           (pair_ready),
    .pair_channel         (pair_channel),
    .pair_new             (pair_new),
    .pair_leaving         (pair_leaving),
    .diff_valid           (diff_valid),
    .diff_ready           (diff_ready),
    .diff_channel         (diff_channel),
    .diff_i               (diff_i),
    .diff_q               (diff_q),
    .host_request         (replica_request),
    .host_write           (host_write),
    .host_address         (host_address),
    .host_write_data      (host_write_data[31:0]),
    .host_acknowledge     (replica_acknowledge),
    .host_read_data       (replica_read_data),
    .bist_request         (bist_request),
    .bist_mismatch        (replica_bist_mismatch)
  );

  // SLIDING DFT
  logic                          bin_valid;
  logic [4:0]                    bin_channel;
  logic [4:0]                    bin_index;
  logic signed [BIN_WIDTH-1:0]   bin_i;
  logic signed [BIN_WIDTH-1:0]   bin_q;

  drs_sliding_dft u_sliding_dft (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sync_rst_n       (sync_rst_n),
    .scan_en          (scan_en),
    .clearing         (clearing),
    .clear_address    (clear_address),
    .diff_valid       (diff_valid),
    .diff_ready       (diff_ready),
    .diff_channel     (diff_channel),
    .diff_i           (diff_i),
    .diff_q           (diff_q),
    .bin_valid        (bin_valid),
    .bin_channel      (bin_channel),
    .bin_index        (bin_index),
    .bin_i            (bin_i),
    .bin_q            (bin_q),
    .host_request     (bin_request),
    .host_bank        (bin_bank),
    .host_address     (host_address),
    .host_acknowledge (bin_acknowledge),
    .host_read_data   (bin_read_data),
    .bist_request     (bist_request),
    .bist_mismatch    (bin_bist_mismatch)
  );

  // RATE LOOP
  drs_rate_loop u_rate_loop (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .config_bus           (config_bus),
    .clearing             (clearing),
    .active               (active),
    .frame_start          (frame_start),
    .frame_index          (frame_index),
    .halt                 (bist_request.active),
    .bin_valid            (bin_valid),
    .bin_channel          (bin_channel),
    .bin_index            (bin_index),
    .bin_i                (bin_i),
    .bin_q                (bin_q),
    .ratio                (ratio),
    .locked               (locked),
    .peak_bin             (peak_bin),
    .peak_offset          (peak_offset),
    .residual             (residual),
    .entering_offset      (entering_offset),
    .entering_offset_next (entering_offset_next),
    .leaving_offset       (leaving_offset),
    .peak_replica_offset  (peak_replica_offset),
    .recentring           (recentring),
    .recentre_start       (recentre_start),
    .wrap_held            (wrap_held),
    .block_count          (block_count)
  );

  // POLYPHASE BANK
  logic        word_valid;
  logic        word_first;
  logic [15:0] word_data;

  drs_polyphase_bank #(
    .COLUMNS (COLUMNS)
  ) u_polyphase_bank (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sync_rst_n       (sync_rst_n),
    .scan_en          (scan_en),
    .config_bus       (config_bus),
    .clearing         (clearing),
    .active           (active),
    .frame_start      (frame_start),
    .frame_cycle      (frame_cycle),
    .frame_index      (frame_index),
    .ratio            (ratio),
    .window_request   (window_request),
    .window_channel   (window_channel),
    .window_lag       (window_lag),
    .window_valid     (window_valid),
    .window_samples   (window_samples),
    .word_valid       (word_valid),
    .word_first       (word_first),
    .word_data        (word_data),
    .lag              (lag),
    .phase            (phase),
    .slip             (slip),
    .host_request     (coefficient_request),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_write_data  (host_write_data),
    .host_acknowledge (coefficient_acknowledge),
    .host_read_data   (coefficient_read_data),
    .bist_request     (bist_request),
    .bist_mismatch    (coefficient_bist_mismatch)
  );

  // OUTPUT
  drs_output #(
    .DEPTH (COLUMNS / 2)
  ) u_output (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .frame_cycle (frame_cycle),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .word_data   (word_data),
    .locked      (locked),
    .out_data    (out_data),
    .out_clk     (out_clk),
    .out_valid   (out_valid),
    .out_sync    (out_sync),
    .lock        (lock)
  );

endmodule

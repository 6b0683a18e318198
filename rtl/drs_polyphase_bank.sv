// Polyphase resampling bank: phase accumulator, lag, coefficients and MAC columns.
module drs_polyphase_bank
  import drs_pkg::*;
#(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sync_rst_n,
  input  logic                  scan_en,
  input  drs_config_t           config_bus,
  input  logic                  clearing,
  input  logic                  active,
  input  logic                  frame_start,
  input  logic [10:0]           frame_cycle,
  input  logic [8:0]            frame_index,
  input  logic [31:0]           ratio,
  output logic                  window_request,
  output logic [4:0]            window_channel,
  output logic [7:0]            window_lag,
  input  logic                  window_valid,
  input  logic [TAPS-1:0][15:0] window_samples,
  output logic                  word_valid,
  output logic                  word_first,
  output logic [15:0]           word_data,
  output logic [7:0]            lag,
  output logic [6:0]            phase,
  output logic                  slip,
  input  logic                  host_request,
  input  logic                  host_write,
  input  logic [8:0]            host_address,
  input  logic [63:0]           host_write_data,
  output logic                  host_acknowledge,
  output logic [63:0]           host_read_data,
  input  drs_bist_request_t     bist_request,
  output logic                  bist_mismatch
);

  localparam int STEPS      = TAPS / COLUMNS;     // cycles per channel
  localparam int STEP_WIDTH = $clog2(STEPS);

  // PHASE ACCUMULATOR AND LAG
  logic [29:0]       fraction;
  logic              stepping;         // the run has had a frame, so the next frame steps
  logic [32:0]       phase_sum;
  logic [2:0]        carry;            // 0 to 4
  logic signed [9:0] lag_next;

  assign phase_sum = {3'b000, fraction} + {1'b0, ratio};
  assign carry     = phase_sum[32:30];
  assign lag_next  = $signed({2'b00, lag}) + 10'sd1 - $signed({7'd0, carry});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
      lag      <= 8'h78;
      stepping <= 1'b0;
      slip     <= 1'b0;
    end else begin
      slip <= 1'b0;
      if (clearing) begin
        fraction <= '0;
        lag      <= config_bus.lag_centre;
        stepping <= 1'b0;
      end else if (frame_start) begin
        stepping <= active;
        if (active && stepping) begin
          fraction <= phase_sum[29:0];
          if (lag_next < 10'sd0 || lag_next > 10'(LAG_MAX)) begin
            lag  <= config_bus.lag_centre;
            slip <= 1'b1;
          end else begin
            lag <= lag_next[7:0];
          end
        end
      end
    end
  end

  assign phase      = fraction[29:23];
  assign window_lag = lag;

  // COEFFICIENT SRAM
  // The four words of the phase are read in frame cycles 3 to 6, after the
  // step at the frame start, and land in cycles 6 to 9. The read's request,
  // phase and word are registered first, because they meet a host command at
  // the SRAM request and must change at clock edges only, never with an
  // asynchronous reset.
  logic        coefficient_read;
  logic [6:0]  coefficient_phase;
  logic [1:0]  coefficient_group;    // word being read
  logic        coefficient_capture;
  logic [1:0]  capture_group;        // word being captured
  logic        host_accept;
  logic        host_busy;
  logic [2:0]  host_delay;
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      coefficient_read <= 1'b0;
    end else begin
      coefficient_read <= active && frame_cycle >= 11'd1 && frame_cycle <= 11'd4;
    end
  end

  always_ff @(posedge clk) begin
    coefficient_phase <= phase;
    coefficient_group <= frame_cycle[1:0] - 2'd1;
  end

  assign coefficient_capture = active && frame_cycle >= 11'd6 && frame_cycle <= 11'd9;
  assign capture_group       = frame_cycle[1:0] - 2'd2;
  assign host_accept         = host_request && !host_busy && !coefficient_read;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else if (coefficient_read) begin
      sram_enable <= 1'b1;
      sram_write  <= 1'b0;
    end else if (host_accept) begin
      sram_enable <= 1'b1;
      sram_write  <= host_write;
    end else begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (coefficient_read) begin
      sram_address <= {coefficient_phase, coefficient_group};
    end else if (host_accept) begin
      sram_address    <= host_address;
      sram_write_data <= host_write_data;
    end
  end

  drs_sram_1p512x64 u_coefficient_sram (
    .clk           (clk),
    .sync_rst_n    (sync_rst_n),
    .enable        (sram_enable),
    .write         (sram_write),
    .address       (sram_address),
    .write_data    (sram_write_data),
    .write_mask    ('1),
    .read_data     (sram_read_data),
    .bist_request  (bist_request),
    .bist_mismatch (bist_mismatch)
  );

  // HOST ACCESS
  // Reads and writes alike are acknowledged when a read would have landed.
  // The handshake feeds the accept edge, so it resets at clock edges only.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      host_delay       <= '0;
      host_acknowledge <= 1'b0;
      host_busy        <= 1'b0;
    end else begin
      host_delay       <= {host_delay[1:0], host_accept};
      host_acknowledge <= host_delay[2];
      if (host_accept) begin
        host_busy <= 1'b1;
      end else if (host_acknowledge) begin
        host_busy <= 1'b0;
      end
    end
  end

  assign host_read_data = sram_read_data;

  // COEFFICIENT REGISTERS
  // Held in the window's order, entry 4m + k for the k-th oldest sample of
  // history SRAM m. That sample is tap 4(3 - k) + 3 - d, where d is the
  // distance of SRAM m from the window's oldest sample, so register 4m + k
  // takes word 3 - k, and from it the tap at bits 16d + 15 to 16d.
  logic [1:0]  window_base;
  logic [15:0] coefficient [TAPS];

  assign window_base = frame_index[1:0] - lag[1:0] - 2'd3;

  for (genvar k = 0; k < 4; k++) begin : g_coefficient_group
    logic coefficient_clk;

    drs_clock_gate u_coefficient_gate (
      .clk         (clk),
      .enable      (coefficient_capture && capture_group == 2'(3 - k)),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clk)
    );

    logic [3:0][15:0] stored;          // entry m is register 4m + k

    always_ff @(posedge coefficient_clk) begin
      for (int m = 0; m < 4; m++) begin
        stored[m] <= sram_read_data[16 * {2'(m) - window_base} +: 16];
      end
    end

    for (genvar m = 0; m < 4; m++) begin : g_sram
      assign coefficient[4 * m + k] = stored[m];
    end
  end

  // WINDOW REQUESTS
  // Lane l of slot s is requested at frame cycle 238 + 256s + l * STEPS, so
  // that the window of lane 0 is loaded in the cycle its slot completes.
  logic                  burst_trigger;
  logic                  burst_running;
  logic [2:0]            burst_lane;
  logic [STEP_WIDTH-1:0] burst_step;

  assign burst_trigger = active && !frame_cycle[10] && frame_cycle[7:0] == 8'd237;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_request <= 1'b0;
      window_channel <= '0;
      burst_running  <= 1'b0;
      burst_lane     <= '0;
      burst_step     <= '0;
    end else begin
      window_request <= 1'b0;
      if (burst_trigger) begin
        window_request <= 1'b1;
        window_channel <= {3'd0, frame_cycle[9:8]};
        burst_running  <= 1'b1;
        burst_lane     <= '0;
        burst_step     <= '0;
      end else if (!active) begin
        burst_running <= 1'b0;
      end else if (burst_running) begin
        burst_step <= burst_step + 1'b1;
        if (burst_step == STEP_WIDTH'(STEPS - 1)) begin
          if (burst_lane == 3'd7) begin
            burst_running <= 1'b0;
          end else begin
            burst_lane          <= burst_lane + 3'd1;
            window_request      <= 1'b1;
            window_channel[4:2] <= burst_lane + 3'd1;
          end
        end
      end
    end
  end

  // WINDOW BUFFER
  logic        window_clk;
  logic [15:0] window_buffer [TAPS];

  drs_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int entry = 0; entry < TAPS; entry++) begin
      window_buffer[entry] <= window_samples[entry];
    end
  end

  // MAC COLUMNS
  // Column j takes entries j * STEPS to j * STEPS + STEPS - 1, one per cycle.
  logic                  mac_running;
  logic [STEP_WIDTH-1:0] mac_step;
  logic [COLUMNS-1:0]    column_done;
  logic signed [35:0]    column_sum [COLUMNS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_running <= 1'b0;
      mac_step    <= '0;
    end else if (window_valid) begin
      mac_running <= 1'b1;
      mac_step    <= '0;
    end else if (mac_running) begin
      mac_step <= mac_step + 1'b1;
      if (mac_step == STEP_WIDTH'(STEPS - 1)) begin
        mac_running <= 1'b0;
      end
    end
  end

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    drs_mac_column u_mac_column (
      .clk         (clk),
      .rst_n       (rst_n),
      .valid       (mac_running),
      .first       (mac_step == '0),
      .last        (mac_step == STEP_WIDTH'(STEPS - 1)),
      .sample      (window_buffer[j * STEPS + int'(mac_step)]),
      .coefficient (coefficient[j * STEPS + int'(mac_step)]),
      .done        (column_done[j]),
      .sum         (column_sum[j])
    );
  end

  // COLUMN SUM
  logic signed [35:0] total_next;
  logic signed [35:0] total;
  logic               total_valid;

  always_comb begin
    total_next = '0;
    for (int j = 0; j < COLUMNS; j++) begin
      total_next = total_next + column_sum[j];
    end
  end

  always_ff @(posedge clk) begin
    if (column_done[0]) begin
      total <= total_next;
    end
  end

  // ROUND AND SATURATE
  logic signed [35:0] rounded;
  logic [15:0]        saturated;
  logic [4:0]         word_count;

  assign rounded = (total + 36'sd16384) >>> 15;

  always_comb begin
    if (rounded > 36'sd32767) begin
      saturated = 16'h7FFF;
    end else if (rounded < -36'sd32768) begin
      saturated = 16'h8000;
    end else begin
      saturated = rounded[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      word_valid  <= 1'b0;
      word_first  <= 1'b0;
      word_count  <= '0;
      word_data   <= '0;
    end else begin
      total_valid <= column_done[0];
      word_valid  <= total_valid;
      word_first  <= total_valid && word_count == '0;
      if (total_valid) begin
        word_data <= saturated;
      end
      if (frame_start) begin
        word_count <= '0;
      end else if (total_valid) begin
        word_count <= word_count + 5'd1;
      end
    end
  end

endmodule

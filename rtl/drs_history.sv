// Sample history in four SRAMs, with the leaving-sample reads and the window reads.
module drs_history
  import drs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sync_rst_n,
  input  logic                   scan_en,
  input  logic [10:0]            frame_cycle,
  input  logic [8:0]             frame_index,
  input  logic                   active,
  input  logic                   clearing,
  input  logic [8:0]             clear_address,
  input  logic                   slot_valid,
  input  logic [1:0]             slot,
  input  logic [LANES-1:0][15:0] slot_samples,
  output logic                   pair_valid,
  input  logic                   pair_ready,
  output logic [4:0]             pair_channel,
  output logic [15:0]            pair_new,
  output logic [15:0]            pair_leaving,
  input  logic                   window_request,
  input  logic [4:0]             window_channel,
  input  logic [7:0]             window_lag,
  output logic                   window_valid,
  output logic [TAPS-1:0][15:0]  window_samples,
  input  drs_bist_request_t      bist_request,
  output logic [3:0]             bist_mismatch
);

  // Fixed access schedule of every history SRAM. Positions are frame_cycle
  // modulo 256 in the slot's own 256-cycle block (s), or in the next one
  // (s + 1), and name the cycle in which the wrapper sees the request. K is
  // 16/COLUMNS. Clearing runs only while the datapath is idle.
  //
  //   position          SRAM          access
  //   224 to 231 (s)    t mod 4       read x[t-256] of lane 0..7 (channel 4l+s)
  //   239 + lK (s)      all four      window read, older word of lane l
  //   240 + lK (s)      all four      window read, newer word of lane l
  //   48 to 55 (s + 1)  t mod 4       masked write of x[t] of lane 0..7
  //
  // The window reads end at 296 (position 40 of block s + 1) with two columns.

  logic [7:0] position;
  logic [2:0] block;

  assign position = frame_cycle[7:0];
  assign block    = frame_cycle[10:8];

  // PER-FRAME WINDOW GEOMETRY
  logic [7:0]      window_base;
  logic [3:0][3:0] window_word;      // word of the oldest window sample in each SRAM
  logic [3:0][1:0] window_offset;    // its lane
  logic            lag_zero;
  logic [1:0]      newest_sram;
  logic [1:0]      newest_lane;
  logic [3:0]      newest_word;
  logic [3:0]      newest_select;

  assign window_base = frame_index[7:0] - window_lag - 8'd15;

  logic [3:0][7:0] oldest;           // time modulo 256 of that sample

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      oldest[m] = window_base + {6'd0, 2'(m) - window_base[1:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_word   <= '0;
      window_offset <= '0;
      lag_zero      <= 1'b0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        window_word[m]   <= oldest[m][7:4];
        window_offset[m] <= oldest[m][3:2];
      end
      lag_zero <= (window_lag == 8'd0);
    end
  end

  assign newest_sram   = frame_index[1:0];
  assign newest_lane   = frame_index[3:2];
  assign newest_word   = frame_index[7:4];
  assign newest_select = 4'b0001 << newest_sram;

  // SCHEDULE
  logic       leaving_read;
  logic       leaving_capture;
  logic [2:0] leaving_lane;
  logic       sample_write;
  logic [2:0] write_lane;
  logic [1:0] write_slot;
  logic       window_read_a;
  logic       window_read_b;
  logic [4:0] window_delay;
  logic [4:0] window_channel_held;
  logic [4:0][2:0] window_lane_delay;

  // Each decision is one cycle ahead of the wrapper, which sees the request flops
  assign leaving_read    = active && !block[2] && position >= 8'd223 && position <= 8'd230;
  assign leaving_lane    = position[2:0] + 3'd1;
  assign leaving_capture = active && !block[2] && position >= 8'd227 && position <= 8'd234;
  assign sample_write    = active && block != 3'd0 && position >= 8'd47 && position <= 8'd54;
  assign write_lane      = position[2:0] + 3'd1;
  assign write_slot      = 2'(block - 3'd1);
  assign window_read_a   = window_request;
  assign window_read_b   = window_delay[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_delay        <= '0;
      window_channel_held <= '0;
      window_lane_delay   <= '0;
    end else begin
      // A window read that the BIST may have dropped never becomes valid
      if (bist_request.active) begin
        window_delay <= '0;
      end else begin
        window_delay <= {window_delay[3:0], window_request};
      end
      if (window_request) begin
        window_channel_held <= window_channel;
      end
      window_lane_delay <= {window_lane_delay[3:0], window_channel[4:2]};
    end
  end

  // SRAM REQUESTS
  logic [3:0]      sram_enable;
  logic            sram_write;
  logic [3:0][8:0] sram_address;
  logic [63:0]     sram_write_data;
  logic [63:0]     sram_write_mask;
  logic [3:0][63:0] sram_read_data;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      sram_enable <= '0;
      sram_write  <= 1'b0;
    end else if (clearing) begin
      sram_enable <= '1;
      sram_write  <= 1'b1;
    end else if (window_read_a || window_read_b) begin
      sram_enable <= '1;
      sram_write  <= 1'b0;
    end else if (leaving_read) begin
      sram_enable <= newest_select;
      sram_write  <= 1'b0;
    end else if (sample_write) begin
      sram_enable <= newest_select;
      sram_write  <= 1'b1;
    end else begin
      sram_enable <= '0;
      sram_write  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (clearing) begin
        sram_address[m] <= clear_address;
      end else if (window_read_a) begin
        sram_address[m] <= {window_channel, window_word[m]};
      end else if (window_read_b) begin
        sram_address[m] <= {window_channel_held, window_word[m] + 4'd1};
      end else if (leaving_read) begin
        sram_address[m] <= {leaving_lane, block[1:0], newest_word};
      end else if (sample_write) begin
        sram_address[m] <= {write_lane, write_slot, newest_word};
      end
    end

    if (clearing) begin
      sram_write_data <= '0;
      sram_write_mask <= '1;
    end else if (sample_write) begin
      sram_write_data <= {4{slot_samples[write_lane]}};
      sram_write_mask <= 64'hFFFF << {newest_lane, 4'd0};
    end
  end

  drs_sram_1p512x64 u_history_sram0 (
    .clk           (clk),
    .sync_rst_n    (sync_rst_n),
    .enable        (sram_enable[0]),
    .write         (sram_write),
    .address       (sram_address[0]),
    .write_data    (sram_write_data),
    .write_mask    (sram_write_mask),
    .read_data     (sram_read_data[0]),
    .bist_request  (bist_request),
    .bist_mismatch (bist_mismatch[0])
  );

  drs_sram_1p512x64 u_history_sram1 (
    .clk           (clk),
    .sync_rst_n    (sync_rst_n),
    .enable        (sram_enable[1]),
    .write         (sram_write),
    .address       (sram_address[1]),
    .write_data    (sram_write_data),
    .write_mask    (sram_write_mask),
    .read_data     (sram_read_data[1]),
    .bist_request  (bist_request),
    .bist_mismatch (bist_mismatch[1])
  );

  drs_sram_1p512x64 u_history_sram2 (
    .clk           (clk),
    .sync_rst_n    (sync_rst_n),
    .enable        (sram_enable[2]),
    .write         (sram_write),
    .address       (sram_address[2]),
    .write_data    (sram_write_data),
    .write_mask    (sram_write_mask),
    .read_data     (sram_read_data[2]),
    .bist_request  (bist_request),
    .bist_mismatch (bist_mismatch[2])
  );

  drs_sram_1p512x64 u_history_sram3 (
    .clk           (clk),
    .sync_rst_n    (sync_rst_n),
    .enable        (sram_enable[3]),
    .write         (sram_write),
    .address       (sram_address[3]),
    .write_data    (sram_write_data),
    .write_mask    (sram_write_mask),
    .read_data     (sram_read_data[3]),
    .bist_request  (bist_request),
    .bist_mismatch (bist_mismatch[3])
  );

  // WINDOW ASSEMBLY
  // The older word of each SRAM is held while the newer one is on read_data.
  logic             older_clk;
  logic [3:0][63:0] older_word;

  drs_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (window_delay[3]),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_word <= sram_read_data;
  end

  assign window_valid = window_delay[4];

  // Entry 4m + k is the k-th oldest window sample held in SRAM m
  for (genvar m = 0; m < 4; m++) begin : g_window
    for (genvar k = 0; k < 4; k++) begin : g_entry
      logic [2:0]  lane;
      logic [15:0] stored;

      assign lane   = {1'b0, window_offset[m]} + 3'(k);
      assign stored = lane[2] ? sram_read_data[m][16 * lane[1:0] +: 16]
                              : older_word[m][16 * lane[1:0] +: 16];

      // At lag 0 the newest tap is x[t], which is not yet in the SRAM
      if (k == 3) begin : g_newest
        assign window_samples[4 * m + k] = (lag_zero && newest_sram == 2'(m))
                                         ? slot_samples[window_lane_delay[4]] : stored;
      end else begin : g_stored
        assign window_samples[4 * m + k] = stored;
      end
    end
  end

  // LEAVING SAMPLES
  logic                   leaving_clk;
  logic                   pair_taken;
  logic [LANES-1:0][15:0] leaving;
  logic [2:0]             pair_lane;
  logic [1:0]             pair_slot;

  assign pair_taken = pair_valid && pair_ready;

  drs_clock_gate u_leaving_gate (
    .clk         (clk),
    .enable      (leaving_capture || pair_taken),
    .test_enable (scan_en),
    .gated_clk   (leaving_clk)
  );

  // Filled in lane order from the leaving reads, emptied in lane order by the pairs
  always_ff @(posedge leaving_clk) begin
    for (int lane = 0; lane < LANES - 1; lane++) begin
      leaving[lane] <= leaving[lane + 1];
    end
    leaving[LANES - 1] <= sram_read_data[newest_sram][16 * newest_lane +: 16];
  end

  // PAIRS FOR THE DECHIRP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_lane  <= '0;
      pair_slot  <= '0;
    end else if (slot_valid) begin
      pair_valid <= 1'b1;
      pair_lane  <= '0;
      pair_slot  <= slot;
    end else if (pair_taken) begin
      pair_lane <= pair_lane + 3'd1;
      if (pair_lane == 3'(LANES - 1)) begin
        pair_valid <= 1'b0;
      end
    end
  end

  assign pair_channel = {pair_lane, pair_slot};
  assign pair_new     = slot_samples[pair_lane];
  assign pair_leaving = leaving[0];

  // SCHEDULE CHECKS
  request_exclusive : assert property (
    @(posedge clk) disable iff (!rst_n)
      $onehot0({clearing, window_read_a || window_read_b, leaving_read, sample_write})
  );

  pairs_drained : assert property (
    @(posedge clk) disable iff (!rst_n)
      (leaving_capture || slot_valid) |-> !pair_valid
  );

endmodule

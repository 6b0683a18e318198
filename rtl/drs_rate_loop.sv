// Rate loop: bin power, peak fit, block drift, loop filter and lock.
module drs_rate_loop
  import drs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  drs_config_t                 config_bus,
  input  logic                        clearing,
  input  logic                        active,
  input  logic                        frame_start,
  input  logic [8:0]                  frame_index,
  input  logic                        halt,          // the BIST has taken the memories

  input  logic                        bin_valid,
  input  logic [4:0]                  bin_channel,
  input  logic [4:0]                  bin_index,
  input  logic signed [BIN_WIDTH-1:0] bin_i,
  input  logic signed [BIN_WIDTH-1:0] bin_q,

  output logic [31:0]                 ratio,
  output logic                        locked,
  output logic [4:0]                  peak_bin,
  output logic [7:0]                  peak_offset,
  output logic [15:0]                 residual,

  output logic [8:0]                  entering_offset,
  output logic [8:0]                  entering_offset_next,
  output logic [8:0]                  leaving_offset,
  output logic [8:0]                  peak_replica_offset,
  output logic                        recentring,
  output logic                        recentre_start,

  output logic                        wrap_held,
  output logic [15:0]                 block_count
);

  localparam int POWER_WIDTH  = 41;
  localparam int HANN_WIDTH   = 18;
  localparam int SQUARE_WIDTH = 2 * HANN_WIDTH;
  localparam int LOG_WIDTH    = 22;
  localparam int DRIFT_WIDTH  = 28;
  localparam int SCALED_WIDTH = DRIFT_WIDTH + 16;
  localparam int ERROR_WIDTH  = 34;

  // BIN INPUT
  logic                        in_valid;
  logic [4:0]                  in_index;
  logic signed [BIN_WIDTH-1:0] in_i;
  logic signed [BIN_WIDTH-1:0] in_q;
  logic signed [BIN_WIDTH-1:0] previous_i;
  logic signed [BIN_WIDTH-1:0] previous_q;
  logic signed [BIN_WIDTH-1:0] before_i;
  logic signed [BIN_WIDTH-1:0] before_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bin_valid && !clearing;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      in_index <= bin_index;
      in_i     <= bin_i;
      in_q     <= bin_q;
    end
    if (in_valid) begin
      previous_i <= in_i;
      previous_q <= in_q;
      before_i   <= previous_i;
      before_q   <= previous_q;
    end
  end

  // HANN WEIGHTING
  // 4 H_(k-1) = 2 S_(k-1) - S_(k-2) - S_k, kept as bits 25:8
  logic signed [BIN_WIDTH+1:0]  hann_sum_i;
  logic signed [BIN_WIDTH+1:0]  hann_sum_q;
  logic signed [HANN_WIDTH-1:0] hann_i;
  logic signed [HANN_WIDTH-1:0] hann_q;
  logic                         hann_valid;

  assign hann_sum_i = 26'(previous_i) * 2 - 26'(before_i) - 26'(in_i);
  assign hann_sum_q = 26'(previous_q) * 2 - 26'(before_q) - 26'(in_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hann_valid <= 1'b0;
    end else begin
      hann_valid <= in_valid && (in_index >= 5'd2);
    end
  end

  always_ff @(posedge clk) begin
    hann_i <= hann_sum_i[BIN_WIDTH+1:8];
    hann_q <= hann_sum_q[BIN_WIDTH+1:8];
  end

  // POWER
  logic signed [SQUARE_WIDTH-1:0] square_i;
  logic signed [SQUARE_WIDTH-1:0] square_q;
  logic [2:1]                     square_valid;
  logic [SQUARE_WIDTH-1:0]        power;
  logic                           power_valid;

  drs_multiplier #(.A_WIDTH(HANN_WIDTH), .B_WIDTH(HANN_WIDTH), .LOW_WIDTH(9)) u_square_i (
    .clk (clk), .a (hann_i), .b (hann_i), .product (square_i)
  );

  drs_multiplier #(.A_WIDTH(HANN_WIDTH), .B_WIDTH(HANN_WIDTH), .LOW_WIDTH(9)) u_square_q (
    .clk (clk), .a (hann_q), .b (hann_q), .product (square_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= '0;
      power_valid  <= 1'b0;
    end else begin
      square_valid <= {square_valid[1], hann_valid};
      power_valid  <= square_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    power <= SQUARE_WIDTH'(square_i) + SQUARE_WIDTH'(square_q);
  end

  // POWER SUMS
  // P_1 .. P_30 circulate through a shift register, one place per Hann bin, so
  // every channel adds into the head and the order is back after 30 steps.
  // A scan rotates it once more, reads the sums and leaves zeros behind.
  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_SCAN,
    STATE_LOG,
    STATE_PARABOLA,
    STATE_DIVIDE,
    STATE_FRAME,
    STATE_MULTIPLY,
    STATE_ERROR,
    STATE_LIMIT,
    STATE_UPDATE
  } state_t;

  state_t                        state;
  logic [29:0][POWER_WIDTH-1:0]  power_sums;
  logic                          sums_clk;
  logic                          sums_shift;
  logic                          scanning;
  logic [POWER_WIDTH-1:0]        head;

  assign scanning   = (state == STATE_SCAN);
  assign sums_shift = power_valid || scanning || clearing;
  assign head       = power_sums[0];

  drs_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (sums_shift),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    for (int entry = 0; entry < 29; entry++) begin
      power_sums[entry] <= power_sums[entry + 1];
    end
    power_sums[29] <= (scanning || clearing) ? '0 : head + POWER_WIDTH'(power);
  end

  // FRAME COMPLETION
  logic [4:0] hann_count;
  logic [4:0] channel_count;
  logic       frame_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hann_count     <= '0;
      channel_count  <= '0;
      frame_complete <= 1'b0;
    end else if (clearing) begin
      hann_count     <= '0;
      channel_count  <= '0;
      frame_complete <= 1'b0;
    end else begin
      frame_complete <= 1'b0;
      if (power_valid) begin
        if (hann_count == 5'd29) begin
          hann_count    <= '0;
          channel_count <= channel_count + 5'd1;
          if (channel_count == 5'd31) begin
            frame_complete <= 1'b1;
          end
        end else begin
          hann_count <= hann_count + 5'd1;
        end
      end
    end
  end

  // SEQUENCER
  logic [4:0]              step;            // scan position k - 1, log issue and multiply count
  logic [1:0]              log_count;
  logic [POWER_WIDTH-1:0]  best;
  logic [POWER_WIDTH-1:0]  left;
  logic [POWER_WIDTH-1:0]  right;
  logic [POWER_WIDTH-1:0]  previous_sum;
  logic                    take_right;
  logic [4:0]              peak;
  logic [4:0]              scan_bin;
  logic                    new_best;
  logic                    log_issue;
  logic [POWER_WIDTH-1:0]  log_value;
  logic                    log_valid;
  logic [LOG_WIDTH-1:0]    log_result;
  logic [LOG_WIDTH-1:0]    log_left;
  logic [LOG_WIDTH-1:0]    log_middle;
  logic [LOG_WIDTH-1:0]    log_right;
  logic signed [LOG_WIDTH:0]   numerator;
  logic signed [LOG_WIDTH+3:0] divisor;
  logic                    peak_strong;
  logic                    fit_strong;      // above threshold and off the search edge
  logic                    fit_good;
  logic                    fit_ok;          // fit_good of the frame in hand
  logic                    frame_usable;
  logic                    divide_start;
  logic                    divide_done;
  logic [15:0]             quotient;
  logic signed [16:0]      offset;
  logic signed [21:0]      position;
  logic [8:0]              frames_seen;
  logic [4:0]              block_frame;
  logic signed [DRIFT_WIDTH-1:0]  drift;
  logic                    block_valid;
  logic signed [SCALED_WIDTH-1:0] scaled;
  logic [15:0]             scale_bits;
  logic signed [31:0]      measured;
  logic signed [ERROR_WIDTH-1:0]  error;
  logic signed [ERROR_WIDTH-1:0]  error_shifted;
  logic                    error_inside;
  logic signed [ERROR_WIDTH:0]    ratio_sum;
  logic                    wrap_fail;       // the block sees the wrap or ends weak
  logic                    block_falling;   // SAMPLES_PER_BIN negative at the block's last frame
  logic                    block_held;      // no result, by either hold

  assign scan_bin    = step + 5'd1;
  assign peak_strong = (best >= POWER_WIDTH'({config_bus.power_threshold, 12'd0}));
  assign new_best    = (scan_bin >= 5'd2) && (scan_bin <= 5'd29) && ((scan_bin == 5'd2) || (head > best));

  assign log_issue = (state == STATE_LOG) && (step <= 5'd2);
  assign log_value = (step == 5'd0) ? left : (step == 5'd1) ? best : right;

  drs_log2 u_log2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (log_issue),
    .value     (log_value),
    .out_valid (log_valid),
    .result    (log_result)
  );

  assign numerator    = (LOG_WIDTH+1)'(log_right) - (LOG_WIDTH+1)'(log_left);
  assign divisor      = ((LOG_WIDTH+4)'(log_middle) * 2 - (LOG_WIDTH+4)'(log_left) - (LOG_WIDTH+4)'(log_right)) * 2;
  assign fit_good     = fit_strong && (divisor > 0);
  assign divide_start = (state == STATE_PARABOLA) && fit_good;

  drs_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .numerator (numerator[LOG_WIDTH] ? 22'(-numerator) : 22'(numerator)),
    .divisor   (25'(divisor)),
    .done      (divide_done),
    .quotient  (quotient)
  );

  always_comb begin
    if (!fit_ok) begin
      offset = '0;
    end else if (numerator[LOG_WIDTH]) begin
      offset = -17'(signed'({1'b0, quotient}));
    end else begin
      offset = 17'(signed'({1'b0, quotient}));
    end
  end

  assign position = 22'(signed'({1'b0, peak, 16'd0})) + 22'(offset);

  assign error_shifted = error >>> config_bus.loop_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      step         <= '0;
      log_count    <= '0;
      take_right   <= 1'b0;
      fit_strong   <= 1'b0;
      fit_ok       <= 1'b0;
      frame_usable <= 1'b0;
      frames_seen  <= '0;
      block_frame  <= '0;
      drift        <= '0;
      block_valid  <= 1'b1;
    end else if (clearing) begin
      state        <= STATE_IDLE;
      step         <= '0;
      log_count    <= '0;
      take_right   <= 1'b0;
      fit_strong   <= 1'b0;
      fit_ok       <= 1'b0;
      frame_usable <= 1'b0;
      frames_seen  <= '0;
      block_frame  <= '0;
      drift        <= '0;
      block_valid  <= 1'b1;
    end else begin
      case (state)
        STATE_IDLE: begin
          step <= '0;
          if (frame_complete) begin
            state <= STATE_SCAN;
          end
        end

        STATE_SCAN: begin
          step <= step + 5'd1;
          if (new_best) begin
            take_right <= 1'b1;
          end else if (take_right) begin
            take_right <= 1'b0;
          end
          if (step == 5'd29) begin
            step      <= '0;
            log_count <= '0;
            state     <= STATE_LOG;
          end
        end

        STATE_LOG: begin
          if (step <= 5'd2) begin
            step <= step + 5'd1;
          end
          if (log_valid) begin
            log_count <= log_count + 2'd1;
            if (log_count == 2'd2) begin
              fit_strong <= peak_strong && (peak != 5'd2) && (peak != 5'd29);
              state      <= STATE_PARABOLA;
            end
          end
        end

        STATE_PARABOLA: begin
          fit_ok       <= fit_good;
          frame_usable <= fit_good && frames_seen[8];
          state        <= fit_good ? STATE_DIVIDE : STATE_FRAME;
        end

        STATE_DIVIDE: begin
          if (divide_done) begin
            state <= STATE_FRAME;
          end
        end

        STATE_FRAME: begin
          if (block_frame < 5'd16) begin
            drift <= drift - DRIFT_WIDTH'(position);
          end else begin
            drift <= drift + DRIFT_WIDTH'(position);
          end
          block_valid <= block_valid && frame_usable;
          block_frame <= block_frame + 5'd1;
          if (!frames_seen[8]) begin
            frames_seen <= frames_seen + 9'd1;
          end
          step  <= '0;
          state <= (block_frame == 5'd31) ? STATE_MULTIPLY : STATE_IDLE;
        end

        // A held block is marked invalid, so that it leaves PEAK's next value
        // alone, and sets no pending result. A block that fails the wrap test
        // after the longest run of wrap holds is judged, as an invalid block.
        STATE_MULTIPLY: begin
          step <= step + 5'd1;
          if (recentring || wrap_fail) begin
            block_valid <= 1'b0;
          end
          if (step == 5'd15) begin
            state <= STATE_ERROR;
          end
        end

        STATE_ERROR: begin
          state <= STATE_LIMIT;
        end

        STATE_LIMIT: begin
          state <= STATE_UPDATE;
        end

        STATE_UPDATE: begin
          drift       <= '0;
          block_valid <= 1'b1;
          state       <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // SCAN RESULTS AND LOGS
  always_ff @(posedge clk) begin
    if (scanning) begin
      previous_sum <= head;
      if (new_best) begin
        best <= head;
        left <= previous_sum;
        peak <= scan_bin;
      end else if (take_right) begin
        right <= head;
      end
    end
    if (state == STATE_LOG && log_valid) begin
      case (log_count)
        2'd0:    log_left   <= log_result;
        2'd1:    log_middle <= log_result;
        default: log_right  <= log_result;
      endcase
    end
  end

  // DRIFT TIMES SCALE
  // Sixteen shift-and-add steps, most significant scale bit first. A block of
  // a falling sweep subtracts, so that its drift enters the loop negated.
  logic signed [SCALED_WIDTH-1:0] scale_term;

  assign scale_term = scale_bits[15] ? SCALED_WIDTH'(drift) : '0;

  always_ff @(posedge clk) begin
    if (state == STATE_FRAME) begin
      scaled     <= '0;
      scale_bits <= config_bus.drift_scale;
    end else if (state == STATE_MULTIPLY) begin
      scaled     <= block_falling ? (scaled <<< 1) - scale_term : (scaled <<< 1) + scale_term;
      scale_bits <= {scale_bits[14:0], 1'b0};
    end
  end

  // MEASURED TIME SCALE AND ERROR
  logic signed [SCALED_WIDTH-5:0] scaled_shifted;

  assign scaled_shifted = scaled[SCALED_WIDTH-1:4];

  always_comb begin
    if (scaled_shifted > 40'sh00_7FFF_FFFF) begin
      measured = 32'sh7FFF_FFFF;
    end else if (scaled_shifted < -40'sh00_8000_0000) begin
      measured = -32'sh8000_0000;
    end else begin
      measured = scaled_shifted[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_ERROR) begin
      if (block_valid) begin
        error <= ERROR_WIDTH'(measured) - (ERROR_WIDTH'(signed'({1'b0, ratio})) - ERROR_WIDTH'(signed'({1'b0, RATIO_ONE})));
      end else begin
        error <= '0;
      end
    end
    if (state == STATE_LIMIT) begin
      error_inside <= block_valid
                    && ((error < 0 ? -error : error) <= ERROR_WIDTH'(signed'({1'b0, config_bus.lock_tolerance, 8'd0})));
      ratio_sum    <= (ERROR_WIDTH+1)'(signed'({1'b0, ratio})) + (ERROR_WIDTH+1)'(error_shifted);
    end
  end

  // BLOCK RESULT
  // Computed early in the frame after the block and applied at the next frame
  // start, so the ratio only changes between frames. A new run also drops the
  // last valid peak of the run before, which an invalid first block would
  // otherwise publish again.
  logic        pending;
  logic [31:0] ratio_next;
  logic        locked_next;
  logic [7:0]  inside_count;
  logic [7:0]  inside_next;
  logic [4:0]  peak_bin_next;
  logic [7:0]  peak_offset_next;
  logic [15:0] residual_next;
  logic [31:0] ratio_limited;
  logic signed [ERROR_WIDTH-9:0] error_scaled;
  logic signed [8:0]             offset_scaled;

  always_comb begin
    if (ratio_sum < (ERROR_WIDTH+1)'(signed'({1'b0, RATIO_MIN}))) begin
      ratio_limited = RATIO_MIN;
    end else if (ratio_sum > (ERROR_WIDTH+1)'(signed'({1'b0, RATIO_MAX}))) begin
      ratio_limited = RATIO_MAX;
    end else begin
      ratio_limited = ratio_sum[31:0];
    end
  end

  assign error_scaled  = error[ERROR_WIDTH-1:8];
  assign offset_scaled = offset[16:8];
  assign inside_next   = !error_inside ? 8'd0 : (inside_count == 8'd255) ? inside_count : inside_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending          <= 1'b0;
      ratio_next       <= RATIO_ONE;
      locked_next      <= 1'b0;
      inside_count     <= '0;
      peak_bin_next    <= '0;
      peak_offset_next <= '0;
      residual_next    <= '0;
    end else if (clearing) begin
      pending          <= 1'b0;
      inside_count     <= '0;
      peak_bin_next    <= '0;
      peak_offset_next <= '0;
    end else if (state == STATE_UPDATE) begin
      pending      <= !block_held;
      if (!block_held) begin
        inside_count <= inside_next;
      end
      locked_next  <= error_inside && (inside_next >= config_bus.lock_count);
      ratio_next   <= config_bus.loop_enable ? ratio_limited : ratio;
      if (error_scaled > 26'sd32767) begin
        residual_next <= 16'h7FFF;
      end else if (error_scaled < -26'sd32768) begin
        residual_next <= 16'h8000;
      end else begin
        residual_next <= error_scaled[15:0];
      end
      if (block_valid) begin
        peak_bin_next    <= peak;
        peak_offset_next <= (offset_scaled > 9'sd127) ? 8'h7F : offset_scaled[7:0];
      end
    end else if (frame_start) begin
      pending <= 1'b0;
    end
  end

  // RE-CENTRING DECISION
  // Taken in the fit of a block's last frame, where frames_seen[8] is still
  // the rule that makes that frame usable, and applied with the block's result
  // at the next frame start.
  logic       near_lower;
  logic       near_upper;
  logic       recentre_decision;
  logic       recentre_request;
  logic [8:0] recentre_target;

  assign near_lower = (peak <= 5'd2 + 5'(config_bus.recentre_margin));
  assign near_upper = (peak >= 5'd29 - 5'(config_bus.recentre_margin));

  assign recentre_decision = (state == STATE_PARABOLA) && (block_frame == 5'd31)
                           && (config_bus.recentre_step != 9'd0) && !recentring && frames_seen[8]
                           && peak_strong && (near_lower || near_upper);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recentre_request <= 1'b0;
      recentre_target  <= '0;
    end else if (clearing) begin
      recentre_request <= 1'b0;
    end else if (recentre_decision) begin
      recentre_request <= 1'b1;
      if (near_lower) begin
        recentre_target <= entering_offset + config_bus.recentre_step;
      end else begin
        recentre_target <= entering_offset - config_bus.recentre_step;
      end
    end else if (frame_start) begin
      recentre_request <= 1'b0;
    end
  end

  assign recentre_start = frame_start && recentre_request && !halt;

  // REPLICA OFFSETS AND HOLD
  // The leaving offset follows 256 running frames later, when every sample in
  // the window has entered with the new offset.
  logic [7:0] hold_count;

  always_comb begin
    if (halt) begin
      entering_offset_next = entering_offset;
    end else if (clearing) begin
      entering_offset_next = '0;
    end else if (recentre_start) begin
      entering_offset_next = recentre_target;
    end else begin
      entering_offset_next = entering_offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entering_offset <= '0;
    end else begin
      entering_offset <= entering_offset_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaving_offset <= '0;
      recentring     <= 1'b0;
      hold_count     <= '0;
    end else if (halt) begin
      // held through the BIST
    end else if (clearing) begin
      leaving_offset <= '0;
      recentring     <= 1'b0;
      hold_count     <= '0;
    end else if (recentre_start) begin
      recentring <= 1'b1;
      hold_count <= '0;
    end else if (frame_start && active && recentring) begin
      hold_count <= hold_count + 8'd1;
      if (hold_count == 8'd255) begin
        leaving_offset <= entering_offset;
        recentring     <= 1'b0;
      end
    end
  end

  // OFFSET OF THE PEAK
  // The offset that the block's last frame used, taken with PEAK.
  logic pending_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_peak        <= 1'b0;
      peak_replica_offset <= '0;
    end else if (halt) begin
      // held through the BIST
    end else if (clearing) begin
      pending_peak        <= 1'b0;
      peak_replica_offset <= '0;
    end else begin
      if (state == STATE_UPDATE) begin
        pending_peak <= block_valid;
      end
      if (frame_start && pending && pending_peak) begin
        peak_replica_offset <= entering_offset;
      end
    end
  end

  // WRAP TEST
  // The settings and the entering replica index are taken at the start of a
  // block's last frame, and the limit on the beat delay is formed there. The
  // offset register is already the frame's own, because a re-centre only starts
  // in the second frame of a block.
  localparam logic [10:0] WRAP_SPAN = 11'd286;   // a block's first window starts 286 frames before its end

  logic               wrap_snapshot;
  logic [8:0]         wrap_index;
  logic [8:0]         wrap_reverse;               // 511 - wrap_index
  logic               wrap_falling;
  logic signed [10:0] wrap_base;
  logic signed [10:0] wrap_limit_next;
  logic               wrap_enable;
  logic               wrap_closed;                // no delay passes
  logic [7:0]         wrap_limit;
  logic [8:0]         wrap_magnitude;
  logic [12:0]        wrap_delay;
  logic               wrap_free;

  assign wrap_snapshot   = frame_start && (frame_index[4:0] == 5'd31);
  assign wrap_index      = frame_index + entering_offset;
  assign wrap_reverse    = ~wrap_index;
  assign wrap_falling    = config_bus.samples_per_bin[8];
  assign wrap_base       = wrap_falling ? signed'({2'b00, wrap_reverse}) : signed'({2'b00, wrap_index}) - signed'(WRAP_SPAN);
  assign wrap_limit_next = wrap_base - signed'(11'(config_bus.wrap_guard));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_enable    <= 1'b0;
      wrap_closed    <= 1'b0;
      wrap_limit     <= '0;
      wrap_magnitude <= '0;
      block_falling  <= 1'b0;
    end else if (wrap_snapshot) begin
      wrap_enable    <= config_bus.wrap_hold;
      wrap_closed    <= wrap_limit_next[10] || (wrap_falling && ({2'b00, wrap_index} < WRAP_SPAN));
      wrap_limit     <= wrap_limit_next[7:0];
      wrap_magnitude <= wrap_falling ? -config_bus.samples_per_bin : config_bus.samples_per_bin;
      block_falling  <= wrap_falling;
    end
  end

  // Beat delay of the last peak in whole samples, rounded half up
  assign wrap_delay = 13'(wrap_magnitude) * 13'(peak) + 13'd4;
  assign wrap_free  = !wrap_closed && (wrap_delay[12:3] <= 10'(wrap_limit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_fail <= 1'b0;
    end else if ((state == STATE_PARABOLA) && (block_frame == 5'd31)) begin
      wrap_fail <= wrap_enable && frames_seen[8] && (!wrap_free || !peak_strong);
    end
  end

  // WRAP HOLD
  // A re-centring hold takes precedence and ends a run of wrap-held blocks.
  localparam logic [4:0] WRAP_RUN_LIMIT = 5'd16;

  logic [4:0] wrap_run;

  assign block_held = recentring || (wrap_fail && (wrap_run != WRAP_RUN_LIMIT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_run    <= '0;
      wrap_held   <= 1'b0;
      block_count <= '0;
    end else if (halt) begin
      // held through the BIST
    end else if (clearing) begin
      wrap_run    <= '0;
      wrap_held   <= 1'b0;
      block_count <= '0;
    end else begin
      if (state == STATE_UPDATE) begin
        wrap_run <= (block_held && !recentring) ? wrap_run + 5'd1 : 5'd0;
      end
      if (frame_start) begin
        wrap_held <= (wrap_run != 5'd0);
      end
      if (frame_start && pending) begin
        block_count <= block_count + 16'd1;
      end
    end
  end

  // OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio       <= RATIO_ONE;
      locked      <= 1'b0;
      peak_bin    <= '0;
      peak_offset <= '0;
      residual    <= '0;
    end else if (halt) begin
      // The BIST overwrites the bins, so every register the host reads holds
      // from its start until reset.
    end else if (clearing) begin
      ratio       <= config_bus.ratio_init;
      locked      <= 1'b0;
      peak_bin    <= '0;
      peak_offset <= '0;
      residual    <= '0;
    end else if (frame_start && pending) begin
      ratio       <= ratio_next;
      locked      <= locked_next;
      peak_bin    <= peak_bin_next;
      peak_offset <= peak_offset_next;
      residual    <= residual_next;
    end
  end

endmodule

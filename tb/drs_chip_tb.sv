// Self-checking top-level testbench of the Istres-DRS chip.
`timescale 1ns/1ps
module drs_chip_tb;
  import drs_tb_pkg::*;

  // PINS
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;       // falls at once, so that the asynchronous resets see an edge
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [3:0]            scan_in = 4'h0;
  wire  [3:0]            scan_out;
  wire  [7:0]            adc_sdata;
  wire                   adc_bclk;
  wire                   adc_fsync;
  wire  [15:0]           out_data;
  wire                   out_clk;
  wire                   out_valid;
  wire                   out_sync;
  wire                   spi_sclk;
  wire                   spi_cs_n;
  wire                   spi_mosi;
  wire                   spi_miso;
  wire                   lock;
  wire                   irq;
  logic                  bist_start = 1'b0;
  wire                   bist_done;
  wire                   bist_fail;

  // DESIGN AND MODELS
  // DRS_COLUMNS is defined only for a study of the column count; the bench
  // of record keeps the design's own
  drs_chip
`ifdef DRS_COLUMNS
    #(.COLUMNS (`DRS_COLUMNS))
`endif
  dut (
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

  logic [31:0][15:0] next_samples = '0;
  bit                judge = 0;          // outputs are judged only once reset has acted
  bit                halted = 0;         // a BIST has started and halted the datapath

  drs_adc_model u_adc (
    .adc_bclk     (adc_bclk),
    .adc_fsync    (adc_fsync),
    .next_samples (next_samples),
    .adc_sdata    (adc_sdata)
  );

  drs_spi_host u_spi (
    .judge    (judge),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  drs_output_monitor u_monitor (
    .judge     (judge),
    .halted    (halted),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_sync  (out_sync),
    .lock      (lock)
  );

  drs_clock_checker u_clocks (
    .judge     (judge),
    .halted    (halted),
    .adc_bclk  (adc_bclk),
    .adc_fsync (adc_fsync),
    .out_clk   (out_clk)
  );

  // CORE CLOCK
  real period_ns = 8.6806;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      clock_period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Coarse tick of the waits in drs_tb_pkg
  always #(100.0 * period_ns)
    ticks++;

  // RUN STATE
  longint  watchdog_cycles = 4_000_000;
  int      channel_count = CHANNELS;   // a variable bound keeps the channel loops rolled
  output_reference reference = new();
  bit      run_on = 0;                 // RUN set and not yet cleared
  int      run_first_frame = -1;       // ADC frame number of t = 0, when known beforehand
  realtime run_write_time = 0;
  realtime stop_write_time = -1;
  int      stop_frame = -1;            // ADC frame in progress when RUN was cleared
  int      run_frames = 0;             // frames of this run checked so far
  int      last_frame_number = -1;
  realtime last_frame_done = 0;
  realtime run_start_time = 0;         // frame cycle 0 of the run's first frame
  realtime halt_time = 0;
  int      max_latency = 0;
  int      max_gap = 0;
  bit [15:0] lag_log [int];            // LAG register value of every frame of the run

  // Lock pin during the frames of a run
  localparam int LOCK_LOW       = 0;
  localparam int LOCK_FROM_FILE = 1;
  int      lock_check = LOCK_LOW;
  bit      irq_from_file = 0;          // irq follows the model's SLIP and RECENTRED in every frame

  // Ratio of each frame of the run, where the rate loop moves it
  bit        ratio_follows_blocks = 0; // loop on without a valid block: RATIO_INIT is clamped at the first block
  bit [31:0] ratio_min = 32'h3F00_0000;
  bit [31:0] ratio_max = 32'h4100_0000;

  function automatic bit [31:0] clamp_ratio(bit [31:0] value);
    if (value < ratio_min)
      return ratio_min;
    if (value > ratio_max)
      return ratio_max;
    return value;
  endfunction

  // STIMULUS
  localparam int STIMULUS_ZERO   = 0;
  localparam int STIMULUS_RANDOM = 1;
  localparam int STIMULUS_VECTOR = 2;

  int stimulus = STIMULUS_RANDOM;

  // Channels get amplitudes from full scale down to a few bits, so that the
  // words cover saturation as well as rounding near zero
  function automatic logic [15:0] random_sample(int channel);
    int bits;
    int value;
    bits = 16 - (channel % 8) * 2;
    if (channel % 8 == 7)
      bits = 2;
    value = int'($urandom_range((1 << bits) - 1)) - (1 << (bits - 1));
    if ($urandom_range(63) == 0)
      value = ($urandom_range(1) == 0) ? -32768 : 32767;
    return value[15:0];
  endfunction

  function automatic logic [15:0] stimulus_sample(int channel, int frame_number);
    int t;
    case (stimulus)
      STIMULUS_RANDOM:
        return random_sample(channel);
      STIMULUS_VECTOR: begin
        t = frame_number - run_first_frame;
        if (run_first_frame < 0 || t < 0 || t >= file_frames)
          return 16'h0000;
        return file_input[t * CHANNELS + channel];
      end
      default:
        return 16'h0000;
    endcase
  endfunction

  always @(u_adc.frames_sent) begin
    for (int c = 0; c < channel_count; c++)
      next_samples[c] = stimulus_sample(c, u_adc.frames_sent);
  end

  function automatic void set_frame_ratio(int t);
    if (stimulus == STIMULUS_VECTOR && t < file_frames)
      reference.ratio = vectors::ratio(t);
    else if (ratio_follows_blocks && t >= 33)
      reference.ratio = clamp_ratio(reference.ratio);
  endfunction

  // FRAME CHECKER
  task automatic check_frame(output_frame_t frame);
    int          number;
    int          r;
    int          latency;
    shortint     samples [CHANNELS];
    shortint     expected [CHANNELS];
    bit          loaded;
    realtime     start;

    number = u_adc.frame_before(frame.times[0]);
    r = u_adc.find_record(number);
    if (r < 0) begin
      tb_error("output frame with no ADC frame before it");
      return;
    end
    start = u_adc.record_start[r];

    // Latency of each slot
    latency = cycles_between(u_adc.record_slot_end[r][0], frame.times[0]);
    if (latency > max_latency)
      max_latency = latency;
    for (int s = 0; s < 4 && 8 * s < frame.count; s++) begin
      realtime slot_end;
      int      slot_latency;
      slot_end = u_adc.record_slot_end[r][s];
      slot_latency = cycles_between(slot_end, frame.times[8 * s]);
      if (slot_end <= 0 || slot_latency < 1 || slot_latency > LATENCY_LIMIT)
        tb_error($sformatf("frame %0d slot %0d: first word %0d cycles after the slot's last bit (limit %0d)",
                           number, s, slot_latency, LATENCY_LIMIT));
    end

    // Frames that may come at all
    if (!run_on && !(stop_write_time >= 0 && start <= stop_write_time + 16 * clock_period_ns)) begin
      tb_error($sformatf("output frame %0d while RUN is 0", number));
      return;
    end

    // Frame order
    if (run_frames == 0) begin
      if (run_first_frame >= 0 && number != run_first_frame)
        tb_error($sformatf("the run starts with ADC frame %0d, expected %0d", number, run_first_frame));
      if (start < run_write_time || cycles_between(run_write_time, start) > 512 + FRAME_CYCLES + 40)
        tb_error($sformatf("the run starts %0d cycles after RUN was set", cycles_between(run_write_time, start)));
      run_first_frame = number;
      run_start_time = start;
    end else begin
      int gap;
      if (number != last_frame_number + 1)
        tb_error($sformatf("ADC frames %0d to %0d have no output", last_frame_number + 1, number - 1));
      if (frame.count == 32) begin
        gap = cycles_between(last_frame_done, frame.times[31]);
        if (gap > max_gap)
          max_gap = gap;
        if (gap > FRAME_CYCLES)
          tb_error($sformatf("%0d cycles between complete frames", gap));
      end
    end

    // Words
    set_frame_ratio(run_frames);
    for (int c = 0; c < channel_count; c++)
      samples[c] = shortint'(u_adc.record_samples[r][c]);
    reference.frame_words(samples, expected, loaded);
    lag_log[run_frames] = {1'b0, reference.phase[29:23], reference.lag[7:0]};
    if (!loaded && stimulus != STIMULUS_ZERO)
      tb_error($sformatf("frame %0d uses phase %0d, which the bench did not load", run_frames,
                         reference.phase_index()));
    for (int k = 0; k < frame.count; k++) begin
      if (frame.words[k] !== expected[k])
        tb_error($sformatf("run frame %0d (L %0d, p %0d) channel %0d: word 0x%04x, expected 0x%04x",
                           run_frames, reference.lag, reference.phase_index(), word_channel(k),
                           frame.words[k], expected[k]));
      if (stimulus == STIMULUS_VECTOR && run_frames < file_frames
          && file_output[run_frames * CHANNELS + k] !== expected[k])
        tb_error($sformatf("run frame %0d channel %0d: the model's word 0x%04x differs from the bench's 0x%04x",
                           run_frames, word_channel(k), file_output[run_frames * CHANNELS + k], expected[k]));
    end

    // Lock pin, which changes only just after a frame start
    if (lock_check == LOCK_LOW && lock !== 1'b0)
      tb_error($sformatf("run frame %0d: lock high", run_frames));
    if (lock_check == LOCK_FROM_FILE && run_frames < file_frames && lock !== file_status[run_frames][0])
      tb_error($sformatf("run frame %0d: lock %b, expected %b", run_frames, lock, file_status[run_frames][0]));
    if (irq_from_file && run_frames < file_frames) begin
      bit expected_irq;
      expected_irq = (file_status[run_frames][1] && irq_enable_value[1])
                     || (file_status[run_frames][3] && irq_enable_value[8]);
      if (irq !== expected_irq)
        tb_error($sformatf("run frame %0d: irq %b, expected %b (SLIP %b, RECENTRED %b, IRQ_ENABLE 0x%04x)",
                           run_frames, irq, expected_irq, file_status[run_frames][1], file_status[run_frames][3],
                           irq_enable_value));
    end

    reference.step();
    run_frames++;
    frames_checked++;
    last_frame_number = number;
    last_frame_done = frame.times[frame.count - 1];
  endtask

  // The checker waits for frame_ready, since a wait on the queue's size woke
  // in every time step
  initial begin
    output_frame_t frame;
    forever begin
      while (u_monitor.frames.size() == 0)
        @(u_monitor.frame_ready);
      frame = u_monitor.frames.pop_front();
      check_frame(frame);
    end
  end

  // irq stays low while every IRQ_ENABLE bit is 0, bist_done stays low
  // outside a BIST, and bist_fail never rises on fault-free macros
  bit stuck_bit = 0;                   // a macro has a stuck data-out bit
  always @(posedge irq or posedge bist_done or posedge bist_fail or posedge judge) begin
    if (judge && irq === 1'b1 && irq_enable_value == 16'h0000)
      tb_error("irq high with IRQ_ENABLE 0");
    if (judge && !halted && bist_done === 1'b1)
      tb_error("bist_done high without a BIST");
    if (judge && !stuck_bit && bist_fail === 1'b1)
      tb_error("bist_fail high");
  end

  // BIST EDGES
  realtime bist_done_rise = -1;
  realtime bist_fail_rise = -1;

  always @(posedge bist_done)
    bist_done_rise = $realtime;

  always @(posedge bist_fail)
    bist_fail_rise = $realtime;

  // LOCK PIN AFTER A BIST START
  // The pin holds from the BIST start until reset. Only a result applied at a
  // frame start within four cycles after the first edge that samples
  // bist_start may still reach it, at most 12 cycles after that frame start.
  always @(lock) begin
    int      number;
    realtime frame_start;
    if (judge && halted && $realtime > halt_time) begin
      number = u_adc.frame_started($realtime);
      frame_start = (u_adc.find_record(number) >= 0) ? u_adc.record_start[u_adc.find_record(number)] : -1;
      if (!(frame_start >= halt_time && frame_start <= halt_time + 5 * period_ns
            && $realtime <= frame_start + 12 * period_ns))
        tb_error($sformatf("lock changed to %b %0d cycles after the BIST start", lock,
                           cycles_between(halt_time, $realtime)));
    end
  end

  // RUNS AND THEIR STEPS
  // Static tasks of a class are compiled once and called, where a module's
  // task is copied into every caller
  class runs;

    // RESET
    static realtime reset_release_time = 0;

    static task apply_reset(int cycles = 8);
      judge = 0;
      #($urandom_range(999) * period_ns / 1000.0);
      rst_n = 1'b0;
      clear_run_state();
      #(cycles * period_ns + 0.1);
      rst_n = 1'b1;
      reset_release_time = $realtime;
      irq_enable_value = 0;
      host::forget_memory_data();
      repeat (3)
        @(posedge clk);
      #(1);
      judge = 1;
    endtask

    static function void clear_run_state();
      run_on = 0;
      run_first_frame = -1;
      stop_write_time = -1;
      run_frames = 0;
      halted = 0;
      lag_log.delete();
    endfunction

    // STATIC OUTPUTS
    static task check_pins(bit expect_irq, bit expect_done, bit expect_fail, string where);
      bench_log::pin("irq", irq, expect_irq, where);
      bench_log::pin("bist_done", bist_done, expect_done, where);
      bench_log::pin("bist_fail", bist_fail, expect_fail, where);
    endtask

    // FRAME TIMING
    // Start of the next ADC frame, as the chip's frame sync announces it
    static task wait_frame_start(output realtime start, output int number);
      int frames_before;
      int waited;
      frames_before = u_adc.frames_sent;
      waited = ticks;
      while (u_adc.frames_sent == frames_before && ticks - waited < 2 * FRAME_CYCLES / 100)
        @(u_adc.frames_sent or ticks);
      if (u_adc.frames_sent == frames_before)
        tb_error("no ADC frame started");
      number = u_adc.frames_sent - 1;
      start = u_adc.record_start[number % 8];
    endtask

    // COEFFICIENTS AND REPLICA
    static bit [31:0] replica_value [512];
    static bit        replica_known [512];

    static function bit [63:0] coefficient_word(int p, int g);
      return {reference.coefficient[p][4 * g], reference.coefficient[p][4 * g + 1],
              reference.coefficient[p][4 * g + 2], reference.coefficient[p][4 * g + 3]};
    endfunction

    // Random taps, with a few phases scaled down to keep some words off the rails
    static function void make_coefficients(int first, int count);
      for (int p = first; p < first + count; p++) begin
        int shift;
        shift = (p % 3 == 1) ? 4 : 0;
        for (int n = 0; n < TAPS; n++)
          reference.set_coefficient(p, n, shortint'($signed(16'($urandom)) >>> shift));
        reference.coefficient_known[p] = 0;
      end
    endfunction

    static task load_coefficients(int first, int count);
      host::set_memory_address(WINDOW_COEFFICIENT, 9'(first * 4));
      for (int p = first; p < first + count; p++) begin
        for (int g = 0; g < 4; g++)
          host::memory_write_next(coefficient_word(p, g), 4);
        reference.coefficient_known[p] = 1;
      end
    endtask

    // Loads one fixed set of taps into the phases that a run on zero samples
    // will use and the bench has not loaded, so that no word depends on an
    // unwritten SRAM word. Equal words need one SPI frame each.
    static task load_phases_for(bit [31:0] ratio, int frames, bit clamp_at_block);
      bit [29:0] phase;
      bit [31:0] sum;
      phase = 0;
      for (int t = 0; t < frames; t++) begin
        int p;
        p = int'(phase[29:23]);
        if (!reference.coefficient_known[p]) begin
          for (int n = 0; n < TAPS; n++)
            reference.set_coefficient(p, n, 16'sh1357);
          load_coefficients(p, 1);
        end
        if (clamp_at_block && t >= 33)
          ratio = clamp_ratio(ratio);
        sum = {2'b00, phase} + ratio;
        phase = sum[29:0];
      end
    endtask

    static task load_replica(int first, int count);
      host::set_memory_address(WINDOW_REPLICA, 9'(first));
      for (int j = first; j < first + count; j++) begin
        host::memory_write_next({32'h0, replica_value[j % 512]}, 2);
        replica_known[j % 512] = 1;
      end
    endtask

    // RUN CONTROL
    static bit [31:0] ratio_init_value = RATIO_ONE;
    static int        lag_centre_value = 120;

    static task set_run_registers(bit [31:0] ratio_init, int lag_centre);
      host::write_register(ADDRESS_RATIO_INIT_HIGH, ratio_init[31:16]);
      host::write_register(ADDRESS_RATIO_INIT_LOW, ratio_init[15:0]);
      host::write_register(ADDRESS_LAG_CENTRE, 16'(lag_centre));
      ratio_init_value = ratio_init;
      lag_centre_value = lag_centre;
    endtask

    // Sets RUN so that its write lands 100 cycles into a frame; that frame is
    // still cleared and the next one is the first of the run
    static task start_run_aligned(bit loop_enable, output realtime run_frame_start);
      realtime start;
      int      number;
      wait_frame_start(start, number);
      waits::spi_edge_at(start + (FRAME_CYCLES + 100) * period_ns);
      prepare_run(number + 2);
      host::write_register(ADDRESS_CONTROL, CONTROL_RUN | (loop_enable ? CONTROL_LOOP_ENABLE : 16'h0));
      run_write_time = spi_last_rise;
      run_frame_start = start + 2 * FRAME_CYCLES * period_ns;
    endtask

    // Sets RUN at no particular time; the first output frame becomes t = 0
    static task start_run_any(bit loop_enable);
      prepare_run(-1);
      host::write_register(ADDRESS_CONTROL, CONTROL_RUN | (loop_enable ? CONTROL_LOOP_ENABLE : 16'h0));
      run_write_time = spi_last_rise;
    endtask

    static function void prepare_run(int first_frame);
      reference.start_run(ratio_init_value, lag_centre_value);
      lag_log.delete();
      run_first_frame = first_frame;
      run_frames = 0;
      stop_write_time = -1;
      run_on = 1;
    endfunction

    // Clears RUN; the frame in progress must still come out whole
    static task stop_run(bit loop_enable = 0);
      host::write_register(ADDRESS_CONTROL, loop_enable ? CONTROL_LOOP_ENABLE : 16'h0);
      stop_write_time = spi_last_rise;
      stop_frame = u_adc.frame_started(stop_write_time);
      run_on = 0;
    endtask

    // Clears RUN 100 cycles into the ADC frame of a run frame, so that the run
    // ends with exactly that frame
    static task stop_run_after(int run_frame, bit loop_enable = 0);
      realtime start;
      int      number;
      int      waited;
      waited = ticks;
      while (u_adc.frames_sent < run_first_frame + run_frame - 1
             && ticks - waited < (run_frame + 4) * FRAME_CYCLES / 100)
        @(u_adc.frames_sent or ticks);
      wait_frame_start(start, number);
      if (number != run_first_frame + run_frame - 1)
        tb_error($sformatf("bench timing: stop planned for run frame %0d, at %0d", run_frame,
                           number + 1 - run_first_frame));
      waits::spi_edge_at(start + (FRAME_CYCLES + 100) * period_ns);
      stop_run(loop_enable);
    endtask

    // After a stop: the last frame came out and nothing follows
    static task check_stopped(string where);
      waits::cycles(2 * FRAME_CYCLES + 100);
      if (run_frames > 0 && stop_frame >= run_first_frame && last_frame_number < stop_frame)
        tb_error($sformatf("%s: frame %0d, in progress when RUN was cleared, did not come out", where, stop_frame));
      if (out_valid !== 1'b0)
        tb_error($sformatf("%s: out_valid high after the stop", where));
    endtask

    // LAG read back against the frames around the read
    static task check_lag_register(string where);
      bit [15:0] value;
      int        first;
      int        last;
      bit        found;
      first = run_frames - 1;
      host::read_register(ADDRESS_LAG, value);
      last = run_frames;
      found = 0;
      for (int t = first; t <= last; t++)
        if (lag_log.exists(t) && lag_log[t] == value)
          found = 1;
      for (int ahead = 0; ahead <= 1; ahead++)
        if (reference.lag_register_ahead(ahead) == value)
          found = 1;
      if (!found)
        tb_error($sformatf("%s: LAG reads L %0d p %0d, expected L %0d p %0d", where, value[7:0], value[14:8],
                           reference.lag, reference.phase_index()));
    endtask

    // MODEL TABLES
    static task load_file_tables(string replica_file = "replica.hex");
      $readmemh({CASES, replica_file}, file_replica);
      $readmemh({CASES, "coefficients.hex"}, file_coefficients);
      for (int j = 0; j < 512; j++)
        replica_value[j] = file_replica[j];
      for (int a = 0; a < 512; a++) begin
        for (int n = 0; n < 4; n++)
          reference.set_coefficient(a / 4, 4 * (a % 4) + n, shortint'(file_coefficients[a][63 - 16 * n -: 16]));
        reference.coefficient_known[a / 4] = 0;
      end
    endtask

    // Phases that the model's run passes through, or only those not loaded yet
    static task load_file_phases(bit only_new = 0);
      bit used [PHASES];
      for (int p = 0; p < PHASES; p++)
        used[p] = 0;
      for (int t = 0; t < file_frames; t++)
        used[file_status[t][30:24]] = 1;
      for (int p = 0; p < PHASES; p++)
        if (used[p] && !(only_new && reference.coefficient_known[p]))
          load_coefficients(p, 1);
    endtask

    // Loop registers against the model's values for the frames around the reads
    static task check_loop_registers(string where);
      bit [15:0] values [6];
      int        first;
      first = run_frames - 1;
      foreach (values[i])
        host::read_register(LOOP_REGISTERS[i], values[i]);
      vectors::check_loop_registers(where, first, run_frames + 1, values);
      if (irq !== ((values[5][1] && irq_enable_value[1]) || (values[5][2] && irq_enable_value[2])
                   || (values[5][8] && irq_enable_value[8])))
        tb_error($sformatf("%s: irq %b with STATUS 0x%04x and IRQ_ENABLE 0x%04x", where, irq, values[5],
                           irq_enable_value));
    endtask

    // Runs the model's scenario from its register settings to its stop frame.
    // The loop registers are read early in every block, two frames after the
    // previous block's result has been applied.
    static task run_file_scenario(string name, bit keep_running = 0);
      bit      loop_enable;
      realtime first;
      int      last;
      int      next_check;
      last = vectors::final_frame();
      vectors::apply_registers(loop_enable, ratio_init_value, lag_centre_value);
      stimulus = STIMULUS_VECTOR;
      start_run_aligned(loop_enable, first);
      for (next_check = 4; next_check <= last - 5; next_check += 32) begin
        waits::frames(next_check - run_frames, name);
        check_loop_registers(name);
      end
      if (keep_running)
        return;
      stop_run_after(last, loop_enable);
      check_stopped(name);
      if (last_frame_number != run_first_frame + last)
        tb_error($sformatf("%s: the run ended with frame %0d, expected %0d", name, last_frame_number - run_first_frame,
                           last));
      stimulus = STIMULUS_ZERO;
    endtask

    // WORKLOAD
    // Full tracking on all channels with the model's echo at +200 ppm on the
    // rising sweep: the startup sequence of the integration notes, then frames
    // 0 to 492, through lock at frame 481
    static task run_workload();
      watchdog_cycles = 2_000_000;
      stimulus = STIMULUS_ZERO;
      lock_check = LOCK_FROM_FILE;
      host::expect_register(ADDRESS_ID, ID_VALUE, 16'hFFFF, "workload");
      vectors::read("workload");
      load_file_tables();
      load_replica(0, 512);
      load_file_phases();
      host::expect_no_write_error("replica and coefficient load");
      host::write_register(ADDRESS_IRQ_ENABLE, STATUS_SLIP | STATUS_WRITE_ERROR);
      run_file_scenario("workload");

      // tracking from frame cycle 0 of frame 0 to that of the frame after the last
      $display("FIGURE tracking_start_ns %0d", longint'($floor(run_start_time)));
      if (u_adc.find_record(last_frame_number + 1) < 0)
        tb_error("workload: no ADC frame after the last tracked frame");
      else
        $display("FIGURE tracking_end_ns %0d",
                 longint'($ceil(u_adc.record_start[u_adc.find_record(last_frame_number + 1)])));

      // bin state after the last frame, against the model, near the beat and at the ends
      $readmemh({CASES, "workload_bins.hex"}, file_bins);
      for (int c = 0; c < CHANNELS; c += 3)
        for (int k = 11; k <= 16; k += 5) begin
          bit [8:0] address;
          address = {5'(c), 4'(k >> 1)};
          host::expect_memory(2'(2 + k % 2), address, {16'h0, file_bins[(k % 2) * 512 + address]}, 3, 0,
                        $sformatf("bin %0d of channel %0d at the end:", k, c));
        end
      for (int k = 0; k < 32; k += 31)
        host::expect_memory(2'(2 + k % 2), {5'd7, 4'(k >> 1)}, {16'h0, file_bins[(k % 2) * 512 + 7 * 16 + k / 2]}, 3, 0,
                      $sformatf("bin %0d of channel 7 at the end:", k));
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("FIGURE frame_cycles %0d", max_gap);
    endtask

    // STILL
    // Loop off: the bench's own taps and samples at 1 + 2^-10 and at 1.0, then
    // the model's case at lag 0 with one channel at full scale
    static task run_still();
      realtime first;
      watchdog_cycles = 600_000;
      lock_check = LOCK_LOW;
      stimulus = STIMULUS_RANDOM;
      make_coefficients(0, 8);
      load_coefficients(0, 8);
      host::expect_no_write_error("coefficient load");

      set_run_registers(32'h4010_0000, 20);
      host::expect_register(ADDRESS_LAG, 16'h0078, 16'hFFFF, "LAG_CENTRE is read only at the start:");
      host::expect_ratio(RATIO_ONE, "RATIO_INIT is read only at the start");
      start_run_aligned(0, first);
      host::expect_status(STATUS_CLEARING, "while clearing:");
      waits::frames(18, "ratio 1 + 2^-10");
      host::expect_status(STATUS_ACTIVE, "running:");
      check_lag_register("ratio 1 + 2^-10");
      host::expect_ratio(32'h4010_0000, "ratio 1 + 2^-10");
      waits::frames(20, "ratio 1 + 2^-10");
      check_lag_register("ratio 1 + 2^-10");
      stop_run();
      check_stopped("ratio 1 + 2^-10");
      host::expect_status(16'h0000, "stopped:");

      set_run_registers(RATIO_ONE, 37);
      start_run_aligned(0, first);
      waits::frames(6, "ratio 1");
      host::expect_register(ADDRESS_LAG, 16'h0025, 16'hFFFF, "ratio 1:");
      waits::frames(6, "ratio 1");
      host::expect_register(ADDRESS_LAG, 16'h0025, 16'hFFFF, "ratio 1:");
      host::expect_ratio(RATIO_ONE, "ratio 1");
      stop_run();
      check_stopped("ratio 1");

      vectors::read("still");
      load_file_tables();
      load_file_phases();
      host::expect_no_write_error("model coefficients");
      run_file_scenario("still");
    endtask

    // LAG ZERO
    // The newest tap is the sample captured in the same frame
    static task run_lag_zero();
      realtime first;
      watchdog_cycles = 200_000;
      lock_check = LOCK_LOW;
      stimulus = STIMULUS_RANDOM;
      make_coefficients(0, 1);
      reference.set_coefficient(0, 0, 16'sh7FFF);
      load_coefficients(0, 1);

      set_run_registers(RATIO_ONE, 0);
      start_run_aligned(0, first);
      waits::frames(6, "lag 0");
      host::expect_register(ADDRESS_LAG, 16'h0000, 16'hFFFF, "lag 0:");
      waits::frames(4, "lag 0");
      stop_run();
      check_stopped("lag 0");

      set_run_registers(RATIO_ONE, 1);
      start_run_aligned(0, first);
      waits::frames(6, "lag 1");
      host::expect_register(ADDRESS_LAG, 16'h0001, 16'hFFFF, "lag 1:");
      stop_run();
      check_stopped("lag 1");
    endtask

    // SLIP AND CLAMP
    // Ratios of 1.5 and 0.5 move L by one every other frame, with the phase
    // index alternating between 0 and 64, so that L reaches each bound quickly
    static task wait_for_slip(string where);
      int slips;
      slips = reference.slips;
      for (int i = 0; i < 40 && reference.slips == slips; i++)
        waits::frames(1, where);
      if (reference.slips == slips)
        tb_error($sformatf("%s: the bench saw no slip", where));
      waits::frames(1, where);
    endtask

    static task run_slip();
      realtime first;
      watchdog_cycles = 700_000;
      lock_check = LOCK_LOW;
      stimulus = STIMULUS_RANDOM;
      make_coefficients(0, 1);
      make_coefficients(64, 1);
      load_coefficients(0, 1);
      load_coefficients(64, 1);
      host::write_register(ADDRESS_IRQ_ENABLE, STATUS_SLIP);

      // lower bound
      set_run_registers(32'h6000_0000, 6);
      start_run_aligned(0, first);
      waits::frames(4, "lower bound");
      host::expect_status(STATUS_ACTIVE, "before the slip:");
      check_pins(0, 0, 0, "before the slip");
      wait_for_slip("lower bound");
      host::expect_status(STATUS_ACTIVE | STATUS_SLIP, "after the slip:");
      check_pins(1, 0, 0, "after the slip");
      host::write_register(ADDRESS_STATUS, 16'hFFFD);
      host::expect_status(STATUS_ACTIVE | STATUS_SLIP, "SLIP after writing 0 to it:");
      host::write_register(ADDRESS_STATUS, STATUS_SLIP);
      host::expect_status(STATUS_ACTIVE, "SLIP after writing 1 to it:");
      check_pins(0, 0, 0, "SLIP cleared");
      check_lag_register("lower bound");
      wait_for_slip("lower bound, second slip");
      host::expect_status(STATUS_ACTIVE | STATUS_SLIP, "after the second slip:");
      stop_run();
      check_stopped("lower bound");
      host::write_register(ADDRESS_STATUS, STATUS_SLIP);
      check_pins(0, 0, 0, "SLIP cleared");

      // upper bound
      set_run_registers(32'h2000_0000, 234);
      start_run_aligned(0, first);
      wait_for_slip("upper bound");
      host::expect_status(STATUS_ACTIVE | STATUS_SLIP, "after the slip:");
      check_pins(1, 0, 0, "after the slip");
      check_lag_register("upper bound");
      host::write_register(ADDRESS_IRQ_ENABLE, 16'h0000);
      check_pins(0, 0, 0, "IRQ_ENABLE cleared");
      stop_run();
      check_stopped("upper bound");
      host::write_register(ADDRESS_STATUS, STATUS_SLIP);

      // ratio 3.75: the carry reaches 4 in frame 2, where L steps by -3
      make_coefficients(32, 1);
      make_coefficients(96, 1);
      load_coefficients(32, 1);
      load_coefficients(96, 1);
      set_run_registers(32'hF000_0000, 120);
      start_run_aligned(0, first);
      wait_until(frame_time(2) + 20 * period_ns);
      host::expect_register(ADDRESS_LAG, 16'h4073, 16'hFFFF, "ratio 3.75, frame 2:");
      waits::frames(4, "ratio 3.75");
      stop_run();
      check_stopped("ratio 3.75");

      // and from LAG_CENTRE 5, where L reaches 0 and slips below it
      set_run_registers(32'hF000_0000, 5);
      start_run_aligned(0, first);
      waits::frames(8, "ratio 3.75 at the lower bound");
      host::expect_status(STATUS_ACTIVE | STATUS_SLIP, "ratio 3.75 at the lower bound:");
      check_lag_register("ratio 3.75 at the lower bound");
      stop_run();
      check_stopped("ratio 3.75 at the lower bound");
      host::write_register(ADDRESS_STATUS, STATUS_SLIP);

      // zero input with the loop on: RATIO_INIT holds until the first block,
      // which clamps it
      stimulus = STIMULUS_ZERO;
      ratio_follows_blocks = 1;
      load_phases_for(32'h6000_0000, 44, 1);
      load_phases_for(32'h2000_0000, 44, 1);
      set_run_registers(32'h6000_0000, 120);
      start_run_aligned(1, first);
      waits::frames(8, "clamp high");
      host::expect_ratio(32'h6000_0000, "before the first block");
      waits::frames(30, "clamp high");
      host::expect_ratio(ratio_max, "after the first block");
      check_lag_register("clamp high");
      host::expect_register(ADDRESS_RESIDUAL, 16'h0000, 16'hFFFF, "no signal:");
      host::expect_register(ADDRESS_PEAK, 16'h0000, 16'hFFFF, "no signal:");
      host::expect_status(STATUS_ACTIVE, "no signal:");
      stop_run(1);
      check_stopped("clamp high");

      set_run_registers(32'h2000_0000, 120);
      start_run_aligned(1, first);
      waits::frames(38, "clamp low");
      host::expect_ratio(ratio_min, "after the first block");
      check_lag_register("clamp low");
      stop_run(1);
      check_stopped("clamp low");

      // A BIST after the first block is judged, early and late before the
      // frame start that would clamp the ratio and step BLOCK_COUNT: neither
      // may happen. The macros keep the BIST's background, and zero samples
      // make every word 0 whatever the coefficients.
      foreach (clamp_bist_cycles[i]) begin
        set_run_registers(32'h6000_0000, 120);
        start_run_aligned(1, first);
        waits::frames(8, "clamp after a BIST");
        bist_holds_loop("clamp after a BIST", 32, clamp_bist_cycles[i]);
        apply_reset(8);
      end
      ratio_follows_blocks = 0;
    endtask

    static int clamp_bist_cycles [2] = '{135, 1195};

    // REGISTERS
    typedef struct {
      bit [6:0]  address;
      bit [15:0] reset_value;
      bit [15:0] writable;       // bits that read back as written
    } register_t;

    static register_t registers [$];

    static function void make_register_table();
      registers = '{
        '{ADDRESS_ID,                  ID_VALUE,              16'h0000},
        '{ADDRESS_CONTROL,             16'h0000,              16'h0002},
        '{ADDRESS_STATUS,              16'h0000,              16'h0000},
        '{ADDRESS_IRQ_ENABLE,          16'h0000,              IRQ_ENABLE_BITS},
        '{ADDRESS_RATIO_INIT_HIGH,     16'h4000,              16'hFFFF},
        '{ADDRESS_RATIO_INIT_LOW,      16'h0000,              16'hFFFF},
        '{ADDRESS_RATIO_HIGH,          16'h4000,              16'h0000},
        '{ADDRESS_RATIO_LOW,           16'h0000,              16'h0000},
        '{ADDRESS_LOOP_GAIN,           16'h0003,              16'h000F},
        '{ADDRESS_LOCK_TOLERANCE,      LOCK_TOLERANCE_RESET,  LOCK_TOLERANCE_BITS},
        '{ADDRESS_LOCK_COUNT,          16'h0004,              16'h00FF},
        '{ADDRESS_POWER_THRESHOLD,     POWER_THRESHOLD_RESET, POWER_THRESHOLD_BITS},
        '{ADDRESS_DRIFT_SCALE,         DRIFT_SCALE_RESET,     DRIFT_SCALE_BITS},
        '{ADDRESS_LAG_CENTRE,          16'h0078,              16'h00FF},
        '{ADDRESS_LAG,                 16'h0078,              16'h0000},
        '{ADDRESS_PEAK,                16'h0000,              16'h0000},
        '{ADDRESS_MEM_ADDRESS,         16'h0000,              16'h31FF},
        '{ADDRESS_MEM_COMMAND,         16'h0000,              16'h0000},
        '{ADDRESS_MEM_DATA0,           16'h0000,              16'hFFFF},
        '{ADDRESS_MEM_DATA1,           16'h0000,              16'hFFFF},
        '{ADDRESS_MEM_DATA2,           16'h0000,              16'hFFFF},
        '{ADDRESS_MEM_DATA3,           16'h0000,              16'hFFFF},
        '{ADDRESS_BIST_RESULT,         16'h0000,              16'h0000},
        '{ADDRESS_RESIDUAL,            16'h0000,              16'h0000},
        '{ADDRESS_RECENTRE_STEP,       16'h0000,              RECENTRE_STEP_BITS},
        '{ADDRESS_RECENTRE_MARGIN,     RECENTRE_MARGIN_RESET, RECENTRE_MARGIN_BITS},
        '{ADDRESS_REPLICA_OFFSET,      16'h0000,              16'h0000},
        '{ADDRESS_PEAK_REPLICA_OFFSET, 16'h0000,              16'h0000},
        '{ADDRESS_WRAP_HOLD,           16'h0000,              WRAP_HOLD_BITS},
        '{ADDRESS_WRAP_GUARD,          WRAP_GUARD_RESET,      WRAP_GUARD_BITS},
        '{ADDRESS_SAMPLES_PER_BIN,     SAMPLES_PER_BIN_RESET, SAMPLES_PER_BIN_BITS},
        '{ADDRESS_BLOCK_COUNT,         16'h0000,              16'h0000},
        '{ADDRESS_REVISION,            REVISION_VALUE,        16'h0000}
      };
    endfunction

    static task expect_reset_values(string where);
      for (int i = 0; i < registers.size(); i++)
        host::expect_register(registers[i].address, registers[i].reset_value, 16'hFFFF, where);
    endtask

    // Writes every writable register with a pattern and reads all back. LAG_CENTRE
    // takes the pattern's low byte limited to 240, its largest allowed value.
    static task write_pattern(bit [15:0] pattern, string where);
      bit [15:0] value [REGISTER_COUNT];
      for (int i = 0; i < registers.size(); i++) begin
        value[i] = registers[i].reset_value;
        if (registers[i].writable != 0 && registers[i].address != ADDRESS_CONTROL) begin
          value[i] = pattern & registers[i].writable;
          if (registers[i].address == ADDRESS_LAG_CENTRE && value[i] > 240)
            value[i] = 240;
          host::write_register(registers[i].address, (registers[i].address == ADDRESS_LAG_CENTRE) ? value[i] : pattern);
        end
      end
      for (int i = 0; i < registers.size(); i++)
        host::expect_register(registers[i].address, value[i], 16'hFFFF, where);
    endtask

    static int short_frames [7] = '{1, 8, 9, 16, 17, 24, 31};

    // Unlisted addresses: all that lie next to the map, and listed addresses
    // with one upper bit added, which an incomplete decode would alias
    static bit [6:0] unlisted [] = '{7'h21, 7'h22, 7'h23, 7'h24,
                              7'h26, 7'h2D, 7'h30, 7'h37, 7'h38, 7'h3B, 7'h3C, 7'h3F,
                              7'h40, 7'h41, 7'h42, 7'h4E, 7'h51, 7'h57, 7'h59, 7'h5A, 7'h5C, 7'h5F,
                              7'h60, 7'h61, 7'h7F};

    static task run_registers();
      realtime first;
      bit [15:0] value;
      watchdog_cycles = 400_000;
      make_register_table();
      stimulus = STIMULUS_ZERO;
      check_pins(0, 0, 0, "after reset");
      expect_reset_values("reset value:");
      foreach (unlisted[i])
        host::expect_register(unlisted[i], 16'h0000, 16'hFFFF, "unlisted:");

      // read and write
      write_pattern(16'h5A5A, "pattern 5A5A:");
      write_pattern(16'hA5A5, "pattern A5A5:");
      write_pattern(16'hFFFF, "pattern FFFF:");
      host::write_register(ADDRESS_CONTROL, 16'hFFFE);
      host::expect_register(ADDRESS_CONTROL, CONTROL_LOOP_ENABLE, 16'hFFFF, "CONTROL without RUN:");
      host::write_register(ADDRESS_CONTROL, 16'h0000);
      write_pattern(16'h0000, "pattern 0000:");

      // unlisted addresses and read-only registers ignore writes
      write_pattern(16'h3C96, "pattern 3C96:");
      foreach (unlisted[i])
        host::write_register(unlisted[i], 16'hFFFF);
      foreach (registers[i])
        if (registers[i].writable == 0 && registers[i].address != ADDRESS_STATUS
            && registers[i].address != ADDRESS_MEM_COMMAND && registers[i].address != ADDRESS_CONTROL)
          host::write_register(registers[i].address, ~registers[i].reset_value);
      for (int i = 0; i < registers.size(); i++) begin
        bit [15:0] expected;
        expected = registers[i].reset_value;
        if (registers[i].writable != 0 && registers[i].address != ADDRESS_CONTROL)
          expected = 16'h3C96 & registers[i].writable;
        host::expect_register(registers[i].address, expected, 16'hFFFF, "after writes elsewhere:");
      end

      // frames with fewer than 32 rising edges
      host::write_register(ADDRESS_LAG_CENTRE, 16'h0011);
      foreach (short_frames[i]) begin
        logic [31:0] response;
        int          bits [7];
        bits = short_frames;
        host::frame({1'b0, ADDRESS_LAG_CENTRE, 8'h00, 16'h00E0}, response, bits[i]);
        host::expect_register(ADDRESS_LAG_CENTRE, 16'h0011, 16'hFFFF, $sformatf("after a %0d-bit frame:", bits[i]));
        host::frame({1'b1, ADDRESS_ID, 8'h00, 16'h0000}, response, bits[i]);
        if (response[31:16] !== 16'h0)
          tb_error($sformatf("%0d-bit read: spi_miso not low before the data", bits[i]));
      end
      host::expect_register(ADDRESS_ID, ID_VALUE, 16'hFFFF, "after short frames:");

      // STATUS: a refused write sets WRITE_ERROR, only a 1 in bit 2 clears it
      host::write_register(ADDRESS_IRQ_ENABLE, 16'h0000);
      host::set_memory_address(WINDOW_BIN_EVEN, 9'h000);
      host::write_register(ADDRESS_MEM_COMMAND, COMMAND_WRITE);
      host::expect_status(STATUS_WRITE_ERROR, "after a write to the bin state:");
      check_pins(0, 0, 0, "WRITE_ERROR without IRQ_ENABLE");
      host::write_register(ADDRESS_IRQ_ENABLE, 16'h010A);
      check_pins(0, 0, 0, "WRITE_ERROR with other IRQ_ENABLE bits");
      host::write_register(ADDRESS_IRQ_ENABLE, STATUS_WRITE_ERROR);
      check_pins(1, 0, 0, "WRITE_ERROR with IRQ_ENABLE");
      host::write_register(ADDRESS_STATUS, 16'hFFFB);
      host::expect_status(STATUS_WRITE_ERROR, "after writing 0 to WRITE_ERROR:");
      check_pins(1, 0, 0, "WRITE_ERROR kept");
      host::write_register(ADDRESS_STATUS, STATUS_WRITE_ERROR);
      host::expect_status(16'h0000, "after writing 1 to WRITE_ERROR:");
      check_pins(0, 0, 0, "WRITE_ERROR cleared");
      host::expect_register(ADDRESS_MEM_ADDRESS, 16'h2000, 16'hFFFF, "MEM_ADDRESS after a refused write:");

      // RATIO_LOW holds what the last read of RATIO_HIGH copied
      load_phases_for(32'h3FF8_A5A5, 8, 0);
      set_run_registers(32'h3FF8_A5A5, 120);
      host::expect_register(ADDRESS_RATIO_HIGH, 16'h4000, 16'hFFFF, "before the run:");
      start_run_aligned(0, first);
      waits::frames(2, "ratio copy");
      host::expect_register(ADDRESS_RATIO_LOW, 16'h0000, 16'hFFFF, "RATIO_LOW before RATIO_HIGH is read:");
      begin
        logic [31:0] response;
        host::frame({1'b1, ADDRESS_RATIO_HIGH, 8'h00, 16'h0000}, response, 7);
        host::expect_register(ADDRESS_RATIO_LOW, 16'h0000, 16'hFFFF, "after a RATIO_HIGH read cut at 7 bits:");
        host::frame({1'b1, ADDRESS_RATIO_HIGH, 8'h00, 16'h0000}, response, 12);
        host::expect_register(ADDRESS_RATIO_LOW, 16'hA5A5, 16'hFFFF, "after a RATIO_HIGH read cut at 12 bits:");
      end
      host::expect_register(ADDRESS_RATIO_HIGH, 16'h3FF8, 16'hFFFF, "running:");
      host::expect_register(ADDRESS_RATIO_LOW, 16'hA5A5, 16'hFFFF, "RATIO_LOW after RATIO_HIGH is read:");
      host::expect_register(ADDRESS_RATIO_LOW, 16'hA5A5, 16'hFFFF, "RATIO_LOW read twice:");
      host::expect_register(ADDRESS_CONTROL, CONTROL_RUN, 16'hFFFF, "running:");
      stop_run();
      check_stopped("ratio copy");
      host::expect_register(ADDRESS_CONTROL, 16'h0000, 16'hFFFF, "stopped:");
    endtask

    // MEMORY WINDOWS
    static bit [63:0] coefficient_image [512];
    static bit [15:0] other_commands [4] = '{16'h0000, 16'h0003, 16'h8001, 16'hFFFF};

    static task run_memory();
      realtime   first;
      bit [63:0] data;
      bit [63:0] old_word;
      bit [15:0] value;
      int        sparse [$];
      watchdog_cycles = 1_200_000;
      stimulus = STIMULUS_ZERO;
      lock_check = LOCK_LOW;

      // replica across the end of the window, with auto-increment
      for (int j = 0; j < 512; j++)
        replica_value[j] = $urandom;
      load_replica(480, 40);
      host::expect_register(ADDRESS_MEM_ADDRESS, 16'h0008, 16'hFFFF, "after 40 replica writes from 480:");
      sparse = '{1, 2, 4, 8, 16, 32, 64, 128, 256, 255, 341, 170, 510};
      foreach (sparse[i]) begin
        host::set_memory_address(WINDOW_REPLICA, 9'(sparse[i]));
        host::memory_write_next({32'h0, replica_value[sparse[i]]}, 2);
        replica_known[sparse[i]] = 1;
      end
      host::expect_no_write_error("replica writes");
      host::set_memory_address(WINDOW_REPLICA, 9'd480);
      for (int j = 480; j < 520; j++) begin
        host::memory_read_next(data, 2, 0);
        if (data[31:0] !== replica_value[j % 512])
          tb_error($sformatf("replica word 0x%03x reads 0x%08x, expected 0x%08x", j % 512, data[31:0],
                             replica_value[j % 512]));
      end
      host::expect_register(ADDRESS_MEM_ADDRESS, 16'h0008, 16'hFFFF, "after 40 replica reads from 480:");
      foreach (sparse[i])
        host::expect_memory(WINDOW_REPLICA, 9'(sparse[i]), {32'h0, replica_value[sparse[i]]}, 2, 0, "sparse:");

      // coefficients across the end of the window
      for (int a = 0; a < 512; a++)
        coefficient_image[a] = {$urandom, $urandom};
      host::set_memory_address(WINDOW_COEFFICIENT, 9'd500);
      for (int a = 500; a < 516; a++)
        host::memory_write_next(coefficient_image[a % 512], 4);
      host::expect_register(ADDRESS_MEM_ADDRESS, 16'h1004, 16'hFFFF, "after 16 coefficient writes from 500:");
      foreach (sparse[i]) begin
        host::set_memory_address(WINDOW_COEFFICIENT, 9'(sparse[i]));
        host::memory_write_next(coefficient_image[sparse[i]], 4);
      end
      host::expect_no_write_error("coefficient writes");
      host::set_memory_address(WINDOW_COEFFICIENT, 9'd500);
      for (int a = 500; a < 516; a++) begin
        host::memory_read_next(data, 4, 0);
        if (data !== coefficient_image[a % 512])
          tb_error($sformatf("coefficient word 0x%03x reads 0x%016x, expected 0x%016x", a % 512, data,
                             coefficient_image[a % 512]));
      end
      foreach (sparse[i])
        host::expect_memory(WINDOW_COEFFICIENT, 9'(sparse[i]), coefficient_image[sparse[i]], 4, 0, "sparse:");
      host::expect_register(ADDRESS_MEM_COMMAND, 16'h0000, 16'hFFFF, "MEM_BUSY when idle:");

      // other command values do nothing; a replica read clears MEM_DATA2 and 3
      host::set_memory_address(WINDOW_REPLICA, 9'd3);
      host::set_memory_data(64'hFEDC_BA98_7654_3210, 4);
      foreach (other_commands[i])
        host::write_register(ADDRESS_MEM_COMMAND, other_commands[i]);
      host::expect_status(16'h0000, "after other command values:");
      host::expect_register(ADDRESS_MEM_ADDRESS, 16'h0003, 16'hFFFF, "after other command values:");
      host::expect_register(ADDRESS_MEM_DATA3, 16'hFEDC, 16'hFFFF, "after other command values:");
      host::expect_register(ADDRESS_MEM_DATA0, 16'h3210, 16'hFFFF, "after other command values:");
      host::write_register(ADDRESS_MEM_COMMAND, COMMAND_READ);
      host::expect_register(ADDRESS_MEM_DATA0, replica_value[3][15:0], 16'hFFFF, "replica read:");
      host::expect_register(ADDRESS_MEM_DATA1, replica_value[3][31:16], 16'hFFFF, "replica read:");
      host::expect_register(ADDRESS_MEM_DATA2, 16'h0000, 16'hFFFF, "replica read:");
      host::expect_register(ADDRESS_MEM_DATA3, 16'h0000, 16'hFFFF, "replica read:");
      host::expect_register(ADDRESS_MEM_ADDRESS, 16'h0004, 16'hFFFF, "after a replica read:");

      // a run on zero samples: RUN clears the bin state, which stays zero. The
      // replica words that the run reads are written first, so that no bin
      // depends on an unwritten SRAM word in a four-state simulator.
      for (int j = 8; j < 64; j++)
        replica_value[j] = 32'h7FFF_0000;
      for (int j = 256; j < 320; j++)
        replica_value[j] = 32'h7FFF_0000;
      load_replica(8, 56);
      load_replica(256, 64);
      for (int p = 0; p < PHASES; p++)
        for (int g = 0; g < 4; g++)
          for (int n = 0; n < 4; n++)
            reference.set_coefficient(p, 4 * g + n, shortint'(coefficient_image[4 * p + g][63 - 16 * n -: 16]));
      reference.coefficient_known[0] = 1;
      set_run_registers(RATIO_ONE, 120);
      host::set_memory_address(WINDOW_BIN_EVEN, 9'h000);
      start_run_aligned(0, first);
      host::write_register(ADDRESS_MEM_COMMAND, COMMAND_READ);
      host::write_register(ADDRESS_MEM_COMMAND, COMMAND_READ);
      host::read_register(ADDRESS_MEM_ADDRESS, value);
      host::read_register(ADDRESS_STATUS, data[15:0]);
      if (!((value == 16'h2002 && !data[2]) || (value == 16'h2001 && data[2])))
        tb_error($sformatf("two bin reads in a row: MEM_ADDRESS 0x%04x with STATUS 0x%04x", value, data[15:0]));
      host::write_register(ADDRESS_STATUS, STATUS_WRITE_ERROR);
      waits::frames(2, "zero samples");
      for (int a = 0; a < 512; a += 73) begin
        host::expect_memory(WINDOW_BIN_EVEN, 9'(a), 64'h0, 3, 1, "bin state while running on zeros:");
        host::expect_memory(WINDOW_BIN_ODD, 9'(511 - a), 64'h0, 3, 1, "bin state while running on zeros:");
      end

      // a bin-state read clears MEM_DATA3
      host::write_register(ADDRESS_MEM_DATA3, 16'hA5A5);
      host::expect_memory(WINDOW_BIN_EVEN, 9'h1FF, 64'h0, 4, 1, "bin-state read with MEM_DATA3:");

      // the bin state takes no writes
      host::set_memory_address(WINDOW_BIN_ODD, 9'h0A5);
      host::memory_write_next(64'h0000_5555_AAAA_5555, 3);
      host::expect_status(STATUS_ACTIVE | STATUS_WRITE_ERROR, "after a bin-state write:");
      host::expect_memory(WINDOW_BIN_ODD, 9'h0A5, 64'h0, 3, 1, "refused bin-state write:");
      host::write_register(ADDRESS_STATUS, STATUS_WRITE_ERROR);

      // writes refused while running, and the words unchanged
      stimulus = STIMULUS_RANDOM;
      waits::frames(1, "random samples");
      host::set_memory_address(WINDOW_COEFFICIENT, 9'd0);
      host::memory_write_next(~coefficient_image[0], 4);
      host::expect_status(STATUS_ACTIVE | STATUS_WRITE_ERROR, "coefficient write while running:");
      host::write_register(ADDRESS_STATUS, STATUS_WRITE_ERROR);
      host::set_memory_address(WINDOW_REPLICA, 9'd7);
      host::memory_write_next(~{32'h0, replica_value[7]}, 2);
      host::expect_status(STATUS_ACTIVE | STATUS_WRITE_ERROR, "replica write while running:");
      host::write_register(ADDRESS_STATUS, STATUS_WRITE_ERROR);
      host::expect_memory(WINDOW_COEFFICIENT, 9'd1, coefficient_image[1], 4, 1, "read while running:");
      host::expect_memory(WINDOW_REPLICA, 9'd255, {32'h0, replica_value[255]}, 2, 1, "read while running:");
      waits::frames(3, "after refused writes");

      // RUN cleared: still refused until the frame in progress has ended
      host::set_memory_address(WINDOW_COEFFICIENT, 9'd2);
      host::set_memory_data(~coefficient_image[2], 4);
      begin
        realtime start;
        int      number;
        wait_frame_start(start, number);
        waits::spi_edge_at(start + (FRAME_CYCLES + 100) * period_ns);
        stop_run();
        host::write_register(ADDRESS_MEM_COMMAND, COMMAND_WRITE);
        host::expect_status(STATUS_ACTIVE | STATUS_WRITE_ERROR, "coefficient write before the last frame ended:");
        host::write_register(ADDRESS_STATUS, STATUS_WRITE_ERROR);
      end
      check_stopped("refused writes");
      host::expect_memory(WINDOW_COEFFICIENT, 9'd0, coefficient_image[0], 4, 0, "refused while running:");
      host::expect_memory(WINDOW_COEFFICIENT, 9'd2, coefficient_image[2], 4, 0, "refused after RUN was cleared:");
      host::expect_memory(WINDOW_REPLICA, 9'd7, {32'h0, replica_value[7]}, 2, 0, "refused while running:");

      // a new sweep and filter, then a second run
      for (int j = 0; j < 4; j++)
        replica_value[j] = $urandom;
      load_replica(0, 4);
      make_coefficients(0, 1);
      load_coefficients(0, 1);
      host::expect_no_write_error("reload after the run");
      host::expect_memory(WINDOW_REPLICA, 9'd3, {32'h0, replica_value[3]}, 2, 0, "new sweep:");
      set_run_registers(RATIO_ONE, 3);
      start_run_aligned(0, first);
      waits::frames(6, "new filter");
      stop_run();
      check_stopped("new filter");
    endtask

    // MEMORY BIST
    static int bist_addresses [12] = '{1, 2, 4, 8, 16, 32, 64, 128, 256, 511, 341, 170};

    // Every word that the host can read holds one background after the BIST,
    // all zeros or all ones, whatever it held before
    static task expect_bist_background(bit [1:0] window, bit [8:0] address, int halves, inout bit [63:0] seen,
                                          inout bit first);
      bit [63:0] data;
      bit [63:0] mask;
      mask = (64'd1 << (16 * halves)) - 1;
      host::set_memory_address(window, address);
      host::memory_read_next(data, halves, 0);
      if (data !== 64'h0 && data !== mask)
        tb_error($sformatf("after the BIST, window %0d word 0x%03x holds 0x%016x, not a background", window,
                           address, data));
      else if (!first && data !== (seen & mask))
        tb_error($sformatf("after the BIST, window %0d word 0x%03x holds 0x%016x, other words 0x%016x", window,
                           address, data, seen & mask));
      if (first)
        seen = (data == 0) ? 64'h0 : '1;
      first = 0;
    endtask

    static task run_bist();
      realtime   first;
      int        cycles;
      bit [63:0] background;
      bit        first_word;
      watchdog_cycles = 400_000;
      lock_check = LOCK_LOW;
      stimulus = STIMULUS_RANDOM;
      make_coefficients(0, 1);
      load_coefficients(0, 1);
      foreach (bist_addresses[i]) begin
        host::set_memory_address(WINDOW_REPLICA, 9'(bist_addresses[i]));
        host::memory_write_next({32'h0, 32'h5A5A_A5A5 ^ 32'(bist_addresses[i])}, 2);
        host::set_memory_address(WINDOW_COEFFICIENT, 9'(bist_addresses[i]));
        host::memory_write_next({32'h3C3C_C3C3, 32'(bist_addresses[i])}, 4);
      end
      set_run_registers(RATIO_ONE, 10);
      host::write_register(ADDRESS_IRQ_ENABLE, STATUS_BIST_DONE);
      check_pins(0, 0, 0, "before the BIST");
      start_run_aligned(0, first);
      waits::frames(3, "before the BIST");

      // start in the middle of a frame's words; the two figures bound the
      // BIST's power window
      @(posedge out_sync);
      #(37.3 * period_ns);
      bist_start = 1'b1;
      halted = 1;
      halt_time = $realtime;
      $display("FIGURE bist_start_ns %0d", longint'($floor(halt_time)));
      cycles = 0;
      while (bist_done !== 1'b1 && cycles < 8000) begin
        @(posedge clk);
        cycles++;
      end
      if (bist_done !== 1'b1 || bist_done_rise < halt_time)
        tb_error("bist_done did not rise");
      // The loop counts the edge that samples bist_start as 1, and sees
      // bist_done one edge after the edge that raises it: 5,135 cycles read as
      // 5,137, or 5,138 where the synchronizer takes one edge more
      else if (cycles != 5137 && cycles != 5138)
        tb_error($sformatf("the BIST took %0d cycles, not 5,135 or 5,136", cycles - 2));
      else
        $display("FIGURE bist_end_ns %0d", longint'($ceil(bist_done_rise)));
      bist_start = 1'b0;
      waits::cycles(2);
      check_pins(1, 1, 0, "after the BIST");
      host::expect_status(STATUS_BIST_DONE, "after the BIST:");
      host::expect_register(ADDRESS_BIST_RESULT, 16'h0000, 16'hFFFF, "after the BIST:");
      host::write_register(ADDRESS_STATUS, 16'hFFFF);
      host::expect_status(STATUS_BIST_DONE, "BIST_DONE after writing 1s:");
      check_pins(1, 1, 0, "BIST_DONE kept");
      host::write_register(ADDRESS_IRQ_ENABLE, 16'h0000);
      check_pins(0, 1, 0, "IRQ_ENABLE cleared");

      // RUN is ignored until reset, and the datapath stays halted
      host::write_register(ADDRESS_CONTROL, CONTROL_RUN);
      waits::cycles(3 * FRAME_CYCLES);
      host::expect_register(ADDRESS_STATUS, STATUS_BIST_DONE, ~STATUS_LOCK & ~STATUS_SLIP, "RUN after the BIST:");
      if (out_valid !== 1'b0)
        tb_error("out_valid high after the BIST");
      bist_start = 1'b1;
      waits::cycles(20);
      bist_start = 1'b0;
      waits::cycles(2 * FRAME_CYCLES);
      check_pins(0, 1, 0, "second bist_start");

      // reset clears the BIST; the macros keep the BIST's background
      apply_reset(8);
      check_pins(0, 0, 0, "after reset");
      host::expect_status(16'h0000, "after reset:");
      host::expect_register(ADDRESS_BIST_RESULT, 16'h0000, 16'hFFFF, "after reset:");
      first_word = 1;
      background = 0;
      foreach (bist_addresses[i]) begin
        expect_bist_background(WINDOW_REPLICA, 9'(bist_addresses[i]), 2, background, first_word);
        expect_bist_background(WINDOW_COEFFICIENT, 9'(bist_addresses[i]), 4, background, first_word);
      end
      for (int i = 0; i < 12; i += 3) begin
        expect_bist_background(WINDOW_BIN_EVEN, 9'(bist_addresses[i]), 3, background, first_word);
        expect_bist_background(WINDOW_BIN_ODD, 9'(bist_addresses[i + 1]), 3, background, first_word);
      end

      // then reload and run
      for (int j = 0; j < 8; j++)
        replica_value[j] = $urandom;
      load_replica(0, 8);
      make_coefficients(0, 1);
      load_coefficients(0, 1);
      host::expect_no_write_error("reload after the BIST");
      for (int j = 0; j < 8; j += 3)
        host::expect_memory(WINDOW_REPLICA, 9'(j), {32'h0, replica_value[j]}, 2, 0, "after the BIST:");
      set_run_registers(RATIO_ONE, 4);
      start_run_aligned(0, first);
      waits::frames(4, "after the BIST");
      stop_run();
      check_stopped("after the BIST");

      // the earliest start, 8 cycles after reset
      apply_reset(8);
      halted = 1;
      halt_time = $realtime;
      #(reset_release_time + 8 * period_ns + 0.1 - $realtime);
      bist_start = 1'b1;
      cycles = 0;
      while (bist_done !== 1'b1 && cycles < 8000) begin
        @(posedge clk);
        cycles++;
      end
      if (bist_done !== 1'b1 || cycles < 5120 || cycles > 5120 + 200)
        tb_error($sformatf("BIST 8 cycles after reset: bist_done %b after %0d cycles", bist_done, cycles));
      bist_start = 1'b0;
      host::expect_register(ADDRESS_BIST_RESULT, 16'h0000, 16'hFFFF, "BIST 8 cycles after reset:");
      apply_reset(8);
      check_pins(0, 0, 0, "after the second reset");

      // Started while slot 0's words are computed. With two columns, lane l's
      // window is read from frame cycle 238 + 8l, so starts five cycles apart
      // meet every cycle of that step.
      for (int cycle = 241; cycle <= 281; cycle += 5)
        bist_during_words(cycle);
    endtask

    // Raises bist_start so that the first clk edge that samples it is a frame
    // cycle of a run frame
    static task start_bist_at(int t, int cycle);
      int waited;
      waited = ticks;
      while (u_adc.frames_sent <= run_first_frame + t && ticks - waited < (t + 4) * FRAME_CYCLES / 100)
        @(u_adc.frames_sent or ticks);
      if (u_adc.frames_sent != run_first_frame + t + 1)
        tb_error($sformatf("bench timing: BIST planned for run frame %0d, at %0d", t,
                           u_adc.frames_sent - 1 - run_first_frame));
      wait_until(u_adc.record_start[u_adc.find_record(run_first_frame + t)] + (cycle - 0.5) * period_ns);
      bist_start = 1'b1;
      halted = 1;
      halt_time = $realtime;
    endtask

    // A BIST in run frame 2 at a frame cycle, on random samples at LAG_CENTRE 2.
    // Only words computed before the start may still go out, which the monitor
    // and check_frame judge. The BIST overwrites the coefficients, so they are
    // loaded again after every reset.
    static task bist_during_words(int cycle);
      realtime first;
      stimulus = STIMULUS_RANDOM;
      load_coefficients(0, 1);
      host::write_register(ADDRESS_LAG_CENTRE, 16'd2);
      lag_centre_value = 2;
      ratio_init_value = RATIO_ONE;
      start_run_aligned(0, first);
      start_bist_at(2, cycle);
      waits::cycles(300);
      if (!u_monitor.stopped)
        tb_error($sformatf("BIST at frame cycle %0d: words still sent 300 cycles after its start", cycle));
      bist_start = 1'b0;
      apply_reset(8);
    endtask

    // RATE LOOP THROUGH A BIST
    // Every rate-loop register, read before the BIST at a point where it is
    // stable and again after bist_done, must hold. Reads of RATIO_HIGH and PEAK
    // come first, because they copy RATIO_LOW and PEAK_REPLICA_OFFSET.
    static bit [6:0]  loop_held [8] = '{ADDRESS_RATIO_HIGH, ADDRESS_RATIO_LOW, ADDRESS_PEAK,
                                        ADDRESS_PEAK_REPLICA_OFFSET, ADDRESS_RESIDUAL, ADDRESS_REPLICA_OFFSET,
                                        ADDRESS_BLOCK_COUNT, ADDRESS_STATUS};
    static bit [15:0] status_loop = STATUS_LOCK | STATUS_RECENTRED | STATUS_RECENTRING | STATUS_WRAP_HELD;

    static task bist_holds_loop(string where, int t, int cycle);
      bit [15:0] held [8];
      bit [15:0] value;
      int        waited;
      foreach (loop_held[i])
        host::read_register(loop_held[i], held[i]);
      start_bist_at(t, cycle);
      waited = ticks;
      while (bist_done !== 1'b1 && ticks - waited < 54)
        @(bist_done or ticks);
      if (bist_done !== 1'b1)
        tb_error($sformatf("%s: bist_done did not rise", where));
      bist_start = 1'b0;
      foreach (loop_held[i]) begin
        bit [15:0] mask;
        mask = (loop_held[i] == ADDRESS_STATUS) ? status_loop : 16'hFFFF;
        host::read_register(loop_held[i], value);
        if ((value & mask) !== (held[i] & mask))
          tb_error($sformatf("%s, BIST in frame %0d cycle %0d: %s reads 0x%04x, 0x%04x before the BIST", where, t,
                             cycle, register_name(loop_held[i]), value & mask, held[i] & mask));
      end
    endtask

    // BIST WITH A STUCK BIT
    // Run inside drs_stuck_bit_tb, which holds one data-out bit of the macro
    // that +stuck_macro names (a BIST_RESULT bit). The BIST must fail, with
    // bist_fail rising together with bist_done, and report exactly that macro.
    static task run_bist_stuck();
      int        macro;
      int        cycles;
      bit [15:0] result;
      watchdog_cycles = 40_000;
      if (!$value$plusargs("stuck_macro=%d", macro))
        macro = 2;
      stuck_bit = 1;
      check_pins(0, 0, 0, "before the BIST");
      bist_start = 1'b1;
      halted = 1;
      halt_time = $realtime;
      cycles = 0;
      while (bist_done !== 1'b1 && cycles < 8000) begin
        @(posedge clk);
        cycles++;
      end
      if (bist_done !== 1'b1 || (cycles != 5137 && cycles != 5138))
        tb_error($sformatf("BIST with a stuck bit: bist_done %b after %0d cycles", bist_done, cycles - 2));
      bist_start = 1'b0;
      waits::cycles(2);
      check_pins(0, 1, 1, "after the BIST with a stuck bit");
      if (bist_fail_rise != bist_done_rise)
        tb_error($sformatf("bist_fail rose at %0.1f ns, bist_done at %0.1f ns", bist_fail_rise, bist_done_rise));
      host::expect_status(STATUS_BIST_DONE | STATUS_BIST_FAIL, "after the BIST with a stuck bit:");
      host::read_register(ADDRESS_BIST_RESULT, result);
      $display("BIST_RESULT reads 0x%04x with macro %0d stuck", result, macro);
      if (result !== 16'(1 << macro))
        tb_error($sformatf("BIST_RESULT reads 0x%04x, expected 0x%04x", result, 16'(1 << macro)));

      // reset clears the result
      apply_reset(8);
      check_pins(0, 0, 0, "after reset");
      host::expect_status(16'h0000, "after reset:");
      host::expect_register(ADDRESS_BIST_RESULT, 16'h0000, 16'hFFFF, "after reset:");
    endtask

    // RESETS
    // Asserts rst_n at a time, holds it for the minimum length and releases it
    static task reset_at(realtime when, int cycles = 8);
      if (when > $realtime)
        #(when - $realtime);
      judge = 0;
      rst_n = 1'b0;
      clear_run_state();
      #(cycles * period_ns + 0.1);
      rst_n = 1'b1;
      reset_release_time = $realtime;
      irq_enable_value = 0;
      host::forget_memory_data();
      repeat (3)
        @(posedge clk);
      #(1);
      judge = 1;
    endtask

    // First SPI frame after reset, as early as allowed
    static task wait_first_access();
      if (reset_release_time + 100.0 > $realtime)
        #(reset_release_time + 100.0 - $realtime);
    endtask

    static task run_resets();
      realtime   first;
      bit [15:0] value;
      bit [31:0] pattern;
      bit [31:0] written [int];
      logic [31:0] response;
      watchdog_cycles = 1_600_000;
      lock_check = LOCK_LOW;
      make_register_table();

      // alone, with the first access at once
      host::write_register(ADDRESS_IRQ_ENABLE, 16'h000E);
      host::write_register(ADDRESS_LAG_CENTRE, 16'h0042);
      host::write_register(ADDRESS_MEM_DATA2, 16'h1234);
      host::write_register(ADDRESS_LOOP_GAIN, 16'h0007);
      reset_at($realtime + 3.3);
      wait_first_access();
      host::expect_register(ADDRESS_ID, ID_VALUE, 16'hFFFF, "first access after reset:");
      expect_reset_values("after a reset alone:");
      reset_at($realtime + 5.1);
      wait_first_access();
      host::write_register(ADDRESS_LAG_CENTRE, 16'h0033);
      host::expect_register(ADDRESS_LAG_CENTRE, 16'h0033, 16'hFFFF, "write as the first access:");

      // in mid-traffic; the coefficients survive it
      stimulus = STIMULUS_RANDOM;
      make_coefficients(0, 1);
      load_coefficients(0, 1);
      set_run_registers(RATIO_ONE, 3);
      host::write_register(ADDRESS_IRQ_ENABLE, STATUS_WRITE_ERROR);
      start_run_aligned(0, first);
      waits::frames(3, "before the reset");
      @(posedge out_sync);
      reset_at($realtime + 41.7 * period_ns);
      wait_first_access();
      check_pins(0, 0, 0, "reset in mid-traffic");
      host::expect_status(16'h0000, "reset in mid-traffic:");
      host::expect_register(ADDRESS_CONTROL, 16'h0000, 16'hFFFF, "reset in mid-traffic:");
      host::expect_register(ADDRESS_LAG, 16'h0078, 16'hFFFF, "reset in mid-traffic:");
      host::expect_ratio(RATIO_ONE, "reset in mid-traffic");
      waits::cycles(2 * FRAME_CYCLES);
      set_run_registers(RATIO_ONE, 5);
      start_run_aligned(0, first);
      waits::frames(3, "after the reset");
      stop_run();
      check_stopped("after the reset");

      // reset at each cycle offset around a replica write: the write happens
      // whole or not at all, and no other word changes. A BIST fills the
      // replica with one background first, far faster than 512 SPI writes.
      stimulus = STIMULUS_ZERO;
      bist_start = 1'b1;
      halted = 1;
      halt_time = $realtime;
      waits::cycles(5120 + 200);
      if (bist_done !== 1'b1)
        tb_error("the BIST that fills the replica did not finish");
      bist_start = 1'b0;
      apply_reset(8);
      begin
        bit [63:0] data;
        host::set_memory_address(WINDOW_REPLICA, 9'd0);
        host::memory_read_next(data, 2, 0);
        pattern = data[31:0];
        if (pattern !== 32'h0 && pattern !== 32'hFFFF_FFFF)
          tb_error($sformatf("replica word 0 holds 0x%08x after the BIST", pattern));
      end
      for (int offset = -3; offset <= 14; offset++) begin
        int        address;
        bit [31:0] data;
        realtime   frame_start;
        address = 7 + 29 * (offset + 3);
        data = {16'(address), 16'(~address)};
        written[address] = data;
        host::set_memory_address(WINDOW_REPLICA, 9'(address));
        host::write_register(ADDRESS_MEM_DATA0, data[15:0]);
        host::write_register(ADDRESS_MEM_DATA1, data[31:16]);
        frame_start = $realtime;
        fork
          host::write_register(ADDRESS_MEM_COMMAND, COMMAND_WRITE);
          reset_at(frame_start + spi_period_ns * 31.5 + (offset + 0.1 * ((offset + 3) % 10)) * period_ns);
        join
        wait_first_access();
      end
      host::set_memory_address(WINDOW_REPLICA, 9'd0);
      for (int j = 0; j < 512; j++) begin
        bit [63:0] data;
        if (written.exists(j)) begin
          host::memory_read_next(data, 2, 0);
          if (data[31:0] !== pattern && data[31:0] !== written[j])
            tb_error($sformatf("replica word 0x%03x written across a reset reads 0x%08x (old 0x%08x, new 0x%08x)",
                               j, data[31:0], pattern, written[j]));
        end else begin
          host::memory_read_next(data, 1, 0);
          if (data[15:0] !== pattern[15:0])
            tb_error($sformatf("replica word 0x%03x reads 0x%04x in bits 15:0, expected 0x%04x", j, data[15:0],
                               pattern[15:0]));
        end
      end

      // reset released at each bit of a frame: that frame is ignored whole
      for (int b = 0; b <= 31; b++) begin
        realtime frame_start;
        rst_n = 1'b0;
        judge = 0;
        clear_run_state();
        waits::cycles(9);
        frame_start = $realtime;
        fork
          begin
            if (b % 4 == 3)
              host::frame({1'b1, ADDRESS_ID, 8'h00, 16'h0000}, response);
            else
              host::frame({1'b0, ADDRESS_LAG_CENTRE, 8'h00, 16'(b + 1)}, response);
          end
          begin
            #(spi_period_ns * (b + 0.2));
            rst_n = 1'b1;
            reset_release_time = $realtime;
            irq_enable_value = 0;
            waits::cycles(3);
            judge = 1;
          end
        join
        if (response !== 32'h0)
          tb_error($sformatf("frame across the reset release at bit %0d: spi_miso gave 0x%08x", b, response));
        host::expect_register(ADDRESS_LAG_CENTRE, 16'h0078, 16'hFFFF,
                        $sformatf("frame across the reset release at bit %0d:", b));
        host::write_register(ADDRESS_LAG_CENTRE, 16'(b + 100));
        host::expect_register(ADDRESS_LAG_CENTRE, 16'(b + 100), 16'hFFFF, "the next frame:");
      end
      host::forget_memory_data();

      // spi_cs_n raised in the middle of a frame, alone and with rst_n
      for (int bits = 1; bits < 32; bits += 5) begin
        host::frame({1'b0, ADDRESS_LAG_CENTRE, 8'h00, 16'h00EE}, response, bits);
        host::expect_register(ADDRESS_LAG_CENTRE, 16'd131, 16'hFFFF, $sformatf("after a %0d-bit frame:", bits));
      end
      fork
        host::frame({1'b0, ADDRESS_LAG_CENTRE, 8'h00, 16'h00EE}, response, 20);
        reset_at($realtime + spi_period_ns * 20.0);
      join
      wait_first_access();
      host::expect_register(ADDRESS_LAG_CENTRE, 16'h0078, 16'hFFFF, "frame cut by spi_cs_n and rst_n:");
      host::write_register(ADDRESS_LAG_CENTRE, 16'h0021);
      host::expect_register(ADDRESS_LAG_CENTRE, 16'h0021, 16'hFFFF, "the next frame:");
    endtask

    // CAPTURE TIMING
    static task run_capture();
      realtime first;
      watchdog_cycles = 200_000;
      lock_check = LOCK_LOW;
      stimulus = STIMULUS_RANDOM;
      make_coefficients(0, 1);
      reference.set_coefficient(0, 0, 16'sh7FFF);
      load_coefficients(0, 1);
      set_run_registers(RATIO_ONE, 0);

      // latest: random bits until 3.5 ns less up to 0.4 ns of jitter
      u_adc.invalid_window = 1;
      u_adc.drive_delay_ns = 3.5;
      u_adc.jitter_ns = 0.4;
      start_run_aligned(0, first);
      waits::frames(8, "latest lane timing");

      // earliest: each bit right at the falling edge
      u_adc.invalid_window = 0;
      u_adc.drive_delay_ns = 0.0;
      u_adc.jitter_ns = 0.0;
      waits::frames(8, "earliest lane timing");
      stop_run();
      check_stopped("capture");
    endtask

    // NO SIGNAL, SEARCH EDGE AND DEEP PEAK
    // Zero input with the loop on is part of the slip run. Each case here runs
    // past the first full window, so that its first block could be valid.
    static task run_no_signal();
      watchdog_cycles = 1_800_000;

      // noise only, then a tone on the lower search edge, as the model runs them
      lock_check = LOCK_FROM_FILE;
      vectors::read("bench_noise");
      load_file_tables("bench_flat_replica.hex");

      // The whole replica, because the leaving reads of the first 256 frames
      // take words 256 to 511, and an unwritten word makes every bin unknown in
      // a four-state simulator even though it is multiplied by zero
      load_replica(0, 512);
      load_file_phases();
      host::expect_no_write_error("replica load");
      run_file_scenario("noise");

      // No block of the noise is valid, so nothing but the rounding of the
      // sliding-DFT update sets the bin state read here. Only bin 0, whose
      // twiddle is real, meets exact ties of the rounding, so it is read in
      // every channel as well.
      check_bins("noise, stopped", "bench_noise", 0);
      check_bins("noise, stopped", "bench_noise", 0, 0);

      // The tone's run has the wrap hold on, at the rising sweep's settings,
      // so that block 287 is held and block 319 judged
      vectors::read("bench_edge");
      load_file_phases();
      run_file_scenario("tone on bin 2");

      // a peak with neighbours far below it, for the top of the fit's range
      vectors::read("bench_peak");
      load_file_phases();
      run_file_scenario("deep peak", 1);

      // The run goes on, on zero samples past the vectors, to the last frame
      // of block 319, where a BIST starts. The block would be judged from bins
      // that the BIST overwrites, and with LOCK_COUNT 1 a valid one would set
      // LOCK, but no rate-loop register may change until reset.
      host::write_register(ADDRESS_LOCK_TOLERANCE, 16'hFFFF);
      host::write_register(ADDRESS_LOCK_COUNT, 16'h0001);
      bist_holds_loop("deep peak", 319, 1080);
      apply_reset(8);
    endtask

    // RANDOM REGISTER TRAFFIC WHILE RUNNING
    static bit [6:0] settings [$] = '{ADDRESS_IRQ_ENABLE, ADDRESS_RATIO_INIT_HIGH, ADDRESS_RATIO_INIT_LOW, ADDRESS_LOOP_GAIN,
                               ADDRESS_LOCK_TOLERANCE, ADDRESS_LOCK_COUNT, ADDRESS_POWER_THRESHOLD,
                               ADDRESS_DRIFT_SCALE, ADDRESS_LAG_CENTRE, ADDRESS_RECENTRE_STEP,
                               ADDRESS_RECENTRE_MARGIN, ADDRESS_WRAP_HOLD, ADDRESS_WRAP_GUARD,
                               ADDRESS_SAMPLES_PER_BIN};

    static task run_random();
      int        seed;
      realtime   first;
      bit [15:0] shadow [REGISTER_COUNT];
      bit        loop_enable;
      int        run_length;
      watchdog_cycles = 900_000;
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      void'($urandom(seed));
      make_register_table();
      lock_check = LOCK_LOW;
      stimulus = STIMULUS_RANDOM;
      spi_period_ns = 100.0 + $urandom_range(80);
      spi_gap_ns = 100.0 + $urandom_range(200);
      make_coefficients(0, 6);
      make_coefficients(122, 6);
      load_coefficients(0, 6);
      load_coefficients(122, 6);
      for (int i = 0; i < REGISTER_COUNT; i++)
        shadow[i] = registers[i].reset_value;

      for (int segment = 0; segment < 3; segment++) begin
        bit [31:0] ratio;
        ratio = RATIO_ONE + 32'($signed($urandom_range(256)) - 128) * 32'd4096;
        loop_enable = $urandom_range(1);
        ratio_follows_blocks = loop_enable;
        set_run_registers(ratio, $urandom_range(30));
        shadow[ADDRESS_RATIO_INIT_HIGH] = ratio[31:16];
        shadow[ADDRESS_RATIO_INIT_LOW] = ratio[15:0];
        shadow[ADDRESS_LAG_CENTRE] = 16'(lag_centre_value);
        start_run_any(loop_enable);
        run_length = frames_checked + 10 + $urandom_range(8);
        while (frames_checked < run_length) begin
          int        action;
          bit [6:0]  address;
          bit [15:0] value;
          action = $urandom_range(9);
          address = 7'($urandom_range(REGISTER_COUNT - 1));
          if (action < 3) begin
            // a setting, which takes effect only at the next start
            // RATIO_INIT and LAG_CENTRE are left alone until the first frame,
            // since the specification does not say whether a write during
            // clearing still counts for the run
            address = settings[$urandom_range(settings.size() - 1)];
            if (run_frames == 0 && address inside {ADDRESS_RATIO_INIT_HIGH, ADDRESS_RATIO_INIT_LOW, ADDRESS_LAG_CENTRE})
              address = ADDRESS_LOOP_GAIN;
            value = 16'($urandom);
            if (address == ADDRESS_LAG_CENTRE)
              value = 16'($urandom_range(240));
            host::write_register(address, value);
            shadow[address] = value & registers[address].writable;
          end else if (action < 6) begin
            host::read_register(address, value);
            if (address inside {settings} && value != shadow[address])
              tb_error($sformatf("register 0x%02x reads 0x%04x, written 0x%04x", address, value, shadow[address]));
            if (address == ADDRESS_ID && value != ID_VALUE)
              tb_error($sformatf("ID reads 0x%04x", value));
            if (address == ADDRESS_REVISION && value != REVISION_VALUE)
              tb_error($sformatf("REVISION reads 0x%04x", value));
            if (address == ADDRESS_BIST_RESULT && value != 16'h0000)
              tb_error($sformatf("BIST_RESULT reads 0x%04x", value));
            // No run here reaches frame 256, the earliest re-centring
            if (address inside {ADDRESS_REPLICA_OFFSET, ADDRESS_PEAK_REPLICA_OFFSET} && value != 16'h0000)
              tb_error($sformatf("register 0x%02x reads 0x%04x without a re-centre", address, value));
            // nor frame 33, where the first block is counted
            if (address == ADDRESS_BLOCK_COUNT && value != 16'h0000)
              tb_error($sformatf("BLOCK_COUNT reads 0x%04x before the first block", value));
            if (address == ADDRESS_CONTROL && value != (CONTROL_RUN | (loop_enable ? CONTROL_LOOP_ENABLE : 16'h0)))
              tb_error($sformatf("CONTROL reads 0x%04x while running", value));
          end else if (action == 6) begin
            int a;
            a = 4 * ($urandom_range(1) ? $urandom_range(5) : 122 + $urandom_range(5)) + $urandom_range(3);
            host::expect_memory(WINDOW_COEFFICIENT, 9'(a), coefficient_word(a / 4, a % 4), 4, 1, "while running:");
          end else if (action == 7) begin
            host::expect_ratio(reference.ratio, "while running");
            check_lag_register("while running");
          end else if (action == 8) begin
            host::set_memory_address(WINDOW_COEFFICIENT, 9'($urandom_range(23)));
            host::memory_write_next({$urandom, $urandom}, 4);
            host::expect_register(ADDRESS_STATUS, STATUS_ACTIVE | STATUS_WRITE_ERROR, 16'hFFFF, "refused write:");
            host::write_register(ADDRESS_STATUS, STATUS_WRITE_ERROR);
          end else begin
            host::expect_register(7'(REGISTER_COUNT + $urandom_range(127 - REGISTER_COUNT)), 16'h0000, 16'hFFFF,
                            "unlisted:");
          end
        end
        stop_run(loop_enable);
        check_stopped("random traffic");
      end
      ratio_follows_blocks = 0;
    endtask

    // RE-CENTRING AND WRAP HOLD
    // Both scenarios run on the falling sweep. Each frame reads PEAK, then
    // PEAK_REPLICA_OFFSET and one more register: three reads are all that fit
    // in a frame at 10 MHz.
    static realtime frame_zero_start;
    static bit      count_in_file = 0;         // BLOCK_COUNT is in the vectors and read around each update
    static int      ratio_first = -1;          // frames in which RATIO_HIGH was sampled
    static int      ratio_last = -1;

    static function string register_name(bit [6:0] address);
      case (address)
        ADDRESS_STATUS:              return "STATUS";
        ADDRESS_RATIO_HIGH:          return "RATIO_HIGH";
        ADDRESS_RATIO_LOW:           return "RATIO_LOW";
        ADDRESS_LAG:                 return "LAG";
        ADDRESS_PEAK:                return "PEAK";
        ADDRESS_RESIDUAL:            return "RESIDUAL";
        ADDRESS_RECENTRE_STEP:       return "RECENTRE_STEP";
        ADDRESS_REPLICA_OFFSET:      return "REPLICA_OFFSET";
        ADDRESS_PEAK_REPLICA_OFFSET: return "PEAK_REPLICA_OFFSET";
        ADDRESS_WRAP_HOLD:           return "WRAP_HOLD";
        ADDRESS_WRAP_GUARD:          return "WRAP_GUARD";
        ADDRESS_SAMPLES_PER_BIN:     return "SAMPLES_PER_BIN";
        ADDRESS_BLOCK_COUNT:         return "BLOCK_COUNT";
        default:                     return $sformatf("register 0x%02x", address);
      endcase
    endfunction

    // Run frames are taken from the ADC frames, which the chip's frame sync
    // starts. The clock's half period rounds to 4.340 ns, so a time counted
    // from frame_zero_start with period_ns falls a cycle behind every 12 frames.
    static function int frame_at(realtime when);
      return u_adc.frame_started(when) - run_first_frame;
    endfunction

    static function realtime frame_time(int t);
      int number;
      number = u_adc.frames_sent - 1;
      return u_adc.record_start[u_adc.find_record(number)]
             + (run_first_frame + t - number) * FRAME_CYCLES * period_ns;
    endfunction

    static task wait_until(realtime when);
      if (when < $realtime)
        tb_error($sformatf("bench timing: %0.1f ns asked for at %0.1f ns", when, $realtime));
      else
        #(when - $realtime);
    endtask

    // A read is sampled between the 8th and 16th rising edges of spi_sclk. Eight
    // core cycles either side cover the synchronizer and the update in the cycle
    // after a frame start, so a read away from a frame start names one frame.
    static task read_in_frames(bit [6:0] address, output bit [15:0] value, output int first, output int last);
      realtime issued;
      issued = $realtime;
      host::read_register(address, value);
      first = frame_at(issued + 7.5 * spi_period_ns - 8 * period_ns);
      last = frame_at(issued + 15.5 * spi_period_ns + 8 * period_ns);
    endtask

    static function void check_in_frames(string where, bit [6:0] address, bit [15:0] value, int first, int last);
      for (int t = first; t <= last; t++)
        if (t >= 0 && t < file_frames && vectors::register_value(address, t) == value)
          return;
      tb_error($sformatf("%s frame %0d: %s reads 0x%04x, expected 0x%04x", where, first, register_name(address),
                         value, vectors::register_value(address, first)));
    endfunction

    static function bit changes_near(bit [6:0] address, int t);
      if (t > 0 && vectors::register_value(address, t) != vectors::register_value(address, t - 1))
        return 1;
      return t + 1 < file_frames && vectors::register_value(address, t) != vectors::register_value(address, t + 1);
    endfunction

    // Third read of frame t. The pinned register is read in both frames around
    // each of its changes, so that the change is placed to the frame.
    static function bit [6:0] third_register(int t, bit [6:0] pinned);
      if (changes_near(pinned, t))
        return pinned;
      if (count_in_file && t % 32 <= 1)
        return ADDRESS_BLOCK_COUNT;
      case (t % 32)
        3:       return ADDRESS_RATIO_HIGH;
        4:       return ADDRESS_RATIO_LOW;
        5:       return ADDRESS_RESIDUAL;
        6:       return ADDRESS_LAG;
        default: return (t % 2 == 1) ? ADDRESS_REPLICA_OFFSET : ADDRESS_STATUS;
      endcase
    endfunction

    // PEAK and the offset that the read copies
    static task read_peak(string where);
      bit [15:0] value;
      int        first;
      int        last;
      int        offset_first;
      int        offset_last;
      read_in_frames(ADDRESS_PEAK, value, first, last);
      check_in_frames(where, ADDRESS_PEAK, value, first, last);
      read_in_frames(ADDRESS_PEAK_REPLICA_OFFSET, value, offset_first, offset_last);
      check_in_frames(where, ADDRESS_PEAK_REPLICA_OFFSET, value, first, last);
    endtask

    // Three accesses in each frame from first to last, the first 20 cycles into it.
    // A write of the model's run is the first access of its frame, so that it
    // completes well inside the frame, and it is read back in the next frame
    // in which the pinned register does not change.
    static task read_every_frame(string where, int first_frame, int last_frame, bit [6:0] pinned);
      bit [6:0]  readback_address;
      bit [15:0] readback_value;
      int        readback_frame = -1;
      ratio_first = -1;
      for (int t = first_frame; t <= last_frame; t++) begin
        bit [6:0]  address;
        bit [15:0] value;
        int        first;
        int        last;
        wait_until(frame_time(t) + 20 * period_ns);
        if (vectors::write_in_frame(t, address, value)) begin
          host::write_register(address, value);
          readback_address = address;
          readback_value = value;
          readback_frame = t;
          read_peak(where);
          continue;
        end
        read_peak(where);
        address = third_register(t, pinned);
        if (readback_frame >= 0 && !changes_near(pinned, t)) begin
          host::expect_register(readback_address, readback_value, 16'hFFFF,
                                $sformatf("%s frame %0d: %s written in frame %0d:", where, t,
                                          register_name(readback_address), readback_frame));
          readback_frame = -1;
        end else if (address == ADDRESS_RATIO_LOW) begin
          if (ratio_first >= 0) begin
            read_in_frames(ADDRESS_RATIO_LOW, value, first, last);
            check_in_frames(where, ADDRESS_RATIO_LOW, value, ratio_first, ratio_last);
          end
        end else begin
          read_in_frames(address, value, first, last);
          check_in_frames(where, address, value, first, last);
          if (address == ADDRESS_RATIO_HIGH) begin
            ratio_first = first;
            ratio_last = last;
          end
        end
      end
    endtask

    // Runs the scenario read last from its start to its stop frame, reading
    // every frame, and clears RUN 100 cycles into the stop frame
    static task run_every_frame(string where, bit [6:0] pinned, output bit loop_enable);
      int stop;
      stop = vectors::final_frame();
      vectors::apply_registers(loop_enable, ratio_init_value, lag_centre_value);
      stimulus = STIMULUS_VECTOR;
      start_run_aligned(loop_enable, frame_zero_start);
      host::expect_register(ADDRESS_REPLICA_OFFSET, 16'h0000, 16'hFFFF, {where, ", clearing:"});
      host::expect_register(ADDRESS_BLOCK_COUNT, 16'h0000, 16'hFFFF, {where, ", clearing:"});
      read_every_frame(where, 0, stop - 2, pinned);
      wait_until(frame_time(stop - 1) + 20 * period_ns);
      read_peak(where);
      waits::spi_edge_at(frame_time(stop) + 100 * period_ns);
      stop_run(loop_enable);
      check_stopped(where);
      if (last_frame_number != run_first_frame + stop)
        tb_error($sformatf("%s: the run ended with frame %0d, expected %0d", where, last_frame_number - run_first_frame,
                           stop));
      stimulus = STIMULUS_ZERO;
    endtask

    // Registers that keep their values while stopped, against the stop frame
    static task expect_stopped(string where, bit [6:0] stopped_registers []);
      int stop;
      stop = vectors::final_frame();
      host::expect_status(vectors::status_register(stop) & ~STATUS_ACTIVE, where);
      foreach (stopped_registers[i])
        host::expect_register(stopped_registers[i], vectors::register_value(stopped_registers[i], stop), 16'hFFFF,
                              where);
    endtask

    // Bin (step c + first_bin) mod 32 of channel c. The usual step of 7 reads
    // 16 even and 16 odd bins.
    static task check_bins(string where, string name, int first_bin, int step = 7);
      $readmemh({CASES, name, "_bins.hex"}, file_bins);
      for (int c = 0; c < CHANNELS; c++) begin
        int       k;
        bit [8:0] address;
        k = (step * c + first_bin) % 32;
        address = {5'(c), 4'(k >> 1)};
        host::expect_memory(2'(2 + k % 2), address, {16'h0, file_bins[(k % 2) * 512 + address]}, 3, 0,
                            $sformatf("%s: bin %0d of channel %0d:", where, k, c));
      end
    endtask

    static bit [6:0] offset_registers [] = '{ADDRESS_REPLICA_OFFSET, ADDRESS_PEAK, ADDRESS_PEAK_REPLICA_OFFSET};
    static bit [6:0] wrap_registers [] = '{ADDRESS_BLOCK_COUNT, ADDRESS_REPLICA_OFFSET, ADDRESS_PEAK,
                                           ADDRESS_PEAK_REPLICA_OFFSET};
    static bit [6:0] settings_written [] = '{ADDRESS_RECENTRE_STEP, ADDRESS_WRAP_HOLD, ADDRESS_WRAP_GUARD,
                                             ADDRESS_SAMPLES_PER_BIN};

    static task run_recentre();
      watchdog_cycles = 4_000_000;
      stimulus = STIMULUS_ZERO;
      lock_check = LOCK_FROM_FILE;
      irq_from_file = 1;
      load_file_tables("replica_falling.hex");
      load_replica(0, 512);
      vectors::read("recentre_lower");
      load_file_phases();
      vectors::read("wrap_hold");
      load_file_phases(1);
      host::expect_no_write_error("replica and coefficient load");
      run_lower();
      run_wrap_hold();
    endtask

    // LOWER EDGE
    // An echo inside the lower margin, judged at block 287, which sets LOCK
    // and re-centres. RECENTRE_STEP is written in the hold and RUN cleared in
    // it, then rst_n follows while the chip is stopped.
    static task run_lower();
      bit        loop_enable;
      bit [15:0] stopped;
      vectors::read("recentre_lower");
      if (!file_status[vectors::final_frame()][2])
        tb_error($sformatf("recentre_lower: not in a hold at frame %0d", vectors::final_frame()));
      host::write_register(ADDRESS_IRQ_ENABLE, STATUS_RECENTRED);
      run_every_frame("lower", ADDRESS_STATUS, loop_enable);

      // stopped in the hold: the offsets, RECENTRING and the hold stay
      stopped = vectors::status_register(vectors::final_frame()) & ~STATUS_ACTIVE;
      expect_stopped("lower, stopped:", offset_registers);
      waits::cycles(3 * FRAME_CYCLES);
      expect_stopped("lower, three frames after the stop:", offset_registers);
      host::expect_register(ADDRESS_RECENTRE_STEP, vectors::last_setting(ADDRESS_RECENTRE_STEP), 16'hFFFF,
                            "lower, stopped:");
      check_pins(1, 0, 0, "lower, stopped with RECENTRED");

      // Bin state after the last frame. The entering read has used the new
      // offset since frame 289 and the leaving read still 0, so every bin
      // depends on both.
      check_bins("lower, stopped", "recentre_lower", 0);

      // a 0 in RECENTRED keeps it, and RECENTRING takes no write
      host::write_register(ADDRESS_STATUS, ~(STATUS_RECENTRED | STATUS_SLIP));
      host::expect_status(stopped, "lower, after writing 0 to RECENTRED and 1 to RECENTRING:");
      check_pins(1, 0, 0, "lower, RECENTRED kept");

      // rst_n in the hold ends it and clears the offsets. The memories keep
      // their contents through rst_n.
      reset_at($realtime);
      wait_first_access();
      check_pins(0, 0, 0, "lower, after rst_n in the hold");
      bench_log::pin("lock", lock, 0, "lower, after rst_n in the hold");
      make_register_table();
      expect_reset_values("after rst_n in the hold:");
      check_bins("lower, after rst_n", "recentre_lower", 16);
    endtask

    // WRAP HOLD
    // An echo near the upper edge with the wrap hold on. Block 287 is judged
    // and sets LOCK, block 319 is wrap-held and re-centres, block 703 is
    // judged after the hold, and the 17th held block in a row after it
    // clears LOCK once the echo has ended. The writes of the run turn the
    // sweep's sign in the last frame of a judged block, hold a block by two
    // writes that each alone would not, and clear WRAP_HOLD in the last frame
    // of a held block. The run stops after a held block, and a restart clears
    // the hold's state.
    static task run_wrap_hold();
      bit        loop_enable;
      bit [15:0] stopped;
      vectors::read("wrap_hold");
      if (!file_status[vectors::final_frame()][4])
        tb_error($sformatf("wrap_hold: no held block at frame %0d", vectors::final_frame()));
      host::write_register(ADDRESS_IRQ_ENABLE, STATUS_RECENTRED);
      count_in_file = 1;
      run_every_frame("wrap hold", ADDRESS_STATUS, loop_enable);
      irq_from_file = 0;
      count_in_file = 0;

      // Stopped after a held block: the run of held blocks, WRAP_HELD and
      // BLOCK_COUNT keep their values, and so do the settings last written
      stopped = vectors::status_register(vectors::final_frame()) & ~STATUS_ACTIVE;
      expect_stopped("wrap hold, stopped:", wrap_registers);
      foreach (settings_written[i])
        host::expect_register(settings_written[i], vectors::last_setting(settings_written[i]), 16'hFFFF,
                              "wrap hold, stopped:");
      waits::cycles(3 * FRAME_CYCLES);
      expect_stopped("wrap hold, three frames after the stop:", wrap_registers);
      check_pins(1, 0, 0, "wrap hold, stopped with RECENTRED");

      // Both offsets have been 96 since the hold ended
      check_bins("wrap hold, stopped", "wrap_hold", 8);

      // RUN again clears the offsets, the run of held blocks, WRAP_HELD and
      // BLOCK_COUNT, and leaves RECENTRED
      lock_check = LOCK_LOW;
      start_run_aligned(loop_enable, frame_zero_start);
      host::expect_status(STATUS_CLEARING | STATUS_RECENTRED, "wrap hold, restart, clearing:");
      host::expect_register(ADDRESS_BLOCK_COUNT, 16'h0000, 16'hFFFF, "wrap hold, restart, clearing:");
      host::expect_register(ADDRESS_REPLICA_OFFSET, 16'h0000, 16'hFFFF, "wrap hold, restart, clearing:");
      waits::frames(2, "wrap hold, restart");
      host::expect_status(STATUS_ACTIVE | STATUS_RECENTRED, "wrap hold, restart:");
      stop_run(loop_enable);
      check_stopped("wrap hold, restart");
      host::write_register(ADDRESS_STATUS, STATUS_RECENTRED);
      host::expect_status(16'h0000, "wrap hold, after the restart:");
      check_pins(0, 0, 0, "wrap hold, after the restart");
    endtask

  endclass

  // WATCHDOG AND RESULT

  initial begin
    forever begin
      @(ticks);
      watchdog_cycles -= 100;
      if (watchdog_cycles <= 0) begin
        tb_error("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $error("watchdog expired");
        $finish;
      end
    end
  end

  task automatic finish_run(string name);
    if (error_count == 0) begin
      $display("%s: %0d frames checked in %0.2f ms", name, frames_checked, $realtime / 1.0e6);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("%s failed", name);
    end
    $finish;
  endtask

  // RUN SELECTION
  string test = "";

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($test$plusargs("keep_going"))
      stop_on_errors = 0;
    #(0.1);
    rst_n = 1'b0;
    runs::apply_reset(10);
    case (test)
      "workload":   runs::run_workload();
      "still":      runs::run_still();
      "registers":  runs::run_registers();
      "memory":     runs::run_memory();
      "bist":       runs::run_bist();
      "slip":       runs::run_slip();
      "lag_zero":   runs::run_lag_zero();
      "no_signal":  runs::run_no_signal();
      "resets":     runs::run_resets();
      "capture":    runs::run_capture();
      "random":     runs::run_random();
      "recentre":   runs::run_recentre();
      "bist_stuck": runs::run_bist_stuck();
      default:      tb_error($sformatf("unknown test %s", test));
    endcase
    finish_run(test);
  end

endmodule

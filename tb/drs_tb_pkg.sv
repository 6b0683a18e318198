// Register map and output-word reference of the Istres-DRS testbench.
package drs_tb_pkg;

  // REGISTER ADDRESSES
  localparam bit [6:0] ADDRESS_ID              = 7'h00;
  localparam bit [6:0] ADDRESS_CONTROL         = 7'h01;
  localparam bit [6:0] ADDRESS_STATUS          = 7'h02;
  localparam bit [6:0] ADDRESS_IRQ_ENABLE      = 7'h03;
  localparam bit [6:0] ADDRESS_RATIO_INIT_HIGH = 7'h04;
  localparam bit [6:0] ADDRESS_RATIO_INIT_LOW  = 7'h05;
  localparam bit [6:0] ADDRESS_RATIO_HIGH      = 7'h06;
  localparam bit [6:0] ADDRESS_RATIO_LOW       = 7'h07;
  localparam bit [6:0] ADDRESS_LOOP_GAIN       = 7'h08;
  localparam bit [6:0] ADDRESS_LOCK_TOLERANCE  = 7'h09;
  localparam bit [6:0] ADDRESS_LOCK_COUNT      = 7'h0A;
  localparam bit [6:0] ADDRESS_POWER_THRESHOLD = 7'h0B;
  localparam bit [6:0] ADDRESS_DRIFT_SCALE     = 7'h0C;
  localparam bit [6:0] ADDRESS_LAG_CENTRE      = 7'h0D;
  localparam bit [6:0] ADDRESS_LAG             = 7'h0E;
  localparam bit [6:0] ADDRESS_PEAK            = 7'h0F;
  localparam bit [6:0] ADDRESS_MEM_ADDRESS     = 7'h10;
  localparam bit [6:0] ADDRESS_MEM_COMMAND     = 7'h11;
  localparam bit [6:0] ADDRESS_MEM_DATA0       = 7'h12;
  localparam bit [6:0] ADDRESS_MEM_DATA1       = 7'h13;
  localparam bit [6:0] ADDRESS_MEM_DATA2       = 7'h14;
  localparam bit [6:0] ADDRESS_MEM_DATA3       = 7'h15;
  localparam bit [6:0] ADDRESS_BIST_RESULT     = 7'h16;
  localparam bit [6:0] ADDRESS_RESIDUAL        = 7'h17;
  localparam int       REGISTER_COUNT          = 24;

  // STATUS AND CONTROL BITS
  localparam bit [15:0] CONTROL_RUN         = 16'h0001;
  localparam bit [15:0] CONTROL_LOOP_ENABLE = 16'h0002;
  localparam bit [15:0] STATUS_LOCK         = 16'h0001;
  localparam bit [15:0] STATUS_SLIP         = 16'h0002;
  localparam bit [15:0] STATUS_WRITE_ERROR  = 16'h0004;
  localparam bit [15:0] STATUS_BIST_DONE    = 16'h0008;
  localparam bit [15:0] STATUS_BIST_FAIL    = 16'h0010;
  localparam bit [15:0] STATUS_CLEARING     = 16'h0020;
  localparam bit [15:0] STATUS_ACTIVE       = 16'h0040;
  localparam bit [15:0] STATUS_MEM_BUSY     = 16'h0080;

  // MEMORY WINDOWS AND COMMANDS
  localparam bit [1:0]  WINDOW_REPLICA     = 2'd0;
  localparam bit [1:0]  WINDOW_COEFFICIENT = 2'd1;
  localparam bit [1:0]  WINDOW_BIN_EVEN    = 2'd2;
  localparam bit [1:0]  WINDOW_BIN_ODD     = 2'd3;
  localparam bit [15:0] COMMAND_READ       = 16'd1;
  localparam bit [15:0] COMMAND_WRITE      = 16'd2;

  // RATE-LOOP REGISTER FIELDS
  localparam bit [15:0] LOCK_TOLERANCE_RESET  = 16'h0100;
  localparam bit [15:0] LOCK_TOLERANCE_BITS   = 16'hFFFF;
  localparam bit [15:0] POWER_THRESHOLD_RESET = 16'h0010;
  localparam bit [15:0] POWER_THRESHOLD_BITS  = 16'hFFFF;
  localparam bit [15:0] DRIFT_SCALE_RESET     = 16'h0800;
  localparam bit [15:0] DRIFT_SCALE_BITS      = 16'hFFFF;

  // FRAME AND OUTPUT
  localparam int        FRAME_CYCLES       = 1200;
  localparam int        CHANNELS           = 32;
  localparam int        TAPS               = 16;
  localparam int        PHASES             = 128;
  localparam int        HISTORY            = 256;
  localparam int        LAG_LIMIT          = 240;
  localparam int        LATENCY_LIMIT      = 20;
  localparam bit [31:0] RATIO_ONE          = 32'h4000_0000;

  // ERROR COUNT
  real clock_period_ns = 8.6806;
  int  error_count     = 0;
  bit  stop_on_errors  = 1;

  // Class methods are compiled once, where a package function is copied into
  // every caller, which made the bench slow to compile.
  class bench_log;
    static function void error(string message);
      error_count++;
      $display("%0.1f ns BENCH ERROR %s", $realtime, message);
      if (stop_on_errors && error_count >= 20) begin
        $display("BENCH FAIL: %0d errors", error_count);
        $error("bench stopped after %0d errors", error_count);
        $finish;
      end
    endfunction
  endclass

  function automatic void tb_error(string message);
    bench_log::error(message);
  endfunction

  // Whole core cycles between two pad times
  function automatic int cycles_between(realtime earlier, realtime later);
    return $rtoi((later - earlier) / clock_period_ns + ((later >= earlier) ? 0.5 : -0.5));
  endfunction

  // One complete output frame as the receiver samples it
  typedef struct {
    logic [15:0] words [32];
    realtime     times [32];
  } output_frame_t;

  // Channel carried by output word k of a frame (arrival order)
  function automatic int word_channel(int k);
    return 4 * (k % 8) + k / 8;
  endfunction

  function automatic shortint saturate16(longint value);
    if (value > 32767)
      return 16'sh7FFF;
    if (value < -32768)
      return -16'sh8000;
    return shortint'(value);
  endfunction

  // OUTPUT WORD REFERENCE
  class output_reference;
    shortint   coefficient [PHASES][TAPS];
    bit        coefficient_known [PHASES];
    shortint   history [CHANNELS][HISTORY];
    int        frame;
    int        lag;
    bit [29:0] phase;
    bit [31:0] ratio;
    int        lag_centre;
    int        slips;

    // Loop bounds kept in variables, so that the loops stay loops in a
    // compiled simulator instead of being unrolled
    int        channel_count = CHANNELS;
    int        tap_count = TAPS;
    int        phase_count = PHASES;
    int        history_count = HISTORY;

    function new();
      for (int p = 0; p < phase_count; p++) begin
        coefficient_known[p] = 0;
        for (int n = 0; n < tap_count; n++)
          coefficient[p][n] = 0;
      end
      start_run(RATIO_ONE, 120);
    endfunction

    function void set_coefficient(int p, int n, shortint value);
      coefficient[p][n] = value;
    endfunction

    function void start_run(bit [31:0] ratio_init, int lag_centre_value);
      for (int c = 0; c < channel_count; c++)
        for (int i = 0; i < history_count; i++)
          history[c][i] = 0;
      frame = 0;
      lag = lag_centre_value;
      phase = 0;
      ratio = ratio_init;
      lag_centre = lag_centre_value;
      slips = 0;
    endfunction

    function int phase_index();
      return int'(phase[29:23]);
    endfunction

    // Stores the frame's samples and returns its words in arrival order
    function void frame_words(input shortint samples [CHANNELS], output shortint words [CHANNELS],
                              output bit phase_loaded);
      int p;
      p = phase_index();
      phase_loaded = coefficient_known[p];
      for (int c = 0; c < channel_count; c++)
        history[c][frame % HISTORY] = samples[c];
      for (int k = 0; k < channel_count; k++) begin
        int     c;
        longint acc;
        c = word_channel(k);
        acc = 0;
        for (int n = 0; n < tap_count; n++) begin
          int age;
          age = lag + n;
          if (age <= frame)
            acc += longint'(history[c][(frame - age) % HISTORY]) * longint'(coefficient[p][n]);
        end
        words[k] = saturate16((acc + 64'sd16384) >>> 15);
      end
    endfunction

    // Phase and lag step before the next frame
    function void step();
      bit [31:0] sum;
      int        carry;
      int        next_lag;
      sum = {2'b00, phase} + ratio;
      carry = int'(sum[31:30]);
      phase = sum[29:0];
      next_lag = lag + 1 - carry;
      if (next_lag < 0 || next_lag > LAG_LIMIT) begin
        next_lag = lag_centre;
        slips++;
      end
      lag = next_lag;
      frame++;
    endfunction

    // LAG register value (L, p) a number of steps ahead, without changing the state
    function bit [15:0] lag_register_ahead(int steps);
      bit [29:0] saved_phase;
      int        saved_lag;
      int        saved_frame;
      int        saved_slips;
      bit [15:0] value;
      saved_phase = phase;
      saved_lag = lag;
      saved_frame = frame;
      saved_slips = slips;
      for (int i = 0; i < steps; i++)
        step();
      value = {1'b0, phase[29:23], lag[7:0]};
      phase = saved_phase;
      lag = saved_lag;
      frame = saved_frame;
      slips = saved_slips;
      return value;
    endfunction
  endclass

endpackage

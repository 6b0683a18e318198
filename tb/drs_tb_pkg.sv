// Register map and output-word reference of the Istres-DRS testbench.
`timescale 1ns/1ps
package drs_tb_pkg;

  // REGISTER ADDRESSES
  localparam bit [6:0] ADDRESS_ID                  = 7'h00;
  localparam bit [6:0] ADDRESS_CONTROL             = 7'h01;
  localparam bit [6:0] ADDRESS_STATUS              = 7'h02;
  localparam bit [6:0] ADDRESS_IRQ_ENABLE          = 7'h03;
  localparam bit [6:0] ADDRESS_RATIO_INIT_HIGH     = 7'h04;
  localparam bit [6:0] ADDRESS_RATIO_INIT_LOW      = 7'h05;
  localparam bit [6:0] ADDRESS_RATIO_HIGH          = 7'h06;
  localparam bit [6:0] ADDRESS_RATIO_LOW           = 7'h07;
  localparam bit [6:0] ADDRESS_LOOP_GAIN           = 7'h08;
  localparam bit [6:0] ADDRESS_LOCK_TOLERANCE      = 7'h09;
  localparam bit [6:0] ADDRESS_LOCK_COUNT          = 7'h0A;
  localparam bit [6:0] ADDRESS_POWER_THRESHOLD     = 7'h0B;
  localparam bit [6:0] ADDRESS_DRIFT_SCALE         = 7'h0C;
  localparam bit [6:0] ADDRESS_LAG_CENTRE          = 7'h0D;
  localparam bit [6:0] ADDRESS_LAG                 = 7'h0E;
  localparam bit [6:0] ADDRESS_PEAK                = 7'h0F;
  localparam bit [6:0] ADDRESS_MEM_ADDRESS         = 7'h10;
  localparam bit [6:0] ADDRESS_MEM_COMMAND         = 7'h11;
  localparam bit [6:0] ADDRESS_MEM_DATA0           = 7'h12;
  localparam bit [6:0] ADDRESS_MEM_DATA1           = 7'h13;
  localparam bit [6:0] ADDRESS_MEM_DATA2           = 7'h14;
  localparam bit [6:0] ADDRESS_MEM_DATA3           = 7'h15;
  localparam bit [6:0] ADDRESS_BIST_RESULT         = 7'h16;
  localparam bit [6:0] ADDRESS_RESIDUAL            = 7'h17;
  localparam bit [6:0] ADDRESS_RECENTRE_STEP       = 7'h18;
  localparam bit [6:0] ADDRESS_RECENTRE_MARGIN     = 7'h19;
  localparam bit [6:0] ADDRESS_REPLICA_OFFSET      = 7'h1A;
  localparam bit [6:0] ADDRESS_PEAK_REPLICA_OFFSET = 7'h1B;
  localparam bit [6:0] ADDRESS_WRAP_HOLD           = 7'h1C;
  localparam bit [6:0] ADDRESS_WRAP_GUARD          = 7'h1D;
  localparam bit [6:0] ADDRESS_SAMPLES_PER_BIN     = 7'h1E;
  localparam bit [6:0] ADDRESS_BLOCK_COUNT         = 7'h1F;
  localparam bit [6:0] ADDRESS_REVISION            = 7'h20;
  localparam int       REGISTER_COUNT              = 33;

  // IDENTITY
  localparam bit [15:0] ID_VALUE       = 16'hD5A1;
  localparam bit [15:0] REVISION_VALUE = 16'h0201;   // major, minor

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
  localparam bit [15:0] STATUS_RECENTRED    = 16'h0100;
  localparam bit [15:0] STATUS_RECENTRING   = 16'h0200;
  localparam bit [15:0] STATUS_WRAP_HELD    = 16'h0400;
  localparam bit [15:0] IRQ_ENABLE_BITS     = 16'h010E;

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
  localparam bit [15:0] RECENTRE_STEP_BITS    = 16'h01FF;
  localparam bit [15:0] RECENTRE_MARGIN_RESET = 16'h0004;
  localparam bit [15:0] RECENTRE_MARGIN_BITS  = 16'h000F;
  localparam bit [15:0] REPLICA_OFFSET_BITS   = 16'h01FF;
  localparam bit [15:0] WRAP_HOLD_BITS        = 16'h0001;
  localparam bit [15:0] WRAP_GUARD_RESET      = 16'h0008;
  localparam bit [15:0] WRAP_GUARD_BITS       = 16'h00FF;
  localparam bit [15:0] SAMPLES_PER_BIN_RESET = 16'h0040;
  localparam bit [15:0] SAMPLES_PER_BIN_BITS  = 16'h01FF;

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

    // A static output pin against its expected level
    static function void pin(string name, logic value, bit expected, string where);
      if (value !== expected)
        error($sformatf("%s: %s %b, expected %b", where, name, value, expected));
    endfunction
  endclass

  function automatic void tb_error(string message);
    bench_log::error(message);
  endfunction

  // MODEL VECTORS
  // Written by the reference model: samples, words and register values of a
  // run from its first frame, in the formats that the README of the vectors gives
  localparam string CASES       = "tests/cases/";
  localparam int    FILE_FRAMES = 1300;
  logic [31:0]  file_replica [512];
  logic [63:0]  file_coefficients [512];
  logic [23:0]  file_registers [16];
  logic [39:0]  file_writes [16];          // writes during the run: frame in 39:24, address, data
  logic [15:0]  file_input [FILE_FRAMES * CHANNELS];
  logic [15:0]  file_output [FILE_FRAMES * CHANNELS];
  logic [143:0] file_status [FILE_FRAMES];
  logic [47:0] file_bins [1024];          // bin state, index {k[0], channel, k[4:1]}
  int          file_frames = 0;

  // Loop registers read in every block, in the order of their checks
  localparam bit [6:0] LOOP_REGISTERS [6] = '{ADDRESS_RATIO_HIGH, ADDRESS_RATIO_LOW, ADDRESS_PEAK,
                                              ADDRESS_RESIDUAL, ADDRESS_LAG, ADDRESS_STATUS};

  // BENCH PROGRESS
  // Waits wake on the event they wait for or on the coarse tick, which keeps
  // the bench off the per-cycle schedule
  int ticks          = 0;                 // every 100 core cycles
  int frames_checked = 0;                 // output frames checked in the whole run

  // SPI FRAME REQUEST
  // Every SPI frame of the bench is driven by the one process in
  // drs_spi_host, which serves this request. Both sides wait for the events,
  // because a wait on frame_pending itself woke in almost every time step.
  real         spi_period_ns  = 100.0;   // 10 MHz, the fastest the port allows
  real         spi_gap_ns     = 100.0;   // spi_cs_n high between frames
  real         spi_skew_ns    = 0.0;     // spi_mosi changes this long after a falling edge
  realtime     spi_last_rise  = 0;       // time of the 32nd rising edge of the last full frame
  bit          frame_pending  = 0;
  event        frame_requested;
  event        frame_served;
  logic [31:0] frame_command;
  logic [31:0] frame_response;
  int          frame_bits;
  bit          frame_idle_check;         // spi_miso must be low before the frame

  // HOST STATE
  bit [15:0] irq_enable_value = 16'h0000;  // as last written, so that irq can be predicted
  bit [15:0] memory_data_written [4] = '{16'h0, 16'h0, 16'h0, 16'h0};
  bit        memory_data_known [4] = '{1'b1, 1'b1, 1'b1, 1'b1};

  // Whole core cycles between two pad times
  function automatic int cycles_between(realtime earlier, realtime later);
    return $rtoi((later - earlier) / clock_period_ns + ((later >= earlier) ? 0.5 : -0.5));
  endfunction

  // One output frame as the receiver samples it
  typedef struct {
    logic [15:0] words [32];
    realtime     times [32];
    int          count;                  // 32 unless a BIST cut the frame short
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
      bit [32:0] sum;
      int        carry;
      int        next_lag;
      sum = {3'b000, phase} + {1'b0, ratio};
      carry = int'(sum[32:30]);                // 0 to 4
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

  // REGISTER AND MEMORY ACCESS
  // Static tasks of a class are compiled once and called, where a module's
  // task is copied into every caller, which made the bench slow to build.
  class host;

    // One frame of up to 32 bits; fewer bits leave it unfinished
    static task frame(logic [31:0] command, output logic [31:0] response, input int bits = 32,
                      input bit idle_check = 0);
      frame_command = command;
      frame_bits = bits;
      frame_idle_check = idle_check;
      frame_pending = 1;
      -> frame_requested;
      while (frame_pending)
        @(frame_served);
      response = frame_response;
    endtask

    static task write_register(bit [6:0] address, bit [15:0] data);
      logic [31:0] response;
      if (address == ADDRESS_IRQ_ENABLE)
        irq_enable_value |= data & IRQ_ENABLE_BITS;
      frame({1'b0, address, 8'($urandom), data}, response, 32, 1);
      if (response !== 32'h0)
        tb_error($sformatf("write of register 0x%02x: spi_miso gave 0x%08x, expected 0", address, response));
      if (address == ADDRESS_IRQ_ENABLE)
        irq_enable_value = data & IRQ_ENABLE_BITS;
      if (address >= ADDRESS_MEM_DATA0 && address <= ADDRESS_MEM_DATA3) begin
        memory_data_written[address - ADDRESS_MEM_DATA0] = data;
        memory_data_known[address - ADDRESS_MEM_DATA0] = 1;
      end
      if (address == ADDRESS_MEM_COMMAND && data == COMMAND_READ)
        for (int i = 0; i < 4; i++)
          memory_data_known[i] = 0;
    endtask

    static task read_register(bit [6:0] address, output bit [15:0] data);
      logic [31:0] response;
      frame({1'b1, address, 8'($urandom), 16'($urandom)}, response, 32, 1);
      if (response[31:16] !== 16'h0)
        tb_error($sformatf("read of register 0x%02x: spi_miso gave 0x%04x before the data", address,
                           response[31:16]));
      if ($isunknown(response))
        tb_error($sformatf("read of register 0x%02x: unknown bits", address));
      data = response[15:0];
    endtask

    static task expect_register(bit [6:0] address, bit [15:0] expected, bit [15:0] mask = 16'hFFFF,
                                string where = "");
      bit [15:0] data;
      read_register(address, data);
      if ((data & mask) !== (expected & mask))
        tb_error($sformatf("%s register 0x%02x reads 0x%04x, expected 0x%04x (mask 0x%04x)", where, address,
                           data, expected, mask));
    endtask

    static task expect_status(bit [15:0] expected, string where);
      expect_register(ADDRESS_STATUS, expected, 16'hFFFF, where);
    endtask

    static task expect_no_write_error(string where);
      bit [15:0] status;
      read_register(ADDRESS_STATUS, status);
      if (status & STATUS_WRITE_ERROR)
        tb_error($sformatf("%s: STATUS.WRITE_ERROR set (0x%04x)", where, status));
    endtask

    static task expect_ratio(bit [31:0] expected, string where);
      bit [15:0] high;
      bit [15:0] low;
      read_register(ADDRESS_RATIO_HIGH, high);
      read_register(ADDRESS_RATIO_LOW, low);
      if ({high, low} !== expected)
        tb_error($sformatf("%s: ratio reads 0x%04x_%04x, expected 0x%08x", where, high, low, expected));
    endtask

    // MEMORY WINDOWS
    static task set_memory_address(bit [1:0] window, bit [8:0] address);
      write_register(ADDRESS_MEM_ADDRESS, {2'b00, window, 3'b000, address});
    endtask

    // Writes the MEM_DATA registers that differ from what they hold
    static task set_memory_data(bit [63:0] data, int halves);
      for (int i = 0; i < halves; i++) begin
        if (!memory_data_known[i] || data[16 * i +: 16] != memory_data_written[i])
          write_register(7'(ADDRESS_MEM_DATA0 + i), data[16 * i +: 16]);
      end
    endtask

    static task memory_write_next(bit [63:0] data, int halves);
      set_memory_data(data, halves);
      write_register(ADDRESS_MEM_COMMAND, COMMAND_WRITE);
    endtask

    // Waits until MEM_BUSY clears, within the specification's 1,200 cycles
    static task wait_memory_idle(string where);
      bit [15:0] value;
      realtime   issued;
      issued = spi_last_rise;
      forever begin
        read_register(ADDRESS_MEM_COMMAND, value);
        if (value[0] == 1'b0)
          break;
        if (cycles_between(issued, $realtime) > FRAME_CYCLES + 400) begin
          tb_error($sformatf("%s: MEM_BUSY still set %0d cycles after the command", where,
                             cycles_between(issued, $realtime)));
          break;
        end
      end
    endtask

    static task memory_read_next(output bit [63:0] data, input int halves, input bit poll);
      bit [15:0] value;
      write_register(ADDRESS_MEM_COMMAND, COMMAND_READ);
      if (poll)
        wait_memory_idle("memory read");
      data = '0;
      for (int i = 0; i < halves; i++) begin
        read_register(7'(ADDRESS_MEM_DATA0 + i), value);
        data[16 * i +: 16] = value;
      end
    endtask

    static task expect_memory(bit [1:0] window, bit [8:0] address, bit [63:0] expected, int halves, bit poll,
                              string where);
      bit [63:0] data;
      bit [63:0] mask;
      set_memory_address(window, address);
      memory_read_next(data, halves, poll);
      mask = (halves == 4) ? '1 : (64'd1 << (16 * halves)) - 1;
      if ((data & mask) !== (expected & mask))
        tb_error($sformatf("%s window %0d word 0x%03x reads 0x%016x, expected 0x%016x", where, window, address,
                           data & mask, expected & mask));
    endtask

    // After a reset the MEM_DATA registers hold 0 again
    static function void forget_memory_data();
      for (int i = 0; i < 4; i++) begin
        memory_data_written[i] = 16'h0;
        memory_data_known[i] = 1;
      end
    endfunction

  endclass

  // MODEL VECTOR ACCESS
  class vectors;

    static function void read(string name);
      for (int i = 0; i < FILE_FRAMES; i++)
        file_status[i] = '1;
      for (int i = 0; i < 16; i++) begin
        file_registers[i] = '1;
        file_writes[i] = '1;
      end
      $readmemh({CASES, name, "_registers.hex"}, file_registers);
      $readmemh({CASES, name, "_writes.hex"}, file_writes);
      $readmemh({CASES, name, "_input.hex"}, file_input);
      $readmemh({CASES, name, "_output.hex"}, file_output);
      $readmemh({CASES, name, "_status.hex"}, file_status);
      file_frames = 0;
      while (file_frames < FILE_FRAMES && file_status[file_frames] !== '1)
        file_frames++;
      if (file_frames == 0)
        tb_error($sformatf("no vectors read for %s", name));
    endfunction

    // Last frame of the run: the bench clears RUN in frame F - 8 of F
    static function int final_frame();
      return file_frames - 8;
    endfunction

    // A setting as the last write of the run left it
    static function bit [15:0] last_setting(bit [6:0] address);
      bit [15:0] value;
      value = setting(address, 16'h0000);
      for (int i = 0; i < 16 && file_writes[i] !== '1; i++)
        if (file_writes[i][22:16] == address)
          value = file_writes[i][15:0];
      return value;
    endfunction

    // The write that completes in frame t, if any
    static function bit write_in_frame(int t, output bit [6:0] address, output bit [15:0] value);
      for (int i = 0; i < 16 && file_writes[i] !== '1; i++)
        if (int'(file_writes[i][39:24]) == t) begin
          address = file_writes[i][22:16];
          value = file_writes[i][15:0];
          return 1;
        end
      return 0;
    endfunction

    static function bit [31:0] ratio(int t);
      return file_status[t][95:64];
    endfunction

    // Register settings of the model's run, up to CONTROL, which is left out
    static task apply_registers(output bit loop_enable, output bit [31:0] ratio_init, output int lag_centre);
      ratio_init = RATIO_ONE;
      lag_centre = 120;
      loop_enable = 0;
      for (int i = 0; i < 16; i++) begin
        bit [6:0]  address;
        bit [15:0] value;
        if (file_registers[i] === '1)
          break;
        address = file_registers[i][22:16];
        value = file_registers[i][15:0];
        case (address)
          ADDRESS_CONTROL:         loop_enable = value[1];
          ADDRESS_RATIO_INIT_HIGH: ratio_init[31:16] = value;
          ADDRESS_RATIO_INIT_LOW:  ratio_init[15:0] = value;
          ADDRESS_LAG_CENTRE:      lag_centre = int'(value[7:0]);
          default:                 ;
        endcase
        if (address == ADDRESS_CONTROL)
          break;
        host::write_register(address, value);
      end
    endtask

    // A register setting of the model's run, or the value given when it has none
    static function bit [15:0] setting(bit [6:0] address, bit [15:0] otherwise);
      for (int i = 0; i < 16 && file_registers[i] !== '1; i++)
        if (file_registers[i][22:16] == address)
          otherwise = file_registers[i][15:0];
      return otherwise;
    endfunction

    // STATUS while frame t runs
    static function bit [15:0] status_register(int t);
      return STATUS_ACTIVE | 16'(file_status[t][0]) | (16'(file_status[t][1]) << 1)
             | (16'(file_status[t][3]) << 8) | (16'(file_status[t][2]) << 9)
             | (16'(file_status[t][4]) << 10);
    endfunction

    // What a register reads during frame t. PEAK_REPLICA_OFFSET and RATIO_LOW
    // are given for a read of PEAK or RATIO_HIGH in that frame.
    static function bit [15:0] register_value(bit [6:0] address, int t);
      case (address)
        ADDRESS_STATUS:              return status_register(t);
        ADDRESS_RATIO_HIGH:          return file_status[t][95:80];
        ADDRESS_RATIO_LOW:           return file_status[t][79:64];
        ADDRESS_RESIDUAL:            return file_status[t][63:48];
        ADDRESS_PEAK:                return file_status[t][47:32];
        ADDRESS_LAG:                 return file_status[t][31:16];
        ADDRESS_REPLICA_OFFSET:      return 16'(file_status[t][104:96]);
        ADDRESS_PEAK_REPLICA_OFFSET: return 16'(file_status[t][120:112]);
        ADDRESS_BLOCK_COUNT:         return file_status[t][143:128];
        default:                     return 16'h0000;
      endcase
    endfunction

    static function bit field_near(int first, int last, int low_bit, int width, bit [31:0] value);
      for (int t = first; t <= last; t++)
        if (t >= 0 && t < file_frames && ((file_status[t] >> low_bit) & ((144'd1 << width) - 1)) == 144'(value))
          return 1;
      return 0;
    endfunction

    // The values of LOOP_REGISTERS against the model's frames first to last
    static function void check_loop_registers(string where, int first, int last, bit [15:0] values [6]);
      bit [15:0] status;
      bit        found;
      status = values[5];
      if (!field_near(first, last, 64, 32, {values[0], values[1]}))
        tb_error($sformatf("%s frame %0d: ratio reads 0x%04x_%04x, the model has 0x%08x", where, first + 1,
                           values[0], values[1], file_status[first + 1][95:64]));
      if (!field_near(first, last, 32, 16, values[2]))
        tb_error($sformatf("%s frame %0d: PEAK reads 0x%04x, the model has 0x%04x", where, first + 1, values[2],
                           file_status[first + 1][47:32]));
      if (!field_near(first, last, 48, 16, values[3]))
        tb_error($sformatf("%s frame %0d: RESIDUAL reads 0x%04x, the model has 0x%04x", where, first + 1,
                           values[3], file_status[first + 1][63:48]));
      if (!field_near(first, last, 16, 16, values[4]))
        tb_error($sformatf("%s frame %0d: LAG reads 0x%04x, the model has 0x%04x", where, first + 1, values[4],
                           file_status[first + 1][31:16]));
      found = 0;
      for (int t = first; t <= last; t++)
        if (t >= 0 && t < file_frames && status == status_register(t))
          found = 1;
      if (!found)
        tb_error($sformatf("%s frame %0d: STATUS reads 0x%04x, expected 0x%04x", where, first + 1, status,
                           status_register(first + 1)));
    endfunction

  endclass

  // WAITS
  class waits;

    static task cycles(int count);
      #(count * clock_period_ns);
    endtask

    // Waits for a number of checked frames, with a timeout
    static task frames(int count, string where);
      int target;
      int started;
      target = frames_checked + count;
      started = ticks;
      while (frames_checked < target && ticks - started < (count + 3) * FRAME_CYCLES / 100)
        @(frames_checked or ticks);
      if (frames_checked < target)
        tb_error($sformatf("%s: %0d of %0d frames came out", where, count - (target - frames_checked), count));
    endtask

    // Waits so that the next SPI frame's 32nd rising edge falls at a time
    static task spi_edge_at(realtime edge_time);
      realtime lead;
      lead = spi_period_ns * 31.5;
      if (edge_time - lead < $realtime)
        tb_error("bench timing: SPI frame asked for in the past");
      else
        #(edge_time - lead - $realtime);
    endtask

  endclass

endpackage

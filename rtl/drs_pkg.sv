// Common sizes, register fields and bus types of the Istres-DRS core.
package drs_pkg;

  // FRAME SCHEDULE
  localparam int FRAME_CYCLES    = 1200;
  localparam int BIT_CYCLES      = 16;
  localparam int FRAME_BITS      = 75;
  localparam int LANES           = 8;
  localparam int SLOTS           = 4;
  localparam int CHANNELS        = 32;
  localparam int SAMPLE_WIDTH    = 16;

  // HISTORY AND POLYPHASE BANK
  localparam int WINDOW          = 256;
  localparam int TAPS            = 16;
  localparam int PHASES          = 128;
  localparam int LAG_MAX         = 240;
  localparam int RATIO_WIDTH     = 32;     // Q2.30, input samples per output sample
  localparam logic [31:0] RATIO_ONE = 32'h4000_0000;
  localparam logic [31:0] RATIO_MIN = 32'h3F00_0000;   // 1 - 2^-6
  localparam logic [31:0] RATIO_MAX = 32'h4100_0000;   // 1 + 2^-6

  // DECHIRP AND SLIDING DFT
  localparam int REPLICA_LENGTH  = 512;
  localparam int BINS            = 32;
  localparam int DIFF_WIDTH      = 18;
  localparam int BIN_WIDTH       = 24;

  // MEMORY WINDOWS
  localparam logic [1:0] WINDOW_REPLICA     = 2'd0;
  localparam logic [1:0] WINDOW_COEFFICIENT = 2'd1;
  localparam logic [1:0] WINDOW_BIN_EVEN    = 2'd2;
  localparam logic [1:0] WINDOW_BIN_ODD     = 2'd3;

  // REGISTER ADDRESSES
  localparam logic [6:0] REG_ID                  = 7'h00;
  localparam logic [6:0] REG_CONTROL             = 7'h01;
  localparam logic [6:0] REG_STATUS              = 7'h02;
  localparam logic [6:0] REG_IRQ_ENABLE          = 7'h03;
  localparam logic [6:0] REG_RATIO_INIT_HIGH     = 7'h04;
  localparam logic [6:0] REG_RATIO_INIT_LOW      = 7'h05;
  localparam logic [6:0] REG_RATIO_HIGH          = 7'h06;
  localparam logic [6:0] REG_RATIO_LOW           = 7'h07;
  localparam logic [6:0] REG_LOOP_GAIN           = 7'h08;
  localparam logic [6:0] REG_LOCK_TOLERANCE      = 7'h09;
  localparam logic [6:0] REG_LOCK_COUNT          = 7'h0A;
  localparam logic [6:0] REG_POWER_THRESHOLD     = 7'h0B;
  localparam logic [6:0] REG_DRIFT_SCALE         = 7'h0C;
  localparam logic [6:0] REG_LAG_CENTRE          = 7'h0D;
  localparam logic [6:0] REG_LAG                 = 7'h0E;
  localparam logic [6:0] REG_PEAK                = 7'h0F;
  localparam logic [6:0] REG_MEM_ADDRESS         = 7'h10;
  localparam logic [6:0] REG_MEM_COMMAND         = 7'h11;
  localparam logic [6:0] REG_MEM_DATA0           = 7'h12;
  localparam logic [6:0] REG_MEM_DATA1           = 7'h13;
  localparam logic [6:0] REG_MEM_DATA2           = 7'h14;
  localparam logic [6:0] REG_MEM_DATA3           = 7'h15;
  localparam logic [6:0] REG_BIST_RESULT         = 7'h16;
  localparam logic [6:0] REG_RESIDUAL            = 7'h17;
  localparam logic [6:0] REG_RECENTRE_STEP       = 7'h18;
  localparam logic [6:0] REG_RECENTRE_MARGIN     = 7'h19;
  localparam logic [6:0] REG_REPLICA_OFFSET      = 7'h1A;
  localparam logic [6:0] REG_PEAK_REPLICA_OFFSET = 7'h1B;
  localparam logic [6:0] REG_WRAP_HOLD           = 7'h1C;
  localparam logic [6:0] REG_WRAP_GUARD          = 7'h1D;
  localparam logic [6:0] REG_SAMPLES_PER_BIN     = 7'h1E;
  localparam logic [6:0] REG_BLOCK_COUNT         = 7'h1F;
  localparam logic [6:0] REG_REVISION            = 7'h20;

  localparam logic [15:0] CHIP_ID  = 16'hD5A1;
  localparam logic [15:0] REVISION = 16'h0201;   // major, minor

  // Settings that the register file hands to the datapath
  typedef struct packed {
    logic        run;
    logic        loop_enable;
    logic [31:0] ratio_init;
    logic [3:0]  loop_gain;
    logic [15:0] lock_tolerance;
    logic [7:0]  lock_count;
    logic [15:0] power_threshold;
    logic [15:0] drift_scale;
    logic [7:0]  lag_centre;
    logic [8:0]  recentre_step;     // samples, two's complement
    logic [3:0]  recentre_margin;   // bins
    logic        wrap_hold;
    logic [7:0]  wrap_guard;        // frames
    logic [8:0]  samples_per_bin;   // eighths of a sample, two's complement
  } drs_config_t;

  // One request of the BIST sequencer, broadcast to every SRAM wrapper
  typedef struct packed {
    logic       active;     // BIST owns the macros (BIST_EN)
    logic       enable;     // a macro access in this cycle
    logic       write;
    logic       read;
    logic [8:0] address;
    logic       data;       // background bit for writes, expected bit for reads
  } drs_bist_request_t;

endpackage

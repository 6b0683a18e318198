diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-24 10:29:23.340673968 +0000
+++ b/tb/README.rst	2026-12-24 10:29:23.343174369 +0000
@@ -96,7 +96,13 @@
        cleared in the first hold, the offsets, ``STATUS`` and one bin of each
        channel read while stopped, ``rst_n`` in the second hold while the
        sliding-DFT lane is idle, then every reset value and again one bin of
-       each channel
+       each channel; then the wrap hold's scenario (vectors in
+       ``eco/wrap_hold/cases``) with its register writes during the run,
+       through a wrap-held block that re-centres, ``LOCK`` from a judged
+       block and its drop at the 17th held block after the echo ends,
+       ``RUN`` cleared with ``WRAP_HELD`` set, one bin of each channel with
+       both offsets at 416, and a restart that clears ``WRAP_HELD`` and
+       ``BLOCK_COUNT``
    * - ``bist_stuck``
      - only inside ``drs_stuck_bit_tb``, which holds bit 5 of one macro's
        DOUT at ``+stuck_value`` (default 1), the macro being the
@@ -130,8 +136,15 @@
 that frame's line of the vectors. Three reads fit in a frame at 10 MHz:
 ``PEAK``, then ``PEAK_REPLICA_OFFSET``, then one that rotates over ``STATUS``,
 ``REPLICA_OFFSET``, the ratio, ``RESIDUAL`` and ``LAG``. Around each change of
-``REPLICA_OFFSET`` in the upper scenario, and of ``STATUS`` in the lower one,
-that register is read in both frames, so the change is placed to the frame.
+``REPLICA_OFFSET`` in the upper scenario, and of ``STATUS`` in the lower one
+and the wrap hold's, that register is read in both frames, so the change is
+placed to the frame. In the wrap hold's scenario ``BLOCK_COUNT`` takes the
+third read in the two frames around each block's update. A write of the
+vectors is the first access of its frame, in place of the third read, so
+that it completes well inside that frame, and it is read back in the next
+frame free of a pinned read. Frames are timed from the ADC frames that the
+chip starts, because the clock's half period rounds to 4.340 ns and a time
+counted from frame 0 falls a cycle behind every 12 frames.
 
 Choices where the specification leaves room
 -------------------------------------------
diff -ruN a/tb/drs_chip_tb.sv b/tb/drs_chip_tb.sv
--- a/tb/drs_chip_tb.sv	2026-12-24 10:29:23.340866569 +0000
+++ b/tb/drs_chip_tb.sv	2026-12-24 10:29:23.343586071 +0000
@@ -839,7 +839,11 @@
         '{ADDRESS_RECENTRE_STEP,   16'h0000, RECENTRE_STEP_BITS},
         '{ADDRESS_RECENTRE_MARGIN, RECENTRE_MARGIN_RESET, RECENTRE_MARGIN_BITS},
         '{ADDRESS_REPLICA_OFFSET,  16'h0000, 16'h0000},
-        '{ADDRESS_PEAK_REPLICA_OFFSET, 16'h0000, 16'h0000}
+        '{ADDRESS_PEAK_REPLICA_OFFSET, 16'h0000, 16'h0000},
+        '{ADDRESS_WRAP_HOLD,       16'h0000, WRAP_HOLD_BITS},
+        '{ADDRESS_WRAP_GUARD,      WRAP_GUARD_RESET, WRAP_GUARD_BITS},
+        '{ADDRESS_SAMPLES_PER_BIN, SAMPLES_PER_BIN_RESET, SAMPLES_PER_BIN_BITS},
+        '{ADDRESS_BLOCK_COUNT,     16'h0000, 16'h0000}
       };
     endfunction
 
@@ -869,9 +873,9 @@
 
     // Unlisted addresses: all that lie next to the map, and listed addresses
     // with one upper bit added, which an incomplete decode would alias
-    static bit [6:0] unlisted [] = '{7'h1C, 7'h1D, 7'h1E, 7'h1F,
-                              7'h20, 7'h21, 7'h22, 7'h26, 7'h2D, 7'h30, 7'h37, 7'h38, 7'h3B,
-                              7'h40, 7'h41, 7'h42, 7'h4E, 7'h51, 7'h57, 7'h59, 7'h5A, 7'h7F};
+    static bit [6:0] unlisted [] = '{7'h20, 7'h21, 7'h22, 7'h23,
+                              7'h26, 7'h2D, 7'h30, 7'h37, 7'h38, 7'h3B, 7'h3C, 7'h3F,
+                              7'h40, 7'h41, 7'h42, 7'h4E, 7'h51, 7'h57, 7'h59, 7'h5A, 7'h5C, 7'h5F, 7'h7F};
 
     static task run_registers();
       realtime first;
@@ -1542,7 +1546,8 @@
     static bit [6:0] settings [$] = '{ADDRESS_IRQ_ENABLE, ADDRESS_RATIO_INIT_HIGH, ADDRESS_RATIO_INIT_LOW, ADDRESS_LOOP_GAIN,
                                ADDRESS_LOCK_TOLERANCE, ADDRESS_LOCK_COUNT, ADDRESS_POWER_THRESHOLD,
                                ADDRESS_DRIFT_SCALE, ADDRESS_LAG_CENTRE, ADDRESS_RECENTRE_STEP,
-                               ADDRESS_RECENTRE_MARGIN};
+                               ADDRESS_RECENTRE_MARGIN, ADDRESS_WRAP_HOLD, ADDRESS_WRAP_GUARD,
+                               ADDRESS_SAMPLES_PER_BIN};
 
     static task run_random();
       int        seed;
@@ -1607,6 +1612,9 @@
             // No run here reaches frame 256, the earliest re-centring
             if (address inside {ADDRESS_REPLICA_OFFSET, ADDRESS_PEAK_REPLICA_OFFSET} && value != 16'h0000)
               tb_error($sformatf("register 0x%02x reads 0x%04x without a re-centre", address, value));
+            // nor frame 33, where the first block is counted
+            if (address == ADDRESS_BLOCK_COUNT && value != 16'h0000)
+              tb_error($sformatf("BLOCK_COUNT reads 0x%04x before the first block", value));
             if (address == ADDRESS_CONTROL && value != (CONTROL_RUN | (loop_enable ? CONTROL_LOOP_ENABLE : 16'h0)))
               tb_error($sformatf("CONTROL reads 0x%04x while running", value));
           end else if (action == 6) begin
@@ -1648,6 +1656,7 @@
     localparam int    RESET_CYCLE     = 168;
 
     static realtime frame_zero_start;
+    static bit      count_in_file = 0;         // BLOCK_COUNT is in the vectors and read around each update
     static int      ratio_first = -1;          // frames in which RATIO_HIGH was sampled
     static int      ratio_last = -1;
 
@@ -1662,12 +1671,26 @@
         ADDRESS_RECENTRE_STEP:       return "RECENTRE_STEP";
         ADDRESS_REPLICA_OFFSET:      return "REPLICA_OFFSET";
         ADDRESS_PEAK_REPLICA_OFFSET: return "PEAK_REPLICA_OFFSET";
+        ADDRESS_WRAP_HOLD:           return "WRAP_HOLD";
+        ADDRESS_WRAP_GUARD:          return "WRAP_GUARD";
+        ADDRESS_SAMPLES_PER_BIN:     return "SAMPLES_PER_BIN";
+        ADDRESS_BLOCK_COUNT:         return "BLOCK_COUNT";
         default:                     return $sformatf("register 0x%02x", address);
       endcase
     endfunction
 
+    // Run frames are taken from the ADC frames, which the chip's frame sync
+    // starts. The clock's half period rounds to 4.340 ns, so a time counted
+    // from frame_zero_start with period_ns falls a cycle behind every 12 frames.
     static function int frame_at(realtime when);
-      return int'($floor((when - frame_zero_start) / (FRAME_CYCLES * period_ns)));
+      return u_adc.frame_started(when) - run_first_frame;
+    endfunction
+
+    static function realtime frame_time(int t);
+      int number;
+      number = u_adc.frames_sent - 1;
+      return u_adc.record_start[u_adc.find_record(number)]
+             + (run_first_frame + t - number) * FRAME_CYCLES * period_ns;
     endfunction
 
     static task wait_until(realtime when);
@@ -1707,6 +1730,8 @@
     static function bit [6:0] third_register(int t, bit [6:0] pinned);
       if (changes_near(pinned, t))
         return pinned;
+      if (count_in_file && t % 32 <= 1)
+        return ADDRESS_BLOCK_COUNT;
       case (t % 32)
         3:       return ADDRESS_RATIO_HIGH;
         4:       return ADDRESS_RATIO_LOW;
@@ -1729,23 +1754,42 @@
       check_in_frames(where, ADDRESS_PEAK_REPLICA_OFFSET, value, first, last);
     endtask
 
-    // Three accesses in each frame from first to last, the first 20 cycles into it
+    // Three accesses in each frame from first to last, the first 20 cycles into it.
+    // A write of the model's run is the first access of its frame, so that it
+    // completes well inside the frame, and it is read back in the next frame
+    // in which the pinned register does not change.
     static task read_every_frame(string where, int first_frame, int last_frame, bit [6:0] pinned,
                                  int write_frame = -1, bit [15:0] write_value = 0);
+      bit [6:0]  readback_address;
+      bit [15:0] readback_value;
+      int        readback_frame = -1;
       ratio_first = -1;
       for (int t = first_frame; t <= last_frame; t++) begin
         bit [6:0]  address;
         bit [15:0] value;
         int        first;
         int        last;
-        wait_until(frame_zero_start + (t * FRAME_CYCLES + 20) * period_ns);
+        wait_until(frame_time(t) + 20 * period_ns);
+        if (vectors::write_in_frame(t, address, value)) begin
+          host::write_register(address, value);
+          readback_address = address;
+          readback_value = value;
+          readback_frame = t;
+          read_peak(where);
+          continue;
+        end
         read_peak(where);
         address = third_register(t, pinned);
         if (t == write_frame) begin
           host::write_register(ADDRESS_RECENTRE_STEP, write_value);
-        end else if (t == write_frame + 1) begin
+        end else if (write_frame >= 0 && t == write_frame + 1) begin
           host::expect_register(ADDRESS_RECENTRE_STEP, write_value, 16'hFFFF,
                                 $sformatf("%s frame %0d: written in the hold:", where, t));
+        end else if (readback_frame >= 0 && !changes_near(pinned, t)) begin
+          host::expect_register(readback_address, readback_value, 16'hFFFF,
+                                $sformatf("%s frame %0d: %s written in frame %0d:", where, t,
+                                          register_name(readback_address), readback_frame));
+          readback_frame = -1;
         end else if (address == ADDRESS_RATIO_LOW) begin
           if (ratio_first >= 0) begin
             read_in_frames(ADDRESS_RATIO_LOW, value, first, last);
@@ -1763,8 +1807,8 @@
     endtask
 
     // Bin (7c + first_bin) mod 32 of channel c, so 16 even and 16 odd bins
-    static task check_bins(string where, string file, int first_bin);
-      $readmemh({RECENTRE_FOLDER, file}, file_bins);
+    static task check_bins(string where, string file, int first_bin, string folder = RECENTRE_FOLDER);
+      $readmemh({folder, file}, file_bins);
       for (int c = 0; c < CHANNELS; c++) begin
         int       k;
         bit [8:0] address;
@@ -1780,7 +1824,7 @@
       bit        loop_enable;
       bit [15:0] step;
       bit [15:0] stopped;
-      watchdog_cycles = 2_500_000;
+      watchdog_cycles = 4_200_000;
       stimulus = STIMULUS_ZERO;
       lock_check = LOCK_FROM_FILE;
       irq_from_file = 1;
@@ -1788,6 +1832,8 @@
       load_replica(0, 512);
       vectors::read("recentre_lower", RECENTRE_FOLDER);
       load_file_phases();
+      vectors::read("wrap_hold", WRAP_FOLDER);
+      load_file_phases(1);
       vectors::read("recentre_upper", RECENTRE_FOLDER);
       load_file_phases(1);
       host::expect_no_write_error("replica and coefficient load");
@@ -1870,7 +1916,78 @@
       waits::cycles(2 * FRAME_CYCLES);
       if (out_valid !== 1'b0)
         tb_error("out_valid high after rst_n");
+      run_wrap_hold();
+    endtask
+
+    // WRAP HOLD
+    // After rst_n, the model's sweep with an echo on bin 25.5 and the wrap hold
+    // on: a held block that re-centres, writes of the new registers in the
+    // hold and in the last frame of a block, a judged block that sets LOCK,
+    // the echo's end and LOCK cleared by the 17th held block, then a stop with
+    // both offsets at 416 and a restart that clears the hold's state.
+    localparam string    WRAP_FOLDER = "eco/wrap_hold/cases/";
+    localparam int       WRAP_STOP   = 1190;  // last frame of the scenario
+    localparam bit [6:0] WRAP_STOPPED_REGISTERS [4] = '{ADDRESS_BLOCK_COUNT, ADDRESS_REPLICA_OFFSET,
+                                                       ADDRESS_PEAK, ADDRESS_PEAK_REPLICA_OFFSET};
+    localparam bit [6:0] WRAP_SETTINGS [3] = '{ADDRESS_WRAP_HOLD, ADDRESS_WRAP_GUARD, ADDRESS_SAMPLES_PER_BIN};
+
+    static task run_wrap_hold();
+      bit        loop_enable;
+      bit [15:0] stopped;
+      vectors::read("wrap_hold", WRAP_FOLDER);
+      vectors::read_writes("wrap_hold", WRAP_FOLDER);
+      if (file_frames <= WRAP_STOP || !file_status[WRAP_STOP][4])
+        tb_error($sformatf("wrap_hold: %0d frames, no held block at frame %0d", file_frames, WRAP_STOP));
+      host::write_register(ADDRESS_IRQ_ENABLE, STATUS_RECENTRED);
+      vectors::apply_registers(loop_enable, ratio_init_value, lag_centre_value);
+      count_in_file = 1;
+      stimulus = STIMULUS_VECTOR;
+      start_run_aligned(loop_enable, frame_zero_start);
+      host::expect_register(ADDRESS_BLOCK_COUNT, 16'h0000, 16'hFFFF, "wrap hold, clearing:");
+      read_every_frame("wrap hold", 0, WRAP_STOP - 2, ADDRESS_STATUS);
+      wait_until(frame_time(WRAP_STOP - 1) + 20 * period_ns);
+      read_peak("wrap hold");
+      waits::spi_edge_at(frame_time(WRAP_STOP) + 100 * period_ns);
+      stop_run(loop_enable);
+      check_stopped("wrap hold");
+      if (last_frame_number != run_first_frame + WRAP_STOP)
+        tb_error($sformatf("wrap hold: the run ended with frame %0d, expected %0d", last_frame_number - run_first_frame,
+                           WRAP_STOP));
+      stimulus = STIMULUS_ZERO;
       irq_from_file = 0;
+      count_in_file = 0;
+
+      // Stopped after a held block: the run of held blocks, WRAP_HELD and
+      // BLOCK_COUNT keep their values, and so do the settings last written
+      stopped = vectors::status_register(WRAP_STOP) & ~STATUS_ACTIVE;
+      host::expect_status(stopped, "wrap hold, stopped:");
+      foreach (WRAP_STOPPED_REGISTERS[i])
+        host::expect_register(WRAP_STOPPED_REGISTERS[i], vectors::register_value(WRAP_STOPPED_REGISTERS[i], WRAP_STOP),
+                              16'hFFFF, "wrap hold, stopped:");
+      foreach (WRAP_SETTINGS[i])
+        host::expect_register(WRAP_SETTINGS[i], vectors::last_setting(WRAP_SETTINGS[i]), 16'hFFFF,
+                              "wrap hold, stopped:");
+      waits::cycles(3 * FRAME_CYCLES);
+      host::expect_status(stopped, "wrap hold, three frames after the stop:");
+      host::expect_register(ADDRESS_BLOCK_COUNT, vectors::register_value(ADDRESS_BLOCK_COUNT, WRAP_STOP), 16'hFFFF,
+                            "wrap hold, three frames after the stop:");
+      check_pins(1, 0, 0, "wrap hold, stopped with RECENTRED");
+
+      // Both offsets have been 416 since frame 545
+      check_bins("wrap hold, stopped", "wrap_hold_bins.hex", 8, WRAP_FOLDER);
+
+      // RUN again clears the run of held blocks, WRAP_HELD and BLOCK_COUNT
+      lock_check = LOCK_LOW;
+      start_run_aligned(loop_enable, frame_zero_start);
+      host::expect_status(STATUS_CLEARING | STATUS_RECENTRED, "wrap hold, restart, clearing:");
+      host::expect_register(ADDRESS_BLOCK_COUNT, 16'h0000, 16'hFFFF, "wrap hold, restart, clearing:");
+      waits::frames(2, "wrap hold, restart");
+      host::expect_status(STATUS_ACTIVE | STATUS_RECENTRED, "wrap hold, restart:");
+      stop_run(loop_enable);
+      check_stopped("wrap hold, restart");
+      host::write_register(ADDRESS_STATUS, STATUS_RECENTRED);
+      host::expect_status(16'h0000, "wrap hold, after the restart:");
+      check_pins(0, 0, 0, "wrap hold, after the restart");
     endtask
 
   endclass
diff -ruN a/tb/drs_clock_checker.sv b/tb/drs_clock_checker.sv
--- a/tb/drs_clock_checker.sv	2026-12-24 10:29:23.341104215 +0000
+++ b/tb/drs_clock_checker.sv	2026-12-24 10:29:23.343428575 +0000
@@ -107,7 +107,9 @@
   end
 
   // Both clocks run whenever the chip is out of reset, checked every 24
-  // cycles rather than in every cycle
+  // cycles rather than in every cycle. A window in which judging restarted is
+  // skipped, because a short reset inside it stops the clocks while judge is
+  // high at both of its ends.
   int bclk_edges = 0;
   int out_edges  = 0;
 
@@ -121,14 +123,16 @@
     int bclk_seen;
     int out_seen;
     bit was_judged;
+    realtime window_start;
     was_judged = 0;
     forever begin
       bclk_seen = bclk_edges;
       out_seen = out_edges;
+      window_start = $realtime;
       #(24.0 * clock_period_ns);
-      if (judged() && was_judged && bclk_edges == bclk_seen)
+      if (judged() && was_judged && fresh(window_start) && bclk_edges == bclk_seen)
         tb_error("adc_bclk stopped");
-      if (judged() && was_judged && out_edges == out_seen)
+      if (judged() && was_judged && fresh(window_start) && out_edges == out_seen)
         tb_error("out_clk stopped");
       was_judged = judged();
     end
diff -ruN a/tb/drs_tb_pkg.sv b/tb/drs_tb_pkg.sv
--- a/tb/drs_tb_pkg.sv	2026-12-24 10:29:23.341050835 +0000
+++ b/tb/drs_tb_pkg.sv	2026-12-24 10:29:23.343373692 +0000
@@ -31,7 +31,11 @@
   localparam bit [6:0] ADDRESS_RECENTRE_MARGIN     = 7'h19;
   localparam bit [6:0] ADDRESS_REPLICA_OFFSET      = 7'h1A;
   localparam bit [6:0] ADDRESS_PEAK_REPLICA_OFFSET = 7'h1B;
-  localparam int       REGISTER_COUNT              = 28;
+  localparam bit [6:0] ADDRESS_WRAP_HOLD           = 7'h1C;
+  localparam bit [6:0] ADDRESS_WRAP_GUARD          = 7'h1D;
+  localparam bit [6:0] ADDRESS_SAMPLES_PER_BIN     = 7'h1E;
+  localparam bit [6:0] ADDRESS_BLOCK_COUNT         = 7'h1F;
+  localparam int       REGISTER_COUNT              = 32;
 
   // STATUS AND CONTROL BITS
   localparam bit [15:0] CONTROL_RUN         = 16'h0001;
@@ -46,6 +50,7 @@
   localparam bit [15:0] STATUS_MEM_BUSY     = 16'h0080;
   localparam bit [15:0] STATUS_RECENTRED    = 16'h0100;
   localparam bit [15:0] STATUS_RECENTRING   = 16'h0200;
+  localparam bit [15:0] STATUS_WRAP_HELD    = 16'h0400;
   localparam bit [15:0] IRQ_ENABLE_BITS     = 16'h010E;
 
   // MEMORY WINDOWS AND COMMANDS
@@ -67,6 +72,11 @@
   localparam bit [15:0] RECENTRE_MARGIN_RESET = 16'h0004;
   localparam bit [15:0] RECENTRE_MARGIN_BITS  = 16'h000F;
   localparam bit [15:0] REPLICA_OFFSET_BITS   = 16'h01FF;
+  localparam bit [15:0] WRAP_HOLD_BITS        = 16'h0001;
+  localparam bit [15:0] WRAP_GUARD_RESET      = 16'h0008;
+  localparam bit [15:0] WRAP_GUARD_BITS       = 16'h00FF;
+  localparam bit [15:0] SAMPLES_PER_BIN_RESET = 16'h0040;
+  localparam bit [15:0] SAMPLES_PER_BIN_BITS  = 16'h01FF;
 
   // FRAME AND OUTPUT
   localparam int        FRAME_CYCLES       = 1200;
@@ -111,14 +121,16 @@
   // Written by the reference model: samples, words and register values of a
   // run from its first frame. The re-centring scenarios add RECENTRING and
   // RECENTRED in status bits 2 and 3, REPLICA_OFFSET in 104:96 and the peak's
-  // offset in 120:112; older files leave them 0.
-  localparam int FILE_FRAMES = 1024;
+  // offset in 120:112, and the wrap hold's adds WRAP_HELD in bit 4 and
+  // BLOCK_COUNT in 143:128; older files leave them 0.
+  localparam int FILE_FRAMES = 1280;
   logic [31:0]  file_replica [512];
   logic [63:0]  file_coefficients [512];
   logic [23:0]  file_registers [16];
+  logic [39:0]  file_writes [16];          // writes during the run: frame in 39:24, address, data
   logic [15:0]  file_input [FILE_FRAMES * CHANNELS];
   logic [15:0]  file_output [FILE_FRAMES * CHANNELS];
-  logic [127:0] file_status [FILE_FRAMES];
+  logic [143:0] file_status [FILE_FRAMES];
   logic [47:0] file_bins [1024];          // bin state, index {k[0], channel, k[4:1]}
   int          file_frames = 0;
 
@@ -438,8 +450,10 @@
     static function void read(string name, string folder = "tests/cases/");
       for (int i = 0; i < FILE_FRAMES; i++)
         file_status[i] = '1;
-      for (int i = 0; i < 16; i++)
+      for (int i = 0; i < 16; i++) begin
         file_registers[i] = '1;
+        file_writes[i] = '1;
+      end
       $readmemh({folder, name, "_registers.hex"}, file_registers);
       $readmemh({folder, name, "_input.hex"}, file_input);
       $readmemh({folder, name, "_output.hex"}, file_output);
@@ -451,6 +465,32 @@
         tb_error($sformatf("no vectors read for %s", name));
     endfunction
 
+    // Writes that the model's run takes during the run, each in its frame
+    static function void read_writes(string name, string folder);
+      $readmemh({folder, name, "_writes.hex"}, file_writes);
+    endfunction
+
+    // A setting as the last write of the run left it
+    static function bit [15:0] last_setting(bit [6:0] address);
+      bit [15:0] value;
+      value = setting(address, 16'h0000);
+      for (int i = 0; i < 16 && file_writes[i] !== '1; i++)
+        if (file_writes[i][22:16] == address)
+          value = file_writes[i][15:0];
+      return value;
+    endfunction
+
+    // The write that completes in frame t, if any
+    static function bit write_in_frame(int t, output bit [6:0] address, output bit [15:0] value);
+      for (int i = 0; i < 16 && file_writes[i] !== '1; i++)
+        if (int'(file_writes[i][39:24]) == t) begin
+          address = file_writes[i][22:16];
+          value = file_writes[i][15:0];
+          return 1;
+        end
+      return 0;
+    endfunction
+
     static function bit [31:0] ratio(int t);
       return file_status[t][95:64];
     endfunction
@@ -491,7 +531,8 @@
     // STATUS while frame t runs
     static function bit [15:0] status_register(int t);
       return STATUS_ACTIVE | 16'(file_status[t][0]) | (16'(file_status[t][1]) << 1)
-             | (16'(file_status[t][3]) << 8) | (16'(file_status[t][2]) << 9);
+             | (16'(file_status[t][3]) << 8) | (16'(file_status[t][2]) << 9)
+             | (16'(file_status[t][4]) << 10);
     endfunction
 
     // What a register reads during frame t. PEAK_REPLICA_OFFSET and RATIO_LOW
@@ -506,13 +547,14 @@
         ADDRESS_LAG:                 return file_status[t][31:16];
         ADDRESS_REPLICA_OFFSET:      return 16'(file_status[t][104:96]);
         ADDRESS_PEAK_REPLICA_OFFSET: return 16'(file_status[t][120:112]);
+        ADDRESS_BLOCK_COUNT:         return file_status[t][143:128];
         default:                     return 16'h0000;
       endcase
     endfunction
 
     static function bit field_near(int first, int last, int low_bit, int width, bit [31:0] value);
       for (int t = first; t <= last; t++)
-        if (t >= 0 && t < file_frames && ((file_status[t] >> low_bit) & ((128'd1 << width) - 1)) == 128'(value))
+        if (t >= 0 && t < file_frames && ((file_status[t] >> low_bit) & ((144'd1 << width) - 1)) == 144'(value))
           return 1;
       return 0;
     endfunction

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-24 01:14:11.437713576 +0000
+++ b/tb/README.rst	2026-12-24 03:35:45.868788358 +0000
@@ -88,6 +88,15 @@
    * - ``random``
      - random register traffic while running, with ``+seed``, random SPI
        period and gap, restarts at no particular phase
+   * - ``recentre``
+     - the model's sweep with an echo inside the re-centring margin near the
+       upper search edge, then near the lower one (vectors in
+       ``eco/recentre/cases``); ``PEAK``, ``PEAK_REPLICA_OFFSET`` and one
+       more register read in every frame, ``irq`` on ``RECENTRED``; ``RUN``
+       cleared in the first hold, the offsets, ``STATUS`` and one bin of each
+       channel read while stopped, ``rst_n`` in the second hold while the
+       sliding-DFT lane is idle, then every reset value and again one bin of
+       each channel
    * - ``bist_stuck``
      - only inside ``drs_stuck_bit_tb``, which holds bit 5 of one macro's
        DOUT at ``+stuck_value`` (default 1), the macro being the
@@ -96,7 +105,7 @@
        ``STATUS`` with ``BIST_DONE`` and ``BIST_FAIL``, ``BIST_RESULT`` with
        exactly that macro's bit, and all three cleared by reset
 
-The sign-off bench is the first eleven runs. The ``bist_stuck`` run stays out
+The sign-off bench is the first twelve runs. The ``bist_stuck`` run stays out
 of it, because its fault is forced inside the design, which the sign-off
 bench must not reach. The macro instances keep their names in the netlists,
 so ``drs_stuck_bit_tb`` forces the same macro pin on the RTL and, with
@@ -116,6 +125,14 @@
 exceeds 2^22 and the logarithm of the neighbours takes low exponents, which
 no other run reaches.
 
+The recentre run places every read in the frame in which the chip samples it,
+between the 8th and 16th rising edges of ``spi_sclk``, and compares it with
+that frame's line of the vectors. Three reads fit in a frame at 10 MHz:
+``PEAK``, then ``PEAK_REPLICA_OFFSET``, then one that rotates over ``STATUS``,
+``REPLICA_OFFSET``, the ratio, ``RESIDUAL`` and ``LAG``. Around each change of
+``REPLICA_OFFSET`` in the upper scenario, and of ``STATUS`` in the lower one,
+that register is read in both frames, so the change is placed to the frame.
+
 Choices where the specification leaves room
 -------------------------------------------
 
diff -ruN a/tb/drs_chip_tb.sv b/tb/drs_chip_tb.sv
--- a/tb/drs_chip_tb.sv	2026-12-24 01:14:11.438009251 +0000
+++ b/tb/drs_chip_tb.sv	2026-12-24 03:33:49.386187046 +0000
@@ -133,6 +133,7 @@
   localparam int LOCK_LOW       = 0;
   localparam int LOCK_FROM_FILE = 1;
   int      lock_check = LOCK_LOW;
+  bit      irq_from_file = 0;          // irq follows the model's SLIP and RECENTRED in every frame
 
   // Ratio of each frame of the run, where the rate loop moves it
   bit        ratio_follows_blocks = 0; // loop on without a valid block: RATIO_INIT is clamped at the first block
@@ -282,6 +283,15 @@
       tb_error($sformatf("run frame %0d: lock high", run_frames));
     if (lock_check == LOCK_FROM_FILE && run_frames < file_frames && lock !== file_status[run_frames][0])
       tb_error($sformatf("run frame %0d: lock %b, expected %b", run_frames, lock, file_status[run_frames][0]));
+    if (irq_from_file && run_frames < file_frames) begin
+      bit expected_irq;
+      expected_irq = (file_status[run_frames][1] && irq_enable_value[1])
+                     || (file_status[run_frames][3] && irq_enable_value[8]);
+      if (irq !== expected_irq)
+        tb_error($sformatf("run frame %0d: irq %b, expected %b (SLIP %b, RECENTRED %b, IRQ_ENABLE 0x%04x)",
+                           run_frames, irq, expected_irq, file_status[run_frames][1], file_status[run_frames][3],
+                           irq_enable_value));
+    end
 
     reference.step();
     run_frames++;
@@ -548,15 +558,15 @@
       end
     endtask
 
-    // Phases that the model's run passes through
-    static task load_file_phases();
+    // Phases that the model's run passes through, or only those not loaded yet
+    static task load_file_phases(bit only_new = 0);
       bit used [PHASES];
       for (int p = 0; p < PHASES; p++)
         used[p] = 0;
       for (int t = 0; t < file_frames; t++)
         used[file_status[t][30:24]] = 1;
       for (int p = 0; p < PHASES; p++)
-        if (used[p])
+        if (used[p] && !(only_new && reference.coefficient_known[p]))
           load_coefficients(p, 1);
     endtask
 
@@ -568,7 +578,8 @@
       foreach (values[i])
         host::read_register(LOOP_REGISTERS[i], values[i]);
       vectors::check_loop_registers(where, first, run_frames + 1, values);
-      if (irq !== ((values[5][1] && irq_enable_value[1]) || (values[5][2] && irq_enable_value[2])))
+      if (irq !== ((values[5][1] && irq_enable_value[1]) || (values[5][2] && irq_enable_value[2])
+                   || (values[5][8] && irq_enable_value[8])))
         tb_error($sformatf("%s: irq %b with STATUS 0x%04x and IRQ_ENABLE 0x%04x", where, irq, values[5],
                            irq_enable_value));
     endtask
@@ -804,7 +815,7 @@
         '{ADDRESS_ID,              16'hD5A1, 16'h0000},
         '{ADDRESS_CONTROL,         16'h0000, 16'h0002},
         '{ADDRESS_STATUS,          16'h0000, 16'h0000},
-        '{ADDRESS_IRQ_ENABLE,      16'h0000, 16'h000E},
+        '{ADDRESS_IRQ_ENABLE,      16'h0000, IRQ_ENABLE_BITS},
         '{ADDRESS_RATIO_INIT_HIGH, 16'h4000, 16'hFFFF},
         '{ADDRESS_RATIO_INIT_LOW,  16'h0000, 16'hFFFF},
         '{ADDRESS_RATIO_HIGH,      16'h4000, 16'h0000},
@@ -824,7 +835,11 @@
         '{ADDRESS_MEM_DATA2,       16'h0000, 16'hFFFF},
         '{ADDRESS_MEM_DATA3,       16'h0000, 16'hFFFF},
         '{ADDRESS_BIST_RESULT,     16'h0000, 16'h0000},
-        '{ADDRESS_RESIDUAL,        16'h0000, 16'h0000}
+        '{ADDRESS_RESIDUAL,        16'h0000, 16'h0000},
+        '{ADDRESS_RECENTRE_STEP,   16'h0000, RECENTRE_STEP_BITS},
+        '{ADDRESS_RECENTRE_MARGIN, RECENTRE_MARGIN_RESET, RECENTRE_MARGIN_BITS},
+        '{ADDRESS_REPLICA_OFFSET,  16'h0000, 16'h0000},
+        '{ADDRESS_PEAK_REPLICA_OFFSET, 16'h0000, 16'h0000}
       };
     endfunction
 
@@ -854,9 +869,9 @@
 
     // Unlisted addresses: all that lie next to the map, and listed addresses
     // with one upper bit added, which an incomplete decode would alias
-    static bit [6:0] unlisted [] = '{7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h1F,
-                              7'h20, 7'h21, 7'h22, 7'h26, 7'h2D, 7'h30, 7'h37,
-                              7'h40, 7'h41, 7'h42, 7'h4E, 7'h51, 7'h57, 7'h7F};
+    static bit [6:0] unlisted [] = '{7'h1C, 7'h1D, 7'h1E, 7'h1F,
+                              7'h20, 7'h21, 7'h22, 7'h26, 7'h2D, 7'h30, 7'h37, 7'h38, 7'h3B,
+                              7'h40, 7'h41, 7'h42, 7'h4E, 7'h51, 7'h57, 7'h59, 7'h5A, 7'h7F};
 
     static task run_registers();
       realtime first;
@@ -914,7 +929,7 @@
       host::write_register(ADDRESS_MEM_COMMAND, COMMAND_WRITE);
       host::expect_status(STATUS_WRITE_ERROR, "after a write to the bin state:");
       check_pins(0, 0, 0, "WRITE_ERROR without IRQ_ENABLE");
-      host::write_register(ADDRESS_IRQ_ENABLE, 16'h000A);
+      host::write_register(ADDRESS_IRQ_ENABLE, 16'h010A);
       check_pins(0, 0, 0, "WRITE_ERROR with other IRQ_ENABLE bits");
       host::write_register(ADDRESS_IRQ_ENABLE, STATUS_WRITE_ERROR);
       check_pins(1, 0, 0, "WRITE_ERROR with IRQ_ENABLE");
@@ -1526,7 +1541,8 @@
     // RANDOM REGISTER TRAFFIC WHILE RUNNING
     static bit [6:0] settings [$] = '{ADDRESS_IRQ_ENABLE, ADDRESS_RATIO_INIT_HIGH, ADDRESS_RATIO_INIT_LOW, ADDRESS_LOOP_GAIN,
                                ADDRESS_LOCK_TOLERANCE, ADDRESS_LOCK_COUNT, ADDRESS_POWER_THRESHOLD,
-                               ADDRESS_DRIFT_SCALE, ADDRESS_LAG_CENTRE};
+                               ADDRESS_DRIFT_SCALE, ADDRESS_LAG_CENTRE, ADDRESS_RECENTRE_STEP,
+                               ADDRESS_RECENTRE_MARGIN};
 
     static task run_random();
       int        seed;
@@ -1588,6 +1604,9 @@
               tb_error($sformatf("ID reads 0x%04x", value));
             if (address == ADDRESS_BIST_RESULT && value != 16'h0000)
               tb_error($sformatf("BIST_RESULT reads 0x%04x", value));
+            // No run here reaches frame 256, the earliest re-centring
+            if (address inside {ADDRESS_REPLICA_OFFSET, ADDRESS_PEAK_REPLICA_OFFSET} && value != 16'h0000)
+              tb_error($sformatf("register 0x%02x reads 0x%04x without a re-centre", address, value));
             if (address == ADDRESS_CONTROL && value != (CONTROL_RUN | (loop_enable ? CONTROL_LOOP_ENABLE : 16'h0)))
               tb_error($sformatf("CONTROL reads 0x%04x while running", value));
           end else if (action == 6) begin
@@ -1613,6 +1632,247 @@
       ratio_follows_blocks = 0;
     endtask
 
+    // RE-CENTRING
+    // The model's sweep with an echo inside the margin near the upper search
+    // edge, RUN cleared in its hold, then an echo near the lower edge with
+    // rst_n in its hold. Each frame reads PEAK, then PEAK_REPLICA_OFFSET and one
+    // more register: three reads are all that fit in a frame at 10 MHz.
+    localparam string RECENTRE_FOLDER = "eco/recentre/cases/";
+    localparam int    RECENTRE_STOP   = 400;   // last frame of the upper scenario
+    localparam int    RECENTRE_RESET  = 360;   // frame of the lower scenario that rst_n cuts
+    localparam int    STEP_WRITE      = 330;   // RECENTRE_STEP written in the upper hold
+
+    // The lane runs from cycle 251 of a frame for 1,024 cycles, and its last
+    // write lands at cycle 84 of the next frame. rst_n in the middle of that gap
+    // leaves the bin state of frame RECENTRE_RESET - 1 whole, to be read after it.
+    localparam int    RESET_CYCLE     = 168;
+
+    static realtime frame_zero_start;
+    static int      ratio_first = -1;          // frames in which RATIO_HIGH was sampled
+    static int      ratio_last = -1;
+
+    static function string register_name(bit [6:0] address);
+      case (address)
+        ADDRESS_STATUS:              return "STATUS";
+        ADDRESS_RATIO_HIGH:          return "RATIO_HIGH";
+        ADDRESS_RATIO_LOW:           return "RATIO_LOW";
+        ADDRESS_LAG:                 return "LAG";
+        ADDRESS_PEAK:                return "PEAK";
+        ADDRESS_RESIDUAL:            return "RESIDUAL";
+        ADDRESS_RECENTRE_STEP:       return "RECENTRE_STEP";
+        ADDRESS_REPLICA_OFFSET:      return "REPLICA_OFFSET";
+        ADDRESS_PEAK_REPLICA_OFFSET: return "PEAK_REPLICA_OFFSET";
+        default:                     return $sformatf("register 0x%02x", address);
+      endcase
+    endfunction
+
+    static function int frame_at(realtime when);
+      return int'($floor((when - frame_zero_start) / (FRAME_CYCLES * period_ns)));
+    endfunction
+
+    static task wait_until(realtime when);
+      if (when < $realtime)
+        tb_error($sformatf("bench timing: %0.1f ns asked for at %0.1f ns", when, $realtime));
+      else
+        #(when - $realtime);
+    endtask
+
+    // A read is sampled between the 8th and 16th rising edges of spi_sclk. Eight
+    // core cycles either side cover the synchronizer and the update in the cycle
+    // after a frame start, so a read away from a frame start names one frame.
+    static task read_in_frames(bit [6:0] address, output bit [15:0] value, output int first, output int last);
+      realtime issued;
+      issued = $realtime;
+      host::read_register(address, value);
+      first = frame_at(issued + 7.5 * spi_period_ns - 8 * period_ns);
+      last = frame_at(issued + 15.5 * spi_period_ns + 8 * period_ns);
+    endtask
+
+    static function void check_in_frames(string where, bit [6:0] address, bit [15:0] value, int first, int last);
+      for (int t = first; t <= last; t++)
+        if (t >= 0 && t < file_frames && vectors::register_value(address, t) == value)
+          return;
+      tb_error($sformatf("%s frame %0d: %s reads 0x%04x, expected 0x%04x", where, first, register_name(address),
+                         value, vectors::register_value(address, first)));
+    endfunction
+
+    static function bit changes_near(bit [6:0] address, int t);
+      if (t > 0 && vectors::register_value(address, t) != vectors::register_value(address, t - 1))
+        return 1;
+      return t + 1 < file_frames && vectors::register_value(address, t) != vectors::register_value(address, t + 1);
+    endfunction
+
+    // Third read of frame t. The pinned register is read in both frames around
+    // each of its changes, so that the change is placed to the frame.
+    static function bit [6:0] third_register(int t, bit [6:0] pinned);
+      if (changes_near(pinned, t))
+        return pinned;
+      case (t % 32)
+        3:       return ADDRESS_RATIO_HIGH;
+        4:       return ADDRESS_RATIO_LOW;
+        5:       return ADDRESS_RESIDUAL;
+        6:       return ADDRESS_LAG;
+        default: return (t % 2 == 1) ? ADDRESS_REPLICA_OFFSET : ADDRESS_STATUS;
+      endcase
+    endfunction
+
+    // PEAK and the offset that the read copies
+    static task read_peak(string where);
+      bit [15:0] value;
+      int        first;
+      int        last;
+      int        offset_first;
+      int        offset_last;
+      read_in_frames(ADDRESS_PEAK, value, first, last);
+      check_in_frames(where, ADDRESS_PEAK, value, first, last);
+      read_in_frames(ADDRESS_PEAK_REPLICA_OFFSET, value, offset_first, offset_last);
+      check_in_frames(where, ADDRESS_PEAK_REPLICA_OFFSET, value, first, last);
+    endtask
+
+    // Three accesses in each frame from first to last, the first 20 cycles into it
+    static task read_every_frame(string where, int first_frame, int last_frame, bit [6:0] pinned,
+                                 int write_frame = -1, bit [15:0] write_value = 0);
+      ratio_first = -1;
+      for (int t = first_frame; t <= last_frame; t++) begin
+        bit [6:0]  address;
+        bit [15:0] value;
+        int        first;
+        int        last;
+        wait_until(frame_zero_start + (t * FRAME_CYCLES + 20) * period_ns);
+        read_peak(where);
+        address = third_register(t, pinned);
+        if (t == write_frame) begin
+          host::write_register(ADDRESS_RECENTRE_STEP, write_value);
+        end else if (t == write_frame + 1) begin
+          host::expect_register(ADDRESS_RECENTRE_STEP, write_value, 16'hFFFF,
+                                $sformatf("%s frame %0d: written in the hold:", where, t));
+        end else if (address == ADDRESS_RATIO_LOW) begin
+          if (ratio_first >= 0) begin
+            read_in_frames(ADDRESS_RATIO_LOW, value, first, last);
+            check_in_frames(where, ADDRESS_RATIO_LOW, value, ratio_first, ratio_last);
+          end
+        end else begin
+          read_in_frames(address, value, first, last);
+          check_in_frames(where, address, value, first, last);
+          if (address == ADDRESS_RATIO_HIGH) begin
+            ratio_first = first;
+            ratio_last = last;
+          end
+        end
+      end
+    endtask
+
+    // Bin (7c + first_bin) mod 32 of channel c, so 16 even and 16 odd bins
+    static task check_bins(string where, string file, int first_bin);
+      $readmemh({RECENTRE_FOLDER, file}, file_bins);
+      for (int c = 0; c < CHANNELS; c++) begin
+        int       k;
+        bit [8:0] address;
+        k = (7 * c + first_bin) % 32;
+        address = {5'(c), 4'(k >> 1)};
+        host::expect_memory(2'(2 + k % 2), address, {16'h0, file_bins[(k % 2) * 512 + address]}, 3, 0,
+                            $sformatf("%s: bin %0d of channel %0d:", where, k, c));
+      end
+    endtask
+
+    static task run_recentre();
+      int        record;
+      bit        loop_enable;
+      bit [15:0] step;
+      bit [15:0] stopped;
+      watchdog_cycles = 2_500_000;
+      stimulus = STIMULUS_ZERO;
+      lock_check = LOCK_FROM_FILE;
+      irq_from_file = 1;
+      load_file_tables();
+      load_replica(0, 512);
+      vectors::read("recentre_lower", RECENTRE_FOLDER);
+      load_file_phases();
+      vectors::read("recentre_upper", RECENTRE_FOLDER);
+      load_file_phases(1);
+      host::expect_no_write_error("replica and coefficient load");
+      host::write_register(ADDRESS_IRQ_ENABLE, STATUS_RECENTRED);
+
+      // upper edge, RUN cleared in the hold
+      if (file_frames <= RECENTRE_STOP || !file_status[RECENTRE_STOP][2])
+        tb_error($sformatf("recentre_upper: %0d frames, not in a hold at frame %0d", file_frames, RECENTRE_STOP));
+      vectors::apply_registers(loop_enable, ratio_init_value, lag_centre_value);
+      step = vectors::setting(ADDRESS_RECENTRE_STEP, 16'h0000);
+      stimulus = STIMULUS_VECTOR;
+      start_run_aligned(loop_enable, frame_zero_start);
+      read_every_frame("upper", 0, RECENTRE_STOP - 2, ADDRESS_REPLICA_OFFSET, STEP_WRITE, step ^ 16'h0155);
+      wait_until(frame_zero_start + ((RECENTRE_STOP - 1) * FRAME_CYCLES + 20) * period_ns);
+      read_peak("upper");
+      waits::spi_edge_at(frame_zero_start + (RECENTRE_STOP * FRAME_CYCLES + 100) * period_ns);
+      stop_run(loop_enable);
+      check_stopped("upper");
+      if (last_frame_number != run_first_frame + RECENTRE_STOP)
+        tb_error($sformatf("upper: the run ended with frame %0d, expected %0d", last_frame_number - run_first_frame,
+                           RECENTRE_STOP));
+      stimulus = STIMULUS_ZERO;
+
+      // stopped in the hold: the offsets, RECENTRING and the hold stay
+      stopped = vectors::status_register(RECENTRE_STOP) & ~STATUS_ACTIVE;
+      host::expect_register(ADDRESS_REPLICA_OFFSET, vectors::register_value(ADDRESS_REPLICA_OFFSET, RECENTRE_STOP),
+                            16'hFFFF, "upper, stopped:");
+      host::expect_status(stopped, "upper, stopped:");
+      host::expect_register(ADDRESS_PEAK, vectors::register_value(ADDRESS_PEAK, RECENTRE_STOP), 16'hFFFF,
+                            "upper, stopped:");
+      host::expect_register(ADDRESS_PEAK_REPLICA_OFFSET,
+                            vectors::register_value(ADDRESS_PEAK_REPLICA_OFFSET, RECENTRE_STOP), 16'hFFFF,
+                            "upper, stopped:");
+      waits::cycles(3 * FRAME_CYCLES);
+      host::expect_register(ADDRESS_REPLICA_OFFSET, vectors::register_value(ADDRESS_REPLICA_OFFSET, RECENTRE_STOP),
+                            16'hFFFF, "upper, three frames after the stop:");
+      host::expect_status(stopped, "upper, three frames after the stop:");
+      host::expect_register(ADDRESS_RECENTRE_STEP, (step ^ 16'h0155) & RECENTRE_STEP_BITS, 16'hFFFF,
+                            "upper, stopped:");
+      check_pins(1, 0, 0, "upper, stopped with RECENTRED");
+
+      // Bin state after the last frame. The entering read used the new offset
+      // since frame 289 and the leaving read still 0, so every bin depends on both.
+      check_bins("upper, stopped", "recentre_upper_bins.hex", 0);
+
+      // a 0 in RECENTRED keeps it, and RECENTRING takes no write
+      host::write_register(ADDRESS_STATUS, ~(STATUS_RECENTRED | STATUS_SLIP));
+      host::expect_status(stopped, "after writing 0 to RECENTRED and 1 to RECENTRING:");
+      check_pins(1, 0, 0, "RECENTRED kept");
+
+      // lower edge: RUN again sets both offsets to 0 and ends the hold, but
+      // leaves the sticky bits, which are cleared before frame 0 ends
+      vectors::read("recentre_lower", RECENTRE_FOLDER);
+      vectors::apply_registers(loop_enable, ratio_init_value, lag_centre_value);
+      stimulus = STIMULUS_VECTOR;
+      start_run_aligned(loop_enable, frame_zero_start);
+      host::expect_status(STATUS_CLEARING | (stopped & (STATUS_RECENTRED | STATUS_SLIP)), "lower, clearing:");
+      host::expect_register(ADDRESS_REPLICA_OFFSET, 16'h0000, 16'hFFFF, "lower, clearing:");
+      host::write_register(ADDRESS_STATUS, STATUS_RECENTRED | STATUS_SLIP);
+      read_every_frame("lower", 1, RECENTRE_RESET - 1, ADDRESS_STATUS);
+
+      // rst_n in the hold, while the lane is idle. It is timed from the ADC
+      // frame before, because by this frame the chip runs 29 cycles ahead of
+      // frame_zero_start, as the clock's half period rounds to 4.340 ns.
+      record = u_adc.find_record(run_first_frame + RECENTRE_RESET - 1);
+      if (record < 0)
+        tb_error($sformatf("lower: no record of frame %0d", RECENTRE_RESET - 1));
+      wait_until(u_adc.record_start[record] + (FRAME_CYCLES + RESET_CYCLE) * period_ns + 0.3);
+      reset_at($realtime);
+      stimulus = STIMULUS_ZERO;
+      wait_first_access();
+      check_pins(0, 0, 0, "lower, after rst_n in the hold");
+      bench_log::pin("lock", lock, 0, "lower, after rst_n in the hold");
+      make_register_table();
+      expect_reset_values("after rst_n in the hold:");
+
+      // The memories keep their contents through rst_n. The upper offset and
+      // this one set every offset bit between them.
+      check_bins("lower, after rst_n", "recentre_lower_bins.hex", 16);
+      waits::cycles(2 * FRAME_CYCLES);
+      if (out_valid !== 1'b0)
+        tb_error("out_valid high after rst_n");
+      irq_from_file = 0;
+    endtask
+
   endclass
 
   // WATCHDOG AND RESULT
@@ -1656,7 +1916,7 @@
     runs::apply_reset(10);
     ready = 1;
     if (!(test inside {"workload", "still", "registers", "memory", "bist", "slip", "lag_zero", "no_signal",
-                       "resets", "capture", "random", "bist_stuck"})) begin
+                       "resets", "capture", "random", "recentre", "bist_stuck"})) begin
       tb_error($sformatf("unknown test %s", test));
       finish_run(test);
     end
@@ -1673,6 +1933,7 @@
   initial begin wait (ready); if (test == "resets") begin runs::run_resets(); finish_run(test); end end
   initial begin wait (ready); if (test == "capture") begin runs::run_capture(); finish_run(test); end end
   initial begin wait (ready); if (test == "random") begin runs::run_random(); finish_run(test); end end
+  initial begin wait (ready); if (test == "recentre") begin runs::run_recentre(); finish_run(test); end end
   initial begin wait (ready); if (test == "bist_stuck") begin runs::run_bist_stuck(); finish_run(test); end end
 
 endmodule
diff -ruN a/tb/drs_tb_pkg.sv b/tb/drs_tb_pkg.sv
--- a/tb/drs_tb_pkg.sv	2026-12-24 01:14:11.438009251 +0000
+++ b/tb/drs_tb_pkg.sv	2026-12-24 03:27:46.134676514 +0000
@@ -3,31 +3,35 @@
 package drs_tb_pkg;
 
   // REGISTER ADDRESSES
-  localparam bit [6:0] ADDRESS_ID              = 7'h00;
-  localparam bit [6:0] ADDRESS_CONTROL         = 7'h01;
-  localparam bit [6:0] ADDRESS_STATUS          = 7'h02;
-  localparam bit [6:0] ADDRESS_IRQ_ENABLE      = 7'h03;
-  localparam bit [6:0] ADDRESS_RATIO_INIT_HIGH = 7'h04;
-  localparam bit [6:0] ADDRESS_RATIO_INIT_LOW  = 7'h05;
-  localparam bit [6:0] ADDRESS_RATIO_HIGH      = 7'h06;
-  localparam bit [6:0] ADDRESS_RATIO_LOW       = 7'h07;
-  localparam bit [6:0] ADDRESS_LOOP_GAIN       = 7'h08;
-  localparam bit [6:0] ADDRESS_LOCK_TOLERANCE  = 7'h09;
-  localparam bit [6:0] ADDRESS_LOCK_COUNT      = 7'h0A;
-  localparam bit [6:0] ADDRESS_POWER_THRESHOLD = 7'h0B;
-  localparam bit [6:0] ADDRESS_DRIFT_SCALE     = 7'h0C;
-  localparam bit [6:0] ADDRESS_LAG_CENTRE      = 7'h0D;
-  localparam bit [6:0] ADDRESS_LAG             = 7'h0E;
-  localparam bit [6:0] ADDRESS_PEAK            = 7'h0F;
-  localparam bit [6:0] ADDRESS_MEM_ADDRESS     = 7'h10;
-  localparam bit [6:0] ADDRESS_MEM_COMMAND     = 7'h11;
-  localparam bit [6:0] ADDRESS_MEM_DATA0       = 7'h12;
-  localparam bit [6:0] ADDRESS_MEM_DATA1       = 7'h13;
-  localparam bit [6:0] ADDRESS_MEM_DATA2       = 7'h14;
-  localparam bit [6:0] ADDRESS_MEM_DATA3       = 7'h15;
-  localparam bit [6:0] ADDRESS_BIST_RESULT     = 7'h16;
-  localparam bit [6:0] ADDRESS_RESIDUAL        = 7'h17;
-  localparam int       REGISTER_COUNT          = 24;
+  localparam bit [6:0] ADDRESS_ID                  = 7'h00;
+  localparam bit [6:0] ADDRESS_CONTROL             = 7'h01;
+  localparam bit [6:0] ADDRESS_STATUS              = 7'h02;
+  localparam bit [6:0] ADDRESS_IRQ_ENABLE          = 7'h03;
+  localparam bit [6:0] ADDRESS_RATIO_INIT_HIGH     = 7'h04;
+  localparam bit [6:0] ADDRESS_RATIO_INIT_LOW      = 7'h05;
+  localparam bit [6:0] ADDRESS_RATIO_HIGH          = 7'h06;
+  localparam bit [6:0] ADDRESS_RATIO_LOW           = 7'h07;
+  localparam bit [6:0] ADDRESS_LOOP_GAIN           = 7'h08;
+  localparam bit [6:0] ADDRESS_LOCK_TOLERANCE      = 7'h09;
+  localparam bit [6:0] ADDRESS_LOCK_COUNT          = 7'h0A;
+  localparam bit [6:0] ADDRESS_POWER_THRESHOLD     = 7'h0B;
+  localparam bit [6:0] ADDRESS_DRIFT_SCALE         = 7'h0C;
+  localparam bit [6:0] ADDRESS_LAG_CENTRE          = 7'h0D;
+  localparam bit [6:0] ADDRESS_LAG                 = 7'h0E;
+  localparam bit [6:0] ADDRESS_PEAK                = 7'h0F;
+  localparam bit [6:0] ADDRESS_MEM_ADDRESS         = 7'h10;
+  localparam bit [6:0] ADDRESS_MEM_COMMAND         = 7'h11;
+  localparam bit [6:0] ADDRESS_MEM_DATA0           = 7'h12;
+  localparam bit [6:0] ADDRESS_MEM_DATA1           = 7'h13;
+  localparam bit [6:0] ADDRESS_MEM_DATA2           = 7'h14;
+  localparam bit [6:0] ADDRESS_MEM_DATA3           = 7'h15;
+  localparam bit [6:0] ADDRESS_BIST_RESULT         = 7'h16;
+  localparam bit [6:0] ADDRESS_RESIDUAL            = 7'h17;
+  localparam bit [6:0] ADDRESS_RECENTRE_STEP       = 7'h18;
+  localparam bit [6:0] ADDRESS_RECENTRE_MARGIN     = 7'h19;
+  localparam bit [6:0] ADDRESS_REPLICA_OFFSET      = 7'h1A;
+  localparam bit [6:0] ADDRESS_PEAK_REPLICA_OFFSET = 7'h1B;
+  localparam int       REGISTER_COUNT              = 28;
 
   // STATUS AND CONTROL BITS
   localparam bit [15:0] CONTROL_RUN         = 16'h0001;
@@ -40,6 +44,9 @@
   localparam bit [15:0] STATUS_CLEARING     = 16'h0020;
   localparam bit [15:0] STATUS_ACTIVE       = 16'h0040;
   localparam bit [15:0] STATUS_MEM_BUSY     = 16'h0080;
+  localparam bit [15:0] STATUS_RECENTRED    = 16'h0100;
+  localparam bit [15:0] STATUS_RECENTRING   = 16'h0200;
+  localparam bit [15:0] IRQ_ENABLE_BITS     = 16'h010E;
 
   // MEMORY WINDOWS AND COMMANDS
   localparam bit [1:0]  WINDOW_REPLICA     = 2'd0;
@@ -56,6 +63,10 @@
   localparam bit [15:0] POWER_THRESHOLD_BITS  = 16'hFFFF;
   localparam bit [15:0] DRIFT_SCALE_RESET     = 16'h0800;
   localparam bit [15:0] DRIFT_SCALE_BITS      = 16'hFFFF;
+  localparam bit [15:0] RECENTRE_STEP_BITS    = 16'h01FF;
+  localparam bit [15:0] RECENTRE_MARGIN_RESET = 16'h0004;
+  localparam bit [15:0] RECENTRE_MARGIN_BITS  = 16'h000F;
+  localparam bit [15:0] REPLICA_OFFSET_BITS   = 16'h01FF;
 
   // FRAME AND OUTPUT
   localparam int        FRAME_CYCLES       = 1200;
@@ -98,14 +109,16 @@
 
   // MODEL VECTORS
   // Written by the reference model: samples, words and register values of a
-  // run from its first frame
+  // run from its first frame. The re-centring scenarios add RECENTRING and
+  // RECENTRED in status bits 2 and 3, REPLICA_OFFSET in 104:96 and the peak's
+  // offset in 120:112; older files leave them 0.
   localparam int FILE_FRAMES = 1024;
-  logic [31:0] file_replica [512];
-  logic [63:0] file_coefficients [512];
-  logic [23:0] file_registers [16];
-  logic [15:0] file_input [FILE_FRAMES * CHANNELS];
-  logic [15:0] file_output [FILE_FRAMES * CHANNELS];
-  logic [95:0] file_status [FILE_FRAMES];
+  logic [31:0]  file_replica [512];
+  logic [63:0]  file_coefficients [512];
+  logic [23:0]  file_registers [16];
+  logic [15:0]  file_input [FILE_FRAMES * CHANNELS];
+  logic [15:0]  file_output [FILE_FRAMES * CHANNELS];
+  logic [127:0] file_status [FILE_FRAMES];
   logic [47:0] file_bins [1024];          // bin state, index {k[0], channel, k[4:1]}
   int          file_frames = 0;
 
@@ -295,12 +308,12 @@
     static task write_register(bit [6:0] address, bit [15:0] data);
       logic [31:0] response;
       if (address == ADDRESS_IRQ_ENABLE)
-        irq_enable_value |= data & 16'h000E;
+        irq_enable_value |= data & IRQ_ENABLE_BITS;
       frame({1'b0, address, 8'($urandom), data}, response, 32, 1);
       if (response !== 32'h0)
         tb_error($sformatf("write of register 0x%02x: spi_miso gave 0x%08x, expected 0", address, response));
       if (address == ADDRESS_IRQ_ENABLE)
-        irq_enable_value = data & 16'h000E;
+        irq_enable_value = data & IRQ_ENABLE_BITS;
       if (address >= ADDRESS_MEM_DATA0 && address <= ADDRESS_MEM_DATA3) begin
         memory_data_written[address - ADDRESS_MEM_DATA0] = data;
         memory_data_known[address - ADDRESS_MEM_DATA0] = 1;
@@ -403,7 +416,7 @@
       bit [63:0] mask;
       set_memory_address(window, address);
       memory_read_next(data, halves, poll);
-      mask = (halves == 4) ? '1 : 64'hFFFF_FFFF;
+      mask = (halves == 4) ? '1 : (64'd1 << (16 * halves)) - 1;
       if ((data & mask) !== (expected & mask))
         tb_error($sformatf("%s window %0d word 0x%03x reads 0x%016x, expected 0x%016x", where, window, address,
                            data & mask, expected & mask));
@@ -422,9 +435,7 @@
   // MODEL VECTOR ACCESS
   class vectors;
 
-    static function void read(string name);
-      string folder;
-      folder = "tests/cases/";
+    static function void read(string name, string folder = "tests/cases/");
       for (int i = 0; i < FILE_FRAMES; i++)
         file_status[i] = '1;
       for (int i = 0; i < 16; i++)
@@ -444,7 +455,7 @@
       return file_status[t][95:64];
     endfunction
 
-    // Register settings of the model's run, all but CONTROL
+    // Register settings of the model's run, up to CONTROL, which is left out
     static task apply_registers(output bit loop_enable, output bit [31:0] ratio_init, output int lag_centre);
       ratio_init = RATIO_ONE;
       lag_centre = 120;
@@ -463,14 +474,45 @@
           ADDRESS_LAG_CENTRE:      lag_centre = int'(value[7:0]);
           default:                 ;
         endcase
-        if (address != ADDRESS_CONTROL)
-          host::write_register(address, value);
+        if (address == ADDRESS_CONTROL)
+          break;
+        host::write_register(address, value);
       end
     endtask
 
+    // A register setting of the model's run, or the value given when it has none
+    static function bit [15:0] setting(bit [6:0] address, bit [15:0] otherwise);
+      for (int i = 0; i < 16 && file_registers[i] !== '1; i++)
+        if (file_registers[i][22:16] == address)
+          otherwise = file_registers[i][15:0];
+      return otherwise;
+    endfunction
+
+    // STATUS while frame t runs
+    static function bit [15:0] status_register(int t);
+      return STATUS_ACTIVE | 16'(file_status[t][0]) | (16'(file_status[t][1]) << 1)
+             | (16'(file_status[t][3]) << 8) | (16'(file_status[t][2]) << 9);
+    endfunction
+
+    // What a register reads during frame t. PEAK_REPLICA_OFFSET and RATIO_LOW
+    // are given for a read of PEAK or RATIO_HIGH in that frame.
+    static function bit [15:0] register_value(bit [6:0] address, int t);
+      case (address)
+        ADDRESS_STATUS:              return status_register(t);
+        ADDRESS_RATIO_HIGH:          return file_status[t][95:80];
+        ADDRESS_RATIO_LOW:           return file_status[t][79:64];
+        ADDRESS_RESIDUAL:            return file_status[t][63:48];
+        ADDRESS_PEAK:                return file_status[t][47:32];
+        ADDRESS_LAG:                 return file_status[t][31:16];
+        ADDRESS_REPLICA_OFFSET:      return 16'(file_status[t][104:96]);
+        ADDRESS_PEAK_REPLICA_OFFSET: return 16'(file_status[t][120:112]);
+        default:                     return 16'h0000;
+      endcase
+    endfunction
+
     static function bit field_near(int first, int last, int low_bit, int width, bit [31:0] value);
       for (int t = first; t <= last; t++)
-        if (t >= 0 && t < file_frames && ((file_status[t] >> low_bit) & ((96'd1 << width) - 1)) == 96'(value))
+        if (t >= 0 && t < file_frames && ((file_status[t] >> low_bit) & ((128'd1 << width) - 1)) == 128'(value))
           return 1;
       return 0;
     endfunction
@@ -478,6 +520,7 @@
     // The values of LOOP_REGISTERS against the model's frames first to last
     static function void check_loop_registers(string where, int first, int last, bit [15:0] values [6]);
       bit [15:0] status;
+      bit        found;
       status = values[5];
       if (!field_near(first, last, 64, 32, {values[0], values[1]}))
         tb_error($sformatf("%s frame %0d: ratio reads 0x%04x_%04x, the model has 0x%08x", where, first + 1,
@@ -491,9 +534,13 @@
       if (!field_near(first, last, 16, 16, values[4]))
         tb_error($sformatf("%s frame %0d: LAG reads 0x%04x, the model has 0x%04x", where, first + 1, values[4],
                            file_status[first + 1][31:16]));
-      if (!field_near(first, last, 0, 16, {8'h0, status[7:0] & 8'hBF}) || !status[6] || status[15:8] != 0)
-        tb_error($sformatf("%s frame %0d: STATUS reads 0x%04x, the model has LOCK and SLIP 0x%01x", where,
-                           first + 1, status, file_status[first + 1][1:0]));
+      found = 0;
+      for (int t = first; t <= last; t++)
+        if (t >= 0 && t < file_frames && status == status_register(t))
+          found = 1;
+      if (!found)
+        tb_error($sformatf("%s frame %0d: STATUS reads 0x%04x, expected 0x%04x", where, first + 1, status,
+                           status_register(first + 1)));
     endfunction
 
   endclass
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh	2026-12-24 01:14:11.438009251 +0000
+++ b/tb/run.sh	2026-12-24 03:27:46.135020049 +0000
@@ -5,7 +5,7 @@
 build=${BUILD:-build/tb}
 mkdir -p "$build"
 kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
-runs=${RUNS:-"workload still registers memory bist slip lag_zero no_signal resets capture random"}
+runs=${RUNS:-"workload still registers memory bist slip lag_zero no_signal resets capture random recentre"}
 plusargs=${PLUSARGS:-}
 period_ns=8.6806
 

// Register file, SPI request handshake and host access to the memories.
module drs_registers
  import drs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        scan_en,

  // SPI slave
  output logic        spi_armed,
  input  logic        spi_cs_n,
  input  logic        spi_request,
  input  logic        spi_write,
  input  logic [6:0]  spi_address,
  input  logic [15:0] spi_write_data,
  output logic        register_acknowledge,
  output logic [15:0] register_read_data,

  // Settings and interrupt
  output drs_config_t config_bus,
  output logic        irq,

  // Host access to the memories
  output logic        host_write,
  output logic [8:0]  host_address,
  output logic [63:0] host_write_data,
  output logic        replica_request,
  input  logic        replica_acknowledge,
  input  logic [31:0] replica_read_data,
  output logic        coefficient_request,
  input  logic        coefficient_acknowledge,
  input  logic [63:0] coefficient_read_data,
  output logic        bin_request,
  output logic        bin_bank,
  input  logic        bin_acknowledge,
  input  logic [47:0] bin_read_data,

  // Datapath status
  input  logic [31:0] ratio,
  input  logic        locked,
  input  logic [4:0]  peak_bin,
  input  logic [7:0]  peak_offset,
  input  logic [15:0] residual,
  input  logic [7:0]  lag,
  input  logic [6:0]  phase,
  input  logic        slip,
  input  logic        clearing,
  input  logic        active,
  input  logic [8:0]  entering_offset,
  input  logic [8:0]  peak_replica_offset,
  input  logic        recentring,
  input  logic        recentre_start,
  input  logic        wrap_held,
  input  logic [15:0] block_count,

  // Memory BIST
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [9:0]  bist_fail_map
);

  // RATE-LOOP RESET VALUES
  localparam logic [15:0] LOCK_TOLERANCE_RESET  = 16'h0100;
  localparam logic [15:0] POWER_THRESHOLD_RESET = 16'h0010;
  localparam logic [15:0] DRIFT_SCALE_RESET     = 16'h0800;
  localparam logic [3:0]  RECENTRE_MARGIN_RESET = 4'd4;
  localparam logic [7:0]  WRAP_GUARD_RESET      = 8'd8;
  localparam logic [8:0]  SAMPLES_PER_BIN_RESET = 9'h040;

  localparam logic [15:0] COMMAND_READ  = 16'h0001;
  localparam logic [15:0] COMMAND_WRITE = 16'h0002;

  // SPI ARMING
  logic cs_n_sync;

  drs_synchronizer #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_cs_n_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (spi_cs_n),
    .data_out (cs_n_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_armed <= 1'b0;
    end else if (cs_n_sync) begin
      spi_armed <= 1'b1;
    end
  end

  // SPI REQUESTS
  // spi_address, spi_write and spi_write_data are stable whenever the
  // synchronized toggle differs from the last one served. In reset the core
  // follows the toggle instead of clearing its copy, so both sides of the
  // crossing leave reset equal whatever state the SPI side powered up in.
  // The event is masked by the reset that changes at clock edges, so that a
  // memory command is taken whole or not at all. The core reset clears the
  // toggle within the cycle, and the third stage makes that change arrive
  // after the mask.
  logic request_sync;
  logic request_seen;
  logic request_event;
  logic write_strobe;
  logic read_strobe;

  drs_synchronizer #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (spi_request),
    .data_out (request_sync)
  );

  assign request_event = sync_rst_n & (request_sync ^ request_seen);
  assign write_strobe  = request_event & spi_write;
  assign read_strobe   = request_event & ~spi_write;

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  function automatic logic written(input logic [6:0] address);
    return write_strobe && (spi_address == address);
  endfunction

  // SETTINGS
  logic        run;
  logic        loop_enable;
  logic [3:1]  irq_enable;
  logic [15:0] ratio_init_high;
  logic [15:0] ratio_init_low;
  logic [3:0]  loop_gain;
  logic [15:0] lock_tolerance;
  logic [7:0]  lock_count;
  logic [15:0] power_threshold;
  logic [15:0] drift_scale;
  logic [7:0]  lag_centre;
  logic        irq_enable_recentred;
  logic [8:0]  recentre_step;
  logic [3:0]  recentre_margin;
  logic        wrap_hold;
  logic [7:0]  wrap_guard;
  logic [8:0]  samples_per_bin;
  logic        settings_clk;

  // The gates of banks with a reset stay open during reset, so that a
  // simulation that starts with rst_n already low still applies it.
  drs_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (write_strobe | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      run                  <= 1'b0;
      loop_enable          <= 1'b0;
      irq_enable           <= 3'b000;
      ratio_init_high      <= RATIO_ONE[31:16];
      ratio_init_low       <= RATIO_ONE[15:0];
      loop_gain            <= 4'd3;
      lock_tolerance       <= LOCK_TOLERANCE_RESET;
      lock_count           <= 8'd4;
      power_threshold      <= POWER_THRESHOLD_RESET;
      drift_scale          <= DRIFT_SCALE_RESET;
      lag_centre           <= 8'h78;
      irq_enable_recentred <= 1'b0;
      recentre_step        <= '0;
      recentre_margin      <= RECENTRE_MARGIN_RESET;
      wrap_hold            <= 1'b0;
      wrap_guard           <= WRAP_GUARD_RESET;
      samples_per_bin      <= SAMPLES_PER_BIN_RESET;
    end else begin
      if (written(REG_CONTROL)) begin
        run         <= spi_write_data[0];
        loop_enable <= spi_write_data[1];
      end
      if (written(REG_IRQ_ENABLE)) begin
        irq_enable           <= spi_write_data[3:1];
        irq_enable_recentred <= spi_write_data[8];
      end
      if (written(REG_RATIO_INIT_HIGH)) begin
        ratio_init_high <= spi_write_data;
      end
      if (written(REG_RATIO_INIT_LOW)) begin
        ratio_init_low <= spi_write_data;
      end
      if (written(REG_LOOP_GAIN)) begin
        loop_gain <= spi_write_data[3:0];
      end
      if (written(REG_LOCK_TOLERANCE)) begin
        lock_tolerance <= spi_write_data;
      end
      if (written(REG_LOCK_COUNT)) begin
        lock_count <= spi_write_data[7:0];
      end
      if (written(REG_POWER_THRESHOLD)) begin
        power_threshold <= spi_write_data;
      end
      if (written(REG_DRIFT_SCALE)) begin
        drift_scale <= spi_write_data;
      end
      if (written(REG_LAG_CENTRE)) begin
        lag_centre <= spi_write_data[7:0];
      end
      if (written(REG_RECENTRE_STEP)) begin
        recentre_step <= spi_write_data[8:0];
      end
      if (written(REG_RECENTRE_MARGIN)) begin
        recentre_margin <= spi_write_data[3:0];
      end
      if (written(REG_WRAP_HOLD)) begin
        wrap_hold <= spi_write_data[0];
      end
      if (written(REG_WRAP_GUARD)) begin
        wrap_guard <= spi_write_data[7:0];
      end
      if (written(REG_SAMPLES_PER_BIN)) begin
        samples_per_bin <= spi_write_data[8:0];
      end
    end
  end

  assign config_bus.run             = run & ~bist_active;
  assign config_bus.loop_enable     = loop_enable;
  assign config_bus.ratio_init      = {ratio_init_high, ratio_init_low};
  assign config_bus.loop_gain       = loop_gain;
  assign config_bus.lock_tolerance  = lock_tolerance;
  assign config_bus.lock_count      = lock_count;
  assign config_bus.power_threshold = power_threshold;
  assign config_bus.drift_scale     = drift_scale;
  assign config_bus.lag_centre      = lag_centre;
  assign config_bus.recentre_step   = recentre_step;
  assign config_bus.recentre_margin = recentre_margin;
  assign config_bus.wrap_hold       = wrap_hold;
  assign config_bus.wrap_guard      = wrap_guard;
  assign config_bus.samples_per_bin = samples_per_bin;

  // MEMORY COMMANDS
  logic             command_strobe;
  logic             command_write;
  logic             memory_busy;
  logic             memory_read;
  logic             memory_done;
  logic [8:0]       memory_address;
  logic [1:0]       memory_window;
  logic [3:0][15:0] memory_data;
  logic [63:0]      memory_read_word;
  logic             window_protected;
  logic             command_refused;
  logic             command_accepted;

  assign command_strobe   = written(REG_MEM_COMMAND)
                          & ((spi_write_data == COMMAND_READ) | (spi_write_data == COMMAND_WRITE));
  assign command_write    = (spi_write_data == COMMAND_WRITE);
  assign window_protected = memory_window[1] | run_protected;
  assign command_refused  = command_strobe & (memory_busy | (command_write & window_protected));
  assign command_accepted = command_strobe & ~command_refused;

  // RUN, clearing and active reset asynchronously, so the accept edge sees
  // them a cycle late through a register that changes at clock edges only.
  logic run_protected;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      run_protected <= 1'b0;
    end else begin
      run_protected <= run | clearing | active;
    end
  end

  assign memory_done = (replica_request & replica_acknowledge)
                     | (coefficient_request & coefficient_acknowledge)
                     | (bin_request & bin_acknowledge);

  // The request side drives SRAM wrapper inputs through the units, so it
  // resets synchronously and its address and data registers not at all.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      memory_busy         <= 1'b0;
      memory_read         <= 1'b0;
      host_write          <= 1'b0;
      replica_request     <= 1'b0;
      coefficient_request <= 1'b0;
      bin_request         <= 1'b0;
    end else if (command_accepted) begin
      memory_busy         <= 1'b1;
      memory_read         <= ~command_write;
      host_write          <= command_write;
      replica_request     <= (memory_window == WINDOW_REPLICA);
      coefficient_request <= (memory_window == WINDOW_COEFFICIENT);
      bin_request         <= memory_window[1];
    end else if (memory_done) begin
      memory_busy         <= 1'b0;
      memory_read         <= 1'b0;
      host_write          <= 1'b0;
      replica_request     <= 1'b0;
      coefficient_request <= 1'b0;
      bin_request         <= 1'b0;
    end
  end

  logic host_clk;

  drs_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (command_accepted),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_address    <= memory_address;
    host_write_data <= {memory_data[3], memory_data[2], memory_data[1], memory_data[0]};
    bin_bank        <= (memory_window == WINDOW_BIN_ODD);
  end

  // MEMORY ADDRESS AND DATA
  // A register write from SPI wins over the completion of a command in the
  // same cycle.
  logic memory_clk;

  drs_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (write_strobe | memory_done | ~sync_rst_n),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );


  always_comb begin
    memory_read_word = 64'd0;
    if (replica_request) begin
      memory_read_word[31:0] = replica_read_data;
    end
    if (coefficient_request) begin
      memory_read_word = coefficient_read_data;
    end
    if (bin_request) begin
      memory_read_word[47:0] = bin_read_data;
    end
  end

  // Reset at clock edges only, because they load the request at an accept edge
  always_ff @(posedge memory_clk) begin
    if (!sync_rst_n) begin
      memory_address <= 9'd0;
      memory_window  <= 2'd0;
    end else if (written(REG_MEM_ADDRESS)) begin
      memory_address <= spi_write_data[8:0];
      memory_window  <= spi_write_data[13:12];
    end else if (memory_done) begin
      memory_address <= memory_address + 9'd1;
    end
  end

  always_ff @(posedge memory_clk) begin
    if (!sync_rst_n) begin
      memory_data <= '0;
    end else begin
      for (int word = 0; word < 4; word++) begin
        if (written(REG_MEM_DATA0 + 7'(word))) begin
          memory_data[word] <= spi_write_data;
        end else if (memory_done && memory_read) begin
          memory_data[word] <= memory_read_word[16*word +: 16];
        end
      end
    end
  end

  // STATUS
  // Setting a sticky bit wins over a write-one-to-clear in the same cycle.
  logic       slip_flag;
  logic       write_error;
  logic       recentred_flag;
  logic [7:0] status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_flag      <= 1'b0;
      write_error    <= 1'b0;
      recentred_flag <= 1'b0;
    end else begin
      if (slip) begin
        slip_flag <= 1'b1;
      end else if (written(REG_STATUS) && spi_write_data[1]) begin
        slip_flag <= 1'b0;
      end
      if (command_refused) begin
        write_error <= 1'b1;
      end else if (written(REG_STATUS) && spi_write_data[2]) begin
        write_error <= 1'b0;
      end
      if (recentre_start) begin
        recentred_flag <= 1'b1;
      end else if (written(REG_STATUS) && spi_write_data[8]) begin
        recentred_flag <= 1'b0;
      end
    end
  end

  assign status = {memory_busy, active, clearing, bist_fail, bist_done, write_error, slip_flag, locked};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status[3:1] & irq_enable) | (recentred_flag & irq_enable_recentred);
    end
  end

  // READ DATA
  // A read of RATIO_HIGH copies the low half of the same ratio value, and a
  // read of PEAK copies the replica offset that PEAK was measured with.
  logic [15:0] ratio_low_copy;
  logic [8:0]  peak_replica_offset_copy;
  logic [15:0] read_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_low_copy <= 16'h0000;
    end else if (read_strobe && (spi_address == REG_RATIO_HIGH)) begin
      ratio_low_copy <= ratio[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_replica_offset_copy <= 9'd0;
    end else if (read_strobe && (spi_address == REG_PEAK)) begin
      peak_replica_offset_copy <= peak_replica_offset;
    end
  end

  always_comb begin
    case (spi_address)
      REG_ID:                  read_value = CHIP_ID;
      REG_CONTROL:             read_value = {14'd0, loop_enable, run};
      REG_STATUS:              read_value = {5'd0, wrap_held, recentring, recentred_flag, status};
      REG_IRQ_ENABLE:          read_value = {7'd0, irq_enable_recentred, 4'd0, irq_enable, 1'b0};
      REG_RATIO_INIT_HIGH:     read_value = ratio_init_high;
      REG_RATIO_INIT_LOW:      read_value = ratio_init_low;
      REG_RATIO_HIGH:          read_value = ratio[31:16];
      REG_RATIO_LOW:           read_value = ratio_low_copy;
      REG_LOOP_GAIN:           read_value = {12'd0, loop_gain};
      REG_LOCK_TOLERANCE:      read_value = lock_tolerance;
      REG_LOCK_COUNT:          read_value = {8'd0, lock_count};
      REG_POWER_THRESHOLD:     read_value = power_threshold;
      REG_DRIFT_SCALE:         read_value = drift_scale;
      REG_LAG_CENTRE:          read_value = {8'd0, lag_centre};
      REG_LAG:                 read_value = {1'b0, phase, lag};
      REG_PEAK:                read_value = {peak_offset, 3'd0, peak_bin};
      REG_MEM_ADDRESS:         read_value = {2'd0, memory_window, 3'd0, memory_address};
      REG_MEM_COMMAND:         read_value = {15'd0, memory_busy};
      REG_MEM_DATA0:           read_value = memory_data[0];
      REG_MEM_DATA1:           read_value = memory_data[1];
      REG_MEM_DATA2:           read_value = memory_data[2];
      REG_MEM_DATA3:           read_value = memory_data[3];
      REG_BIST_RESULT:         read_value = {6'd0, bist_fail_map};
      REG_RESIDUAL:            read_value = residual;
      REG_RECENTRE_STEP:       read_value = {7'd0, recentre_step};
      REG_RECENTRE_MARGIN:     read_value = {12'd0, recentre_margin};
      REG_REPLICA_OFFSET:      read_value = {7'd0, entering_offset};
      REG_PEAK_REPLICA_OFFSET: read_value = {7'd0, peak_replica_offset_copy};
      REG_WRAP_HOLD:           read_value = {15'd0, wrap_hold};
      REG_WRAP_GUARD:          read_value = {8'd0, wrap_guard};
      REG_SAMPLES_PER_BIN:     read_value = {7'd0, samples_per_bin};
      REG_BLOCK_COUNT:         read_value = block_count;
      REG_REVISION:            read_value = REVISION;
      default:                 read_value = 16'h0000;
    endcase
  end

  // The acknowledge mirrors the request toggle, for writes as well, so the
  // SPI side compares the two to see that read data is ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_read_data <= 16'h0000;
    end else if (read_strobe) begin
      register_read_data <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    register_acknowledge <= request_sync;
  end

endmodule

// Frame counter, ADC bit clock and frame sync, and the run and clear sequence.
module drs_timebase
  import drs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        halt,
  output logic [10:0] frame_cycle,
  output logic        frame_start,
  output logic [8:0]  frame_index,
  output logic        bit_strobe,      // lane sampling cycle, two cycles after adc_bclk falls
  output logic [6:0]  bit_index,
  output logic        clearing,
  output logic [8:0]  clear_address,
  output logic        active,
  output logic        adc_bclk,
  output logic        adc_fsync
);

  localparam logic [10:0] LAST_CYCLE = 11'(FRAME_CYCLES - 1);
  localparam logic [10:0] FSYNC_FIRST = 11'((FRAME_BITS - 1) * BIT_CYCLES);

  logic frame_end;
  logic run_previous;
  logic clear_pending;
  logic cleared;
  logic halted;
  logic start_next;

  assign frame_end = (frame_cycle == LAST_CYCLE);
  assign bit_index = frame_cycle[10:4];

  // FRAME COUNTER AND ADC CLOCKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= '0;
      frame_start <= 1'b1;
      bit_strobe  <= 1'b0;
      adc_bclk    <= 1'b0;
      adc_fsync   <= 1'b0;
    end else begin
      if (frame_end) begin
        frame_cycle <= '0;
      end else begin
        frame_cycle <= frame_cycle + 11'd1;
      end

      frame_start <= frame_end;
      bit_strobe  <= (frame_cycle[3:0] == 4'd0);

      // adc_bclk is low in cycles 0 to 7 of each bit period
      adc_bclk  <= (frame_cycle[3:0] >= 4'd7) && (frame_cycle[3:0] != 4'd15);
      adc_fsync <= (frame_cycle >= FSYNC_FIRST - 11'd1) && !frame_end;
    end
  end

  // FRAME SYNC PHASE
  // The multicycle paths to adc_bclk are only valid if adc_fsync changes
  // with the edge that takes adc_bclk low, eight cycles from either rise.
  fsync_phase : assert property (
    @(posedge clk) disable iff (!rst_n)
      !$stable(adc_fsync) |-> $fell(adc_bclk)
  );

  // RUN, CLEAR AND ACTIVE
  assign start_next = run && cleared && !clearing && !halted && !halt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_previous  <= 1'b0;
      clear_pending <= 1'b0;
      cleared       <= 1'b0;
      halted        <= 1'b0;
      clearing      <= 1'b0;
      clear_address <= '0;
      active        <= 1'b0;
      frame_index   <= '0;
    end else begin
      run_previous <= run;

      if (halt) begin
        halted <= 1'b1;
      end

      // A new run waits for the frame in progress to finish before clearing
      if (run && !run_previous) begin
        clear_pending <= 1'b1;
        cleared       <= 1'b0;
      end else if (!run) begin
        clear_pending <= 1'b0;
        cleared       <= 1'b0;
      end else if (clearing && clear_address == 9'd511) begin
        cleared <= 1'b1;
      end

      if (halt || halted) begin
        clearing <= 1'b0;
      end else if (clearing) begin
        clear_address <= clear_address + 9'd1;
        if (clear_address == 9'd511) begin
          clearing <= 1'b0;
        end
      end else if (clear_pending && !active && run && run_previous) begin
        clearing      <= 1'b1;
        clear_address <= '0;
        clear_pending <= 1'b0;
      end

      if (halt || halted) begin
        active <= 1'b0;
      end else if (frame_end) begin
        active <= start_next;
      end

      if (frame_end) begin
        if (active && start_next) begin
          frame_index <= frame_index + 9'd1;
        end else begin
          frame_index <= '0;
        end
      end
    end
  end

endmodule

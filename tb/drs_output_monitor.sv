// Receiver of the output bus: frames the words and checks the bus rules.
`timescale 1ns/1ps
module drs_output_monitor
  import drs_tb_pkg::*;
(
  input  logic        judge,
  input  logic        halted,         // the BIST may cut a frame short
  input  logic        out_clk,
  input  logic [15:0] out_data,
  input  logic        out_valid,
  input  logic        out_sync,
  input  logic        lock
);

  output_frame_t frames [$];          // complete frames, oldest first
  event          frame_ready;         // a frame has joined the queue
  int            frame_words = -1;    // words of the frame in progress, -1 outside a frame
  output_frame_t current;
  realtime       last_fall = -1;
  realtime       last_word = 0;

  always @(negedge out_clk)
    last_fall = $realtime;

  // BUS PHASE
  // Every change of the bus and of lock must come with the core-clock edge
  // that takes out_clk low, since they are timed as multicycle paths from it.
  // Each change is judged 10 ps later, once out_clk has settled in a
  // zero-delay netlist. Half a core cycle of tolerance still fails a bus
  // launched one cycle late.
  realtime judge_rise = 0;

  always @(posedge judge)
    judge_rise = $realtime;

  always @(out_data or out_valid or out_sync or lock) begin
    realtime changed;
    changed = $realtime;
    #(0.01);
    if (judge && changed > judge_rise
        && (out_clk !== 1'b0 || last_fall < 0 || last_fall > changed
            || changed - last_fall > 0.5 * clock_period_ns))
      tb_error($sformatf("output bus changed at %0.3f ns with out_clk %b, %0.3f ns after its falling edge",
                         changed, out_clk, changed - last_fall));
  end

  // SAMPLING AT THE RISING EDGE
  // After a BIST start the frame in progress may end early. The datapath has
  // stopped once no word has come for 16 out_clk periods after the start and
  // after the last word. The words so far then go to the checker as a short
  // frame, and no word may follow until reset.
  int idle_periods = 0;
  bit stopped = 0;

  always @(posedge out_clk) begin
    logic [15:0] data;
    logic        valid;
    logic        sync;
    data = out_data;
    valid = out_valid;
    sync = out_sync;
    if (!judge) begin
      frame_words = -1;
      idle_periods = 0;
      stopped = 0;
    end else begin
      if ($isunknown({data, valid, sync}))
        tb_error("unknown value on the output bus");

      // A frame's slots come 256 cycles apart, so a longer pause cuts it short
      if (frame_words > 0 && frame_words < 32 && $realtime - last_word > 400.0 * clock_period_ns) begin
        if (!halted)
          tb_error($sformatf("frame cut off after %0d words", frame_words));
        frame_words = -1;
      end

      // end of the datapath after a BIST start
      if (!halted)
        stopped = 0;
      idle_periods = (halted && valid !== 1'b1) ? idle_periods + 1 : 0;
      if (halted && !stopped && idle_periods >= 16) begin
        stopped = 1;
        if (frame_words > 0 && frame_words < 32) begin
          current.count = frame_words;
          frames.push_back(current);
          -> frame_ready;
        end
        frame_words = -1;
      end

      if (!valid) begin
        if (data !== 16'h0000 || sync !== 1'b0)
          tb_error($sformatf("out_valid low with out_data 0x%04x and out_sync %b", data, sync));
      end else if (stopped) begin
        tb_error($sformatf("word 0x%04x after the BIST stopped the datapath", data));
      end else begin
        if (sync === 1'b1) begin
          if (frame_words >= 0 && frame_words < 32)
            tb_error($sformatf("frame cut off after %0d words", frame_words));
          frame_words = 0;
        end else if (frame_words < 0 || frame_words >= 32) begin
          tb_error($sformatf("word 0x%04x outside a frame", data));
          frame_words = -1;
        end
        if (frame_words >= 0) begin
          current.words[frame_words] = data;
          current.times[frame_words] = $realtime;
          last_word = $realtime;
          frame_words++;
          if (frame_words == 32) begin
            current.count = 32;
            frames.push_back(current);
            -> frame_ready;
          end
        end
      end
    end
  end

endmodule

// Checks of the forwarded clocks and the frame sync against the core clock.
`timescale 1ns/1ps
module drs_clock_checker
  import drs_tb_pkg::*;
(
  input  logic judge,
  input  logic halted,              // a BIST has stopped the datapath
  input  logic adc_bclk,
  input  logic adc_fsync,
  input  logic out_clk
);

  // The clocks are judged while judge is high and halted is low. Both come
  // straight from the bench's variables, because a continuous assignment
  // between them lags the reset edge that stops the clocks.
  function automatic bit judged();
    return judge && !halted;
  endfunction

  // Each time below is written by one process only. Times from before the
  // last start of judging are stale and not used.
  realtime judge_rise = 0;
  realtime bclk_fall  = -1;
  realtime bclk_rise  = -1;
  realtime out_rise   = -1;
  realtime fsync_rise = -1;
  int      bits_since_fsync = -1;
  int      out_phase = -1;           // out_clk rising edge offset to the frame start, modulo 4

  always @(posedge judge or negedge halted)
    if (judged())
      judge_rise = $realtime;

  function automatic bit fresh(realtime time_ns);
    return time_ns >= 0 && time_ns >= judge_rise;
  endfunction

  // BIT CLOCK
  always @(negedge adc_bclk) begin
    if (judged()) begin
      if (fresh(bclk_rise) && cycles_between(bclk_rise, $realtime) != 8)
        tb_error($sformatf("adc_bclk high for %0d cycles", cycles_between(bclk_rise, $realtime)));
      if (fresh(bclk_fall) && cycles_between(bclk_fall, $realtime) != 16)
        tb_error($sformatf("adc_bclk period of %0d cycles", cycles_between(bclk_fall, $realtime)));
    end
    bclk_fall = $realtime;
  end

  // Frame sync sampled as the ADC does, in exactly one bit period of 75
  always @(posedge adc_bclk) begin
    if (!fresh(bclk_rise))
      bits_since_fsync = -1;
    if (judged()) begin
      if (fresh(bclk_fall) && cycles_between(bclk_fall, $realtime) != 8)
        tb_error($sformatf("adc_bclk low for %0d cycles", cycles_between(bclk_fall, $realtime)));
      if (adc_fsync === 1'b1) begin
        if (bits_since_fsync >= 0 && bits_since_fsync != 75)
          tb_error($sformatf("adc_fsync after %0d bit periods", bits_since_fsync));
        bits_since_fsync = 1;
      end else if (bits_since_fsync >= 0) begin
        bits_since_fsync++;
        if (bits_since_fsync == 76)
          tb_error("adc_fsync missing");
      end
    end else begin
      bits_since_fsync = -1;
    end
    bclk_rise = $realtime;
  end

  // The frame sync changes only with the edge that takes adc_bclk low, since
  // it is timed as a multicycle path from that edge, and lasts one bit period
  always begin
    realtime changed;
    @(adc_fsync);
    changed = $realtime;
    #(0.01);
    if (judged() && fresh(bclk_fall)) begin
      if (adc_bclk !== 1'b0 || bclk_rise >= changed || changed - bclk_fall > 0.5 * clock_period_ns)
        tb_error($sformatf("adc_fsync changed %0.3f ns after the adc_bclk falling edge", changed - bclk_fall));
      if (adc_fsync === 1'b0 && fresh(fsync_rise)) begin
        if (cycles_between(fsync_rise, changed) != 16)
          tb_error($sformatf("adc_fsync high for %0d cycles", cycles_between(fsync_rise, changed)));

        // out_clk phase at the start of bit 0
        if (fresh(out_rise)) begin
          int offset;
          offset = cycles_between(out_rise, changed) % 4;
          if (out_phase < 0)
            out_phase = offset;
          else if (offset != out_phase)
            tb_error($sformatf("out_clk phase moved from %0d to %0d in the frame", out_phase, offset));
        end
      end
    end
    if (!judged())
      out_phase = -1;
    if (adc_fsync === 1'b1)
      fsync_rise = changed;
  end

  // FORWARDED OUTPUT CLOCK
  always @(posedge out_clk) begin
    if (judged() && fresh(out_rise) && cycles_between(out_rise, $realtime) != 4)
      tb_error($sformatf("out_clk period of %0d cycles", cycles_between(out_rise, $realtime)));
    out_rise = $realtime;
  end

  // Both clocks run whenever the chip is out of reset, checked every 24
  // cycles rather than in every cycle. A window in which judging restarted is
  // skipped, because a short reset inside it stops the clocks while judge is
  // high at both of its ends.
  int bclk_edges = 0;
  int out_edges  = 0;

  always @(adc_bclk)
    bclk_edges++;

  always @(out_clk)
    out_edges++;

  initial begin
    int bclk_seen;
    int out_seen;
    bit was_judged;
    realtime window_start;
    was_judged = 0;
    forever begin
      bclk_seen = bclk_edges;
      out_seen = out_edges;
      window_start = $realtime;
      #(24.0 * clock_period_ns);
      if (judged() && was_judged && fresh(window_start) && bclk_edges == bclk_seen)
        tb_error("adc_bclk stopped");
      if (judged() && was_judged && fresh(window_start) && out_edges == out_seen)
        tb_error("out_clk stopped");
      was_judged = judged();
    end
  end

endmodule

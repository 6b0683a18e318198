// ADC lane deserializers and the holding registers of the last complete slot.
module drs_capture
  import drs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       adc_sdata,
  input  logic                   adc_bclk,
  input  logic                   bit_strobe,
  input  logic [6:0]             bit_index,
  input  logic                   active,
  output logic                   slot_valid,
  output logic [1:0]             slot,
  output logic [LANES-1:0][15:0] slot_samples
);

  logic                   lane_enable;
  logic                   lane_clk;
  logic [LANES-1:0][15:0] lane_shift;     // bit 0 of each lane samples the pad
  logic                   sample_ready;
  logic [1:0]             completed_slot;
  logic                   hold_clk;

  // LANE SHIFT REGISTERS
  assign lane_enable = bit_strobe && active && !bit_index[6];

  drs_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_shift[lane] <= {lane_shift[lane][14:0], adc_sdata[lane]};
    end
  end

  // SLOT COMPLETION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_ready   <= 1'b0;
      completed_slot <= '0;
      slot_valid     <= 1'b0;
      slot           <= '0;
    end else begin
      sample_ready <= lane_enable && (bit_index[3:0] == 4'd15);
      if (lane_enable) begin
        completed_slot <= bit_index[5:4];
      end

      slot_valid <= sample_ready;
      if (sample_ready) begin
        slot <= completed_slot;
      end
    end
  end

  // HOLDING REGISTERS
  drs_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (sample_ready),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    slot_samples <= lane_shift;
  end

  // ENABLE PHASE
  // The adc_bclk multicycle of 2 (setup) and 1 (hold) is only valid if the
  // lanes shift in the second cycle after the edge that drives adc_bclk low.
  lane_phase : assert property (
    @(posedge clk) disable iff (!rst_n)
      lane_enable |-> !adc_bclk && !$past(adc_bclk) && $past(adc_bclk, 2)
  );

  strobe_phase : assert property (
    @(posedge clk) disable iff (!rst_n)
      $fell(adc_bclk) |=> bit_strobe
  );

endmodule

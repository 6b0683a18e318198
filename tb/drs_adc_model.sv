// Eight-lane TDM ADC driven by the chip's bit clock and frame sync.
`timescale 1ns/1ps
module drs_adc_model (
  input  logic                   adc_bclk,
  input  logic                   adc_fsync,
  input  logic [31:0][15:0]      next_samples,   // frame to send after the next frame sync
  output logic [7:0]             adc_sdata
);

  localparam int RECORDS = 8;

  // TIMING SETTINGS
  // Each lane drives its bit drive_delay_ns after the bit clock's falling edge,
  // less a random part of up to jitter_ns. With invalid_window set, the lane
  // drives random bits from the edge until then.
  real drive_delay_ns = 3.5;
  real jitter_ns      = 0.0;
  bit  invalid_window = 0;

  // FRAME RECORDS
  // Ring of the last frames sent, with the pad times of their bit edges
  int          frames_sent = 0;      // frames whose bit 0 has been driven
  logic [15:0] record_samples [RECORDS][32];
  realtime     record_start [RECORDS];        // falling edge of bit 0
  realtime     record_slot_end [RECORDS][4];  // falling edge of bit 16s+15
  int          record_index [RECORDS];

  int          bit_index = 127;
  bit          fsync_seen = 0;
  event        bit_edge;
  logic [15:0] current [32];

  initial begin
    adc_sdata = 8'h00;
    for (int r = 0; r < RECORDS; r++) begin
      record_index[r] = -1;
      record_start[r] = 0;
      for (int s = 0; s < 4; s++)
        record_slot_end[r][s] = 0;
      for (int c = 0; c < 32; c++)
        record_samples[r][c] = 0;
    end
    for (int c = 0; c < 32; c++)
      current[c] = 0;
  end

  // BIT COUNTER
  always @(posedge adc_bclk)
    fsync_seen = (adc_fsync === 1'b1);

  always @(negedge adc_bclk) begin
    int r;
    if (fsync_seen) begin
      bit_index = 0;
      fsync_seen = 0;
      r = frames_sent % RECORDS;
      for (int c = 0; c < 32; c++) begin
        current[c] = next_samples[c];
        record_samples[r][c] = next_samples[c];
      end
      record_start[r] = $realtime;
      record_index[r] = frames_sent;
      for (int s = 0; s < 4; s++)
        record_slot_end[r][s] = 0;
      frames_sent++;
    end else if (bit_index < 127) begin
      bit_index++;
    end
    if (bit_index < 64 && bit_index % 16 == 15)
      record_slot_end[(frames_sent - 1) % RECORDS][bit_index / 16] = $realtime;
    -> bit_edge;
  end

  // LANE DRIVERS
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    always @(bit_edge) begin
      logic    value;
      realtime delay;
      int      index;
      index = bit_index;
      if (index < 64)
        value = current[4 * lane + index / 16][15 - index % 16];
      else
        value = 1'($urandom);
      delay = drive_delay_ns - jitter_ns * real'($urandom_range(1000)) / 1000.0;
      if (delay < 0.0)
        delay = 0.0;
      if (invalid_window)
        adc_sdata[lane] = 1'($urandom);
      if (delay > 0.0)
        #(delay);
      adc_sdata[lane] = value;
    end
  end

  // Record of a frame by its number, or -1 if it has left the ring
  function automatic int find_record(int frame_number);
    int r;
    if (frame_number < 0)
      return -1;
    r = frame_number % RECORDS;
    return (record_index[r] == frame_number) ? r : -1;
  endfunction

  // Latest frame that started at or before a time
  function automatic int frame_started(realtime time_ns);
    int best;
    best = -1;
    for (int r = 0; r < RECORDS; r++)
      if (record_index[r] > best && record_start[r] <= time_ns)
        best = record_index[r];
    return best;
  endfunction

  // Latest frame whose slot 0 ended before a time
  function automatic int frame_before(realtime time_ns);
    int best;
    best = -1;
    for (int r = 0; r < RECORDS; r++)
      if (record_index[r] >= 0 && record_slot_end[r][0] > 0 && record_slot_end[r][0] < time_ns
          && record_index[r] > best)
        best = record_index[r];
    return best;
  endfunction

endmodule

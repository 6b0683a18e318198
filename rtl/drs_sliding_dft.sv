// Sliding DFT lane: bin-state banks, twiddle table and the damped rotator.
module drs_sliding_dft
  import drs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          sync_rst_n,
  input  logic                          scan_en,

  input  logic                          clearing,
  input  logic [8:0]                    clear_address,

  input  logic                          diff_valid,
  output logic                          diff_ready,
  input  logic [4:0]                    diff_channel,
  input  logic signed [DIFF_WIDTH-1:0]  diff_i,
  input  logic signed [DIFF_WIDTH-1:0]  diff_q,

  output logic                          bin_valid,
  output logic [4:0]                    bin_channel,
  output logic [4:0]                    bin_index,
  output logic signed [BIN_WIDTH-1:0]   bin_i,
  output logic signed [BIN_WIDTH-1:0]   bin_q,

  input  logic                          host_request,
  input  logic                          host_bank,
  input  logic [8:0]                    host_address,
  output logic                          host_acknowledge,
  output logic [47:0]                   host_read_data,

  input  drs_bist_request_t             bist_request,
  output logic [3:0]                    bist_mismatch
);

  localparam int DEPTH       = 8;
  localparam int ENTRY_WIDTH = 5 + 2 * DIFF_WIDTH;
  localparam int SUM_WIDTH   = BIN_WIDTH + 1;
  localparam int ROTATE_WIDTH = SUM_WIDTH + BIN_WIDTH + 1;

  // DIFFERENCE QUEUE
  // Eight entries hold a whole slot. The dechirp is held off at six, which
  // leaves room for the three differences its pipeline may still deliver.
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] queue;
  logic [2:0]                        write_pointer;
  logic [2:0]                        read_pointer;
  logic [3:0]                        queue_count;
  logic                              queue_write;
  logic                              queue_pop;
  logic [ENTRY_WIDTH-1:0]            queue_head;

  assign queue_write = diff_valid && !clearing;
  assign queue_head  = queue[read_pointer];
  assign diff_ready  = (queue_count <= 4'd5);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic entry_clk;

    drs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_write && write_pointer == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_WIDTH-1:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= {diff_channel, diff_i, diff_q};
    end

    assign queue[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n || clearing) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_count <= queue_count + {3'd0, queue_write} - {3'd0, queue_pop};
    end
  end

  // LANE
  // One bin a cycle: 32 bins of a channel back to back, then the next channel.
  logic                         lane_busy;
  logic [4:0]                   lane_channel;
  logic [4:0]                   lane_bin;
  logic signed [DIFF_WIDTH-1:0] lane_diff_i;
  logic signed [DIFF_WIDTH-1:0] lane_diff_q;

  assign queue_pop = (queue_count != 4'd0) && (!lane_busy || lane_bin == 5'd31) && !clearing;

  always_ff @(posedge clk) begin
    if (!sync_rst_n || clearing) begin
      lane_busy <= 1'b0;
      lane_bin  <= '0;
    end else if (queue_pop) begin
      lane_busy <= 1'b1;
      lane_bin  <= '0;
    end else if (lane_busy) begin
      lane_bin <= lane_bin + 5'd1;
      if (lane_bin == 5'd31) begin
        lane_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {lane_channel, lane_diff_i, lane_diff_q} <= queue_head;
    end
  end

  // READ TAGS
  // Bin-state read data arrives three cycles after the request.
  logic [3:1]                         read_valid;
  logic [3:1][4:0]                    read_channel;
  logic [3:1][4:0]                    read_bin;
  logic [3:1][DIFF_WIDTH-1:0]         read_diff_i;
  logic [3:1][DIFF_WIDTH-1:0]         read_diff_q;

  always_ff @(posedge clk) begin
    if (!sync_rst_n || clearing) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[2:1], lane_busy};
    end
  end

  always_ff @(posedge clk) begin
    read_channel <= {read_channel[2:1], lane_channel};
    read_bin     <= {read_bin[2:1], lane_bin};
    read_diff_i  <= {read_diff_i[2:1], lane_diff_i};
    read_diff_q  <= {read_diff_q[2:1], lane_diff_q};
  end

  // BIN-STATE BANKS
  // Bank k[0], address {channel, k[4:1]}; the high macro holds bits 23:8 of
  // I and Q, the low macro bits 7:0.
  logic [1:0]                   bank_read_enable;
  logic [1:0][8:0]              bank_read_address;
  logic [1:0][31:0]             bank_high_data;
  logic [1:0][15:0]             bank_low_data;
  logic [1:0]                   bank_write_enable;
  logic [8:0]                   bank_write_address;
  logic [31:0]                  bank_write_high;
  logic [15:0]                  bank_write_low;
  logic                         host_issue;
  logic                         host_busy;
  logic                         host_bank_hold;
  logic [2:0]                   host_delay;
  logic                         write_valid;
  logic [4:0]                   write_channel;
  logic [4:0]                   write_bin;
  logic signed [BIN_WIDTH-1:0]  state_i;
  logic signed [BIN_WIDTH-1:0]  state_q;

  assign host_issue = host_request && !host_busy && !(lane_busy && lane_bin[0] == host_bank);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic lane_read;
    logic host_read;

    assign lane_read = lane_busy && lane_bin[0] == 1'(bank);
    assign host_read = host_issue && host_bank == 1'(bank);

    assign bank_read_enable[bank]  = lane_read || host_read;
    assign bank_read_address[bank] = lane_read ? {lane_channel, lane_bin[4:1]} : host_address;
    assign bank_write_enable[bank] = clearing || (write_valid && write_bin[0] == 1'(bank));
  end

  assign bank_write_address = clearing ? clear_address : {write_channel, write_bin[4:1]};
  assign bank_write_high    = clearing ? 32'd0 : {state_i[23:8], state_q[23:8]};
  assign bank_write_low     = clearing ? 16'd0 : {state_i[7:0], state_q[7:0]};

  drs_sram_2p512x32 u_bin_sram_even_high (
    .clk           (clk),
    .sync_rst_n    (sync_rst_n),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_high_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address),
    .write_data    (bank_write_high),
    .bist_request  (bist_request),
    .bist_mismatch (bist_mismatch[0])
  );

  drs_sram_2p512x16 u_bin_sram_even_low (
    .clk           (clk),
    .sync_rst_n    (sync_rst_n),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_low_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address),
    .write_data    (bank_write_low),
    .bist_request  (bist_request),
    .bist_mismatch (bist_mismatch[1])
  );

  drs_sram_2p512x32 u_bin_sram_odd_high (
    .clk           (clk),
    .sync_rst_n    (sync_rst_n),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_high_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address),
    .write_data    (bank_write_high),
    .bist_request  (bist_request),
    .bist_mismatch (bist_mismatch[2])
  );

  drs_sram_2p512x16 u_bin_sram_odd_low (
    .clk           (clk),
    .sync_rst_n    (sync_rst_n),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_low_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address),
    .write_data    (bank_write_low),
    .bist_request  (bist_request),
    .bist_mismatch (bist_mismatch[3])
  );

  // HOST READS
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      host_busy  <= 1'b0;
      host_delay <= 3'b000;
    end else begin
      host_delay <= {host_delay[1:0], host_issue};
      if (host_issue) begin
        host_busy <= 1'b1;
      end else if (host_delay[2]) begin
        host_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_issue) begin
      host_bank_hold <= host_bank;
    end
  end

  assign host_acknowledge = host_delay[2];
  assign host_read_data   = {bank_high_data[host_bank_hold][31:16], bank_low_data[host_bank_hold][15:8],
                             bank_high_data[host_bank_hold][15:0], bank_low_data[host_bank_hold][7:0]};

  // TWIDDLE TABLE
  // W_k = rho exp(j 2 pi k / 256) in Q1.22 with rho = 1 - 2^-12, from the
  // reference model, stored as {W_I, W_Q - W_I, W_I + W_Q} for a rotation on
  // three multipliers.
  function automatic logic [71:0] twiddle (input logic [4:0] bin);
    case (bin)
      5'd0 : twiddle = {24'sd4193280, -24'sd4193280, 24'sd4193280};
      5'd1 : twiddle = {24'sd4192017, -24'sd4089109, 24'sd4294925};
      5'd2 : twiddle = {24'sd4188229, -24'sd3982475, 24'sd4393983};
      5'd3 : twiddle = {24'sd4181918, -24'sd3873441, 24'sd4490395};
      5'd4 : twiddle = {24'sd4173088, -24'sd3762075, 24'sd4584101};
      5'd5 : twiddle = {24'sd4161745, -24'sd3648443, 24'sd4675047};
      5'd6 : twiddle = {24'sd4147894, -24'sd3532612, 24'sd4763176};
      5'd7 : twiddle = {24'sd4131545, -24'sd3414654, 24'sd4848436};
      5'd8 : twiddle = {24'sd4112707, -24'sd3294639, 24'sd4930775};
      5'd9 : twiddle = {24'sd4091392, -24'sd3172639, 24'sd5010145};
      5'd10: twiddle = {24'sd4067613, -24'sd3048729, 24'sd5086497};
      5'd11: twiddle = {24'sd4041383, -24'sd2922982, 24'sd5159784};
      5'd12: twiddle = {24'sd4012719, -24'sd2795474, 24'sd5229964};
      5'd13: twiddle = {24'sd3981638, -24'sd2666283, 24'sd5296993};
      5'd14: twiddle = {24'sd3948158, -24'sd2535485, 24'sd5360831};
      5'd15: twiddle = {24'sd3912300, -24'sd2403159, 24'sd5421441};
      5'd16: twiddle = {24'sd3874086, -24'sd2269387, 24'sd5478785};
      5'd17: twiddle = {24'sd3833537, -24'sd2134247, 24'sd5532827};
      5'd18: twiddle = {24'sd3790680, -24'sd1997822, 24'sd5583538};
      5'd19: twiddle = {24'sd3745540, -24'sd1860194, 24'sd5630886};
      5'd20: twiddle = {24'sd3698143, -24'sd1721444, 24'sd5674842};
      5'd21: twiddle = {24'sd3648518, -24'sd1581658, 24'sd5715378};
      5'd22: twiddle = {24'sd3596696, -24'sd1440919, 24'sd5752473};
      5'd23: twiddle = {24'sd3542708, -24'sd1299313, 24'sd5786103};
      5'd24: twiddle = {24'sd3486585, -24'sd1156923, 24'sd5816247};
      5'd25: twiddle = {24'sd3428362, -24'sd1013837, 24'sd5842887};
      5'd26: twiddle = {24'sd3368074, -24'sd870140, 24'sd5866008};
      5'd27: twiddle = {24'sd3305757, -24'sd725919, 24'sd5885595};
      5'd28: twiddle = {24'sd3241449, -24'sd581260, 24'sd5901638};
      5'd29: twiddle = {24'sd3175189, -24'sd436252, 24'sd5914126};
      5'd30: twiddle = {24'sd3107016, -24'sd290981, 24'sd5923051};
      5'd31: twiddle = {24'sd3036971, -24'sd145534, 24'sd5928408};
      default: twiddle = '0;
    endcase
  endfunction

  // ROTATOR INPUT
  logic signed [BIN_WIDTH-1:0]  stored_i;
  logic signed [BIN_WIDTH-1:0]  stored_q;
  logic signed [SUM_WIDTH-1:0]  sum_i;
  logic signed [SUM_WIDTH-1:0]  sum_q;
  logic signed [BIN_WIDTH-1:0]  twiddle_i;
  logic signed [BIN_WIDTH-1:0]  twiddle_difference;
  logic signed [BIN_WIDTH-1:0]  twiddle_sum;
  logic [8:4]                   rotate_valid;
  logic [8:4][4:0]              rotate_channel;
  logic [8:4][4:0]              rotate_bin;

  assign stored_i = {bank_high_data[read_bin[3][0]][31:16], bank_low_data[read_bin[3][0]][15:8]};
  assign stored_q = {bank_high_data[read_bin[3][0]][15:0], bank_low_data[read_bin[3][0]][7:0]};

  always_ff @(posedge clk) begin
    sum_i          <= SUM_WIDTH'(stored_i) + SUM_WIDTH'(signed'(read_diff_i[3]));
    sum_q          <= SUM_WIDTH'(stored_q) + SUM_WIDTH'(signed'(read_diff_q[3]));
    {twiddle_i, twiddle_difference, twiddle_sum} <= twiddle(read_bin[3]);
    rotate_channel <= {rotate_channel[7:4], read_channel[3]};
    rotate_bin     <= {rotate_bin[7:4], read_bin[3]};
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n || clearing) begin
      rotate_valid <= '0;
    end else begin
      rotate_valid <= {rotate_valid[7:4], read_valid[3]};
    end
  end

  // ROTATOR OPERANDS
  // (u_I + j u_Q) W = k1 - k3 + j (k1 + k2) with k1 = W_I (u_I + u_Q),
  // k2 = u_I (W_Q - W_I) and k3 = u_Q (W_I + W_Q), exact in integers.
  logic signed [SUM_WIDTH:0]    operand_sum;
  logic signed [SUM_WIDTH-1:0]  operand_i;
  logic signed [SUM_WIDTH-1:0]  operand_q;
  logic signed [BIN_WIDTH-1:0]  operand_twiddle;
  logic signed [BIN_WIDTH-1:0]  operand_difference;
  logic signed [BIN_WIDTH-1:0]  operand_sum_twiddle;

  always_ff @(posedge clk) begin
    operand_sum         <= (SUM_WIDTH+1)'(sum_i) + (SUM_WIDTH+1)'(sum_q);
    operand_i           <= sum_i;
    operand_q           <= sum_q;
    operand_twiddle     <= twiddle_i;
    operand_difference  <= twiddle_difference;
    operand_sum_twiddle <= twiddle_sum;
  end

  // ROTATOR PRODUCTS
  logic signed [SUM_WIDTH+BIN_WIDTH:0]   product_1;
  logic signed [SUM_WIDTH+BIN_WIDTH-1:0] product_2;
  logic signed [SUM_WIDTH+BIN_WIDTH-1:0] product_3;

  drs_multiplier #(.A_WIDTH(SUM_WIDTH + 1), .B_WIDTH(BIN_WIDTH), .LOW_WIDTH(12)) u_product_1 (
    .clk (clk), .a (operand_sum), .b (operand_twiddle), .product (product_1)
  );

  drs_multiplier #(.A_WIDTH(SUM_WIDTH), .B_WIDTH(BIN_WIDTH), .LOW_WIDTH(12)) u_product_2 (
    .clk (clk), .a (operand_i), .b (operand_difference), .product (product_2)
  );

  drs_multiplier #(.A_WIDTH(SUM_WIDTH), .B_WIDTH(BIN_WIDTH), .LOW_WIDTH(12)) u_product_3 (
    .clk (clk), .a (operand_q), .b (operand_sum_twiddle), .product (product_3)
  );

  // COMPLEX SUM
  logic signed [ROTATE_WIDTH-1:0] rotated_i;
  logic signed [ROTATE_WIDTH-1:0] rotated_q;

  always_ff @(posedge clk) begin
    rotated_i <= ROTATE_WIDTH'(product_1) - ROTATE_WIDTH'(product_3);
    rotated_q <= ROTATE_WIDTH'(product_1) + ROTATE_WIDTH'(product_2);
  end

  // ROUNDING AND SATURATION
  // Rounded to nearest, ties up: bit 21 of the sum is carried in here rather
  // than in the partial products, which hold the block's longest paths.
  function automatic logic signed [BIN_WIDTH-1:0] shrink (input logic signed [ROTATE_WIDTH-1:0] value);
    logic signed [ROTATE_WIDTH-22:0] whole;
    whole = (ROTATE_WIDTH-21)'(signed'(value[ROTATE_WIDTH-1:22])) + (ROTATE_WIDTH-21)'(value[21]);
    if (whole > (2 ** (BIN_WIDTH - 1)) - 1) begin
      shrink = {1'b0, {(BIN_WIDTH - 1){1'b1}}};
    end else if (whole < -(2 ** (BIN_WIDTH - 1))) begin
      shrink = {1'b1, {(BIN_WIDTH - 1){1'b0}}};
    end else begin
      shrink = whole[BIN_WIDTH-1:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    state_i       <= shrink(rotated_i);
    state_q       <= shrink(rotated_q);
    write_channel <= rotate_channel[8];
    write_bin     <= rotate_bin[8];
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n || clearing) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= rotate_valid[8];
    end
  end

  // BINS TO THE RATE LOOP
  assign bin_valid   = write_valid;
  assign bin_channel = write_channel;
  assign bin_index   = write_bin;
  assign bin_i       = state_i;
  assign bin_q       = state_q;

endmodule

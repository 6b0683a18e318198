// Dechirp: replica SRAM, entering and leaving products and their difference d.
module drs_dechirp
  import drs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          sync_rst_n,
  input  logic                          scan_en,

  input  logic                          frame_start,
  input  logic [8:0]                    frame_index,
  input  logic [8:0]                    entering_offset_next,
  input  logic [8:0]                    leaving_offset,

  input  logic                          pair_valid,
  output logic                          pair_ready,
  input  logic [4:0]                    pair_channel,
  input  logic [15:0]                   pair_new,
  input  logic [15:0]                   pair_leaving,

  output logic                          diff_valid,
  input  logic                          diff_ready,
  output logic [4:0]                    diff_channel,
  output logic signed [DIFF_WIDTH-1:0]  diff_i,
  output logic signed [DIFF_WIDTH-1:0]  diff_q,

  input  logic                          host_request,
  input  logic                          host_write,
  input  logic [8:0]                    host_address,
  input  logic [31:0]                   host_write_data,
  output logic                          host_acknowledge,
  output logic [31:0]                   host_read_data,

  input  drs_bist_request_t             bist_request,
  output logic                          bist_mismatch
);

  // rho^256 in Q0.16 for rho = 1 - 2^-12
  localparam logic [15:0] LEAVING_GAIN = 16'd61565;

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_NEW,
    KIND_LEAVING,
    KIND_DAMP
  } product_kind_t;

  // FRAME SEQUENCE
  // Step 1 reads the entering word, step 2 the leaving word, step 4 takes the
  // entering word and step 5 sends the leaving word through the multipliers
  // for the damping.
  logic [2:0] frame_step;
  logic       replica_busy;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      frame_step <= 3'd7;
    end else if (frame_start) begin
      frame_step <= 3'd1;
    end else if (frame_step != 3'd7) begin
      frame_step <= frame_step + 3'd1;
    end
  end

  assign replica_busy = (frame_step != 3'd0) && (frame_step != 3'd7);

  // REPLICA ADDRESSES
  // Each address is registered in the cycle before its read, so the adder
  // stays off the path into the SRAM wrapper. The entering address is formed
  // in the frame start cycle, while a new offset from the rate loop is still
  // on its way into its register, so the adder takes that register's next
  // value.
  logic [8:0] address_offset;
  logic [8:0] address_sum;
  logic [8:0] replica_address;

  assign address_offset = (frame_step == 3'd1) ? leaving_offset : entering_offset_next;
  assign address_sum    = frame_index + address_offset;

  always_ff @(posedge clk) begin
    replica_address <= {address_sum[8] ^ (frame_step == 3'd1), address_sum[7:0]};
  end

  // REPLICA SRAM AND HOST PORT
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [31:0] sram_read_data;
  logic        datapath_read;
  logic        host_issue;
  logic        host_busy;
  logic [2:0]  host_delay;

  assign datapath_read = (frame_step == 3'd1) || (frame_step == 3'd2);
  assign host_issue    = host_request && !host_busy && !datapath_read;

  always_comb begin
    sram_enable  = datapath_read || host_issue;
    sram_write   = host_issue && host_write;
    sram_address = host_address;
    if (datapath_read) begin
      sram_address = replica_address;
    end
  end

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

  assign host_acknowledge = host_delay[2];
  assign host_read_data   = sram_read_data;

  drs_sram_1p512x32 u_replica_sram (
    .clk           (clk),
    .sync_rst_n    (sync_rst_n),
    .enable        (sram_enable),
    .write         (sram_write),
    .address       (sram_address),
    .write_data    (host_write_data),
    .write_mask    (32'hFFFF_FFFF),
    .read_data     (sram_read_data),
    .bist_request  (bist_request),
    .bist_mismatch (bist_mismatch)
  );

  // REPLICA WORDS OF THE FRAME
  logic               new_clk;
  logic               damped_clk;
  logic               damped_load;
  logic signed [15:0] replica_new_i;
  logic signed [15:0] replica_new_q;
  logic signed [15:0] replica_damped_i;
  logic signed [15:0] replica_damped_q;
  logic signed [15:0] damped_next_i;
  logic signed [15:0] damped_next_q;

  drs_clock_gate u_new_gate (
    .clk         (clk),
    .enable      (frame_step == 3'd4),
    .test_enable (scan_en),
    .gated_clk   (new_clk)
  );

  drs_clock_gate u_damped_gate (
    .clk         (clk),
    .enable      (damped_load),
    .test_enable (scan_en),
    .gated_clk   (damped_clk)
  );

  always_ff @(posedge new_clk) begin
    replica_new_i <= sram_read_data[31:16];
    replica_new_q <= sram_read_data[15:0];
  end

  always_ff @(posedge damped_clk) begin
    replica_damped_i <= damped_next_i;
    replica_damped_q <= damped_next_q;
  end

  // MULTIPLIER PAIR
  // Each pair takes two cycles: x[t] r[t], then x[t-256] times the damped r[t-256].
  logic                 pair_taken;
  logic                 second_pending;
  logic signed [15:0]   leaving_hold;
  logic signed [16:0]   operand_a;
  logic signed [15:0]   operand_i;
  logic signed [15:0]   operand_q;
  product_kind_t        kind_0;
  product_kind_t        kind_1;
  product_kind_t        kind_2;
  product_kind_t        kind_3;
  logic [4:0]           channel_0;
  logic [4:0]           channel_1;
  logic [4:0]           channel_2;
  logic [4:0]           channel_3;
  logic signed [32:0]   product_i;
  logic signed [32:0]   product_q;

  assign pair_ready = !second_pending && !replica_busy && diff_ready;
  assign pair_taken = pair_valid && pair_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      kind_0         <= KIND_NONE;
      kind_1         <= KIND_NONE;
      kind_2         <= KIND_NONE;
    end else begin
      second_pending <= pair_taken;
      if (pair_taken) begin
        kind_0 <= KIND_NEW;
      end else if (second_pending) begin
        kind_0 <= KIND_LEAVING;
      end else if (frame_step == 3'd5) begin
        kind_0 <= KIND_DAMP;
      end else begin
        kind_0 <= KIND_NONE;
      end
      kind_1 <= kind_0;
      kind_2 <= kind_1;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_taken) begin
      leaving_hold <= pair_leaving;
      channel_0    <= pair_channel;
      operand_a    <= 17'(signed'(pair_new));
      operand_i    <= replica_new_i;
      operand_q    <= replica_new_q;
    end else if (second_pending) begin
      operand_a <= 17'(leaving_hold);
      operand_i <= replica_damped_i;
      operand_q <= replica_damped_q;
    end else begin
      operand_a <= signed'({1'b0, LEAVING_GAIN});
      operand_i <= sram_read_data[31:16];
      operand_q <= sram_read_data[15:0];
    end
    channel_1 <= channel_0;
    channel_2 <= channel_1;
  end

  drs_multiplier #(
    .A_WIDTH   (17),
    .B_WIDTH   (16),
    .LOW_WIDTH (8)
  ) u_multiplier_i (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_i),
    .product (product_i)
  );

  drs_multiplier #(
    .A_WIDTH   (17),
    .B_WIDTH   (16),
    .LOW_WIDTH (8)
  ) u_multiplier_q (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_q),
    .product (product_q)
  );

  // ROUNDING
  logic signed [32:0] rounded_i;
  logic signed [32:0] rounded_q;
  logic signed [32:0] damped_i;
  logic signed [32:0] damped_q;
  logic signed [16:0] product_round_i;
  logic signed [16:0] product_round_q;

  assign rounded_i     = (product_i + 33'sd16384) >>> 15;
  assign rounded_q     = (product_q + 33'sd16384) >>> 15;
  assign damped_i      = (product_i + 33'sd32768) >>> 16;
  assign damped_q      = (product_q + 33'sd32768) >>> 16;
  assign damped_next_i = damped_i[15:0];
  assign damped_next_q = damped_q[15:0];
  assign damped_load   = (kind_2 == KIND_DAMP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_3 <= KIND_NONE;
    end else begin
      kind_3 <= kind_2;
    end
  end

  always_ff @(posedge clk) begin
    product_round_i <= rounded_i[16:0];
    product_round_q <= rounded_q[16:0];
    channel_3       <= channel_2;
  end

  // DIFFERENCE
  logic signed [16:0] entering_i;
  logic signed [16:0] entering_q;

  always_ff @(posedge clk) begin
    if (kind_3 == KIND_NEW) begin
      entering_i <= product_round_i;
      entering_q <= product_round_q;
    end
    if (kind_3 == KIND_LEAVING) begin
      diff_i       <= DIFF_WIDTH'(entering_i) - DIFF_WIDTH'(product_round_i);
      diff_q       <= DIFF_WIDTH'(entering_q) - DIFF_WIDTH'(product_round_q);
      diff_channel <= channel_3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= (kind_3 == KIND_LEAVING);
    end
  end

endmodule

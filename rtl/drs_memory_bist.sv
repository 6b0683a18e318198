// March C- sequencer for all ten SRAMs at once.
module drs_memory_bist
  import drs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sync_rst_n,
  input  logic              bist_start,
  output drs_bist_request_t bist_request,
  input  logic [9:0]        mismatch,
  output logic              bist_active,
  output logic              bist_done,
  output logic              bist_fail,
  output logic [9:0]        bist_fail_map
);

  localparam int SETUP_CYCLES = 4;    // BIST_EN settles before the first access
  localparam int DRAIN_CYCLES = 8;    // the last compare leaves the wrappers
  localparam int LAST_ELEMENT = 5;

  // START
  // The pad is synchronized inverted, so that the synchronizer's reset state
  // stands for a high input and a level held high through reset is no edge.
  logic start_low_sync;
  logic start_low_previous;
  logic start_edge;

  drs_synchronizer #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (~bist_start),
    .data_out (start_low_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_low_previous <= 1'b0;
    end else begin
      start_low_previous <= start_low_sync;
    end
  end

  assign start_edge = start_low_previous & ~start_low_sync;

  // MARCH ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    MARCH,
    DRAIN
  } bist_state_t;

  bist_state_t state;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        second;          // second operation on this address
  logic [3:0]  wait_count;
  logic        finished;

  logic        operation_write;
  logic        operation_data;
  logic        element_down;
  logic        address_last;
  logic        operation_last;

  always_comb begin
    element_down    = (element == 3'd3) || (element == 3'd4);
    operation_write = (element == 3'd0) || second;
    case (element)
      3'd0:    operation_data = 1'b0;
      3'd1:    operation_data = second;
      3'd2:    operation_data = ~second;
      3'd3:    operation_data = second;
      3'd4:    operation_data = ~second;
      default: operation_data = 1'b0;
    endcase
    address_last   = element_down ? (address == 9'd0) : (address == 9'd511);
    operation_last = (element == 3'd0) || (element == 3'(LAST_ELEMENT)) || second;
  end

  // SEQUENCER
  // Reset synchronously like the SRAM enables it drives, so that the active
  // flag drops together with BIST_MEN and the wrappers clear BIST_EN later.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      state      <= IDLE;
      element    <= 3'd0;
      address    <= 9'd0;
      second     <= 1'b0;
      wait_count <= 4'd0;
      finished   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_edge && !finished) begin
            state      <= SETUP;
            wait_count <= 4'(SETUP_CYCLES - 1);
          end
        end
        SETUP: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state   <= MARCH;
            element <= 3'd0;
            address <= 9'd0;
            second  <= 1'b0;
          end
        end
        MARCH: begin
          if (!operation_last) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!address_last) begin
              address <= element_down ? address - 9'd1 : address + 9'd1;
            end else if (element == 3'(LAST_ELEMENT)) begin
              state      <= DRAIN;
              wait_count <= 4'(DRAIN_CYCLES - 1);
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state    <= IDLE;
            finished <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REQUEST
  // Registered once more, so that the broadcast to the ten wrappers has a
  // whole cycle for its wires.
  logic marching;

  assign marching = (state == MARCH);

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      bist_request.active <= 1'b0;
      bist_request.enable <= 1'b0;
      bist_request.write  <= 1'b0;
      bist_request.read   <= 1'b0;
    end else begin
      bist_request.active <= (state != IDLE) || finished;
      bist_request.enable <= marching;
      bist_request.write  <= marching & operation_write;
      bist_request.read   <= marching & ~operation_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_request.address <= address;
    bist_request.data    <= operation_data;
  end

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active   <= 1'b0;
      bist_done     <= 1'b0;
      bist_fail     <= 1'b0;
      bist_fail_map <= 10'd0;
    end else begin
      bist_active   <= bist_request.active;
      bist_fail_map <= bist_fail_map | mismatch;
      if (finished && !bist_done) begin
        bist_done <= 1'b1;
        bist_fail <= |bist_fail_map;
      end
    end
  end

endmodule

// Output bus with its forwarded clock at a quarter of the core clock.
module drs_output #(
  parameter int DEPTH = 2          // words waiting for an out_clk period
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] frame_cycle,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic [15:0] word_data,
  input  logic        locked,
  output logic [15:0] out_data,
  output logic        out_clk,
  output logic        out_valid,
  output logic        out_sync,
  output logic        lock
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // FORWARDED CLOCK
  // out_clk is high in frame cycles 3 and 0 modulo 4, the phase at which a
  // word of the bank meets the next falling edge with four columns. The bus
  // changes with that edge, at the end of cycle 0, and is sampled at the rise.
  logic launch;

  assign launch = (frame_cycle[1:0] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_clk <= 1'b1;
    end else begin
      out_clk <= frame_cycle[1];
    end
  end

  // WORD QUEUE
  logic [16:0]            queue [DEPTH];
  logic [COUNT_WIDTH-1:0] count;
  logic                   pop;
  logic                   push;

  assign pop  = launch && count != '0;
  assign push = word_valid && !(launch && count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  logic [COUNT_WIDTH-1:0] tail;

  assign tail = count - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && tail == COUNT_WIDTH'(entry)) begin
        queue[entry] <= {word_first, word_data};
      end else if (pop && entry < DEPTH - 1) begin
        queue[entry] <= queue[(entry + 1) % DEPTH];
      end
    end
  end

  // BUS REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_valid <= 1'b0;
      out_sync  <= 1'b0;
    end else if (launch) begin
      if (pop) begin
        {out_sync, out_data} <= queue[0];
        out_valid            <= 1'b1;
      end else if (word_valid) begin
        out_data  <= word_data;
        out_sync  <= word_first;
        out_valid <= 1'b1;
      end else begin
        out_data  <= '0;
        out_sync  <= 1'b0;
        out_valid <= 1'b0;
      end
    end
  end

  // LOCK PIN
  // lock moves with the bus, so that it is timed against out_clk alike
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock <= 1'b0;
    end else if (launch) begin
      lock <= locked;
    end
  end

  // BUS PHASE
  // The multicycle paths to out_clk are only valid if the bus and lock change
  // with the edge that takes out_clk low, two cycles from either rising edge.
  bus_phase : assert property (
    @(posedge clk) disable iff (!rst_n)
      !$stable({lock, out_sync, out_valid, out_data}) |-> $fell(out_clk)
  );

  queue_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
      push && !pop |-> count < COUNT_WIDTH'(DEPTH)
  );

endmodule

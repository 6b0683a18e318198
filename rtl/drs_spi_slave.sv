// SPI mode 0 slave: 32-bit frames into register requests for the core.
module drs_spi_slave (
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        core_rst_n,

  input  logic        spi_armed,
  output logic        spi_request,
  output logic        spi_write,
  output logic [6:0]  spi_address,
  output logic [15:0] spi_write_data,
  input  logic        register_acknowledge,
  input  logic [15:0] register_read_data
);

  // FRAME RESETS
  // Outside scan test a frame is cleared by spi_cs_n high alone. The frame
  // valid flag is also cleared by the core reset, so that a frame running
  // across a reset can never reach the core.
  logic frame_rst_n;
  logic frame_valid_rst_n;
  logic cs_rst_n;
  logic cs_core_rst_n;

  assign cs_rst_n      = ~spi_cs_n;
  assign cs_core_rst_n = ~spi_cs_n & core_rst_n;

  // Instantiated mux cells keep the test-mode reset selection one cell each
  sg13g2_mux2_1 u_frame_reset_mux (
    .A0 (cs_rst_n),
    .A1 (core_rst_n),
    .S  (test_mode),
    .X  (frame_rst_n)
  );

  sg13g2_mux2_1 u_frame_valid_reset_mux (
    .A0 (cs_core_rst_n),
    .A1 (core_rst_n),
    .S  (test_mode),
    .X  (frame_valid_rst_n)
  );

  // BIT COUNTER AND SHIFT REGISTER
  logic [5:0]  bit_count;       // rising edges seen in this frame, up to 32
  logic [14:0] shift_in;
  logic [15:0] shift_next;
  logic        command_edge;    // 8th rising edge, command and address complete
  logic        data_edge;       // 32nd rising edge, write data complete

  assign shift_next   = {shift_in, spi_mosi};
  assign command_edge = (bit_count == 6'd7);
  assign data_edge    = (bit_count == 6'd31);

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 6'd0;
      shift_in  <= 15'h0000;
    end else begin
      if (!bit_count[5]) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= shift_next[14:0];
    end
  end

  // FRAME VALID
  // The armed flag is sampled once, at the first rising edge, so a frame
  // either counts whole or not at all.
  logic frame_valid;

  always_ff @(posedge spi_clk or negedge frame_valid_rst_n) begin
    if (!frame_valid_rst_n) begin
      frame_valid <= 1'b0;
    end else if (bit_count == 6'd0) begin
      frame_valid <= spi_armed;
    end
  end

  // COMMAND
  logic       command_read;
  logic [6:0] command_address;

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      command_read    <= 1'b0;
      command_address <= 7'd0;
    end else if (command_edge) begin
      command_read    <= shift_next[7];
      command_address <= shift_next[6:0];
    end
  end

  // REQUESTS TO THE CORE
  // A read toggles spi_request after the address, a write after the data.
  // Address, data and direction then stay unchanged until the next request.
  // They have no reset, because the core takes them at its accept edge and a
  // reset must not change them inside that cycle.
  always_ff @(posedge spi_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spi_request <= 1'b0;
    end else if (frame_valid && (command_edge && shift_next[7] || data_edge && !command_read)) begin
      spi_request <= ~spi_request;
    end
  end

  always_ff @(posedge spi_clk) begin
    if (frame_valid && command_edge && shift_next[7]) begin
      spi_write   <= 1'b0;
      spi_address <= shift_next[6:0];
    end else if (frame_valid && data_edge && !command_read) begin
      spi_write      <= 1'b1;
      spi_address    <= command_address;
      spi_write_data <= shift_next;
    end
  end

  // ACKNOWLEDGE
  // The core sets register_acknowledge equal to spi_request once read data
  // is stable. It is sampled over the turnaround byte.
  logic acknowledge_sync;

  drs_synchronizer #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_acknowledge_sync (
    .clk      (spi_clk),
    .rst_n    (core_rst_n),
    .data_in  (register_acknowledge),
    .data_out (acknowledge_sync)
  );

  // READ DATA
  logic [15:0] shift_out;
  logic        read_ready;

  assign read_ready = frame_valid & command_read & (acknowledge_sync == spi_request);

  always_ff @(negedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= 16'h0000;
    end else if (bit_count == 6'd16) begin
      shift_out <= read_ready ? register_read_data : 16'h0000;
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15];

endmodule

// Testbench with one stuck data-out bit in an SRAM macro, for the BIST's fault run.
`timescale 1ns/1ps
module drs_stuck_bit_tb;

  drs_chip_tb u_bench ();

  // STUCK BIT
  // +stuck_macro selects the macro by its BIST_RESULT bit, +stuck_value the
  // level of bit 5 of its DOUT. The netlists keep the macro instances'
  // names, with the path below u_core joined into one escaped name.
  int macro = 2;
  bit value = 1'b1;

  initial begin
    void'($value$plusargs("stuck_macro=%d", macro));
    void'($value$plusargs("stuck_value=%d", value));
    case (macro)
`ifdef NETLIST
      0: force u_bench.dut.\u_core.u_history.u_history_sram0.u_macro .A_DOUT[5] = value;
      1: force u_bench.dut.\u_core.u_history.u_history_sram1.u_macro .A_DOUT[5] = value;
      2: force u_bench.dut.\u_core.u_history.u_history_sram2.u_macro .A_DOUT[5] = value;
      3: force u_bench.dut.\u_core.u_history.u_history_sram3.u_macro .A_DOUT[5] = value;
      4: force u_bench.dut.\u_core.u_dechirp.u_replica_sram.u_macro .A_DOUT[5] = value;
      5: force u_bench.dut.\u_core.u_sliding_dft.u_bin_sram_even_high.u_macro .A_DOUT[5] = value;
      6: force u_bench.dut.\u_core.u_sliding_dft.u_bin_sram_even_low.u_macro .A_DOUT[5] = value;
      7: force u_bench.dut.\u_core.u_sliding_dft.u_bin_sram_odd_high.u_macro .A_DOUT[5] = value;
      8: force u_bench.dut.\u_core.u_sliding_dft.u_bin_sram_odd_low.u_macro .A_DOUT[5] = value;
      9: force u_bench.dut.\u_core.u_polyphase_bank.u_coefficient_sram.u_macro .A_DOUT[5] = value;
`else
      0: force u_bench.dut.u_core.u_history.u_history_sram0.u_macro.A_DOUT[5] = value;
      1: force u_bench.dut.u_core.u_history.u_history_sram1.u_macro.A_DOUT[5] = value;
      2: force u_bench.dut.u_core.u_history.u_history_sram2.u_macro.A_DOUT[5] = value;
      3: force u_bench.dut.u_core.u_history.u_history_sram3.u_macro.A_DOUT[5] = value;
      4: force u_bench.dut.u_core.u_dechirp.u_replica_sram.u_macro.A_DOUT[5] = value;
      5: force u_bench.dut.u_core.u_sliding_dft.u_bin_sram_even_high.u_macro.A_DOUT[5] = value;
      6: force u_bench.dut.u_core.u_sliding_dft.u_bin_sram_even_low.u_macro.A_DOUT[5] = value;
      7: force u_bench.dut.u_core.u_sliding_dft.u_bin_sram_odd_high.u_macro.A_DOUT[5] = value;
      8: force u_bench.dut.u_core.u_sliding_dft.u_bin_sram_odd_low.u_macro.A_DOUT[5] = value;
      9: force u_bench.dut.u_core.u_polyphase_bank.u_coefficient_sram.u_macro.A_DOUT[5] = value;
`endif
      default: $error("no macro %0d", macro);
    endcase
  end

endmodule

{
  "top": "drs_chip",
  "files": [
    "rtl/drs_pkg.sv",
    "rtl/drs_synchronizer.sv",
    "rtl/drs_reset_synchronizer.sv",
    "rtl/drs_clock_gate.sv",
    "rtl/drs_clock_reset.sv",
    "rtl/drs_sram_1p512x64.sv",
    "rtl/drs_sram_1p512x32.sv",
    "rtl/drs_sram_2p512x32.sv",
    "rtl/drs_sram_2p512x16.sv",
    "rtl/drs_multiplier.sv",
    "rtl/drs_log2.sv",
    "rtl/drs_divider.sv",
    "rtl/drs_timebase.sv",
    "rtl/drs_capture.sv",
    "rtl/drs_history.sv",
    "rtl/drs_dechirp.sv",
    "rtl/drs_sliding_dft.sv",
    "rtl/drs_rate_loop.sv",
    "rtl/drs_mac_column.sv",
    "rtl/drs_polyphase_bank.sv",
    "rtl/drs_output.sv",
    "rtl/drs_spi_slave.sv",
    "rtl/drs_registers.sv",
    "rtl/drs_memory_bist.sv",
    "rtl/drs_core.sv",
    "rtl/drs_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.6806,
      "target_ns": 8.6806
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "drs_chip_tb",
    "files": [
      "tb/drs_tb_pkg.sv",
      "tb/drs_adc_model.sv",
      "tb/drs_spi_host.sv",
      "tb/drs_output_monitor.sv",
      "tb/drs_clock_checker.sv",
      "tb/drs_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=still +seed=1",
      "+test=registers +seed=1",
      "+test=memory +seed=1",
      "+test=bist +seed=1",
      "+test=slip +seed=1",
      "+test=lag_zero +seed=1",
      "+test=no_signal +seed=1",
      "+test=resets +seed=1",
      "+test=capture +seed=1",
      "+test=random +seed=1",
      "+test=recentre +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/drs_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/drs_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "drs_chip",
  "files": [
    "build/wrap_hold/src/rtl/drs_pkg.sv",
    "build/wrap_hold/src/rtl/drs_synchronizer.sv",
    "build/wrap_hold/src/rtl/drs_reset_synchronizer.sv",
    "build/wrap_hold/src/rtl/drs_clock_gate.sv",
    "build/wrap_hold/src/rtl/drs_clock_reset.sv",
    "build/wrap_hold/src/rtl/drs_sram_1p512x64.sv",
    "build/wrap_hold/src/rtl/drs_sram_1p512x32.sv",
    "build/wrap_hold/src/rtl/drs_sram_2p512x32.sv",
    "build/wrap_hold/src/rtl/drs_sram_2p512x16.sv",
    "build/wrap_hold/src/rtl/drs_multiplier.sv",
    "build/wrap_hold/src/rtl/drs_log2.sv",
    "build/wrap_hold/src/rtl/drs_divider.sv",
    "build/wrap_hold/src/rtl/drs_timebase.sv",
    "build/wrap_hold/src/rtl/drs_capture.sv",
    "build/wrap_hold/src/rtl/drs_history.sv",
    "build/wrap_hold/src/rtl/drs_dechirp.sv",
    "build/wrap_hold/src/rtl/drs_sliding_dft.sv",
    "build/wrap_hold/src/rtl/drs_rate_loop.sv",
    "build/wrap_hold/src/rtl/drs_mac_column.sv",
    "build/wrap_hold/src/rtl/drs_polyphase_bank.sv",
    "build/wrap_hold/src/rtl/drs_output.sv",
    "build/wrap_hold/src/rtl/drs_spi_slave.sv",
    "build/wrap_hold/src/rtl/drs_registers.sv",
    "build/wrap_hold/src/rtl/drs_memory_bist.sv",
    "build/wrap_hold/src/rtl/drs_core.sv",
    "build/wrap_hold/src/rtl/drs_chip.sv"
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
      "build/wrap_hold/src/tb/drs_tb_pkg.sv",
      "build/wrap_hold/src/tb/drs_adc_model.sv",
      "build/wrap_hold/src/tb/drs_spi_host.sv",
      "build/wrap_hold/src/tb/drs_output_monitor.sv",
      "build/wrap_hold/src/tb/drs_clock_checker.sv",
      "build/wrap_hold/src/tb/drs_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/recentre/cases",
      "eco/wrap_hold/cases"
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

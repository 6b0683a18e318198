#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/tb}
mkdir -p "$build"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
runs=${RUNS:-"workload still registers memory bist slip lag_zero no_signal resets capture random"}
period_ns=8.6806

# BUILD
sources=(rtl/drs_pkg.sv $(ls rtl/*.sv | grep -v drs_pkg.sv)
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
  "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v
  "$kit"/sg13g2_io/verilog/sg13g2_io.v
  tb/drs_tb_pkg.sv tb/drs_adc_model.sv tb/drs_spi_host.sv tb/drs_output_monitor.sv
  tb/drs_clock_checker.sv tb/drs_chip_tb.sv)

verilator --binary --timing -j 4 --top-module drs_chip_tb -Mdir "$build/obj" \
  -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-SPECIFYIGN -Wno-IMPLICITSTATIC \
  "${sources[@]}" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# RUNS
passed=0
failed=0
for run in $runs; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  "$build/obj/Vdrs_chip_tb" +verilator+quiet "+test=$run" "+seed=1" "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own closing lines start with a dash
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-10s %6.1f s\n" "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL  %-10s %6.1f s  %s\n" "$run" "$seconds" "$(grep -m 1 -e 'BENCH ERROR' -e '%Error' -e 'BENCH FAIL' "$log" || tail -n 1 "$log")"
  fi
  grep "^FIGURE" "$log" || true
done
echo "$passed passed, $failed failed"

#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/tb}
mkdir -p "$build"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
runs=${RUNS:-"workload still registers memory bist slip lag_zero no_signal resets capture random recentre"}
plusargs=${PLUSARGS:-}
period_ns=8.6806

# SOURCES
# NETLIST replaces the RTL by a netlist of the chip; DEFINES adds options to
# the build, such as -DDRS_COLUMNS=4
design=(rtl/drs_pkg.sv $(ls rtl/*.sv | grep -v drs_pkg.sv))
defines=(-DFUNCTIONAL ${DEFINES:-})
cells=()
if [ -n "${NETLIST:-}" ]; then
  # Bond pads are physical only and have no model. The standard cells take
  # their function from the Liberty file, because the kit's table models of
  # the flip-flops did not simulate here. Those models come first and win
  # over the kit's of the same name; the clock gate keeps the kit's model.
  grep -v -E '^ *bondpad_[^ ]* ' "$NETLIST" > "$build/netlist.v"
  yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $build/cells.v"
  design=("$build/netlist.v")
  cells=("$build/cells.v")
  defines+=(-DNETLIST -Wno-ASSIGNIN -Wno-MODDUP)
fi
models=("$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
  "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v
  "$kit"/sg13g2_io/verilog/sg13g2_io.v)
bench=(tb/drs_tb_pkg.sv tb/drs_adc_model.sv tb/drs_spi_host.sv tb/drs_output_monitor.sv
  tb/drs_clock_checker.sv tb/drs_chip_tb.sv)

# BUILD
# The stuck-bit run has its own build, with drs_stuck_bit_tb around the bench
build_bench() {
  local folder=$1 top=$2
  shift 2
  verilator --binary --timing -j 4 --top-module "$top" -Mdir "$folder" \
    "${defines[@]}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-SPECIFYIGN -Wno-IMPLICITSTATIC \
    "${design[@]}" "${cells[@]}" "${models[@]}" "${bench[@]}" "$@" > "$folder.log" 2>&1 || { tail -30 "$folder.log"; exit 1; }
}

if [ -n "$(echo " $runs " | sed 's/ bist_stuck / /g' | tr -d ' ')" ]; then
  build_bench "$build/obj" drs_chip_tb
fi
if [[ " $runs " == *" bist_stuck "* ]]; then
  build_bench "$build/obj_stuck" drs_stuck_bit_tb tb/drs_stuck_bit_tb.sv
fi

# RUNS
passed=0
failed=0
for run in $runs; do
  log="$build/$run.log"
  binary="$build/obj/Vdrs_chip_tb"
  if [ "$run" = bist_stuck ]; then
    binary="$build/obj_stuck/Vdrs_stuck_bit_tb"
  fi
  start=$(date +%s.%N)
  "$binary" +verilator+quiet "+test=$run" "+seed=1" $plusargs "+period_ns=$period_ns" > "$log" 2>&1 || true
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
[ "$failed" -eq 0 ]

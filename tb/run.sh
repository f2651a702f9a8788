#!/usr/bin/env bash
# Run the testbench in Verilator

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TB_BUILD:-$root/build/tb/verilator}
sram=${PDK_ROOT:?PDK_ROOT must point at the PDKs}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=8.3167
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload latency idle reset_core reset_rd reset_neighbor reset_cfg full flow filter map override
        lane_edge lane_reset lane_idle)
fi

# Collect the sources, package first
rtl=${TB_RTL:-$root/rtl}
sources=("$rtl/router_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = router_pkg.sv ] || sources+=("$file")
done
sources+=(
  "$root/tb/cells/sg13g2_slgcp_1.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$root/tb/router_model.sv"
  "$root/tb/readout_router_tb.sv"
)

# Build the gate probes in for the gate activity bench, staging entry gates included
run_args=()
if [ "${GATE_PROBES:-0}" = 1 ]; then
  sources+=("$root/tb/gate_probes.sv" "$root/tb/entry_gate_probes.sv" "$root/tb/fifo_gate_probes.sv"
            "$root/tb/reset_probes.sv")
  # Let a failed run reach its end, so that the entry gate summary is still printed. The failed
  # verdict and its assertion line stay in the log for the checks below.
  run_args+=("+gate_checks" "+verilator+error+limit+100")
fi
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "tb: missing $file"; exit 1; }
done

# Build
#
# TB_OPT sets the C++ optimization. The gate activity benches take -O0: their probes make the
# model large, and at the default -Os it compiles for over ten minutes, far longer than its runs.
opt_flags=()
if [ -n "${TB_OPT:-}" ]; then
  opt_flags=(-MAKEFLAGS "OPT_FAST=$TB_OPT OPT_SLOW=$TB_OPT OPT_GLOBAL=$TB_OPT")
fi
mkdir -p "$build"
echo "tb: building in $build"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module readout_router_tb \
    -j "$(nproc)" "${opt_flags[@]}" --Mdir "$build" "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "tb: build failed, see $build/build.log"
  exit 1
fi

# Run each from the project root, all fifteen when none is named
passed=0
failed=0
cd "$root"
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s%N)
  timeout 300 "$build/Vreadout_router_tb" "+test=$run" "${run_args[@]}" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  elapsed=$(( ($(date +%s%N) - start) / 10000000 ))
  seconds=$(printf "%d.%02d" $((elapsed / 100)) $((elapsed % 100)))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e '^ERROR' -e 'BENCH FAIL' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "tb: $run passed in ${seconds} s $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "tb: $run FAILED (exit $status), see $log"
    grep -m 5 -e '^ERROR' -e 'BENCH FAIL' -e 'Assertion failed' "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

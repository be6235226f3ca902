#!/bin/sh
cd "$(dirname "$0")/../.."

build=build/top_rtl/unit
mkdir -p "$build"

total_passed=0
total_failed=0

# bench name, then its sources
check_bench() {
  bench=$1
  shift
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
      --top-module "$bench" -Mdir "$build/$bench" -o "$bench" "$@" \
      > "$build/$bench.build.log" 2>&1; then
    "$build/$bench/$bench" +verilator+quiet > "$build/$bench.log" 2>&1
  else
    tail -n 20 "$build/$bench.build.log"
    echo "0 passed, 1 failed" > "$build/$bench.log"
  fi
  grep -v -E '^- |^[0-9]+ passed, [0-9]+ failed$' "$build/$bench.log"
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$bench.log" | tail -n 1)
  passed=$(echo "$result" | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1/p')
  failed=$(echo "$result" | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\2/p')
  if [ -z "$passed" ]; then
    echo "$bench: no result line"
    passed=0
    failed=1
  fi
  echo "$bench: $passed passed, $failed failed"
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
}

icg=tb/icg_model/ICGx1_ASAP7_75t_R.v

check_bench top_ingress_tb rtl/rse_ingress.sv tests/unit/top_ingress_tb.sv
check_bench top_tracker_tb rtl/rse_tracker.sv tests/unit/top_tracker_tb.sv
check_bench top_egress_tb $icg rtl/rse_icg.sv rtl/rse_egress.sv tests/unit/top_egress_tb.sv
check_bench top_regs_tb rtl/rse_sync.sv rtl/rse_reset_sync.sv rtl/rse_regs.sv rtl/rse_tracker.sv \
  tests/unit/top_regs_tb.sv

# the whole top around a stand-in partition
check_bench top_otaru_tb $icg rtl/rse_icg.sv rtl/rse_sync.sv rtl/rse_reset_sync.sv \
  rtl/rse_ingress.sv rtl/rse_tracker.sv rtl/rse_egress.sv rtl/rse_regs.sv rtl/otaru_rse.sv \
  tests/unit/top_slice_model.sv tests/unit/top_otaru_tb.sv

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]

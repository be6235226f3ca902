#!/bin/sh
cd "$(dirname "$0")/../.."

netlists=${NETLISTS:-build/rse_slice/6_final.v}
chains=${CHAINS:-build/rse_slice/scan_chains.txt}
bench=${BENCH:-scan_shift_tb}
build=${BUILD:-build/scan}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"
rm -f "$build/trace.log" "$build/run.log" "$build/scan_shift.vvp"

stop() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

for input in $netlists "$chains" tb/fakeram_256x64.v; do
  [ -f "$input" ] || stop "no $input"
done
models=$(ls "$cells"/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
[ -n "$models" ] || stop "no standard-cell models in $cells"

# cell models, chain structure and expected polarity
python3 tests/scan/flavour_cells.py "$build/flavour_cells.v" $netlists -- $models || stop "flavour_cells failed"
python3 tests/scan/trace_chains.py "$chains" "$build/plusargs" $netlists > "$build/trace.log" 2>&1 || {
  cat "$build/trace.log"
  stop "trace_chains failed"
}
cat "$build/trace.log"

# Icarus, because the kit's flops and clock gate are UDP tables and the
# unknown check needs four states. The kit's clock gate model is used, not
# the behavioural one under tb/.
iverilog -g2012 -o "$build/scan_shift.vvp" -s "$bench" \
  "tests/scan/$bench.sv" \
  tests/scan/scan_shift_check.sv \
  $netlists \
  tb/fakeram_256x64.v \
  "$build/flavour_cells.v" \
  "$build/flavour_cells_models.v" > "$build/build.log" 2>&1 || {
  grep -v "sorry: ifnone" "$build/build.log" | tail -n 20
  stop "the bench did not build"
}

vvp -n "$build/scan_shift.vvp" $(cat "$build/plusargs") > "$build/run.log" 2>&1
grep -E "^(PASS|FAIL)  " "$build/run.log"

passed=$(cat "$build/trace.log" "$build/run.log" | grep -c "^PASS  ")
failed=$(cat "$build/trace.log" "$build/run.log" | grep -c "^FAIL  ")
if ! grep -q -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run.log"; then
  tail -n 5 "$build/run.log"
  echo "FAIL  the bench ended without its summary"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

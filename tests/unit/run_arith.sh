#!/bin/sh
# Unit test of the slice arithmetic against the model's vectors. The first
# argument replaces tests/cases as the vector folder, SIM=icarus selects Icarus.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=${1:-$root/tests/cases}
build=$root/build/arith/unit
mkdir -p "$build"

sources="$root/tests/unit/arith_tb.sv
$root/rtl/rse_fp32_add.sv
$root/rtl/rse_add_tree.sv
$root/rtl/rse_icg.sv
$root/rtl/rse_prng.sv
$root/rtl/rse_round.sv
$root/tb/icg_model/ICGx1_ASAP7_75t_R.v"

fail() {
  cat "$1"
  echo "0 passed, 1 failed"
  exit 1
}

if [ "${SIM:-verilator}" = icarus ]; then
  iverilog -g2012 -s arith_tb -o "$build/arith_tb.vvp" $sources > "$build/compile.log" 2>&1 || fail "$build/compile.log"
  run="vvp -n $build/arith_tb.vvp"
else
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module arith_tb --Mdir "$build/obj" -o arith_tb \
    $sources > "$build/compile.log" 2>&1 || fail "$build/compile.log"
  run="$build/obj/arith_tb"
fi

set +e
$run +cases="$cases" > "$build/sim.log" 2>&1
status=$?
set -e
grep -v -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" || true

# nothing failed and something passed, or the run fails
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
passed=${summary%% passed*}
failed=${summary#*, }
failed=${failed%% failed}
if [ $status -ne 0 ] || [ "$failed" != 0 ] || [ "$passed" = 0 ]; then
  exit 1
fi

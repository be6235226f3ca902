#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

build=build/slice_rtl/unit
mkdir -p "$build"

python3 tests/unit/gen_slice_cases.py

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module slice_tb -Mdir "$build" -o slice_tb \
  tb/icg_model/ICGx1_ASAP7_75t_R.v \
  tb/fakeram_256x64.v \
  rtl/rse_icg.sv \
  rtl/rse_sram.sv \
  rtl/rse_fp32_add.sv \
  rtl/rse_add_tree.sv \
  rtl/rse_prng.sv \
  rtl/rse_round.sv \
  rtl/rse_lane_write.sv \
  rtl/rse_slice_ctrl.sv \
  rtl/rse_slice.sv \
  tests/unit/slice_tb.sv > "$build/build.log" 2>&1 || {
  tail -n 20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

"$build/slice_tb" +verilator+quiet | tee "$build/run.log"
tail -n 1 "$build/run.log" | grep -q "^[0-9]* passed, 0 failed$"

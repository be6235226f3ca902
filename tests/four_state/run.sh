#!/bin/sh
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/four_state}
mkdir -p "$build"

# REPLACE names a copy of one RTL file, compiled in place of its namesake in rtl/
sources=""
for file in rtl/*.sv; do
  if [ -n "$REPLACE" ] && [ "$(basename "$file")" = "$(basename "$REPLACE")" ]; then
    sources="$sources $REPLACE"
  else
    sources="$sources $file"
  fi
done
if [ -n "$REPLACE" ] && ! echo "$sources" | grep -q " $REPLACE"; then
  echo "$REPLACE replaces no file in rtl/"
  echo "0 passed, 1 failed"
  exit 1
fi

# Icarus reports every part select in an always_comb as a sorry, which is harmless.
if ! iverilog -g2012 -s four_state_tb -o "$build/four_state_tb.vvp" \
    tb/fakeram_256x64.v tb/icg_model/ICGx1_ASAP7_75t_R.v $sources \
    tests/four_state/four_state_tb.sv > "$build/compile.log" 2>&1; then
  grep -v -e 'sorry: constant selects' -e 'warning: A for statement' "$build/compile.log" | tail -n 20
  echo "0 passed, 1 failed"
  exit 1
fi

vvp -n "$build/four_state_tb.vvp" > "$build/run.log" 2>&1
status=$?
grep -v -E '^VCD|finish called' "$build/run.log"

summary=$(tail -n 5 "$build/run.log" | grep -E '^[0-9]+ passed, [0-9]+ failed$' | tail -n 1)
passed=$(echo "$summary" | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1/p')
failed=$(echo "$summary" | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\2/p')
if [ -z "$summary" ]; then
  echo "no result line, vvp exit $status"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ "$status" -ne 0 ] || [ "$passed" -eq 0 ]; then
  echo "vvp exit $status with $passed passed"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi
[ "$failed" -eq 0 ]

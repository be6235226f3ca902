#!/bin/sh
# The four-state run must fail on RTL with the reset of one control register removed.
cd "$(dirname "$0")/../.."

build=build/four_state/bad
mkdir -p "$build"

passed=0
failed=0

# fault name, RTL file, sed script, then the check that must report it
expect_failure() {
  fault=$1
  file=$2
  script=$3
  check=$4
  mkdir -p "$build/$fault"
  copy=$build/$fault/$(basename "$file")
  if ! sed "$script" "$file" > "$copy" || cmp -s "$file" "$copy"; then
    echo "$fault: sed left $file unchanged"
    failed=$((failed + 1))
    return
  fi
  log=$build/$fault/check.log
  env REPLACE="$copy" BUILD_DIR="$build/$fault" tests/four_state/run.sh > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL  $check:" "$log" && \
      tail -n 1 "$log" | grep -q "^[0-9]* passed, [1-9][0-9]* failed$"; then
    echo "$fault: $(grep "^FAIL  $check:" "$log")"
    passed=$((passed + 1))
  else
    tail -n 12 "$log"
    echo "$fault: exit $status, expected FAIL on '$check'"
    failed=$((failed + 1))
  fi
}

expect_failure credits rtl/rse_tracker.sv "/credits <= 10'd512;/d" ig_credit
expect_failure eg_valid rtl/rse_egress.sv "/eg_valid <= 1'b0;/d" eg_valid

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/sh
# The floorplan check must fail on a placed slice with one fault put in.
cd "$(dirname "$0")/../.."

placed=build/rse_slice/5_place.odb
build=build/ci/floorplan
mkdir -p "$build"
openroad="openroad -no_init -no_splash -exit"

passed=0
failed=0

# fault, then the check that must report it
expect_failure() {
  fault=$1
  check=$2
  log=$build/bad_$fault.log
  if ! env SOURCE_DB=$placed BAD_DB=$build/bad_$fault.odb FAULT=$fault \
      $openroad tests/floorplan/bad_input.tcl > "$build/make_bad_$fault.log" 2>&1; then
    tail -n 5 "$build/make_bad_$fault.log"
    echo "$fault: the faulty database could not be made"
    failed=$((failed + 1))
    return
  fi
  env LEVEL=rse_slice BUILD_DIR=build/rse_slice PLACED_DB=$build/bad_$fault.odb \
    $openroad flow/check_floorplan.tcl > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL  $check:" "$log" && grep -q "^floorplan: [0-9]* passed, [1-9][0-9]* failed$" "$log"; then
    echo "$fault: $(grep "^FAIL  $check:" "$log")"
    passed=$((passed + 1))
  else
    grep -E "^(PASS|FAIL)  |Error" "$log"
    echo "$fault: exit $status, expected FAIL on '$check'"
    failed=$((failed + 1))
  fi
}

if [ ! -f "$placed" ]; then
  echo "no placed slice at $placed"
  echo "0 passed, 1 failed"
  exit 1
fi

expect_failure macro "memory orientation"
expect_failure pin "pins north"
expect_failure halo "memory halo"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/sh
# The pin comparison must fail on a copy of revision B's floorplan with one fault put in.
cd "$(dirname "$0")/../.."

floorplan_a=${TOP_A_FLOORPLAN:-build/otaru_rse/2_floorplan.odb}
floorplan_b=build/otaru_rse/revision_b/2_floorplan.odb
build=build/pins
mkdir -p "$build"
openroad="openroad -no_init -no_splash -exit"

passed=0
failed=0

# fault, then the line that must report it
expect_failure() {
  fault=$1
  line=$2
  log=$build/bad_$fault.log
  rm -f "$build/bad_$fault.odb"
  if ! env SOURCE_DB=$floorplan_b BAD_DB=$build/bad_$fault.odb FAULT=$fault \
      $openroad tests/pins/bad_input.tcl > "$build/make_bad_$fault.log" 2>&1 || [ ! -f "$build/bad_$fault.odb" ]; then
    tail -n 5 "$build/make_bad_$fault.log"
    echo "$fault: the faulty database could not be made"
    failed=$((failed + 1))
    return
  fi
  env FLOORPLAN_A=$floorplan_a FLOORPLAN_B=$build/bad_$fault.odb PIN_TABLE=$build/bad_$fault.txt \
    $openroad flow/compare_pins.tcl > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL  $line" "$log" && grep -q "^pins: [0-9]* passed, [1-9][0-9]* failed$" "$log"; then
    echo "$fault: $(grep "^FAIL  " "$log")"
    passed=$((passed + 1))
  else
    grep -E "^(PASS|FAIL)  |Error" "$log"
    echo "$fault: exit $status, expected FAIL on '$line'"
    failed=$((failed + 1))
  fi
}

for floorplan in "$floorplan_a" "$floorplan_b"; do
  if [ ! -f "$floorplan" ]; then
    echo "no floorplan at $floorplan"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

expect_failure west 'pins west: .*ig_data\[0\] moved'
expect_failure south 'pins south: .*order changed'
expect_failure missing 'pin set: .*eg_last (not in B)'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

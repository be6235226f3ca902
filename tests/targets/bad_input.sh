#!/bin/sh
# The target check must fail on a copy of the placed top with one channel widened.
cd "$(dirname "$0")/../.."

placed=build/otaru_rse/5_place.odb
build=build/targets
mkdir -p "$build"
openroad="openroad -no_init -no_splash -exit"

if [ ! -f "$placed" ]; then
  echo "no placed top at $placed"
  echo "0 passed, 1 failed"
  exit 1
fi

# u_slice_2 moves 5 um south, so the channel under the north row grows past 12 um
cat > "$build/bad.tcl" <<TCL
set_thread_count 1
read_db $placed
set block [ord::get_db_block]
set slice [\$block findInst u_slice_2]
set status [\$slice getPlacementStatus]
set origin [\$slice getLocation]
\$slice setPlacementStatus PLACED
\$slice setLocation [lindex \$origin 0] [expr {[lindex \$origin 1] - 5 * [\$block getDbUnitsPerMicron]}]
\$slice setPlacementStatus \$status
write_db $build/bad.odb
TCL
rm -f "$build/bad.odb"
if ! $openroad "$build/bad.tcl" > "$build/make_bad.log" 2>&1 || [ ! -f "$build/bad.odb" ]; then
  tail -n 5 "$build/make_bad.log"
  echo "the faulty database could not be made"
  echo "0 passed, 1 failed"
  exit 1
fi

env LEVEL=otaru_rse TOP_ODB=$build/bad.odb $openroad flow/check_targets.tcl > "$build/bad.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "^FAIL  channels: .*u_slice_0 over u_slice_2 15.848 um" "$build/bad.log" &&
    grep -q "^targets otaru_rse: [0-9]* passed, [1-9][0-9]* failed$" "$build/bad.log"; then
  grep "^FAIL  " "$build/bad.log"
  echo "moved slice: the target check fails on the widened channel"
  echo "1 passed, 0 failed"
else
  grep -E "^(PASS|FAIL)  |Error" "$build/bad.log"
  echo "moved slice: exit $status, expected FAIL on channels"
  echo "0 passed, 1 failed"
  exit 1
fi

#!/bin/sh
# Flat timing must fail, each time for its own reason, on faulty inputs and on a period it can't meet.
cd "$(dirname "$0")/../.."

build=build/flat_timing/bad
mkdir -p "$build"
cpus=${FLAT_CPUS:-12-13}
slice_netlist=${SLICE_NETLIST:-build/rse_slice/6_final.v}
slice_spef=${SLICE_SPEF:-build/rse_slice/6_final.spef}
top_netlist=${TOP_NETLIST:-build/otaru_rse/6_final.v}
sdc=flow/otaru_rse.sdc

passed=0
failed=0

inputs="$slice_netlist $slice_spef $top_netlist $sdc"
if [ "${ALLOW_MISSING_TOP_SPEF:-0}" != 1 ]; then
  inputs="$inputs ${TOP_SPEF:-build/otaru_rse/6_final.spef}"
fi
for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "no $input"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# faulty copies
sed 's/^module rse_slice (/module rse_slice_copy (/' "$slice_netlist" > "$build/renamed_slice.v"
sed 's/^\( *set core_period\) 943$/\1 500/' "$sdc" > "$build/short_period.sdc"
cp "$sdc" "$build/unknown_port.sdc"
echo "set_load 4.0 [get_ports eg_strobe]" >> "$build/unknown_port.sdc"
spefs=""
for slice in 0 1 2 3 4 5 6; do
  spefs="$spefs u_slice_$slice $slice_spef"
done
for copy in renamed_slice.v short_period.sdc; do
  original=$slice_netlist
  [ "$copy" = short_period.sdc ] && original=$sdc
  if [ "$(diff "$original" "$build/$copy" | grep -c '^>')" -ne 1 ]; then
    echo "$copy differs from $original in other than one line"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# case name, thread count, then the environment of its session
flat() {
  name=$1
  threads=$2
  shift 2
  rm -rf "${build:?}/$name"
  env "$@" MODE=func CORNER=slow FLAT_OUT="$build/$name" \
    taskset -c "$cpus" sta -threads "$threads" -no_init -no_splash -exit flow/flat_timing.tcl > "$build/$name.log" 2>&1
  echo $? > "$build/$name.status"
}

# The two short cases stop at once, and the three that time the whole design run side by side.
flat missing_netlist 2 TOP_NETLIST="$build/none.v"
flat black_box 2 SLICE_NETLIST="$build/renamed_slice.v"
flat spef_left_out 1 SLICE_SPEFS="$spefs" &
flat unknown_port 1 SDC="$build/unknown_port.sdc" &
flat short_period 1 SDC="$build/short_period.sdc" &
wait

# case, the FAIL line it must print, the checks that must still pass
expect() {
  name=$1
  line=$2
  passing=$3
  log=$build/$name.log
  summary=$build/$name/func_slow/summary.txt
  verdict=ok
  [ "$(cat "$build/$name.status")" -ne 0 ] || verdict="exit 0"
  [ -f "$summary" ] || verdict="no summary"
  grep -q -E "^FAIL  func slow $line" "$summary" 2>/dev/null || verdict="no FAIL line matching '$line'"
  for check in $passing; do
    grep -q "^PASS  func slow $check" "$summary" 2>/dev/null || verdict="$check did not pass"
  done
  if [ "$verdict" = ok ]; then
    grep -E "^FAIL  func slow $line" "$summary"
    echo "$name: flat timing fails for the stated reason"
    passed=$((passed + 1))
  else
    grep -E "^(PASS|FAIL)  |^Error" "$log" | tail -n 12
    echo "$name: $verdict"
    failed=$((failed + 1))
  fi
}

expect missing_netlist "inputs: missing $build/none.v$" ""
expect black_box "netlist: otaru_rse does not link: .*module rse_slice not found" "inputs"
expect spef_left_out "parasitics: [0-9]+ drivers without annotation \((top [0-9]+, )?u_slice_7 [0-9]+(, top [0-9]+)?\)" \
  "inputs netlist constraints"
expect unknown_port "constraints: [0-9]+ warnings or errors reading $build/unknown_port.sdc, first: .*eg_strobe" \
  "inputs netlist parasitics"
expect short_period "setup: worst slack -[0-9.]+ ps" \
  "inputs netlist memory constraints parasitics"

# the short period must be the one timed
if grep -q -E "^ +500\.0 +500\.0 +clock core_clk \(rise edge\)" "$build/short_period/func_slow/setup.txt" 2>/dev/null; then
  echo "short_period: the setup report captures at 500 ps"
  passed=$((passed + 1))
else
  echo "short_period: the setup report shows no capture at 500 ps"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

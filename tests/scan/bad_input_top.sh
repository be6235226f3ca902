#!/bin/sh
# The top's shift check must fail on copies of the final netlists with faults put in.
cd "$(dirname "$0")/../.."

top_netlist=${TOP_NETLIST:-build/otaru_rse/6_final.v}
top_chains=${TOP_CHAINS:-build/otaru_rse/scan_chains.txt}
slice_netlist=${SLICE_NETLIST:-build/rse_slice/6_final.v}
slice_chains=${SLICE_CHAINS:-build/rse_slice/scan_chains.txt}
build=${BUILD:-build/scan_top/bad}
mkdir -p "$build"
rm -f "$build/otaru_rse.v" "$build/rse_slice.v" "$build/run.log"

stop() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

for input in "$top_netlist" "$top_chains" "$slice_netlist" "$slice_chains"; do
  [ -f "$input" ] || stop "no $input"
done

# Chain 36 loses its flops from position 300 to 599 into a loop of their own,
# chain 37 has the flops at positions 100 and 200 swapped, and chain 38 has
# its flop at position 10 on reg_clk. The slice's chain 2 has the SI of
# position 500 cut, which breaks chain 4s+2 of every slice at the top's pins.
python3 tests/scan/break_netlist.py "$top_netlist" "$top_chains" "$build/otaru_rse.v" \
  "exchange 36 300 600" "swap 37 100 200" "clock 38 10 reg_clk" || stop "the top's netlist was not changed"
python3 tests/scan/break_netlist.py "$slice_netlist" "$slice_chains" "$build/rse_slice.v" \
  "cut 2 500" || stop "the slice's netlist was not changed"

TOP_NETLIST=$build/otaru_rse.v SLICE_NETLIST=$build/rse_slice.v TOP_CHAINS=$top_chains SLICE_CHAINS=$slice_chains \
  BUILD=$build/run tests/scan/run_top.sh > "$build/run.log" 2>&1
status=$?
log=$build/run.log

passed=0
failed=0

# a condition that must hold, and what is printed when it does not
require() {
  message=$1
  shift
  if "$@"; then
    passed=$((passed + 1))
  else
    echo "$message"
    failed=$((failed + 1))
  fi
}

# the line that a check must print
expect() {
  require "no line matching \"$1\"" grep -q -E "$1" "$log"
}

top_changed=$(diff "$top_netlist" "$build/otaru_rse.v" | grep -c '^>')
slice_changed=$(diff "$slice_netlist" "$build/rse_slice.v" | grep -c '^>')
require "$top_changed lines changed in the top's copy, not 5" [ "$top_changed" -eq 5 ]
require "$slice_changed lines changed in the slice's copy, not 1" [ "$slice_changed" -eq 1 ]
require "the check passed" [ "$status" -ne 0 ]
expect "^[0-9]+ passed, [1-9][0-9]* failed$"

shortened=$(($(awk '$1 == 36' "$top_chains" | wc -l) - 300))
expect "^FAIL  trace chain 36: .*leaving the listed order at position 300$"
expect "^FAIL  chain 36: .*repeats scan_in\[36\] after $shortened cycles"
expect "^FAIL  trace chain 37: .*leaving the listed order at position 100$"
expect "^PASS  chain 37: "
expect "^FAIL  trace chain 38: flops on core_clk and reg_clk$"
expect "^PASS  chain 38: "
for chain in $(seq 0 39); do
  case $chain in
    36|37|38) ;;
    2|6|10|14|18|22|26|30)
      expect "^FAIL  trace chain $chain: 0 scan inputs or ports reached after u_slice_$((chain / 4))/"
      expect "^FAIL  chain $chain: [0-9]+ mismatches and [1-9][0-9]* X" ;;
    *)
      expect "^PASS  trace chain $chain: "
      expect "^PASS  chain $chain: " ;;
  esac
done
expect "^PASS  trace: all [0-9]+ scan flops are listed once$"

grep -E "^FAIL  " "$log"
if [ "$failed" -eq 0 ]; then
  echo "the top's shift check fails on chains 36 and 4s+2 and in the trace of chains 37 and 38, and passes elsewhere"
else
  tail -n 5 "$log"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

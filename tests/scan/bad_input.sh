#!/bin/sh
# The shift check must fail on a copy of the final netlist with one fault put in.
cd "$(dirname "$0")/../.."

netlist=build/rse_slice/6_final.v
chains=build/rse_slice/scan_chains.txt
build=build/scan/bad
mkdir -p "$build"

passed=0
failed=0

for input in "$netlist" "$chains"; do
  if [ ! -f "$input" ]; then
    echo "no $input"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# line of the SI pin of the flop at a chain position, then the net on it
si_line() {
  name=$(awk -v chain="$1" -v order="$2" '$1 == chain && $2 == order { print $3 }' "$chains" | tr -d '\\')
  awk -v name="$name" '$2 == name || $2 == "\\" name { found = 1 } found && /\.SI\(/ { print NR; exit }' "$netlist"
}
si_net() {
  sed -n "$1p" "$netlist" | sed -n 's/.*\.SI(\([A-Za-z0-9_]*\)).*/\1/p'
}

# The swap joins the head of chain 0 to the tail of chain 1 and the other way
# round (604 and 804 flops). The tie cuts chain 2 at position 500.
swap_first=$(si_line 0 300)
swap_second=$(si_line 1 400)
tie=$(si_line 2 500)
first_net=$(si_net "$swap_first")
second_net=$(si_net "$swap_second")
if [ -z "$first_net" ] || [ -z "$second_net" ] || [ -z "$tie" ]; then
  echo "the scan inputs to change were not found"
  echo "0 passed, 1 failed"
  exit 1
fi
sed -e "${swap_first}s/\.SI($first_net)/.SI($second_net)/" \
    -e "${swap_second}s/\.SI($second_net)/.SI($first_net)/" "$netlist" > "$build/swap.v"
sed -e "${tie}s/\.SI([A-Za-z0-9_]*)/.SI(1'b0)/" "$netlist" > "$build/tie.v"

# both faulty netlists at once
for fault in swap tie; do
  NETLISTS=$build/$fault.v BUILD=$build/$fault tests/scan/run.sh > "$build/$fault.log" 2>&1 &
  eval "${fault}_job=$!"
done
wait "$swap_job"
swap_status=$?
wait "$tie_job"
tie_status=$?

# fault, its exit code, chains that must fail and pass, lines changed
expect() {
  fault=$1
  status=$2
  log=$build/$fault.log
  verdict=ok
  changed=$(diff "$netlist" "$build/$fault.v" | grep -c "^>")
  [ "$changed" -eq "$5" ] || verdict="$changed lines changed in the copy, not $5"
  [ "$status" -ne 0 ] || verdict="exit 0"
  grep -q -E "^[0-9]+ passed, [1-9][0-9]* failed$" "$log" || verdict="no failure in the summary"
  for chain in $3; do
    grep -q "^FAIL  chain $chain:" "$log" || verdict="chain $chain did not fail"
  done
  for chain in $4; do
    grep -q "^PASS  chain $chain:" "$log" || verdict="chain $chain did not pass"
  done
  if [ "$verdict" = ok ]; then
    grep "^FAIL  chain " "$log"
    echo "$fault: the shift check fails on chains $3 and passes on $4"
    passed=$((passed + 1))
  else
    tail -n 12 "$log"
    echo "$fault: $verdict"
    failed=$((failed + 1))
  fi
}

expect swap "$swap_status" "0 1" "2 3" 2
expect tie "$tie_status" "2" "0 1 3" 1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

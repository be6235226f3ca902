#!/bin/sh
cd "$(dirname "$0")/../.."

top_netlist=${TOP_NETLIST:-build/otaru_rse/6_final.v}
top_chains=${TOP_CHAINS:-build/otaru_rse/scan_chains.txt}
slice_netlist=${SLICE_NETLIST:-build/rse_slice/6_final.v}
slice_chains=${SLICE_CHAINS:-build/rse_slice/scan_chains.txt}
build=${BUILD:-build/scan_top}
mkdir -p "$build"
rm -f "$build/scan_chains.txt"

for input in "$top_chains" "$slice_chains"; do
  if [ ! -f "$input" ]; then
    echo "no $input"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Chain k of slice s is chain 4s+k at the top's pins.
{
  echo "chain order instance"
  for slice in 0 1 2 3 4 5 6 7; do
    awk -v slice="$slice" 'NR > 1 { print 4 * slice + $1, $2, "u_slice_" slice "/" $3 }' "$slice_chains"
  done
  tail -n +2 "$top_chains"
} > "$build/scan_chains.txt"

NETLISTS="$top_netlist $slice_netlist" CHAINS=$build/scan_chains.txt BENCH=scan_shift_top_tb BUILD=$build \
  exec tests/scan/run.sh

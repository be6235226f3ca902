#!/bin/sh
cd "$(dirname "$0")/../.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
slice=build/signoff/rse_slice/report.json
if [ ! -f "$slice" ]; then
  echo "FAIL  no $slice to start from"
  exit 1
fi
failed=0

# a top drop that takes the sum over 3%
sed -e 's/"text": "[0-9.]* % (at most/"text": "2.6 % (at most/g' "$slice" > "$scratch/over.json"
if SLICE_REPORT=$slice TOP_REPORT=$scratch/over.json tclsh flow/check_ir_sum.tcl > "$scratch/over.log" 2>&1; then
  echo "FAIL  a summed drop over 3% passed"
  failed=$((failed + 1))
elif grep -q "^FAIL  VDD" "$scratch/over.log"; then
  echo "PASS  a summed drop over 3% fails"
else
  echo "FAIL  a summed drop over 3% failed for another reason"
  cat "$scratch/over.log"
  failed=$((failed + 1))
fi

# a missing report
if SLICE_REPORT=$slice TOP_REPORT=$scratch/none.json tclsh flow/check_ir_sum.tcl > "$scratch/missing.log" 2>&1; then
  echo "FAIL  a missing report passed"
  failed=$((failed + 1))
elif grep -q "no sign-off report" "$scratch/missing.log"; then
  echo "PASS  a missing report fails"
else
  echo "FAIL  a missing report failed for another reason"
  failed=$((failed + 1))
fi

# a report without the drop items
sed -e 's/"drop\/VSS"/"drop\/other"/' "$slice" > "$scratch/partial.json"
if SLICE_REPORT=$slice TOP_REPORT=$scratch/partial.json tclsh flow/check_ir_sum.tcl > "$scratch/partial.log" 2>&1; then
  echo "FAIL  a report without drop/VSS passed"
  failed=$((failed + 1))
elif grep -q "no drop/VSS item" "$scratch/partial.log"; then
  echo "PASS  a report without drop/VSS fails"
else
  echo "FAIL  a report without drop/VSS failed for another reason"
  failed=$((failed + 1))
fi

[ "$failed" -eq 0 ]

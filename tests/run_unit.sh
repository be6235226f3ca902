#!/bin/sh
# Each script must close with 'N passed, 0 failed' for some N above zero.
cd "$(dirname "$0")/.."
build=build/ci/unit
mkdir -p "$build"

failures=0
for script in "$@"; do
  name=$(basename "$script" .sh)
  log=$build/$name.log
  "$script" > "$log" 2>&1
  status=$?
  cat "$log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  passed=$(echo "$summary" | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1/p')
  failed=$(echo "$summary" | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\2/p')
  if [ -z "$summary" ]; then
    echo "$name: no 'N passed, M failed' line, exit $status"
    failures=$((failures + 1))
  elif [ "$status" -ne 0 ] || [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
    echo "$name: $passed passed, $failed failed, exit $status"
    failures=$((failures + 1))
  fi
done
[ "$failures" -eq 0 ]

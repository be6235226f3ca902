#!/bin/bash
set -euo pipefail
folder=$1 name=$2 previous=$3 result=$4 inputs=$5
shift 5
mkdir -p "$folder"
stamp=$folder/$name.sha256

# one stage of a folder at a time, so that concurrent makes wait and then find it done
exec 9> "$folder/.$name.lock"
flock 9

digest() {
  local files=($inputs)
  # The previous stage counts by the content of its result, so that a change
  # of its script that leaves its result as it was starts nothing again here.
  if [ -n "$previous" ]; then
    if [ -f "$folder/$previous.result" ]; then
      files+=("$folder/$previous.result")
    else
      files+=("$folder/$previous.sha256")
    fi
  fi
  if [ -f "$folder/$name.files" ]; then
    files+=($(cat "$folder/$name.files"))
  fi
  {
    printf '%s\n' "$*"
    for file in "${files[@]}"; do
      if [ -f "$file" ]; then
        sha256sum "$file"
      else
        echo "missing $file"
      fi
    done
  } | sha256sum | cut -d' ' -f1
}

before=$(digest "$@")
sources=$(cat "$folder/$name.files" 2>/dev/null || true)
if [ -f "$stamp" ] && [ -f "$result" ] && [ "$(cat "$stamp")" = "$before" ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp" "$folder/$name.result"
echo "$name: running, log in $folder/$name.log"
start=$(date +%s)
if ! "$@" > "$folder/$name.log" 2>&1; then
  tail -n 20 "$folder/$name.log"
  echo "$name: failed after $(( $(date +%s) - start )) s"
  exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "$seconds" > "$folder/$name.seconds"

# a stage that records the sources it read is stamped with them
sha256sum "$result" | cut -d' ' -f1 > "$folder/$name.result"
if [ "$(cat "$folder/$name.files" 2>/dev/null || true)" = "$sources" ]; then
  echo "$before" > "$stamp"
else
  digest "$@" > "$stamp"
fi
echo "$name: done in $seconds s"

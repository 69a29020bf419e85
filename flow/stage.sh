#!/bin/bash
# Run one flow stage, unless the content of its inputs matches its last good run.
# Usage: stage.sh DIR NAME "INPUT FILES" "OUTPUT FILES" COMMAND...
set -euo pipefail

dir=$1
name=$2
inputs=$3
outputs=$4
shift 4

mkdir -p "$dir"
stamp=$dir/$name.hash
log=$dir/$name.log

# The stamp covers file names and contents, in the order given, and the stage command.
hash=$(
  {
    printf '%s\n' "$*"
    for file in $inputs; do
      if [[ ! -f $file ]]; then
        echo "$name: input $file is missing" >&2
        exit 1
      fi
      printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

complete=1
for file in $outputs; do
  [[ -f $file ]] || complete=0
done
if [[ $complete == 1 && -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 40 "$log"
  echo "$name: FAILED after $(( $(date +%s) - start )) s, see $log"
  exit 1
fi
for file in $outputs; do
  if [[ ! -f $file ]]; then
    echo "$name: FAILED, $file was not written"
    exit 1
  fi
done
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"

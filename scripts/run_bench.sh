#!/usr/bin/env bash
# Build the top-level testbenches with Verilator and run the cases of the design's bench.
# Usage: scripts/run_bench.sh [--all] [--bind] [CASE ...]
#   no CASE    the plusargs of designs/nsrm_top.json and every directed test
#   --all      every folder of tests/cases that holds a stim.mem, less the bad inputs,
#              and every directed test
#   --bind     also run the bench with the link checker bound to every slice
#   CASE       a case folder, or the name of a directed test
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=designs/nsrm_top.json
# BENCH_OUT gives a run folder of its own, for benches that run side by side
out=${BENCH_OUT:-build/bench/run}
jobs=4
period_ns=1.0

all=0
bind=0
cases=()
for argument in "$@"; do
  case $argument in
    --all) all=1 ;;
    --bind) bind=1 ;;
    -*) echo "unknown option $argument" >&2; exit 2 ;;
    *) cases+=("$argument") ;;
  esac
done

# Sources in the order of design.json, each file once
mapfile -t rtl_files < <(python3 - "$design" <<'EOF'
import glob, json, sys
design = json.load(open(sys.argv[1]))
seen = []
for pattern in design["files"]:
    for path in sorted(glob.glob(pattern)) or [pattern]:
        if path not in seen:
            seen.append(path)
print("\n".join(seen))
EOF
)

# The kit's memory models OR each write into the old word and its clock-gate
# cell has no behavioural model, so local runs take the bench's own models.
models=(tb/models/fakeram7_128x64.sv tb/models/fakeram7_256x34.sv tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv)

# Directed tests of tb/nsrm_directed_tb.sv
directed_tests=(token_order token_slots mask_merge reset_edges)

# Runs
plusargs=()
directed=()
if [[ ${#cases[@]} -gt 0 ]]; then
  for name in "${cases[@]}"; do
    if [[ " ${directed_tests[*]} " == *" $name "* ]]; then
      directed+=("+test=$name")
    else
      plusargs+=("+case=$name")
    fi
  done
elif [[ $all == 1 ]]; then
  # Bad inputs that a bench check must reject, played by name only
  bad_cases=" scan_en_late "
  for folder in tests/cases/*/; do
    if [[ -f $folder/stim.mem && $bad_cases != *" $(basename "$folder") "* ]]; then
      plusargs+=("+case=$(basename "$folder")")
    fi
  done
else
  mapfile -t plusargs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi
if [[ ${#cases[@]} -eq 0 ]]; then
  for name in "${directed_tests[@]}"; do
    directed+=("+test=$name")
  done
fi

build() {
  local top=$1
  shift
  mkdir -p "$out/$top"
  echo "building $top"
  if ! verilator --binary --timing -Wno-fatal -j "$jobs" --timescale 1ns/1ps \
      --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
      --top-module "$top" -Mdir "$out/$top" -o "$top" \
      "${rtl_files[@]}" "${models[@]}" "$@" > "$out/$top/build.log" 2>&1; then
    tail -n 30 "$out/$top/build.log"
    echo "$top: build FAILED, see $out/$top/build.log"
    exit 1
  fi
}

# Each run is its bench and its plusargs
runs=()
if [[ ${#plusargs[@]} -gt 0 ]]; then
  build nsrm_tb tb/nsrm_tb.sv
  for entry in "${plusargs[@]}"; do
    runs+=("nsrm_tb $entry")
  done
  if [[ $bind == 1 ]]; then
    build nsrm_bind_tb tb/nsrm_link_checker.sv tb/nsrm_tb.sv tb/nsrm_bind_tb.sv
    for entry in "${plusargs[@]}"; do
      runs+=("nsrm_bind_tb $entry")
    done
  fi
fi
if [[ ${#directed[@]} -gt 0 ]]; then
  build nsrm_directed_tb tb/nsrm_directed_tb.sv
  for entry in "${directed[@]}"; do
    runs+=("nsrm_directed_tb $entry")
  done
fi

# Each run's verdict is its last line before Verilator's own closing report
failed=0
total_start=$(date +%s.%N)
printf '%-16s %-32s %8s  %s\n' bench run seconds result
for run in "${runs[@]}"; do
  top=${run%% *}
  entry=${run#* }
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$out/$top/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  timeout 300 "$out/$top/$top" $entry "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ $status != 0 || $verdict != "BENCH PASS" ]] || grep -q 'BENCH FAIL\|%Error' "$log"; then
    failed=$((failed + 1))
    [[ $status != 0 ]] && verdict="$verdict (exit $status)"
  fi
  printf '%-16s %-32s %8.2f  %s\n' "$top" "$name" "$seconds" "$verdict"
done
printf 'all runs: %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

if [[ $failed != 0 ]]; then
  echo "$failed runs failed, logs in $out"
  exit 1
fi

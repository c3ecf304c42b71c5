#!/usr/bin/env bash
# Top-level testbench runner

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

seed_override=""
period_ns=0.889
while getopts "s:p:" option; do
  case $option in
    s) seed_override=$OPTARG ;;
    p) period_ns=$OPTARG ;;
    *) echo "usage: tb/run.sh [-s SEED] [-p PERIOD_NS] [TEST ...]"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

# Runs and their seeds, as the sign-off configuration lists them
all_runs=$(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    words = dict(word.lstrip("+").split("=", 1) for word in entry.split())
    print(words["test"] + ":" + words.get("seed", "1"))
')
if [ -z "$all_runs" ]; then
  echo "run.sh: no bench runs found in design.json"
  exit 1
fi
if [ $# -gt 0 ]; then
  runs=""
  for name in "$@"; do
    entry=$(echo "$all_runs" | grep "^$name:" || true)
    if [ -z "$entry" ]; then
      echo "run.sh: unknown test $name"
      exit 2
    fi
    runs="$runs $entry"
  done
else
  runs=$all_runs
fi

build=build/bench/verilator
logs=build/bench/logs
mkdir -p "$build" "$logs"

# Collect sources: the design's file list, the memory models, the clock-gate cell, the bench
if [ ! -f rtl/filelist.f ]; then
  echo "run.sh: rtl/filelist.f is missing"
  exit 1
fi
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_model" ]; then
  echo "run.sh: clock-gate cell model $cell_model is missing"
  exit 1
fi
sources=$build/sources.f
{
  grep -v '^\s*\(#\|//\|$\)' rtl/filelist.f
  ls rtl/models/*.v
  echo "$cell_model"
  echo tb/ttp_tb.sv
} > "$sources"

# Build once
threads=${BENCH_THREADS:-2}
echo "build: verilator, $threads threads"
start=$(date +%s)
if ! verilator --binary --timing -j "$threads" --top-module ttp_tb -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ns/1ps --x-assign unique --x-initial unique +incdir+tb \
     -Mdir "$build" -f "$sources" > "$logs/build.log" 2>&1; then
  echo "build: FAILED, see $logs/build.log"
  tail -20 "$logs/build.log"
  exit 1
fi
echo "build: done in $(( $(date +%s) - start )) s"

# Run each test from the project root
failed=0
total_start=$(date +%s.%N)
for entry in $runs; do
  name=${entry%%:*}
  seed=${seed_override:-${entry##*:}}
  log=$logs/$name.log
  echo -n "run $name seed $seed ... "
  run_start=$(date +%s.%N)
  "$build/Vttp_tb" +test="$name" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS (${seconds} s)"
  else
    echo "FAIL (${seconds} s, exit $status)"
    grep -m 3 "BENCH FAIL\|%Error" "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log" | sed 's/^/    /'
done
echo "total: $(echo "$(date +%s.%N) - $total_start" | bc) s, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# Builds the testbench and runs every run of it, in Verilator and in the four-state simulator.
#   scripts/run_bench.sh [all|verilator|simulator] [RUN_FILTER]
# BENCH_DESIGN names another design description, BENCH_BUILD
# another build folder.
set -u
cd "$(dirname "$0")/.."

mode=${1:-all}
filter=${2:-}
design=${BENCH_DESIGN:-design.json}
build=${BENCH_BUILD:-build/tb}
jobs=${BENCH_JOBS:-4}
period=1.176

# RUNS AND SOURCES
if [[ ! -f "$design" ]]; then
  echo "$design does not exist, so the sources and runs are unknown"
  exit 1
fi
field() {
  python3 -c "import json, sys; value = json.load(open('$design'))$1; print('\n'.join(value) if isinstance(value, list) else value)"
}
mapfile -t runs < <(field "['bench']['plusargs']")
rtl_files=$(field "['files']")
bench_files=$(field "['bench']['files']")
bench_top=$(field "['bench']['top']")
include_flags=$(field "['bench']['inc']" | sed 's/^/-I/')
# the SRAM models stand beside the bench, in the models folder of its first include folder
models=$(field "['bench']['inc']" | head -n 1)/models

selected=()
for run in "${runs[@]}"; do
  if [[ -z "$filter" || "$run" == *"$filter"* ]]; then
    selected+=("$run")
  fi
done

run_name() {
  echo "$1" | sed -e 's/+//g' -e 's/ /,/g'
}

mkdir -p "$build"
printf '%s\n' $rtl_files "$models"/*.sv "$models"/*.v $bench_files > "$build/files.f"

# a run passes when its last line, past the simulator's own closing notes, is BENCH PASS
judge() {
  local log=$1
  if [[ "$(grep -v '^- ' "$log" | tail -n 1)" == "BENCH PASS" ]] && ! grep -q -E "BENCH FAIL|%Error|^ERROR" "$log"; then
    echo pass
  else
    echo FAIL
  fi
}

failures=0
summary=()

# VERILATOR
if [[ "$mode" == all || "$mode" == verilator ]]; then
  mkdir -p "$build/verilator"
  echo "building the bench in Verilator"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        --top-module "$bench_top" $include_flags -f "$build/files.f" \
        -Mdir "$build/verilator/obj" -o rrg_tb -j 8 > "$build/verilator/build.log" 2>&1; then
    tail -20 "$build/verilator/build.log"
    exit 1
  fi
  start_all=$(date +%s.%N)
  for run in "${selected[@]}"; do
    name=$(run_name "$run")
    (
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      "$build/verilator/obj/rrg_tb" $run +period_ns=$period > "$build/verilator/$name.log" 2>&1
      stop=$(date +%s.%N)
      echo "$(echo "$stop - $start" | bc)" > "$build/verilator/$name.seconds"
    ) &
    while (( $(jobs -r | wc -l) >= jobs )); do sleep 0.2; done
  done
  wait
  total=0
  for run in "${selected[@]}"; do
    name=$(run_name "$run")
    result=$(judge "$build/verilator/$name.log")
    seconds=$(cat "$build/verilator/$name.seconds")
    total=$(echo "$total + $seconds" | bc)
    [[ $result == pass ]] || failures=$((failures + 1))
    summary+=("$(printf 'verilator  %-22s %-5s %6.2f s' "$name" "$result" "$seconds")")
  done
  summary+=("$(printf 'verilator  %-22s       %6.2f s' "all runs" "$total")")
fi

# FOUR-STATE SIMULATOR
if [[ "$mode" == all || "$mode" == simulator ]]; then
  mkdir -p "$build/simulator"
  for run in "${selected[@]}"; do
    name=$(run_name "$run")
    (
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      bash tools/sim_bench.sh "$bench_top" "$build/files.f" "$include_flags" $run +period_ns=$period \
        > "$build/simulator/$name.log" 2>&1
      stop=$(date +%s.%N)
      echo "$(echo "$stop - $start" | bc)" > "$build/simulator/$name.seconds"
    ) &
    while (( $(jobs -r | wc -l) >= jobs )); do sleep 0.2; done
  done
  wait
  for run in "${selected[@]}"; do
    name=$(run_name "$run")
    result=$(judge "$build/simulator/$name.log")
    [[ $result == pass ]] || failures=$((failures + 1))
    summary+=("$(printf 'simulator  %-22s %-5s %6.2f s' "$name" "$result" "$(cat "$build/simulator/$name.seconds")")")
  done
fi

printf '%s\n' "${summary[@]}"
grep -h "^FIGURE" "$build"/verilator/*.log 2>/dev/null | sort -u

# review cases and the run that checked each
for run in "${selected[@]}"; do
  name=$(run_name "$run")
  for simulator in verilator simulator; do
    if [[ "$mode" == all || "$mode" == "$simulator" ]]; then
      grep -h "^CASE" "$build/$simulator/$name.log" | sed "s|\$| in $simulator $name|"
    fi
  done
done | sort -V
echo "$failures runs failed"
[[ $failures -eq 0 ]]

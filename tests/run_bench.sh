#!/usr/bin/env bash
# usage: tests/run_bench.sh EDGE_TAPS (2 or 4)
set -u
cd "$(dirname "$0")/.."

taps=${1:-}
case "$taps" in
  2|4) ;;
  *) echo "usage: $0 2|4" >&2; exit 2 ;;
esac

runs=(workload gaps td_only saturate swap reset errors)
period_ns=0.888889
build=${BENCH_BUILD_DIR:-build/bench}/e$taps
jobs=${BENCH_JOBS:-4}
seed=${BENCH_SEED:-7}
run_timeout=120

# package first, then the rest of the RTL, the simulation models and the bench
files=(rtl/cde_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/cde_pkg.sv ] || files+=("$file")
done
files+=(sim/fakeregfile_*.sv tests/models/ICGx1_ASAP7_75t_R.sv tb/cde_slice_tb.sv)

fail_all() {
  echo "FAIL e$taps build: $1"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
}

for file in "${files[@]}"; do
  [ -f "$file" ] || fail_all "missing $file"
done

mkdir -p "$build"
# X and unset registers start random, as in gate-level simulation. The C++ is compiled at -O0, which takes
# a third less time to build, and each run still ends in a second or less.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
    -DCDE_EDGE_TAPS="$taps" --top-module cde_slice_tb --Mdir "$build/obj" -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${files[@]}" > "$build/build.log" 2>&1; then
  fail_all "verilator failed, see $build/build.log"
fi

passed=0
failed=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s%N)
  timeout "$run_timeout" "$build/obj/Vcde_slice_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +test="$run" +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))

  # lines that start with "- " are the simulator's own closing report
  last=$(grep -v '^- ' "$log" | tail -n 1)
  problem=""
  if [ "$status" -ne 0 ]; then
    problem="exit status $status"
  elif [ "$last" != "BENCH PASS" ]; then
    problem="last line '$last'"
  elif grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    problem="failure message in the log"
  fi
  first_error=$(grep -m 1 -e '^ERROR' -e '%Error' "$log")

  if [ -z "$problem" ]; then
    passed=$((passed + 1))
    printf 'PASS e%s %-9s %6d ms  %s\n' "$taps" "$run" "$milliseconds" "$(grep -m 1 '^SUMMARY' "$log" | cut -d' ' -f4-)"
  else
    failed=$((failed + 1))
    printf 'FAIL e%s %-9s %6d ms  %s; %s\n' "$taps" "$run" "$milliseconds" "$problem" "$first_error"
  fi
done
echo "wall time of the runs: $((($(date +%s%N) - total_start) / 1000000)) ms"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

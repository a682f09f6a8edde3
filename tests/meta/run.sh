#!/usr/bin/env bash
# usage: tests/meta/run.sh release|release-reset|eco|eco-reset [LATE_CYCLES]
# The bench with each synchronizer's first stage going metastable, so that a crossing takes two or three
# edges, drawn at random, on three seeds. release runs release 1.0's RTL and bench, eco the copy that
# make eco-src patches for release 1.1. The reset synchronizers keep two edges, since the benches time
# their accesses in the first cycle after a reset on two; the -reset runs let them take three as well,
# and tell release 1.1's bench so (+reset_edges=3). Release 1.0's bench has no such setting.
# LATE_CYCLES above 1 holds a first stage longer than any flop can, a fault that the bench must reject.
set -u
cd "$(dirname "$0")/../.."

target=${1:-}
late_cycles=${2:-1}
release_runs=(workload gaps td_only saturate swap reset errors)
case "$target" in
  release)
    source_dir=.
    runs=("${release_runs[@]}")
    plusargs=(+reset_late_percent=0)
    ;;
  release-reset)
    source_dir=.
    runs=("${release_runs[@]}")
    plusargs=()
    ;;
  eco)
    source_dir=${ECO_SRC:-build/cde_slice_eco1/src}
    runs=("${release_runs[@]}" restore restore_meet restore_flow)
    plusargs=(+reset_late_percent=0)
    ;;
  eco-reset)
    source_dir=${ECO_SRC:-build/cde_slice_eco1/src}
    runs=("${release_runs[@]}" restore restore_meet restore_flow)
    plusargs=(+reset_edges=3)
    ;;
  *)
    echo "usage: $0 release|release-reset|eco|eco-reset [LATE_CYCLES]" >&2
    exit 2
    ;;
esac

seeds=(${META_SEEDS:-7 8 9})
period_ns=0.888889
build=${META_BUILD_DIR:-build/meta}/$target
jobs=${META_JOBS:-4}
run_timeout=120
total=$((${#seeds[@]} * ${#runs[@]}))

fail_all() {
  echo "FAIL $target build: $1"
  echo "0 passed, $total failed"
  exit 1
}

# the package first, the RTL without its synchronizers, the metastable models, the bench
files=("$source_dir/rtl/cde_pkg.sv")
for file in "$source_dir"/rtl/*.sv; do
  case "$(basename "$file")" in
    cde_pkg.sv|cde_sync2.sv|cde_rst_sync.sv) ;;
    *) files+=("$file") ;;
  esac
done
files+=(tests/meta/cde_sync2.sv tests/meta/cde_rst_sync.sv)
files+=(sim/fakeregfile_*.sv tests/models/ICGx1_ASAP7_75t_R.sv "$source_dir/tb/cde_slice_tb.sv")

for file in "${files[@]}" "$source_dir/rtl/cde_sync2.sv" "$source_dir/rtl/cde_rst_sync.sv"; do
  [ -f "$file" ] || fail_all "missing $file"
done

mkdir -p "$build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
    --top-module cde_slice_tb --Mdir "$build/obj" -j "$jobs" \
    "${files[@]}" > "$build/build.log" 2>&1; then
  fail_all "verilator failed, see $build/build.log"
fi

passed=0
failed=0
late_total=0
for seed in "${seeds[@]}"; do
  for run in "${runs[@]}"; do
    log=$build/${run}_$seed.log
    timeout "$run_timeout" "$build/obj/Vcde_slice_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
      +test="$run" +period_ns="$period_ns" +late_cycles="$late_cycles" "${plusargs[@]}" ${META_PLUSARGS:-} > "$log" 2>&1
    status=$?

    # the models' counts come last, then the simulator's own closing report ("- " lines)
    last=$(grep -v -e '^- ' -e '^LATE ' "$log" | tail -n 1)
    late=$(awk '$1 == "LATE" { sum += $2 } END { print sum + 0 }' "$log")
    models=$(grep -c '^LATE ' "$log")
    problem=""
    if [ "$status" -ne 0 ]; then
      problem="exit status $status"
    elif [ "$last" != "BENCH PASS" ]; then
      problem="last line '$last'"
    elif grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
      problem="failure message in the log"
    elif [ "$models" -eq 0 ]; then
      problem="no synchronizer model reported"
    fi
    first_error=$(grep -m 1 -e '^ERROR' -e '%Error' "$log")

    late_total=$((late_total + late))
    if [ -z "$problem" ]; then
      passed=$((passed + 1))
      printf 'PASS %s %-12s seed %s  late edges %5d\n' "$target" "$run" "$seed" "$late"
    else
      failed=$((failed + 1))
      printf 'FAIL %s %-12s seed %s  late edges %5d  %s; %s\n' "$target" "$run" "$seed" "$late" "$problem" "$first_error"
    fi
  done
done

# a run in which no crossing came late has tested nothing of this
if [ "$late_total" -eq 0 ]; then
  echo "FAIL $target: no synchronizer took a late edge"
  failed=$((failed + 1))
fi
echo "late edges in all runs: $late_total (late_cycles $late_cycles)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

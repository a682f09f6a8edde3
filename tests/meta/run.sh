#!/usr/bin/env bash
# usage: tests/meta/run.sh release|release-reset|eco|eco-reset [LATE_CYCLES]
# The bench with each synchronizer's first stage going metastable, so that a crossing takes two or three
# edges, drawn at random, on three seeds. release runs release 1.0's RTL and bench, eco the copy that
# make eco-src patches for release 1.1. The reset synchronizers keep two edges, since the benches time
# their accesses in the first cycle after a reset on two; the -reset runs let them take three as well,
# and tell release 1.1's bench so (+reset_edges=3). Release 1.0's bench has no such setting.
# LATE_CYCLES above 1 holds a first stage longer than any flop can, a fault that the bench must reject.
# Release 1.1's bench also runs clk_cfg up to 0.5% fast and at another phase on each seed, so that its
# edges drift over clk_core's within a run; release 1.0's bench keeps its 5 ns and 1.3 ns.
set -u
cd "$(dirname "$0")/../.."

target=${1:-}
late_cycles=${2:-1}
drift=0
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
    drift=1
    ;;
  eco-reset)
    source_dir=${ECO_SRC:-build/cde_slice_eco1/src}
    runs=("${release_runs[@]}" restore restore_meet restore_flow)
    plusargs=(+reset_edges=3)
    drift=1
    ;;
  *)
    echo "usage: $0 release|release-reset|eco|eco-reset [LATE_CYCLES]" >&2
    exit 2
    ;;
esac

seeds=(${META_SEEDS:-7 8 9})
# clk_core's period: 1.125 GHz, unless a speed grade's run sets another
period_ns=${META_PERIOD_NS:-0.888889}
build=${META_BUILD_DIR:-build/meta}/$target
jobs=${META_JOBS:-4}
# release and release-reset simulate the same sources, as do eco and eco-reset: one binary each, kept in a
# folder named after the source and remade when the content of a file or the command changes
case "$target" in release*) model=release ;; *) model=eco ;; esac
obj=${META_BUILD_DIR:-build/meta}/obj-$model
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

mkdir -p "$build" "$obj"
# The C++ is compiled at -O0, which takes a third less time to build, and each run still ends in seconds.
command=(verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique
  --top-module cde_slice_tb --Mdir "$obj/obj" -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
  "${files[@]}")
stamp=$({ echo "${command[*]}"; verilator --version; sha256sum "${files[@]}"; } | sha256sum)
if [ -x "$obj/obj/Vcde_slice_tb" ] && [ "$(cat "$obj/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "reusing $obj/obj/Vcde_slice_tb: same sources and command" > "$build/build.log"
else
  rm -f "$obj/stamp"
  if ! "${command[@]}" > "$build/build.log" 2>&1; then
    fail_all "verilator failed, see $build/build.log"
  fi
  echo "$stamp" > "$obj/stamp"
fi

passed=0
failed=0
late_total=0
for seed in "${seeds[@]}"; do
  # clk_cfg's half period 0 to 12 ps short of 2.5 ns and its first edge 0 to 5 ns late, fixed by the seed
  clock_plusargs=()
  clock_text=""
  clock_line=""
  if [ "$drift" -eq 1 ]; then
    cfg_half_ps=$((2500 - (seed * 7) % 13))
    cfg_phase_ps=$(((seed * 1237) % 5000))
    clock_plusargs=(+cfg_period_ns=$((2 * cfg_half_ps / 1000)).$(printf '%03d' $((2 * cfg_half_ps % 1000))) \
      +cfg_phase_ns=$((cfg_phase_ps / 1000)).$(printf '%03d' $((cfg_phase_ps % 1000))))
    clock_text="  ${clock_plusargs[*]}"
    clock_line="clk_cfg ${clock_plusargs[0]#+cfg_period_ns=} ns from ${clock_plusargs[1]#+cfg_phase_ns=} ns"
  fi
  for run in "${runs[@]}"; do
    log=$build/${run}_$seed.log
    timeout "$run_timeout" "$obj/obj/Vcde_slice_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
      +test="$run" +period_ns="$period_ns" +late_cycles="$late_cycles" "${plusargs[@]}" "${clock_plusargs[@]}" ${META_PLUSARGS:-} > "$log" 2>&1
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
    elif [ -n "$clock_line" ] && ! grep -q "^CLOCKS .*$clock_line\$" "$log"; then
      problem="the bench did not run clk_cfg as given"
    fi
    first_error=$(grep -m 1 -e '^ERROR' -e '%Error' "$log")

    late_total=$((late_total + late))
    if [ -z "$problem" ]; then
      passed=$((passed + 1))
      printf 'PASS %s %-12s seed %s  late edges %5d%s\n' "$target" "$run" "$seed" "$late" "$clock_text"
    else
      failed=$((failed + 1))
      printf 'FAIL %s %-12s seed %s  late edges %5d%s  %s; %s\n' "$target" "$run" "$seed" "$late" "$clock_text" \
        "$problem" "$first_error"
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

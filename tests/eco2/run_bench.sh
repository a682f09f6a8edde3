#!/usr/bin/env bash
# usage: tests/eco2/run_bench.sh [EDGE_TAPS]
# Release 2.1's bench on its RTL, both as make eco2-src patches them, with every run that eco/eco2/design.json
# gives the sign-off, at the 1.25 GHz grade's clk_core of 800 ps. EDGE_TAPS defaults to the package's 4.
# ECO2_SRC and BENCH_DESIGN name another release's patched copy and design.json (release 2.2: make lp-src,
# rev/2.2/design.json), whose bench and runs are taken in the same way.
# BENCH_META=1 puts in the synchronizer models of tests/meta, which take two or three edges, and runs each
# run on three seeds with clk_cfg up to 0.5% fast and at another phase, as tests/meta/run.sh eco does.
# The C++ is compiled at -O0: the bench's runs inline into one large function, which takes minutes at the
# simulator's default optimization and runs only a few times faster.
set -u
cd "$(dirname "$0")/../.."

taps=${1:-}
case "$taps" in
  ''|2|4) ;;
  *) echo "usage: $0 [2|4]" >&2; exit 2 ;;
esac

source_dir=${ECO2_SRC:-build/cde_slice_1g25_eco2/src}
design=${BENCH_DESIGN:-eco/eco2/design.json}
copy_target=${BENCH_COPY_TARGET:-eco2-src}
period_ns=${BENCH_PERIOD_NS:-0.8}
build=${BENCH_BUILD_DIR:-build/bench_eco2}/e${taps:-4}
jobs=${BENCH_JOBS:-4}
seed=${BENCH_SEED:-7}
optimize=${BENCH_OPT:--O0}
meta=${BENCH_META:-0}
run_timeout=120

fail_all() {
  echo "FAIL e${taps:-4} build: $1"
  exit 1
}

mapfile -t runs < <(python3 -c 'import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry)' "$design") || fail_all "$design unreadable"
[ "${#runs[@]}" -gt 0 ] || fail_all "no runs in $design"
if [ "$meta" = 1 ]; then
  # clk_cfg's half period 0 to 12 ps short of 2.5 ns and its first edge 0 to 5 ns late, fixed by the seed
  seeded=()
  for meta_seed in 7 8 9; do
    cfg_half_ps=$((2500 - (meta_seed * 7) % 13))
    cfg_phase_ps=$(((meta_seed * 1237) % 5000))
    for plusargs in "${runs[@]}"; do
      seeded+=("$plusargs +verilator+seed+$meta_seed +late_cycles=1 +reset_late_percent=0 +cfg_period_ns=$((2 * cfg_half_ps / 1000)).$(printf '%03d' $((2 * cfg_half_ps % 1000))) +cfg_phase_ns=$((cfg_phase_ps / 1000)).$(printf '%03d' $((cfg_phase_ps % 1000)))")
    done
  done
  runs=("${seeded[@]}")
fi

files=("$source_dir/rtl/cde_pkg.sv")
for file in "$source_dir"/rtl/*.sv; do
  case "$(basename "$file")" in
    cde_pkg.sv) ;;
    cde_sync2.sv|cde_rst_sync.sv) [ "$meta" = 1 ] || files+=("$file") ;;
    *) files+=("$file") ;;
  esac
done
[ "$meta" = 1 ] && files+=(tests/meta/cde_sync2.sv tests/meta/cde_rst_sync.sv)
files+=(sim/fakeregfile_*.sv tests/models/ICGx1_ASAP7_75t_R.sv "$source_dir/tb/cde_slice_tb.sv")
for file in "${files[@]}"; do
  [ -f "$file" ] || fail_all "missing $file (make $copy_target builds the patched copy)"
done
defines=()
[ -n "$taps" ] && defines=(-DCDE_EDGE_TAPS="$taps")

mkdir -p "$build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
    "${defines[@]}" --top-module cde_slice_tb --Mdir "$build/obj" -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=$optimize OPT_SLOW=$optimize OPT_GLOBAL=$optimize" \
    "${files[@]}" > "$build/build.log" 2>&1; then
  fail_all "verilator failed, see $build/build.log"
fi

# one run: its verdict line, from the log as tests/run_bench.sh judges it
judge() {
  local name=$1 log=$2 status=$3 milliseconds=$4 last problem first_error
  # the synchronizer models' counts (LATE) come last, then the simulator's own closing report ("- " lines)
  last=$(grep -v -e '^- ' -e '^LATE ' "$log" | tail -n 1)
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
    printf 'PASS e%s %-13s %6d ms  %s\n' "${taps:-4}" "$name" "$milliseconds" "$(grep -m 1 '^SUMMARY' "$log" | cut -d' ' -f4-)"
  else
    printf 'FAIL e%s %-13s %6d ms  %s; %s\n' "${taps:-4}" "$name" "$milliseconds" "$problem" "$first_error"
  fi
}

run_name() {
  local name=${1%% *}
  name=${name#+test=}
  case "$1" in
    *+verilator+seed+*) name=${name}_seed${1##*+verilator+seed+}; name=${name%% *} ;;
  esac
  echo "$name"
}

run_one() {
  local plusargs=$1 name log start status
  name=$(run_name "$plusargs")
  log=$build/$name.log
  start=$(date +%s%N)
  local seed_arg=+verilator+seed+$seed
  case "$plusargs" in
    *+verilator+seed+*) seed_arg= ;;
  esac
  # shellcheck disable=SC2086
  timeout "$run_timeout" "$build/obj/Vcde_slice_tb" +verilator+rand+reset+2 $seed_arg \
    $plusargs +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  judge "$name" "$log" "$status" $((($(date +%s%N) - start) / 1000000)) > "$build/$name.verdict"
}

total_start=$(date +%s%N)
running=0
for plusargs in "${runs[@]}"; do
  run_one "$plusargs" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

passed=0
failed=0
late_total=0
for plusargs in "${runs[@]}"; do
  name=$(run_name "$plusargs")
  late_total=$((late_total + $(awk '$1 == "LATE" { sum += $2 } END { print sum + 0 }' "$build/$name.log" 2>/dev/null || echo 0)))
  verdict=$(cat "$build/$name.verdict" 2>/dev/null || echo "FAIL e${taps:-4} $name no verdict")
  echo "$verdict"
  case "$verdict" in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
echo "wall time of the runs: $((($(date +%s%N) - total_start) / 1000000)) ms"
# with the metastable models, a pass in which no crossing came late has tested nothing of them
if [ "$meta" = 1 ]; then
  echo "late synchronizer edges in all runs: $late_total"
  if [ "$late_total" -eq 0 ]; then
    echo "FAIL no synchronizer took a late edge"
    failed=$((failed + 1))
  fi
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# usage: tests/gating/run.sh [EDGE_TAPS ...] (2 or 4; both by default)
set -u
cd "$(dirname "$0")/../.."

counts=("$@")
[ ${#counts[@]} -gt 0 ] || counts=(4 2)
for taps in "${counts[@]}"; do
  case "$taps" in
    2|4) ;;
    *) echo "usage: $0 [2|4 ...]" >&2; exit 2 ;;
  esac
done

runs=(workload gaps td_only saturate swap reset errors)
period_ns=0.888889
build_root=${GATING_BUILD_DIR:-build/gating}
jobs=${GATING_JOBS:-4}
seed=${GATING_SEED:-7}
run_timeout=120

# package first, then the rest of the RTL, the simulation models, the checker and the bench
files=(rtl/cde_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/cde_pkg.sv ] || files+=("$file")
done
files+=(sim/fakeregfile_*.sv tests/models/ICGx1_ASAP7_75t_R.sv tests/gating/cde_gating.sv tb/cde_slice_tb.sv)

total=$((${#counts[@]} * ${#runs[@]}))
fail_all() {
  echo "FAIL build: $1"
  echo "0 passed, $total failed"
  echo "GATING FAIL"
  exit 1
}

for file in "${files[@]}"; do
  [ -f "$file" ] || fail_all "missing $file"
done

# X and unset registers start random, as in gate-level simulation
# The C++ is compiled at -O0, which takes a third less time to build, and each run still ends in seconds.
for taps in "${counts[@]}"; do
  build=$build_root/e$taps
  mkdir -p "$build"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
      -DCDE_EDGE_TAPS="$taps" --top-module cde_slice_tb --Mdir "$build/obj" -j "$jobs" \
      --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${files[@]}" > "$build/build.log" 2>&1; then
    fail_all "verilator failed at E = $taps, see $build/build.log"
  fi
done

passed=0
failed=0
for taps in "${counts[@]}"; do
  build=$build_root/e$taps
  for run in "${runs[@]}"; do
    log=$build/$run.log
    timeout "$run_timeout" "$build/obj/Vcde_slice_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
      +test="$run" +period_ns="$period_ns" > "$log" 2>&1
    status=$?

    # the bench and the checker must both pass
    problem=""
    if [ "$status" -ne 0 ]; then
      problem="exit status $status"
    elif ! grep -qx 'BENCH PASS' "$log"; then
      problem="no BENCH PASS"
    elif ! grep -qx 'GATE CHECK PASS' "$log"; then
      problem="no GATE CHECK PASS"
    elif grep -q -e '^ERROR' -e 'FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
      problem="failure message in the log"
    elif ! grep -q '^GATES 21 of 21 ' "$log"; then
      problem="no gate summary"
    fi

    if [ -z "$problem" ]; then
      passed=$((passed + 1))
      printf 'PASS e%s %-9s %s\n' "$taps" "$run" "$(grep -m 1 '^GATES' "$log" | cut -d' ' -f2-)"
    else
      failed=$((failed + 1))
      printf 'FAIL e%s %-9s %s; %s\n' "$taps" "$run" "$problem" "$(grep -m 1 -e '^ERROR' -e '%Error' "$log")"
    fi
  done
done

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ] && [ "$passed" -eq "$total" ]; then
  echo "GATING PASS"
else
  echo "GATING FAIL"
  exit 1
fi

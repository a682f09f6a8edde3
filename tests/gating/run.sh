#!/usr/bin/env bash
# usage: tests/gating/run.sh [EDGE_TAPS ...] (2 or 4; both by default)
# Release 1.0's RTL and bench by default. GATING_SRC names a patched copy (rtl/ and tb/) instead,
# GATING_DESIGN the design.json whose bench runs are run, GATING_PERIOD_NS clk_core's period, and
# GATING_RF=1 adds release 2.2's register-file gates (31 gates) to the checker. GATING_MODELS names the
# folder of the register files' models (sim/ by default).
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

source_dir=${GATING_SRC:-}
design=${GATING_DESIGN:-}
register_files=${GATING_RF:-0}
models=${GATING_MODELS:-sim}
runs=(workload gaps td_only saturate swap reset errors)
period_ns=${GATING_PERIOD_NS:-0.888889}
build_root=${GATING_BUILD_DIR:-build/gating}
jobs=${GATING_JOBS:-4}
run_jobs=${GATING_RUN_JOBS:-1}
seed=${GATING_SEED:-7}
run_timeout=120

fail_all() {
  echo "FAIL build: $1"
  echo "0 passed, ${total:-0} failed"
  echo "GATING FAIL"
  exit 1
}

# the runs of a design.json: each entry is one +test=NAME
if [ -n "$design" ]; then
  [ -f "$design" ] || fail_all "missing $design"
  mapfile -t runs < <(python3 -c 'import json, re, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    match = re.fullmatch(r"\+test=(\w+)", entry)
    if not match:
        sys.exit(f"unparsed bench entry {entry!r}")
    print(match.group(1))' "$design") || fail_all "$design: no bench runs read"
  [ "${#runs[@]}" -gt 0 ] || fail_all "$design: no bench runs"
fi
# GATING_RUNS narrows the runs to those named, each of which must be there
if [ -n "${GATING_RUNS:-}" ]; then
  chosen=()
  for run in $GATING_RUNS; do
    found=0
    for known in "${runs[@]}"; do
      [ "$known" = "$run" ] && found=1
    done
    [ "$found" = 1 ] || fail_all "run $run is not in the run list"
    chosen+=("$run")
  done
  runs=("${chosen[@]}")
fi

gates=21
defines=()
if [ "$register_files" = 1 ]; then
  gates=31
  defines=(-DCDE_GATING_RF)
fi

# package first, then the rest of the RTL, the simulation models, the checker and the bench
rtl_dir=rtl
bench=tb/cde_slice_tb.sv
if [ -n "$source_dir" ]; then
  rtl_dir=$source_dir/rtl
  bench=$source_dir/tb/cde_slice_tb.sv
fi
files=("$rtl_dir/cde_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/cde_pkg.sv" ] || files+=("$file")
done
files+=("$models"/fakeregfile_128x64.sv "$models"/fakeregfile_64x64.sv tests/models/ICGx1_ASAP7_75t_R.sv
  tests/gating/cde_gating.sv "$bench")

total=$((${#counts[@]} * ${#runs[@]}))

for file in "${files[@]}"; do
  [ -f "$file" ] || fail_all "missing $file"
done

# X and unset registers start random, as in gate-level simulation
# The C++ is compiled at -O0, which takes a third less time to build, and each run still ends in seconds.
for taps in "${counts[@]}"; do
  build=$build_root/e$taps
  mkdir -p "$build"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
      -DCDE_EDGE_TAPS="$taps" "${defines[@]}" --top-module cde_slice_tb --Mdir "$build/obj" -j "$jobs" \
      --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${files[@]}" > "$build/build.log" 2>&1; then
    fail_all "verilator failed at E = $taps, see $build/build.log"
  fi
done

# one run, its verdict line into a file of its own
run_one() {
  local taps=$1 run=$2 build=$build_root/e$1 log status problem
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
  elif ! grep -q "^GATES $gates of $gates " "$log"; then
    problem="no gate summary"
  elif [ "$register_files" = 1 ] && ! grep -q '^RF GATES 10 of 10 .* 0 wrong; RDATA 5 of 5 files, ' "$log"; then
    problem="no register-file summary"
  fi

  if [ -z "$problem" ]; then
    printf 'PASS e%s %-9s %s\n' "$taps" "$run" "$(grep -m 1 '^GATES' "$log" | cut -d' ' -f2-)"
    if [ "$register_files" = 1 ]; then
      printf '     e%s %-9s %s\n' "$taps" "$run" "$(grep -m 1 '^RF GATES' "$log" | cut -d' ' -f2-)"
    fi
  else
    printf 'FAIL e%s %-9s %s; %s\n' "$taps" "$run" "$problem" "$(grep -m 1 -e '^ERROR' -e '%Error' "$log")"
  fi
}

start=$(date +%s)
running=0
for taps in "${counts[@]}"; do
  for run in "${runs[@]}"; do
    rm -f "$build_root/e$taps/$run.verdict"
    if [ "$run_jobs" -gt 1 ]; then
      run_one "$taps" "$run" > "$build_root/e$taps/$run.verdict" &
      running=$((running + 1))
      if [ "$running" -ge "$run_jobs" ]; then
        wait -n
        running=$((running - 1))
      fi
    else
      run_one "$taps" "$run" > "$build_root/e$taps/$run.verdict"
    fi
  done
done
wait

passed=0
failed=0
for taps in "${counts[@]}"; do
  for run in "${runs[@]}"; do
    verdict=$(cat "$build_root/e$taps/$run.verdict" 2>/dev/null)
    [ -n "$verdict" ] || verdict="FAIL e$taps $run no verdict"
    echo "$verdict"
    case "$verdict" in
      PASS*) passed=$((passed + 1)) ;;
      *) failed=$((failed + 1)) ;;
    esac
  done
done

# every gate over all runs of a tap count: cycles and edges, and each register-file pin's accesses
if [ "$register_files" = 1 ]; then
  for taps in "${counts[@]}"; do
    logs=()
    for run in "${runs[@]}"; do
      logs+=("$build_root/e$taps/$run.log")
    done
    if ! python3 - "$taps" "$gates" "${logs[@]}" <<'TOTALS'
import re
import sys

taps, gates, logs = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
totals = {}
pin = re.compile(r"GATE (\S+) +cycles (\d+) edges (\d+)(?: at \S+ \((\d+) by access, (\d+) in shift\))?")
for log in logs:
    for line in open(log):
        match = pin.match(line)
        if match:
            name, cycles, edges, access, shift = match.groups()
            entry = totals.setdefault(name, [0, 0, None, 0])
            entry[0] += int(cycles)
            entry[1] += int(edges)
            if access is not None:
                entry[2] = (entry[2] or 0) + int(access)
                entry[3] += int(shift)
bad = False
for name, (cycles, edges, access, shift) in totals.items():
    if access is None:
        print(f"e{taps} {name:<32} {cycles:9d} cycles {edges:9d} edges")
    else:
        print(f"e{taps} {name:<32} {cycles:9d} cycles {edges:9d} edges, {access:8d} by access, {shift:4d} in shift")
        if access == 0:
            print(f"FAIL e{taps} {name}: no access in any run")
            bad = True
    if cycles == 0:
        print(f"FAIL e{taps} {name}: no cycle checked")
        bad = True
print(f"e{taps} GATES {len(totals)} of {gates} checked over {len(logs)} runs")
sys.exit(1 if bad or len(totals) != gates else 0)
TOTALS
    then
      failed=$((failed + 1))
      echo "FAIL e$taps gate totals"
    fi
  done
  echo "wall time of the runs: $(($(date +%s) - start)) s"
fi

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ] && [ "$passed" -eq "$total" ]; then
  echo "GATING PASS"
else
  echo "GATING FAIL"
  exit 1
fi

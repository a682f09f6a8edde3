#!/usr/bin/env bash
# Builds and runs the u_cfg and u_ctrl unit bench in Verilator at 2 and 4 edge
# taps, from random flop values. A lint error, a failed build or a run without
# its result line counts as a failed test.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/unit/cfg
jobs=4

rtl=(
  "$root/rtl/cde_pkg.sv"
  "$root/rtl/cde_icg.sv"
  "$root/rtl/cde_sync2.sv"
  "$root/rtl/cde_cfg.sv"
  "$root/rtl/cde_ctrl.sv"
  "$root/tests/models/ICGx1_ASAP7_75t_R.sv"
)

passed=0
failed=0

for taps in 2 4; do
  dir=$build/taps$taps
  rm -rf "$dir"
  mkdir -p "$dir"

  # unit parameters are unused by these modules, so that warning is off
  for top in cde_cfg cde_ctrl; do
    if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM +define+CDE_EDGE_TAPS=$taps \
        --top-module $top "${rtl[@]}" >"$dir/lint_$top.log" 2>&1; then
      echo "FAIL lint $top at $taps edge taps, see $dir/lint_$top.log"
      failed=$((failed + 1))
    fi
  done

  if ! verilator --binary --timing -j $jobs --timescale 1ps/1ps --x-assign unique --x-initial unique \
      +define+CDE_EDGE_TAPS=$taps --top-module cde_cfg_tb -Mdir "$dir/obj" \
      "${rtl[@]}" "$root/tests/unit/cde_cfg_tb.sv" >"$dir/build.log" 2>&1; then
    echo "FAIL build at $taps edge taps, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi

  "$dir/obj/Vcde_cfg_tb" +verilator+rand+reset+2 +verilator+seed+$taps >"$dir/run.log" 2>&1
  grep -E '^(PASS|MISS|FAIL)' "$dir/run.log" | sed "s/^/[$taps taps] /"
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/run.log" | tail -n 1)
  if [ -z "$result" ]; then
    echo "FAIL run at $taps edge taps ended without a result, see $dir/run.log"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$result" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$result" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

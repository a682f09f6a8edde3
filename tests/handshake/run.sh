#!/usr/bin/env bash
# usage: tests/handshake/run.sh [RTL_DIR]
# Every case of tests/handshake/handshake_tb.sv on the RTL in RTL_DIR (default build/cde_slice_1g25_lp/src/rtl,
# release 2.2 as make lp-src patches it), with tests/handshake/cde_sync2_delay.sv in place of the folder's
# cde_sync2.sv. One build at each crossing delay; on each, every case with exact first stages, then on six
# seeds with first stages that take a change one edge late half the time, at another clk_core phase.
# A case passes only on its own PASS line, one of them, and a clean exit within the time-out.
set -u
cd "$(dirname "$0")/../.."

rtl=${1:-build/cde_slice_1g25_lp/src/rtl}
build_root=${HANDSHAKE_BUILD_DIR:-build/handshake}
jobs=${HANDSHAKE_JOBS:-4}
# HANDSHAKE_CASES names some of them; race_late makes one first stage late in every run
cases=(${HANDSHAKE_CASES-normal_swap normal_clear race race_late clearstale cfgreset_drain cfgreset_ack cfgreset_clear})
# 450 and 600 ps: two crossings that add to more than one clk_core period, which the race case needs to
# meet its hazard; 790 ps: nearly the whole budget of one clk_core period, 800 ps
delays_ps=(0 450 600 790)
# six: about a third of the seeds make race's first stage late where race_late does, so three can miss it;
# HANDSHAKE_LATE_SEEDS set empty runs the exact first stages alone
late_seeds=(${HANDSHAKE_LATE_SEEDS-1 2 3 4 5 6})
late_percent=50
# a case simulates under 5 us in a second; the bench's own limit of 100 us ends a hung one in a few
run_timeout=60
total=$((${#delays_ps[@]} * (1 + ${#late_seeds[@]}) * ${#cases[@]}))

fail_all() {
  echo "FAIL handshake: $1"
  echo "0 passed, $total failed"
  exit 1
}

[ -d "$rtl" ] || fail_all "no RTL folder $rtl (make lp-src builds the patched copy)"
command -v verilator > /dev/null || fail_all "verilator not found"

# the package first, the RTL without its synchronizer, the delay model, the register files' and the clock
# gate's models, the bench
files=("$rtl/cde_pkg.sv")
for file in "$rtl"/*.sv; do
  case "$(basename "$file")" in
    cde_pkg.sv|cde_sync2.sv) ;;
    *) files+=("$file") ;;
  esac
done
files+=(tests/handshake/cde_sync2_delay.sv sim/fakeregfile_*.sv tests/models/ICGx1_ASAP7_75t_R.sv
  tests/handshake/handshake_tb.sv)
for file in "${files[@]}" "$rtl/cde_slice.sv" "$rtl/cde_cfg.sv" "$rtl/cde_ctrl.sv"; do
  [ -f "$file" ] || fail_all "missing $file"
done

# race_late makes a first stage of u_cfg.u_core_swap_sync late, which releases before 2.2 do not have
defines=()
grep -q u_core_swap_sync "$rtl/cde_cfg.sv" || defines=(-DCDE_NO_LEVEL_RETURN)

# one folder for each RTL folder, so that two runs on two folders do not meet
build=$build_root/$(realpath "$rtl" | sha256sum | cut -c1-12)
mkdir -p "$build"
echo "RTL $rtl, builds in $build${defines[*]:+, with ${defines[*]}}"

# one run: its line, from the log
judge() {
  local label=$1 name=$2 log=$3 status=$4 count line
  count=$(grep -c -E "^(PASS|FAIL) $name: " "$log")
  line=$(grep -m 1 -E "^(PASS|FAIL) $name: " "$log")
  if [ "$status" -eq 124 ]; then
    echo "FAIL $label $name: no end within $run_timeout s"
  elif [ "$count" -eq 0 ]; then
    echo "FAIL $label $name: no verdict, exit status $status; last line '$(grep -v '^- ' "$log" | tail -n 1)'"
  elif [ "$count" -gt 1 ]; then
    echo "FAIL $label $name: $count verdicts"
  elif [ "$status" -ne 0 ]; then
    echo "FAIL $label $name: exit status $status after '$line'"
  elif grep -q -e '%Error' -e 'Assertion failed' "$log"; then
    echo "FAIL $label $name: simulator error in $log"
  else
    echo "${line%% *} $label ${line#* }"
  fi
}

run_one() {
  local label=$1 binary=$2 name=$3 log status
  shift 3
  log=$build/$label-$name.log
  timeout "$run_timeout" "$binary" +verilator+rand+reset+2 +case="$name" "$@" > "$log" 2>&1
  status=$?
  judge "$label" "$name" "$log" "$status" > "$build/$label-$name.verdict"
}

start=$(date +%s)
passed=0
failed=0
for delay in "${delays_ps[@]}"; do
  obj=$build/x$delay
  rm -rf "$obj"
  build_start=$(date +%s)
  # -O0 as tests/eco2/run_bench.sh: a third less time to build, and each run still ends in a second
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
      -DXDELAY_PS="$delay" "${defines[@]}" --top-module handshake_tb --Mdir "$obj" -j "$jobs" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${files[@]}" > "$build/x$delay.build.log" 2>&1 ||
      [ ! -x "$obj/Vhandshake_tb" ]; then
    for name in "${cases[@]}"; do
      echo "FAIL x$delay $name: build failed, see $build/x$delay.build.log"
      failed=$((failed + 1))
    done
    failed=$((failed + ${#late_seeds[@]} * ${#cases[@]}))
    echo "FAIL x$delay late runs: not run, no build"
    continue
  fi
  echo "built x$delay ($delay ps) in $(($(date +%s) - build_start)) s"

  labels=("x$delay")
  for seed in "${late_seeds[@]}"; do
    labels+=("x$delay-late$seed")
  done
  running=0
  for label in "${labels[@]}"; do
    plusargs=(+xdelay_ps="$delay")
    case "$label" in
      *-late*)
        seed=${label##*-late}
        # clk_core's first edge 0 to 799 ps late and its restarts anywhere in a clk_cfg period, fixed by the seed
        plusargs+=(+verilator+seed+"$seed" +sync_late_percent="$late_percent" +core_phase_ps=$(((seed * 293) % 800))
          +restart_ps=$(((seed * 1777) % 5000)))
        ;;
      *) plusargs+=(+verilator+seed+1) ;;
    esac
    for name in "${cases[@]}"; do
      run_one "$label" "$obj/Vhandshake_tb" "$name" "${plusargs[@]}" &
      running=$((running + 1))
      if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
      fi
    done
  done
  wait

  late_edges=0
  for label in "${labels[@]}"; do
    for name in "${cases[@]}"; do
      verdict=$(cat "$build/$label-$name.verdict" 2>/dev/null || echo "FAIL $label $name: no verdict file")
      echo "$verdict"
      case "$verdict" in
        PASS*) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
      esac
      case "$label" in
        *-late*) late_edges=$((late_edges + $(awk '$1 == "LATE" { sum += $2 } END { print sum + 0 }' "$build/$label-$name.log"))) ;;
      esac
    done
  done
  # late runs in which no first stage came late have tested nothing of it
  [ "${#late_seeds[@]}" -gt 0 ] || continue
  echo "late first-stage edges in the late runs of x$delay: $late_edges"
  if [ "$late_edges" -eq 0 ]; then
    echo "FAIL x$delay late runs: no synchronizer took a late edge"
    failed=$((failed + 1))
  fi
done

echo "wall time $(($(date +%s) - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

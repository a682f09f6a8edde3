#!/usr/bin/env bash
# usage: tests/xcheck/run.sh NETLIST WORK [SEED]
# environment: XCHECK_RTL (the package first), XCHECK_DEFINES; XCHECK_RF=1 adds release 2.2's check of the
# gated register-file clock pins (xcheck_rf_clocks.sv)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:?netlist}
work=${2:?work folder}
seed=${3:-1}
rtl=${XCHECK_RTL:?the RTL files}

give_up() {
  echo "FAIL xcheck: $1"
  echo "0 passed, 1 failed"
  exit 1
}

for file in $rtl "$netlist"; do
  [[ -f $file ]] || give_up "missing $file"
done
mkdir -p "$work"
models=$(python3 "$root/tests/scan/cell_models.py" "$work/cells") || give_up "no cell models"

defines=""
rf_check=""
if [[ ${XCHECK_RF:-0} == 1 ]]; then
  defines+="+define+CDE_XCHECK_RF"$'\n'
  rf_check="$root/tests/xcheck/xcheck_rf_clocks.sv"
fi
for define in ${XCHECK_DEFINES:-}; do
  defines+="+define+$define"$'\n'
done
package=$(echo $rtl | tr ' ' '\n' | grep '/cde_pkg.sv$')
[[ -n $package ]] || give_up "no cde_pkg.sv among the RTL files"

# the RTL instantiates the clock gate cell, which the kit's model gives
{
  echo -n "$defines"
  echo "$models"
  ls "$root"/sim/fakeregfile_*.sv
  echo $rtl | tr ' ' '\n'
  [[ -n $rf_check ]] && echo "$rf_check"
  echo "$root/tests/xcheck/xcheck_tb.sv"
} > "$work/rtl.f"
{
  echo -n "$defines"
  echo "$models"
  ls "$root"/sim/fakeregfile_*.sv
  echo "$package"
  echo "$netlist"
  [[ -n $rf_check ]] && echo "$rf_check"
  echo "$root/tests/xcheck/xcheck_tb.sv"
} > "$work/netlist.f"

passed=0
failed=0
for design in rtl netlist; do
  start=$(date +%s)
  "$root/tools/simulate.sh" "$work/$design.f" xcheck_tb "$seed" "$work/$design.log"
  status=$?
  sed -nE "s/^(PASS|FAIL) xcheck /\1 $design /p" "$work/$design.log"
  echo "$design: exit $status, $(($(date +%s) - start)) s, log $work/$design.log"
  summary=$(sed -nE 's/^([0-9]+) passed, ([0-9]+) failed$/\1 \2/p' "$work/$design.log" | tail -n 1)
  if [[ -z $summary ]]; then
    tail -n 20 "$work/$design.log"
    echo "FAIL $design: the simulation ended with exit $status and no summary"
    failed=$((failed + 1))
    continue
  fi
  read -r design_passed design_failed <<< "$summary"
  if [[ $status -ne 0 && $design_failed -eq 0 ]]; then
    echo "FAIL $design: exit $status with no failed check"
    design_failed=1
  fi
  passed=$((passed + design_passed))
  failed=$((failed + design_failed))
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

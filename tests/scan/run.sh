#!/usr/bin/env bash
# usage: tests/scan/run.sh NETLIST WORK [SEED]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:?netlist}
work=${2:?work folder}
seed=${3:-1}

give_up() {
  echo "FAIL scan flush: $1"
  echo "0 passed, 1 failed"
  exit 1
}

[[ -f $netlist ]] || give_up "missing $netlist"
mkdir -p "$work"

# structure: lengths, inversions, clocks and coverage from the netlist itself
python3 "$root/tests/scan/chains.py" "$netlist" "$work/chains.f" > "$work/structure.log" 2>&1
grep -E '^(PASS|FAIL) ' "$work/structure.log"
[[ -s $work/chains.f ]] || { cat "$work/structure.log"; give_up "no chains traced"; }

models=$(python3 "$root/tests/scan/cell_models.py" "$work/cells") || give_up "no cell models"
{
  echo "$models"
  ls "$root"/sim/fakeregfile_*.sv
  echo "$netlist"
  echo "$root/tests/scan/scan_flush_tb.sv"
  cat "$work/chains.f"
} > "$work/files.f"

start=$(date +%s)
"$root/tools/simulate.sh" "$work/files.f" scan_flush_tb "$seed" "$work/sim.log"
status=$?
grep -E '^(PASS|FAIL) ' "$work/sim.log"
echo "simulation: exit $status, $(($(date +%s) - start)) s, log $work/sim.log"

# both summaries must be there; a missing one counts as a failed run
read -r structure_passed structure_failed < <(sed -nE 's/^([0-9]+) passed, ([0-9]+) failed$/\1 \2/p' "$work/structure.log" | tail -n 1)
read -r flush_passed flush_failed < <(sed -nE 's/^([0-9]+) passed, ([0-9]+) failed$/\1 \2/p' "$work/sim.log" | tail -n 1)
if [[ -z ${structure_passed:-} ]]; then
  structure_passed=0
  structure_failed=1
  echo "FAIL structure: no summary line"
fi
if [[ -z ${flush_passed:-} || $status -ne 0 && ${flush_failed:-0} -eq 0 ]]; then
  tail -n 20 "$work/sim.log"
  flush_passed=0
  flush_failed=$((${flush_failed:-0} + 1))
  echo "FAIL flush: the simulation ended with exit $status or without a summary"
fi
passed=$((structure_passed + flush_passed))
failed=$((structure_failed + flush_failed))
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

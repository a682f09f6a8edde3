#!/usr/bin/env bash
# Builds the frequency-domain unit benches with Verilator and runs them on
# vectors from the reference model. Usage: run_fd.sh [work folder].
set -u

ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
WORK="${1:-$ROOT/build/unit_fd}"
SEEDS="1 2 3"
JOBS=4

passed=0
failed=0

pass() {
  passed=$((passed + 1))
  echo "pass: $1"
}

fail() {
  failed=$((failed + 1))
  echo "FAIL: $1"
}

mkdir -p "$WORK"

RTL="$ROOT/rtl"
COMMON="$RTL/cde_pkg.sv $RTL/cde_icg.sv $ROOT/tests/models/ICGx1_ASAP7_75t_R.sv $RTL/cde_bfly4.sv $RTL/cde_twmul.sv
  $RTL/cde_twrom.sv $RTL/cde_twiddle.sv $RTL/cde_transpose.sv"

for source in $COMMON; do
  if [ ! -f "$source" ]; then
    fail "source $source not found"
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# run UNIT CASE_FOLDER: 0 when the bench ran to its PASS line
run() {
  local unit="$1"
  local folder="$2"
  local cycles="$3"
  local extra=""
  if [ "$unit" = cmul ]; then
    extra="+coef=$folder/coef.hex"
  fi
  timeout 300 "$WORK/obj_$unit/Vcde_${unit}_tb" +stim="$folder/stim.hex" +expect="$folder/expect.hex" \
    +cycles="$cycles" $extra > "$folder/sim.log" 2>&1
  local status=$?
  grep "^cde_${unit}_tb: " "$folder/sim.log"
  if [ $status -eq 0 ] && grep -q "^cde_${unit}_tb: PASS" "$folder/sim.log"; then
    return 0
  fi
  return 1
}

for unit in fft ifft cmul; do
  if ! verilator --binary --timing -Wall -Wno-UNUSEDPARAM -j "$JOBS" --top-module "cde_${unit}_tb" \
      -Mdir "$WORK/obj_$unit" $COMMON "$RTL/cde_$unit.sv" "$ROOT/tests/unit/cde_${unit}_tb.sv" \
      > "$WORK/build_$unit.log" 2>&1; then
    fail "$unit: build, see $WORK/build_$unit.log"
    continue
  fi

  for seed in $SEEDS; do
    folder="$WORK/${unit}_seed$seed"
    if ! cycles=$(python3 "$ROOT/tests/unit/gen_fd_vectors.py" "$unit" "$seed" "$folder"); then
      fail "$unit seed $seed: vector generation"
      continue
    fi
    if run "$unit" "$folder" "$cycles"; then
      pass "$unit seed $seed"
    else
      fail "$unit seed $seed, see $folder/sim.log"
    fi
  done

  # the bench must reject one flipped data bit and outputs one cycle late
  folder="$WORK/${unit}_bad_data"
  cycles=$(python3 "$ROOT/tests/unit/gen_fd_vectors.py" "$unit" 1 "$folder")
  python3 - "$folder/expect.hex" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().split()
for index, line in enumerate(lines):
    value = int(line, 16)
    if value >> 81 & 1:
        lines[index] = f"{value ^ 1:021x}"
        break
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PYTHON
  if run "$unit" "$folder" "$cycles" > /dev/null; then
    fail "$unit: bench accepted a flipped data bit"
  else
    pass "$unit: bench rejects a flipped data bit"
  fi

  folder="$WORK/${unit}_bad_latency"
  cycles=$(python3 "$ROOT/tests/unit/gen_fd_vectors.py" "$unit" 1 "$folder")
  python3 - "$folder/expect.hex" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().split()
check = 1 << 82
body = [f"{int(line, 16) & ~check:021x}" for line in lines]
late = [lines[0]] + [f"{int(body[n], 16) | (int(lines[n + 1], 16) & check):021x}" for n in range(len(lines) - 1)]
open(sys.argv[1], "w").write("\n".join(late) + "\n")
PYTHON
  if run "$unit" "$folder" "$cycles" > /dev/null; then
    fail "$unit: bench accepted outputs one cycle late"
  else
    pass "$unit: bench rejects outputs one cycle late"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

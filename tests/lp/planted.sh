#!/usr/bin/env bash
# usage: tests/lp/planted.sh SOURCE OUT
# The clock-gating check of release 2.2 (tests/gating/run.sh with GATING_RF=1) on two planted copies, each
# on the workload run alone. It must fail both, each for its own reasons; this script fails where it does not.
#   bypass: the 64x64 wrapper drives its macro's read clock from the free clock. The macros still take ren,
#     so the bench passes, and the check must count edges at the three 64x64 read pins with ren low.
#   glitch_and_zero: the 64x64 wrapper gates its write clock with a plain AND and no latch, so a pin pulses
#     when wen falls at a clock edge, which the check must count as glitches; and the 128x64 macro model
#     clears rdata at the falling read clock edge, so rdata does not hold the last read's word, which the
#     check must count as changed held cycles.
set -u
cd "$(dirname "$0")/../.."

source_dir=${1:?source}
out=${2:?out}
failed=0

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

# one planted copy through the check, which must fail
check_planted() {
  local name=$1 log
  log=$out/$name/e4/workload.log
  if GATING_SRC=$out/$name/src GATING_MODELS=$out/$name/sim GATING_BUILD_DIR=$out/$name GATING_RUNS=workload \
      bash tests/gating/run.sh 4 > "$out/$name/run.log" 2>&1; then
    fail "$name: the clock-gating check passed a planted fault"
    return
  fi
  if ! grep -qx 'GATE CHECK FAIL' "$log"; then
    fail "$name: no GATE CHECK FAIL in $log, so the check did not judge the run"
    return
  fi
  grep -m 3 '^ERROR' "$log"
}

rm -rf "$out"
for name in bypass glitch_and_zero; do
  mkdir -p "$out/$name/src" "$out/$name/sim"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$out/$name/src/" || exit 1
  cp sim/fakeregfile_64x64.sv sim/fakeregfile_128x64.sv "$out/$name/sim/" || exit 1
done

sed -i 's/\.rclk     (rclk_gated),/.rclk     (rclk),/' "$out/bypass/src/rtl/cde_rf64x64.sv"
cmp -s "$source_dir/rtl/cde_rf64x64.sv" "$out/bypass/src/rtl/cde_rf64x64.sv" && fail "bypass: not planted"
python3 - "$out/glitch_and_zero/src/rtl/cde_rf64x64.sv" "$out/glitch_and_zero/sim/fakeregfile_128x64.sv" \
    <<'PLANT' || fail "glitch_and_zero: not planted"
import re
import sys
gate, model = sys.argv[1:]
text = open(gate).read()
text, count = re.subn(r"  cde_icg u_wclk_icg \(.*?\n  \);", "  assign wclk_gated = wclk & (wen | scan_en);", text,
                      flags=re.S)
if count != 1:
    sys.exit(1)
open(gate, "w").write(text)
text = open(model).read()
old = """  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end"""
new = """  always @(rclk) begin
    if (rclk && ren_in) begin
      rdata_out <= mem[raddr_in];
    end else if (!rclk) begin
      rdata_out <= '0;
    end
  end"""
if text.count(old) != 1:
    sys.exit(1)
open(model, "w").write(text.replace(old, new))
PLANT

before=$failed
check_planted bypass
log=$out/bypass/e4/workload.log
grep -qx 'BENCH PASS' "$log" || fail "bypass: the bench failed, so the check alone was not shown to catch it"
for file in u_iro_ram u_coef_ram u_oro_ram; do
  grep -q "^GATE $file.u_rclk_icg .*, 0 missing, [1-9][0-9]* extra," "$log" \
    || fail "bypass: no extra edge counted at $file.rclk"
done
grep '^GATE .*u_rclk_icg' "$log"
[ "$failed" -eq "$before" ] && caught=1 || caught=0

before=$failed
check_planted glitch_and_zero
log=$out/glitch_and_zero/e4/workload.log
for file in u_iro_ram u_coef_ram u_oro_ram; do
  grep -q "^GATE $file.u_wclk_icg .*, [1-9][0-9]* glitches$" "$log" || fail "glitch_and_zero: no glitch counted at $file.wclk"
done
for file in u_hist0_ram u_hist1_ram; do
  grep -q "^RDATA $file .*, [1-9][0-9]* did not;" "$log" || fail "glitch_and_zero: no changed held cycle at $file"
done
grep -e '^GATE .*u_wclk_icg' -e '^RDATA' "$log"
[ "$failed" -eq "$before" ] && caught=$((caught + 1))

# a planted fault passes here when the check failed it for its own reason
echo "$caught passed, $((2 - caught)) failed"
[ "$caught" -eq 2 ]

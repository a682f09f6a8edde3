#!/usr/bin/env bash
# usage: tools/equiv_netlists.sh GOLDEN CANDIDATE WORK
# environment: EQUIV_TOP EQUIV_LIBS EQUIV_THREADS EQUIV_WALL_S
# A layout's netlist against a synthesized one, register by register with paired names. An ECO's
# layout keeps the start's multipliers while a new synthesis builds them afresh; this proof decides them.
set -euo pipefail

golden=${1:?golden netlist}
candidate=${2:?candidate netlist}
work=${3:?work folder}
top=${EQUIV_TOP:?}
threads=${EQUIV_THREADS:-4}
wall_s=${EQUIV_WALL_S:-600}
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "equiv: FAIL: $*"
  exit 1
}

for tool in eqcheck python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$golden" "$candidate" $EQUIV_LIBS "$here/equiv_netlists_job.yaml" "$here/drop_scan_out.py"; do
  [[ -f $file ]] || fail "missing $file"
done

# eqcheck refuses paths through a symbolic link and inputs in its working folder
golden=$(realpath "$golden")
candidate=$(realpath "$candidate")
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log" "$work/verdict.txt"
mkdir -p "$work/in"

# both copies lose the port scan_out, which the layout stitches
python3 "$here/drop_scan_out.py" "$golden" "$work/in/golden.v" "$top" || fail "the golden copy was not written"
python3 "$here/drop_scan_out.py" "$candidate" "$work/in/cand.v" "$top" || fail "the candidate copy was not written"

liberty=$(printf "'%s', " $EQUIV_LIBS)
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" \
  -e "s|@WALL_S@|$wall_s|" "$here/equiv_netlists_job.yaml" > "$work/job.yaml"
if grep -q '@[A-Z_]*@' "$work/job.yaml"; then
  fail "job.yaml has an unfilled field"
fi

cd "$work"
status=0
timeout $((wall_s + 300)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -v 'search is at work' run.log | tail -n 5
verdict=$(grep -o 'Verdict: .*' run.log | tail -n 1 || true)
echo "${verdict:-no verdict}" > verdict.txt
# only exit 0 passes: a real fault can also end as 2, no answer
case $status in
  0) ;;
  1) fail "not equivalent (exit 1)" ;;
  2) fail "no answer (exit 2)" ;;
  3) fail "a netlist is refused (exit 3)" ;;
  4) fail "the job or a library is refused (exit 4)" ;;
  124) fail "timed out after $((wall_s + 300)) s" ;;
  *) fail "eqcheck ended with exit $status" ;;
esac
[[ $verdict == "Verdict: EQUIVALENT"* ]] || fail "exit 0 without the verdict EQUIVALENT"
echo "equiv: PASS: $candidate equals $golden register by register"

#!/usr/bin/env bash
# usage: tools/equiv.sh NETLIST STAGES WORK
# environment: EQUIV_TOP EQUIV_RTL EQUIV_DEFINES EQUIV_LIBS EQUIV_THREADS EQUIV_WALL_S
set -euo pipefail

netlist=${1:?netlist}
stages=${2:?stages folder}
work=${3:?work folder}
top=${EQUIV_TOP:?}
threads=${EQUIV_THREADS:-4}
wall_s=${EQUIV_WALL_S:-600}
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "equiv: FAIL: $*"
  exit 1
}

for tool in gatesyn eqcheck python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$netlist" $EQUIV_RTL $EQUIV_LIBS "$stages/ladder.txt" "$here/equiv_job.yaml"; do
  [[ -f $file ]] || fail "missing $file"
done

# eqcheck refuses paths through a symbolic link and inputs in its working folder
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log" "$work/verdict.txt"
mkdir -p "$work/in"

# reference: the RTL without scan_out, which the RTL ties low and the layout stitches
defines=()
for define in ${EQUIV_DEFINES:-}; do
  defines+=(-D "$define")
done
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$top" "${libs[@]}" "${defines[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_RTL > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; fail "the reference was not written"; }
[[ -s $work/in/ref.v ]] || fail "the reference is empty"
# findings other than names in use are shown; under golden_x: free an x of the RTL is not a licence
awk '$1 !~ /^(wire|memory|module|file|box)$/' "$work/in/findings.txt"

# the netlist's copy loses the port scan_out; its drivers stay on an inner wire
python3 "$here/drop_scan_out.py" "$netlist" "$work/in/net.v" "$top" || fail "the netlist's copy was not written"

cp -r "$stages" "$work/in/stages"

liberty=$(printf "'%s', " $EQUIV_LIBS)
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" \
  -e "s|@WALL_S@|$wall_s|" "$here/equiv_job.yaml" > "$work/job.yaml"
if grep -q '@[A-Z_]*@' "$work/job.yaml"; then
  fail "job.yaml has an unfilled field"
fi

# the budget ends the search; the time-out only catches a run that ignores it
cd "$work"
status=0
timeout $((wall_s + 300)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -v 'search is at work' run.log | tail -n 20
verdict=$(grep -o 'Verdict: .*' run.log | tail -n 1 || true)
echo "${verdict:-no verdict}" > verdict.txt
# only exit 0 passes: a real fault can also end as 2, no answer
case $status in
  0) ;;
  1) fail "not equivalent (exit 1)" ;;
  2) fail "no answer (exit 2)" ;;
  3) fail "the netlist is refused (exit 3)" ;;
  4) fail "the job, a library or the reference is refused (exit 4)" ;;
  124) fail "timed out after $((wall_s + 300)) s" ;;
  *) fail "eqcheck ended with exit $status" ;;
esac
[[ $verdict == "Verdict: EQUIVALENT"* ]] || fail "exit 0 without the verdict EQUIVALENT"

# the instances that the check drops must be the tap, fill and decap cells, which have no pins
dropped=$(sed -nE 's/.*instances dropped: ([0-9]+) in the golden, ([0-9]+) in the candidate.*/\1 \2/p' run.log | tail -n 1)
physical=$(grep -cE '^\s*(TAPCELL|FILLER|DECAP)\w*\s' in/net.v || true)
# a synthesized netlist has no such cells, and the verdict then gives no count
if [[ -z $dropped && $physical -eq 0 ]]; then
  dropped="0 0"
fi
[[ -n $dropped ]] || fail "no count of dropped instances in the verdict"
read -r golden_dropped netlist_dropped <<< "$dropped"
if [[ $golden_dropped -ne 0 || $netlist_dropped -ne $physical ]]; then
  fail "dropped $golden_dropped instances of the RTL and $netlist_dropped of the netlist, which has $physical tap, fill and decap cells"
fi
echo "equiv: PASS: $netlist equals the RTL"

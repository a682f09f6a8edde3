#!/usr/bin/env bash
# usage: tools/simulate.sh FILES.f TOP SEED LOG
# four states from x; cell models without their specify blocks, so at zero delay
set -uo pipefail

files=${1:?file list}
top=${2:?top}
seed=${3:?seed}
log=${4:?log}

command -v poppy > /dev/null || { echo "simulate: poppy is not on PATH" | tee "$log"; exit 1; }
poppy sim -f "$files" --top "$top" --seed "$seed" -nospecify --threads 1 > "$log" 2>&1

#!/usr/bin/env bash
# usage: tests/unit/run_smoke.sh [EDGE_TAPS] [SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
edge_taps=${1:-2}
seed=${2:-1}
work=${CDE_SCRATCH:-$root/build/unit}/smoke_e${edge_taps}_s${seed}
mkdir -p "$work/vectors"

# vectors from the model: three phases of blocks, gaps, dropped blocks and stray beats
python3 - "$root" "$work/vectors" "$edge_taps" "$seed" <<'EOF'
import pathlib
import random
import sys

root, folder, e, seed = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4])
sys.path.insert(0, str(root / "model"))
import cde_model as model

rng = random.Random(seed)


def uniform():
    return [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(64)]


def gaussian():
    def one():
        return max(-128, min(127, round(rng.gauss(0.0, 32.0))))
    return [(one(), one()) for _ in range(64)]


class Phase:
    def __init__(self):
        self.cycles = []
        self.blocks = []

    def idle(self, count):
        self.cycles += [(0, 0, 0, 0)] * count

    def stray(self, count):
        self.cycles += [(0, 1, 0, rng.getrandbits(64)) for _ in range(count)]

    # a block of fewer than 16 beats is dropped by the next cycle: idle or a new block
    def block(self, beats=16):
        x8 = uniform() if rng.random() < 0.5 else gaussian()
        words = model.in_beats(x8)
        complete = 1 if beats == 16 else 0
        for j in range(beats):
            self.cycles.append((complete if j == 0 else 0, 1, 1 if j == 0 else 0, words[j]))
        if complete:
            self.blocks.append(x8)


phases = [Phase() for _ in range(3)]

first = phases[0]
first.idle(5)
first.block()
first.idle(3)
first.block(5)
first.idle(2)
first.stray(2)
first.idle(1)
first.block()
first.block(12)
first.block()
first.block()
first.idle(17)
first.block(10)
first.idle(1)
first.block()
first.idle(20)

gaps = [0, 0, 0, 1, 2, 3, 4, 5, 7, 9, 11, 13, 15, 16, 17, 21, 30]
second = phases[1]
for _ in range(28):
    gap = rng.choice(gaps)
    second.idle(gap)
    if gap > 0 and rng.random() < 0.2:
        second.stray(rng.randint(1, 3))
        second.idle(rng.randint(0, 2))
    choice = rng.random()
    if choice < 0.15:
        second.block(rng.randint(1, 15))
        if rng.random() < 0.5:
            second.idle(rng.randint(1, 4))
    elif choice < 0.22:
        for _ in range(rng.randint(1, 3)):
            second.block(rng.randint(1, 2))
    second.block()
second.idle(5)

third = phases[2]
for _ in range(10):
    third.idle(rng.choice(gaps))
    if rng.random() < 0.2:
        third.block(rng.randint(8, 15))
    third.block()
third.idle(5)

random_set = ([(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(64)],
              [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(e // 2)])
taps_only = ([(0, 0)] * 64, [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(e // 2)])
sets = [None, random_set, taps_only]

expected = []
for phase, page in zip(phases, sets):
    for x8 in phase.blocks:
        if page is None:
            y = model.process_block(x8, [(0, 0)] * 64, [(0, 0)] * (e // 2), e, page_valid=False)
        else:
            y = model.process_block(x8, page[0], page[1], e)
        expected += model.out_beats(y, e)


def write(name, width, words):
    (folder / name).write_text("".join(f"{word:0{width // 4}x}\n" for word in words))


write("stimulus.hex", 68, [(c << 66) | (v << 65) | (s << 64) | d for phase in phases for c, v, s, d in phase.cycles])
set_words = [0] * (64 + e // 2)
for page in sets[1:]:
    set_words += [model.pack_sample(value) for value in page[0] + page[1]]
write("sets.hex", 16, set_words)
write("expected.hex", 64, expected)
write("counts.hex", 32, [len(phase.cycles) for phase in phases] + [len(expected)])
print(f"smoke vectors: {sum(len(p.blocks) for p in phases)} complete blocks, {len(expected)} beats")
EOF

# build, then run from a random start: flops and memories hold random values until written
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --x-assign unique --x-initial unique \
  +define+CDE_EDGE_TAPS="$edge_taps" \
  -Mdir "$work/obj" --top-module cde_slice_smoke_tb \
  "$root/rtl/cde_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v cde_pkg.sv) \
  "$root"/sim/*.sv "$root/tests/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/unit/cde_slice_smoke_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; echo "0 passed, 1 failed"; exit 1; }

status=0
"$work/obj/Vcde_slice_smoke_tb" +vectors="$work/vectors" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  | tee "$work/run.log" || status=$?

# the simulator prints its own report after the bench's last line; a crash is a miss
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -1 || true)
if [[ $status -ne 0 || -z "$summary" ]]; then
  summary="0 passed, 1 failed"
fi
echo "$summary"
[[ "$summary" =~ \ 0\ failed$ ]]

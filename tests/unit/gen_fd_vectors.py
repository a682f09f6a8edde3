#!/usr/bin/env python3
"""Usage: gen_fd_vectors.py fft|cmul|ifft SEED FOLDER. Prints the cycle count."""

import math
import os
import random
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import cde_model as model  # noqa: E402


def package_latency(name):
    text = open(os.path.join(ROOT, "rtl", "cde_pkg.sv")).read()
    match = re.search(r"localparam int " + name + r" = (\d+);", text)
    if match is None:
        raise SystemExit(f"{name} not found in rtl/cde_pkg.sv")
    return int(match.group(1))


LATENCY = {"fft": package_latency("LAT_FFT"), "cmul": package_latency("LAT_CMUL"), "ifft": package_latency("LAT_IFFT")}

# stimulus line: rst, valid, first, tag page, tag valid, data (80 bits)
# expect line: check, valid, first, data (80 bits)


def random_samples(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1)) for _ in range(64)]


def tone(bin_index, amplitude):
    return [(max(-128, min(127, round(amplitude * math.cos(2 * math.pi * bin_index * n / 64)))),
             max(-128, min(127, round(amplitude * math.sin(2 * math.pi * bin_index * n / 64)))))
            for n in range(64)]


def fft_block(rng, kind):
    if kind == 0:
        return random_samples(rng, 128)
    if kind == 1:
        return random_samples(rng, 24)
    if kind == 2:
        return [(127, 127)] * 64
    if kind == 3:
        return [(-128, -128)] * 64
    if kind == 4:
        return tone(rng.randint(0, 63), 127)
    return [(0, 0)] * 64


def fft_case(rng):
    x8 = fft_block(rng, rng.randint(0, 5))
    return model.lane_order_words(x8), model.fft_words(x8)


def random_words80(rng, amplitude):
    return [model.pack_word80([(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))
                               for _ in range(4)]) for _ in range(16)]


def ifft_case(rng):
    kind = rng.randint(0, 4)
    if kind == 0:
        words = random_words80(rng, 512)
    elif kind == 1:
        words = random_words80(rng, 64)
    elif kind == 2:
        coef, _ = model.cd_filter(2)
        words = model.cmul_words(model.fft_words(random_samples(rng, 128)), coef)
    elif kind == 3:
        words = [model.pack_word80([(-512, -512)] * 4)] * 16
    else:
        words = [model.pack_word80([(511, -512), (-512, 511), (511, 511), (-512, -512)])] * 16
    return words, model.ifft_words(words)


def random_coef(rng):
    return [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(64)]


def coef_words(coef):
    return [model.pack_word64([coef[model.bin_index(c, lane)] for lane in range(4)]) for c in range(16)]


def schedule(rng, unit, blocks):
    # blocks with gaps of whole frames, an odd start phase and two resets in traffic
    cycles = []

    def idle(count):
        for _ in range(count):
            cycles.append(dict(rst=0, valid=0, first=rng.randint(0, 1), page=rng.randint(0, 1),
                               tag_valid=rng.randint(0, 1), data=rng.getrandbits(80 if unit != "fft" else 64),
                               block=None))

    def send(index, inputs, page, tag_valid, words=16):
        for c in range(words):
            cycles.append(dict(rst=0, valid=1, first=int(c == 0), page=page if c == 0 else rng.randint(0, 1),
                               tag_valid=tag_valid if c == 0 else rng.randint(0, 1), data=inputs[c],
                               block=(index, c)))

    for _ in range(3):
        cycles.append(dict(rst=1, valid=0, first=0, page=0, tag_valid=0, data=0, block=None))
    idle(5)

    for index, (inputs, page, tag_valid) in enumerate(blocks):
        position = index % 12
        if position == 4:
            # reset with this block half sent and the one before still inside
            send(index, inputs, page, tag_valid, words=7)
            for _ in range(2):
                cycles.append(dict(rst=1, valid=0, first=0, page=0, tag_valid=0, data=0, block=None))
            continue
        if position == 9:
            # reset while the last block drains with no input
            idle(LATENCY[unit] - 4)
            cycles.append(dict(rst=1, valid=0, first=0, page=0, tag_valid=0, data=0, block=None))
            idle(3)
        elif position in (2, 6):
            idle(16 * rng.randint(1, 3))
        send(index, inputs, page, tag_valid)

    idle(LATENCY[unit] + 8)
    return cycles


def main():
    unit, seed, outdir = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    rng = random.Random(seed)
    os.makedirs(outdir, exist_ok=True)
    latency = LATENCY[unit]
    block_count = 26

    pages = [random_coef(rng), random_coef(rng)]
    # page 0 is random with the extreme values, page 1 holds the dispersion filter
    pages[1], _ = model.cd_filter(2)
    pages[0][0] = (-128, -128)
    pages[0][5] = (127, -128)

    blocks = []
    results = []
    for index in range(block_count):
        if unit == "fft":
            inputs, outputs = fft_case(rng)
            page, tag_valid = 0, 0
        elif unit == "ifft":
            inputs, outputs = ifft_case(rng)
            page, tag_valid = 0, 0
        else:
            inputs = random_words80(rng, 512) if index % 3 else model.fft_words(random_samples(rng, 128))
            if index == 1:
                inputs = [model.pack_word80([(-512, -512)] * 4)] * 16
            page = rng.randint(0, 1)
            tag_valid = int(index % 5 != 3)
            outputs = model.cmul_words(inputs, pages[page], tag_valid == 1)
        blocks.append((inputs, page, tag_valid))
        results.append(outputs)

    cycles = schedule(rng, unit, blocks)

    with open(os.path.join(outdir, "stim.hex"), "w") as stim:
        for cycle in cycles:
            value = (cycle["rst"] << 84) | (cycle["valid"] << 83) | (cycle["first"] << 82) \
                | (cycle["page"] << 81) | (cycle["tag_valid"] << 80) | cycle["data"]
            stim.write(f"{value:022x}\n")

    # a word leaves at t + latency unless a reset is sampled in cycles t .. t + latency - 1
    with open(os.path.join(outdir, "expect.hex"), "w") as expect:
        for u in range(len(cycles)):
            t = u - latency
            check = int(u >= 1)
            valid = first = data = 0
            if t >= 0 and cycles[t]["valid"] and not any(c["rst"] for c in cycles[t:u]):
                index, c = cycles[t]["block"]
                valid = 1
                first = int(c == 0)
                data = results[index][c]
            expect.write(f"{(check << 82) | (valid << 81) | (first << 80) | data:021x}\n")

    if unit == "cmul":
        with open(os.path.join(outdir, "coef.hex"), "w") as coef:
            words = coef_words(pages[0]) + coef_words(pages[1])
            # words 32..63 are never read
            words += [rng.getrandbits(64) for _ in range(32)]
            for word in words:
                coef.write(f"{word:016x}\n")

    print(len(cycles))


if __name__ == "__main__":
    main()

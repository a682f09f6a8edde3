import cmath
import contextlib
import math
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True

import cde_model as model

PACKAGE = os.path.join(HERE, "..", "rtl", "cde_pkg.sv")

# error budgets, per I or Q component
# a rounding by s bits adds a mean square error of 3/32 LSB^2 at s = 2, 1/8 at s = 1
# and about 1/12 at s = 7 or 8. each is weighted by the power gain from its point
# to the result: 1 inside the forward transform, 4 from the inverse transform's
# stage 1 and 2 outputs to f, 1/4 from X or Z to the 8-bit output (inverse gain 4,
# then y = f / 4) and 1/16 from f. twiddle roundings count for the 3 lanes of 4
# that carry a twiddle. ties toward plus infinity add a small bias on top.
FFT_NOISE = 3 / 32 + 1 / 12 * 3 / 4 + 1 / 8 + 1 / 12 * 3 / 4 + 1 / 8
IFFT_NOISE = 4 * (1 / 8 + 1 / 12 * 3 / 4 + 1 / 8 + 1 / 12 * 3 / 4)
OUTPUT_NOISE = (FFT_NOISE + 1 / 12) / 4 + IFFT_NOISE / 16 + 1 / 12

# bounds, with their reasons
FFT_RMS_BOUND = 1.0          # budget sqrt(FFT_NOISE) = 0.68 LSB
FFT_MAX_BOUND = 4.0          # about 6 sigma of that budget
IFFT_RMS_BOUND = 1.5         # budget sqrt(IFFT_NOISE) = 1.22 LSB
IFFT_MAX_BOUND = 8.0         # about 6 sigma of that budget
FILTER_SNR_BOUND = 30.0      # budget 10 log10(32^2 / OUTPUT_NOISE) = 35.1 dB at unit gain, 5 dB margin
FILTER_MAX_BOUND = 3.0       # about 5 sigma of sqrt(OUTPUT_NOISE) = 0.56 LSB
IMPULSE_BOUND = 2.5          # one coherent bin rounding (0.5 LSB of X is 2 LSB of y) and the output rounding
TONE_LEAK_BOUND = 4.0        # the 8-bit tone's own rounding error, which is periodic, plus the transform error
TONE_PEAK_BOUND = 4.0

IMPULSE_AMPLITUDE = 100
TONE_AMPLITUDE = 24          # 16 * 24 = 384 stays below the 511 saturation of a bin
FILTER_BLOCKS = 200
FILTER_RMS = 32              # 1/4 of full scale per component
TRANSFORM_BLOCKS = 50

results = []


def record(name, passed, detail):
    print(f"{'pass' if passed else 'FAIL'} {name}: {detail}")
    results.append(passed)


@contextlib.contextmanager
def patched(name, value):
    original = getattr(model, name)
    setattr(model, name, value)
    try:
        yield
    finally:
        setattr(model, name, original)


def wrap(value, width):
    half = 1 << (width - 1)
    return (value + half) % (2 * half) - half


def conjugate_twiddle(index):
    real, imag = model._TWIDDLE[index % 64]
    return (real, -imag)


def shifted_twiddle(index):
    return model._TWIDDLE[(index + 1) % 64]


def swapped_sample(value):
    return (model.encode8(value[1]) << 8) | model.encode8(value[0])


def transposed_position(k):
    return (4 * ((k // 4) % 4) + k % 4, k // 16)


ORIGINAL_PACK_WORD80 = model.pack_word80


def reversed_word80(values):
    return ORIGINAL_PACK_WORD80(list(reversed(values)))


def truncate(value, shift):
    return value >> shift


ORIGINAL_BIN_MULTIPLY = model.bin_multiply


def ignore_page(X, coef, page_valid=True):
    return ORIGINAL_BIN_MULTIPLY(X, coef, True)


def dft(values, sign, scale):
    result = []
    for k in range(64):
        total = 0j
        for n in range(64):
            total += complex(*values[n]) * cmath.exp(sign * 2j * math.pi * n * k / 64)
        result.append(total / scale)
    return result


def errors(actual, reference):
    found = []
    for value, expected in zip(actual, reference):
        found.append(value[0] - expected.real)
        found.append(value[1] - expected.imag)
    return found


def random_word(generator, low, high):
    return (generator.randint(low, high), generator.randint(low, high))


# constants

def check_package(text=None):
    if text is None:
        if not os.path.isfile(PACKAGE):
            return False, f"{PACKAGE} not found"
        with open(PACKAGE) as handle:
            text = handle.read()
    found = {}
    for name in ("FFT_SHIFT_1", "FFT_SHIFT_2", "FFT_SHIFT_3", "IFFT_SHIFT_1", "IFFT_SHIFT_2", "IFFT_SHIFT_3"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if match is None:
            return False, f"{name} not found in the package"
        found[name] = int(match.group(1))
    package_fft = tuple(found[f"FFT_SHIFT_{s}"] for s in (1, 2, 3))
    package_ifft = tuple(found[f"IFFT_SHIFT_{s}"] for s in (1, 2, 3))
    passed = package_fft == model.FFT_SHIFT and package_ifft == model.IFFT_SHIFT
    return passed, f"package FFT {package_fft} IFFT {package_ifft}, model FFT {model.FFT_SHIFT} IFFT {model.IFFT_SHIFT}"


def check_twiddles():
    closest = 1.0
    for index in range(64):
        angle = 2 * math.pi * index / 64
        for part in (256 * math.cos(angle), -256 * math.sin(angle)):
            closest = min(closest, abs(part - math.floor(part) - 0.5))
    fixed = model.TW(0) == (256, 0) and model.TW(8) == (181, -181) and model.TW(16) == (0, -256) and model.TW(32) == (-256, 0)
    in_range = all(-256 <= part <= 256 for index in range(64) for part in model.TW(index))
    passed = fixed and in_range and closest > 1e-6
    return passed, f"TW(0) {model.TW(0)} TW(8) {model.TW(8)} TW(16) {model.TW(16)} TW(32) {model.TW(32)}, closest approach to a rounding tie {closest:.4f}"


# 1 impulse

def check_impulse(e):
    taps = [(50, -30), (-20, 45)][:e // 2]
    coef = [(127, 0)] * 64
    x8 = [(0, 0)] * 64
    x8[32] = (IMPULSE_AMPLITUDE, 0)
    y = model.process_block(x8, coef, taps, e)
    start = model.first_output(e)

    # every bin product 25 * 127 / 128 rounds to 25, so the FD path returns the impulse exactly
    expected = [(0, 0)] * len(y)
    expected[32 - start] = (IMPULSE_AMPLITUDE, 0)
    for p in range(1, e // 2 + 1):
        value = model.requantize(model.complex_multiply(taps[p - 1], (IMPULSE_AMPLITUDE, 0)), 7, 8)
        expected[32 - 8 - p - start] = value
        expected[32 + 8 + p - start] = value

    floating = [0j] * len(y)
    floating[32 - start] = IMPULSE_AMPLITUDE * 127 / 128
    for p in range(1, e // 2 + 1):
        value = IMPULSE_AMPLITUDE * complex(*taps[p - 1]) / 128
        floating[32 - 8 - p - start] = value
        floating[32 + 8 + p - start] = value
    worst = max(abs(error) for error in errors(y, floating))

    passed = y == expected and worst <= IMPULSE_BOUND
    mismatches = sum(1 for a, b in zip(y, expected) if a != b)
    return passed, (f"y[32] = {y[32 - start]}, taps at 32 -/+ (8 + p) = "
                    f"{[(y[32 - 8 - p - start], y[32 + 8 + p - start]) for p in range(1, e // 2 + 1)]}, "
                    f"{mismatches} samples differ from the exact expectation, "
                    f"max error from the float response {worst:.3f} LSB (bound {IMPULSE_BOUND})")


# 2 tone

def check_tone():
    worst_peak = 0.0
    worst_leak = 0.0
    worst_float = 0.0
    input_leak = 0.0
    for k in range(64):
        tone = []
        for n in range(64):
            value = TONE_AMPLITUDE * cmath.exp(2j * math.pi * k * n / 64)
            tone.append((math.floor(value.real + 0.5), math.floor(value.imag + 0.5)))
        x10 = model.times4(tone)
        X = model.fft64(x10)
        reference = dft(x10, -1, 16)
        worst_peak = max(worst_peak, abs(abs(complex(*X[k])) - 16 * TONE_AMPLITUDE))
        worst_float = max(worst_float, max(abs(error) for error in errors(X, reference)))
        for j in range(64):
            if j != k:
                worst_leak = max(worst_leak, abs(X[j][0]), abs(X[j][1]))
                input_leak = max(input_leak, abs(reference[j].real), abs(reference[j].imag))
    passed = worst_peak <= TONE_PEAK_BOUND and worst_leak <= TONE_LEAK_BOUND and worst_float <= FFT_MAX_BOUND
    return passed, (f"tones at all 64 bins, amplitude {TONE_AMPLITUDE}: peak magnitude within {worst_peak:.2f} LSB of "
                    f"{16 * TONE_AMPLITUDE} (bound {TONE_PEAK_BOUND}), largest other bin {worst_leak} LSB "
                    f"(bound {TONE_LEAK_BOUND}; {input_leak:.2f} of it in the float DFT of the 8-bit tone), "
                    f"max error from the float DFT / 16 {worst_float:.2f} LSB")


# 3 transforms against the float DFT

def check_fft():
    generator = random.Random(3)
    found = []
    for _ in range(TRANSFORM_BLOCKS):
        # half-scale 10-bit input keeps every stage 7 sigma from saturation
        x10 = [random_word(generator, -256, 255) for _ in range(64)]
        found.extend(errors(model.fft64(x10), dft(x10, -1, 16)))
    rms = math.sqrt(sum(error * error for error in found) / len(found))
    worst = max(abs(error) for error in found)
    passed = rms <= FFT_RMS_BOUND and worst <= FFT_MAX_BOUND
    return passed, (f"{TRANSFORM_BLOCKS} blocks, error rms {rms:.3f} LSB (budget {math.sqrt(FFT_NOISE):.3f}, "
                    f"bound {FFT_RMS_BOUND}), max {worst:.3f} LSB (bound {FFT_MAX_BOUND})")


def check_ifft():
    generator = random.Random(4)
    found = []
    for _ in range(TRANSFORM_BLOCKS):
        # the inverse has a power gain of 4, so the bins stay at 1/8 scale
        z = [random_word(generator, -64, 63) for _ in range(64)]
        found.extend(errors(model.ifft64(z), dft(z, 1, 4)))
    rms = math.sqrt(sum(error * error for error in found) / len(found))
    worst = max(abs(error) for error in found)
    passed = rms <= IFFT_RMS_BOUND and worst <= IFFT_MAX_BOUND
    return passed, (f"{TRANSFORM_BLOCKS} blocks, error rms {rms:.3f} LSB (budget {math.sqrt(IFFT_NOISE):.3f}, "
                    f"bound {IFFT_RMS_BOUND}), max {worst:.3f} LSB (bound {IFFT_MAX_BOUND})")


# 4 dispersion filter against float arithmetic

def check_filter(e):
    coef, taps = model.cd_filter(e)

    # float response of the quantized bins, circular as in the block
    bins = [complex(*value) / 128 for value in coef]
    central = [sum(bins[k] * cmath.exp(2j * math.pi * k * t / 64) for k in range(64)) / 64 for t in range(64)]
    edges = [complex(*value) / 128 for value in taps]

    generator = random.Random(40 + e)
    start = model.first_output(e)
    signal = 0.0
    noise = 0.0
    bias = 0j
    worst = 0.0
    for _ in range(FILTER_BLOCKS):
        x8 = [tuple(model.sat(round(generator.gauss(0, FILTER_RMS)), 8) for _ in range(2)) for _ in range(64)]
        y = model.process_block(x8, coef, taps, e)
        samples = [complex(*value) for value in x8]
        for index, value in enumerate(y):
            n = start + index
            expected = sum(central[t] * samples[(n - t) % 64] for t in range(64))
            for p in range(1, e // 2 + 1):
                expected += edges[p - 1] * (samples[(n - 8 - p) % 64] + samples[(n + 8 + p) % 64])
            # the specified output saturates to 8 bits
            expected = complex(min(max(expected.real, -128), 127), min(max(expected.imag, -128), 127))
            difference = complex(*value) - expected
            signal += abs(expected) ** 2
            noise += abs(difference) ** 2
            bias += difference
            worst = max(worst, abs(difference.real), abs(difference.imag))
    snr = 10 * math.log10(signal / noise) if noise > 0 else math.inf
    count = FILTER_BLOCKS * model.output_count(e)
    noise_per_component = noise / (2 * count)
    bias /= count
    passed = snr >= FILTER_SNR_BOUND and worst <= FILTER_MAX_BOUND
    return passed, (f"{17 + e} taps, bins {coef[:2]}.., edge taps {taps}, {FILTER_BLOCKS} blocks at rms {FILTER_RMS}: "
                    f"SNR {snr:.2f} dB (budget {10 * math.log10(FILTER_RMS ** 2 / OUTPUT_NOISE):.1f}, bound {FILTER_SNR_BOUND}), "
                    f"noise {noise_per_component:.3f} LSB^2 a component (budget {OUTPUT_NOISE:.3f}), "
                    f"mean error {bias.real:+.3f}{bias.imag:+.3f}j LSB, max error {worst:.3f} LSB (bound {FILTER_MAX_BOUND})")


# 5 saturation

def check_saturation(e):
    x8 = [(127, 127)] * 64
    trace = model.block_trace(x8, [(91, 91)] * 64, [(0, 0)] * (e // 2), e)
    y = trace["y"]
    passed = all(value[1] > 0 for value in y)
    values = sorted(set(y))
    return passed, (f"X[0] {trace['X'][0]}, Z[0] {trace['Z'][0]}, f[{model.first_output(e)}] "
                    f"{trace['f'][model.first_output(e)]}, outputs {values}, imaginary parts positive: {passed}")


# 5b output saturation flag (release 2.1)
# with the bins at zero and edge tap h_1 = 127/128, y[n] = rnd7(127 (x[n - 9] + x[n + 9])), so a pair of
# samples 18 apart sets the rounded sum of one output sample alone. Pair sums of 129 and -130 saturate;
# 128 and -129 round to 127 and -128 exactly and do not.

SAT_PAIRS = ((129, True), (128, False), (-130, True), (-129, False), (200, True), (-200, True))


def pair_block(e, n, part, total, generator):
    x8 = [(generator.randint(-20, 20), generator.randint(-20, 20)) for _ in range(64)]
    first = total // 2
    second = total - first
    for index, value in (((n - 9) % 64, first), ((n + 9) % 64, second)):
        sample = list(x8[index])
        sample[part] = value
        x8[index] = tuple(sample)
    return x8


def check_block_saturation(e):
    generator = random.Random(55 + e)
    coef = [(0, 0)] * 64
    taps = [(127, 0)] + [(0, 0)] * (e // 2 - 1)
    start = model.first_output(e)
    stop = start + model.output_count(e) - 1
    targets = [start, start + 1, 16, 31, 32, 47, stop, start - 1, stop + 1, 5, 60]
    wrong = []
    cases = 0
    set_count = 0
    for n in targets:
        for part in (0, 1):
            for total, saturates in SAT_PAIRS:
                x8 = pair_block(e, n, part, total, generator)
                expected = saturates and start <= n <= stop
                flags = model.saturated_samples(x8, coef, taps, e)
                found = [start + index for index, flag in enumerate(flags) if flag]
                flagged = model.block_saturated(x8, coef, taps, e)
                cases += 1
                set_count += flagged
                if flagged != expected or found != ([n] if expected else []):
                    wrong.append((n, "IQ"[part], total, flagged, found))
                if model.block_saturated(x8, coef, taps, e, page_valid=False):
                    wrong.append((n, "IQ"[part], total, "page not valid", found))

    # loud blocks through the dispersion filter: a flag exactly where a rounded sum leaves 8 bits, and the
    # output of an unflagged block equal to its rounded sums
    coef, taps = model.cd_filter(e)
    loud = 0
    for _ in range(20):
        x8 = [tuple(model.sat(round(generator.gauss(0, 72)), 8) for _ in range(2)) for _ in range(64)]
        trace = model.block_trace(x8, coef, taps, e)
        sums = model.rounded_sums(trace["f"], trace["t"])[start:stop + 1]
        flags = model.saturated_samples(x8, coef, taps, e)
        for index, (value, flag) in enumerate(zip(sums, flags)):
            if flag == model.fits(value, 8) or trace["y"][index] != model.requantize(value, 0, 8):
                wrong.append(("loud", index, value, flag))
        loud += model.block_saturated(x8, coef, taps, e)
    passed = not wrong and 0 < loud < 20
    return passed, (f"{cases} pair blocks, {set_count} flagged, {len(wrong)} wrong {wrong[:3]}; "
                    f"{loud} of 20 loud blocks through the dispersion filter flagged")


def all_samples_saturated(x8, coef, taps, e, page_valid=True):
    trace = model.block_trace(x8, coef, taps, e, page_valid)
    return [not model.fits(value, 8) for value in model.rounded_sums(trace["f"], trace["t"])]


def output_at_rail(x8, coef, taps, e, page_valid=True):
    y = model.process_block(x8, coef, taps, e, page_valid)
    return [value[0] in (127, -128) or value[1] in (127, -128) for value in y]


# 6 page not valid

def check_page_invalid(e):
    coef, taps = model.cd_filter(e)
    generator = random.Random(60 + e)
    blocks = [[random_word(generator, -128, 127) for _ in range(64)] for _ in range(8)]
    blocks.append([(127, 127)] * 64)
    nonzero = 0
    for x8 in blocks:
        y = model.process_block(x8, coef, taps, e, page_valid=False)
        nonzero += sum(1 for value in y if value != (0, 0))
    return nonzero == 0, f"{len(blocks)} blocks, {nonzero} nonzero outputs"


# 7 port format and bin positions

def check_port_format(e):
    generator = random.Random(70 + e)
    x8 = [random_word(generator, -128, 127) for _ in range(64)]
    x8[0] = (1, -2)
    x8[1] = (-128, 127)
    beats = model.in_beats(x8)
    known = beats[0] & 0xFFFFFFFF
    round_trip = model.beats_to_samples(beats) == x8 and len(beats) == 16 and all(0 <= word < 1 << 64 for word in beats)

    y = [random_word(generator, -128, 127) for _ in range(model.output_count(e))]
    words = model.out_beats(y, e)
    unpacked = model.beats_to_samples(words)
    padding = unpacked[len(y):]
    out_trip = unpacked[:len(y)] == y and all(value == (0, 0) for value in padding) and len(words) == model.beat_count(e)

    passed = known == 0x807F01FE and round_trip and out_trip
    return passed, (f"beat 0 lanes 1..0 = {known:#010x} (expected 0x807f01fe), input round trip {round_trip}, "
                    f"{len(words)} output beats with {len(padding)} zero lanes, output round trip {out_trip}")


def check_bin_position():
    positions = [model.bin_position(k) for k in range(64)]
    once = len(set(positions)) == 64 and all(0 <= c < 16 and 0 <= lane < 4 for c, lane in positions)

    # a tone at bin k must peak at the word and lane that bin_position gives
    placed = 0
    for k in range(64):
        tone = []
        for n in range(64):
            value = TONE_AMPLITUDE * cmath.exp(2j * math.pi * k * n / 64)
            tone.append((math.floor(value.real + 0.5), math.floor(value.imag + 0.5)))
        words = model.fft_words(tone)
        magnitudes = [(abs(complex(*value)), c, lane) for c, word in enumerate(words) for lane, value in enumerate(model.unpack_word80(word))]
        _, c, lane = max(magnitudes)
        placed += (c, lane) == model.bin_position(k)
    passed = once and placed == 64
    return passed, f"64 bins on distinct (cycle, lane): {once}, tones peaking at their bin_position: {placed} of 64"


def check_words(e):
    coef, taps = model.cd_filter(e)
    generator = random.Random(80 + e)
    x8 = [random_word(generator, -100, 100) for _ in range(64)]
    trace = model.block_trace(x8, coef, taps, e)
    lane_words = model.lane_order_words(x8)
    lane_ok = all(model.unpack_word64(lane_words[m])[q] == x8[16 * q + m] for m in range(16) for q in range(4))
    fft = model.fft_words(x8)
    fft_ok = all(model.unpack_word80(fft[c])[lane] == trace["X"][model.bin_index(c, lane)] for c in range(16) for lane in range(4))
    cmul = model.cmul_words(fft, coef)
    cmul_ok = all(model.unpack_word80(cmul[c])[lane] == trace["Z"][model.bin_index(c, lane)] for c in range(16) for lane in range(4))
    cmul_off = all(word == 0 for word in model.cmul_words(fft, coef, page_valid=False))
    ifft = model.ifft_words(cmul)
    ifft_ok = all(model.unpack_word80(ifft[m])[q] == trace["f"][16 * q + m] for m in range(16) for q in range(4))
    widths = all(0 <= word < 1 << 80 for word in fft + cmul + ifft)
    passed = lane_ok and fft_ok and cmul_ok and cmul_off and ifft_ok and widths
    return passed, (f"lane order {lane_ok}, fft words {fft_ok}, cmul words {cmul_ok}, cmul words with no page zero {cmul_off}, "
                    f"ifft words {ifft_ok}, word widths {widths}")


# negative controls: every check must fail on a model with a known fault

def rejects(name, check, fault, *patches):
    with contextlib.ExitStack() as stack:
        for attribute, value in patches:
            stack.enter_context(patched(attribute, value))
        try:
            passed, detail = check()
        except Exception as error:
            record(f"{name} rejects {fault}", False, f"check crashed: {error!r}")
            return
    record(f"{name} rejects {fault}", not passed, detail)


def run(name, check, *arguments):
    try:
        passed, detail = check(*arguments)
    except Exception as error:
        passed, detail = False, f"check crashed: {error!r}"
    record(name, passed, detail)


def main():
    run("package shifts", check_package)
    run("twiddle table", check_twiddles)
    run("tone", check_tone)
    run("fft against float", check_fft)
    run("ifft against float", check_ifft)
    run("bin positions", check_bin_position)
    for e in (2, 4):
        run(f"impulse e={e}", check_impulse, e)
        run(f"dispersion filter e={e}", check_filter, e)
        run(f"saturation e={e}", check_saturation, e)
        run(f"saturation flag e={e}", check_block_saturation, e)
        run(f"page not valid e={e}", check_page_invalid, e)
        run(f"port format e={e}", check_port_format, e)
        run(f"word helpers e={e}", check_words, e)

    text = ""
    if os.path.isfile(PACKAGE):
        with open(PACKAGE) as handle:
            text = handle.read()
    bad_text = re.sub(r"(FFT_SHIFT_3\s*=\s*)\d+", r"\g<1>2", text, count=1)
    rejects("package shifts", lambda: check_package(bad_text), "a package with FFT_SHIFT_3 = 2")
    rejects("tone", check_tone, "conjugate twiddles", ("TW", conjugate_twiddle))
    rejects("fft against float", check_fft, "forward shifts (2, 1, 2)", ("FFT_SHIFT", (2, 1, 2)))
    rejects("ifft against float", check_ifft, "inverse shifts (1, 1, 1)", ("IFFT_SHIFT", (1, 1, 1)))
    rejects("bin positions", check_bin_position, "a transposed bin position", ("bin_position", transposed_position))
    rejects("impulse e=2", lambda: check_impulse(2), "truncation for rounding", ("rnd", truncate))
    rejects("dispersion filter e=2", lambda: check_filter(2), "twiddles one index off", ("TW", shifted_twiddle))
    rejects("saturation e=2", lambda: check_saturation(2), "wrapping for saturation", ("sat", wrap))
    rejects("page not valid e=2", lambda: check_page_invalid(2), "a bin multiply that ignores the page", ("bin_multiply", ignore_page))
    rejects("saturation flag e=4", lambda: check_block_saturation(4), "a flag over the discarded samples too",
            ("saturated_samples", all_samples_saturated))
    rejects("saturation flag e=4", lambda: check_block_saturation(4), "a flag from outputs at 127 or -128",
            ("saturated_samples", output_at_rail))
    rejects("port format e=2", lambda: check_port_format(2), "I and Q swapped", ("pack_sample", swapped_sample))
    rejects("word helpers e=2", lambda: check_words(2), "80-bit words packed in reverse lane order", ("pack_word80", reversed_word80))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

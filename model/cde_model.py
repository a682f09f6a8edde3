import cmath
import math

# keep equal to FFT_SHIFT_* and IFFT_SHIFT_* in cde_pkg
FFT_SHIFT = (2, 1, 1)
IFFT_SHIFT = (1, 1, 0)

EDGE_TAPS = 2
POINTS = 64
LANES = 4
WORDS = 16

SAMPLE_BITS = 8
DATA_BITS = 10
COEF_BITS = 8
TWIDDLE_BITS = 10
COEF_FRACTION = 7
TWIDDLE_FRACTION = 8

# f keeps 2 fraction bits, t has 7, so f is aligned to t by 32
SUM_ALIGN = 32

ZERO = (0, 0)


# rounding and saturation

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def requantize(value, shift, width):
    return (sat(rnd(value[0], shift), width), sat(rnd(value[1], shift), width))


def fits(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return low <= value[0] <= high and low <= value[1] <= high


def check_width(values, width, name):
    for index, value in enumerate(values):
        if not (isinstance(value[0], int) and isinstance(value[1], int)):
            raise TypeError(f"{name}[{index}] = {value!r} is not a pair of ints")
        if not fits(value, width):
            raise ValueError(f"{name}[{index}] = {value!r} exceeds {width} bits")


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def check_edge_taps(e):
    if e not in (2, 4):
        raise ValueError(f"edge tap count {e} is not 2 or 4")


def first_output(e):
    return 8 + e // 2


def output_count(e):
    return 48 - e


def beat_count(e):
    return (output_count(e) + 3) // 4


# twiddle factors

def _twiddle_entry(index):
    angle = 2 * math.pi * index / POINTS
    return (math.floor(256 * math.cos(angle) + 0.5), math.floor(-256 * math.sin(angle) + 0.5))


_TWIDDLE = tuple(_twiddle_entry(index) for index in range(POINTS))


def TW(i):
    return _TWIDDLE[i % POINTS]


def twiddle_multiply(value, weight):
    return requantize(complex_multiply(value, weight), TWIDDLE_FRACTION, DATA_BITS)


def conjugate(value):
    return (value[0], -value[1])


# radix-4 butterfly

def rotate(value, power, inverse):
    # multiply by (-j)^power, or by (+j)^power for the inverse
    power = (-power if inverse else power) % 4
    real, imag = value
    if power == 0:
        return (real, imag)
    if power == 1:
        return (imag, -real)
    if power == 2:
        return (-real, -imag)
    return (-imag, real)


def butterfly(inputs, shift, inverse=False):
    outputs = []
    for k in range(LANES):
        real = 0
        imag = 0
        for i in range(LANES):
            term = rotate(inputs[i], i * k, inverse)
            real += term[0]
            imag += term[1]
        outputs.append(requantize((real, imag), shift, DATA_BITS))
    return outputs


# orders
# lane order: cycle m, lane q holds sample 16q + m
# bin order: cycle 4 k1 + k2, lane k3 holds bin k1 + 4 k2 + 16 k3

def lane_order(values):
    return [[values[16 * q + m] for q in range(LANES)] for m in range(WORDS)]


def from_lane_order(grid):
    values = [None] * POINTS
    for m in range(WORDS):
        for q in range(LANES):
            values[16 * q + m] = grid[m][q]
    return values


def bin_position(k):
    return (4 * (k % 4) + (k // 4) % 4, k // 16)


def bin_index(cycle, lane):
    return cycle // 4 + 4 * (cycle % 4) + 16 * lane


def bin_order(values):
    return [[values[bin_index(c, lane)] for lane in range(LANES)] for c in range(WORDS)]


def from_bin_order(grid):
    values = [None] * POINTS
    for c in range(WORDS):
        for lane in range(LANES):
            values[bin_index(c, lane)] = grid[c][lane]
    return values


def empty_grid():
    return [[None] * LANES for _ in range(WORDS)]


# forward transform, lane order in, bin order out

def fft_grid(grid, trace=None):
    stage1 = empty_grid()
    for m in range(WORDS):
        result = butterfly(grid[m], FFT_SHIFT[0])
        stage1[m][0] = result[0]
        for k1 in range(1, LANES):
            stage1[m][k1] = twiddle_multiply(result[k1], TW(k1 * m))

    # transpose by blocks of 4 cycles
    turned1 = empty_grid()
    for k1 in range(LANES):
        for i in range(LANES):
            for b in range(4):
                turned1[4 * k1 + b][i] = stage1[4 * i + b][k1]

    stage2 = empty_grid()
    for c in range(WORDS):
        b = c % 4
        result = butterfly(turned1[c], FFT_SHIFT[1])
        stage2[c][0] = result[0]
        for k2 in range(1, LANES):
            stage2[c][k2] = twiddle_multiply(result[k2], TW(4 * b * k2))

    # transpose by single cycles
    turned2 = empty_grid()
    for k1 in range(4):
        for k2 in range(LANES):
            for b in range(LANES):
                turned2[4 * k1 + k2][b] = stage2[4 * k1 + b][k2]

    stage3 = [butterfly(turned2[c], FFT_SHIFT[2]) for c in range(WORDS)]

    if trace is not None:
        trace.update(stage1=stage1, turned1=turned1, stage2=stage2, turned2=turned2, stage3=stage3)
    return stage3


# inverse transform, bin order in, lane order out

def ifft_grid(grid, trace=None):
    stage1 = empty_grid()
    for c in range(WORDS):
        k2 = c % 4
        result = butterfly(grid[c], IFFT_SHIFT[0], inverse=True)
        stage1[c][0] = result[0]
        for b in range(1, LANES):
            stage1[c][b] = twiddle_multiply(result[b], conjugate(TW(4 * b * k2)))

    # transpose by single cycles
    turned1 = empty_grid()
    for k1 in range(4):
        for b in range(LANES):
            for k2 in range(LANES):
                turned1[4 * k1 + b][k2] = stage1[4 * k1 + k2][b]

    stage2 = [butterfly(turned1[c], IFFT_SHIFT[1], inverse=True) for c in range(WORDS)]

    # transpose by blocks of 4 cycles
    turned2 = empty_grid()
    for i in range(LANES):
        for k1 in range(LANES):
            for b in range(4):
                turned2[4 * i + b][k1] = stage2[4 * k1 + b][i]

    twiddled = empty_grid()
    for m in range(WORDS):
        twiddled[m][0] = turned2[m][0]
        for k1 in range(1, LANES):
            twiddled[m][k1] = twiddle_multiply(turned2[m][k1], conjugate(TW(k1 * m)))

    stage3 = [butterfly(twiddled[m], IFFT_SHIFT[2], inverse=True) for m in range(WORDS)]

    if trace is not None:
        trace.update(stage1=stage1, turned1=turned1, stage2=stage2, turned2=turned2, twiddled=twiddled, stage3=stage3)
    return stage3


# transforms in natural order

def fft64(x10):
    check_width(x10, DATA_BITS, "x10")
    return from_bin_order(fft_grid(lane_order(x10)))


def ifft64(z):
    check_width(z, DATA_BITS, "z")
    return from_lane_order(ifft_grid(bin_order(z)))


# bin multiply

def coefficient_multiply(value, coefficient):
    return requantize(complex_multiply(value, coefficient), COEF_FRACTION, DATA_BITS)


def bin_multiply(X, coef, page_valid=True):
    check_width(X, DATA_BITS, "X")
    check_width(coef, COEF_BITS, "coef")
    if not page_valid:
        return [ZERO] * POINTS
    return [coefficient_multiply(X[k], coef[k]) for k in range(POINTS)]


# edge taps, full precision, indices modulo 64

def edge_taps(x8, taps, e):
    check_edge_taps(e)
    check_width(x8, SAMPLE_BITS, "x8")
    check_width(taps, COEF_BITS, "taps")
    if len(taps) != e // 2:
        raise ValueError(f"{len(taps)} taps given for {e} edge taps")
    result = []
    for n in range(POINTS):
        real = 0
        imag = 0
        for p in range(1, e // 2 + 1):
            early = x8[(n - 8 - p) % POINTS]
            late = x8[(n + 8 + p) % POINTS]
            product = complex_multiply(taps[p - 1], (early[0] + late[0], early[1] + late[1]))
            real += product[0]
            imag += product[1]
        result.append((real, imag))
    return result


# sum, round, saturate

def sum_samples(f, t):
    result = []
    for n in range(POINTS):
        value = (SUM_ALIGN * f[n][0] + t[n][0], SUM_ALIGN * f[n][1] + t[n][1])
        result.append(requantize(value, COEF_FRACTION, SAMPLE_BITS))
    return result


def times4(x8):
    return [(4 * value[0], 4 * value[1]) for value in x8]


def block_trace(x8, coef, taps, e, page_valid=True):
    check_edge_taps(e)
    check_width(x8, SAMPLE_BITS, "x8")
    if len(x8) != POINTS:
        raise ValueError(f"block of {len(x8)} samples")
    x10 = times4(x8)
    X = fft64(x10)
    Z = bin_multiply(X, coef, page_valid)
    f = ifft64(Z)
    t = edge_taps(x8, taps if page_valid else [ZERO] * (e // 2), e)
    y_all = sum_samples(f, t)
    start = first_output(e)
    y = y_all[start:start + output_count(e)]
    return {"x10": x10, "X": X, "Z": Z, "f": f, "t": t, "y_all": y_all, "y": y}


def process_block(x8, coef, taps, e, page_valid=True):
    return block_trace(x8, coef, taps, e, page_valid)["y"]


# output saturation (release 2.1)
# a sample saturates when its rounded sum, I or Q, leaves the 8-bit range before sat8

def rounded_sums(f, t):
    result = []
    for n in range(POINTS):
        value = (SUM_ALIGN * f[n][0] + t[n][0], SUM_ALIGN * f[n][1] + t[n][1])
        result.append((rnd(value[0], COEF_FRACTION), rnd(value[1], COEF_FRACTION)))
    return result


def saturated_samples(x8, coef, taps, e, page_valid=True):
    trace = block_trace(x8, coef, taps, e, page_valid)
    start = first_output(e)
    kept = rounded_sums(trace["f"], trace["t"])[start:start + output_count(e)]
    return [not fits(value, SAMPLE_BITS) for value in kept]


def block_saturated(x8, coef, taps, e, page_valid=True):
    return any(saturated_samples(x8, coef, taps, e, page_valid))


# port and word formats

def encode8(value):
    if not -128 <= value <= 127:
        raise ValueError(f"{value} exceeds 8 bits")
    return value & 0xFF


def decode8(code):
    code &= 0xFF
    return code - 0x100 if code & 0x80 else code


def encode10(value):
    if not -512 <= value <= 511:
        raise ValueError(f"{value} exceeds 10 bits")
    return value & 0x3FF


def decode10(code):
    code &= 0x3FF
    return code - 0x400 if code & 0x200 else code


def pack_sample(value):
    return (encode8(value[0]) << 8) | encode8(value[1])


def unpack_sample(code):
    return (decode8(code >> 8), decode8(code))


def pack_data(value):
    return (encode10(value[0]) << 10) | encode10(value[1])


def unpack_data(code):
    return (decode10(code >> 10), decode10(code))


def pack_word64(values):
    word = 0
    for lane, value in enumerate(values):
        word |= pack_sample(value) << (16 * lane)
    return word


def unpack_word64(word):
    return [unpack_sample(word >> (16 * lane)) for lane in range(LANES)]


def pack_word80(values):
    word = 0
    for lane, value in enumerate(values):
        word |= pack_data(value) << (20 * lane)
    return word


def unpack_word80(word):
    return [unpack_data(word >> (20 * lane)) for lane in range(LANES)]


def in_beats(x8):
    if len(x8) != POINTS:
        raise ValueError(f"block of {len(x8)} samples")
    return [pack_word64(x8[4 * j:4 * j + 4]) for j in range(WORDS)]


def beats_to_samples(words):
    samples = []
    for word in words:
        samples.extend(unpack_word64(word))
    return samples


def out_beats(y, e):
    check_edge_taps(e)
    if len(y) != output_count(e):
        raise ValueError(f"{len(y)} outputs given, {output_count(e)} expected")
    padded = list(y) + [ZERO] * (4 * beat_count(e) - len(y))
    return [pack_word64(padded[4 * t:4 * t + 4]) for t in range(beat_count(e))]


# unit bench words, 16 a block

def lane_order_words(x8):
    return [pack_word64(row) for row in lane_order(x8)]


def fft_words(x8):
    check_width(x8, SAMPLE_BITS, "x8")
    return [pack_word80(row) for row in fft_grid(lane_order(times4(x8)))]


def cmul_words(fft_words, coef, page_valid=True):
    check_width(coef, COEF_BITS, "coef")
    result = []
    for c, word in enumerate(fft_words):
        row = []
        for lane, value in enumerate(unpack_word80(word)):
            coefficient = coef[bin_index(c, lane)] if page_valid else ZERO
            row.append(coefficient_multiply(value, coefficient))
        result.append(pack_word80(row))
    return result


def ifft_words(words80):
    grid = [unpack_word80(word) for word in words80]
    return [pack_word80(row) for row in ifft_grid(grid)]


# dispersion compensating filter
# time-domain design of a chromatic dispersion compensator, truncated:
# h[t] = sqrt(j / A) exp(-j pi t^2 / A) for |t| <= 8 + e/2, where
# A = D lambda^2 z / (c T^2) is the accumulated dispersion in squared sample
# periods. the response spans 2 floor(A/2) + 1 taps, so A = taps_total - 1
# is the largest dispersion that fits taps_total taps (18 at e = 2).

def round_clamp8(value):
    return sat(math.floor(value + 0.5), COEF_BITS)


def cd_filter(e, taps_total=None, dispersion=None):
    check_edge_taps(e)
    half = 8 + e // 2
    if taps_total is None:
        taps_total = 2 * half + 1
    if dispersion is None:
        dispersion = taps_total - 1
    response = {}
    for t in range(-half, half + 1):
        response[t] = cmath.sqrt(1j / dispersion) * cmath.exp(-1j * math.pi * t * t / dispersion)

    # central 17 taps placed circularly
    spectrum = []
    for k in range(POINTS):
        total = 0j
        for t in range(-8, 9):
            total += response[t] * cmath.exp(-2j * math.pi * k * (t % POINTS) / POINTS)
        spectrum.append(total)
    scale = 128 * min(1.0, 127 / (128 * max(abs(value) for value in spectrum)))

    coef = [(round_clamp8(scale * value.real), round_clamp8(scale * value.imag)) for value in spectrum]
    taps = []
    for p in range(1, e // 2 + 1):
        value = response[8 + p]
        taps.append((round_clamp8(scale * value.real), round_clamp8(scale * value.imag)))
    return coef, taps

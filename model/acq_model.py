# ============================================================================
# acq_model.py
# Bit-exact reference model of the acquisition engine
# ============================================================================

import functools
import math
from collections import namedtuple

import numpy as np

# ---------------------------------------------------------------- sizes
POINTS          = 2048
WORDS           = 1024
CYCLES          = 512
WRITE_LATENCY   = 8
PERIODS         = 32
DELAY_BINS      = 128
DOPPLER_BINS    = 32
PEAKS           = 8
PERIOD_BEATS    = 256
RESULT_WORDS    = 10
GRID_MAX        = 65535
MASK32          = 0xFFFFFFFF

# ---------------------------------------------------------------- tables
COMPONENT       = (1, 3, -1, -3)
CARRIER_I       = (2, 1, -1, -2, -2, -1, 1, 2)
CARRIER_Q       = (1, 2, 2, 1, -1, -2, -2, -1)
DOPPLER_COS     = (256, 251, 237, 213, 181, 142, 98, 50,
                   0, -50, -98, -142, -181, -213, -237, -251)
DOPPLER_SIN     = (0, 50, 98, 142, 181, 213, 237, 251,
                   256, 251, 237, 213, 181, 142, 98, 50)

# ---------------------------------------------------------------- pass list
# bit is the word address bit d in which the two words of a cycle differ.
Pass = namedtuple("Pass", "kind span twiddle_shift bit")

FORWARD_PASSES = [Pass("forward", 1024 >> s, s, 9 if s == 0 else 10 - s)
                  for s in range(10)]
HYPOTHESIS_PASSES = (FORWARD_PASSES + [Pass("fused", 1, 0, 0)]
                     + [Pass("inverse", 1 << t, 10 - t, min(t, 9))
                        for t in range(1, 11)])
CODE_LOAD_PASSES = FORWARD_PASSES + [Pass("split", 1, 0, 0)]


# ============================================================================
# Helpers
# ============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parity(value):
    return bin(value & 0x3FF).count("1") & 1


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = result << 1 | (value & 1)
        value >>= 1
    return result


def round_shift(x, k):
    return (x + (1 << (k - 1))) >> k


def negate8(x):
    return 127 if x == -128 else -x


def pack_bin(i, q):
    return (q & 0xFF) << 8 | (i & 0xFF)


def unpack_bin(entry):
    return signed(entry, 8), signed(entry >> 8, 8)


def _require_12_bits(*arrays):
    for array in arrays:
        if array.min() < -2048 or array.max() > 2047:
            raise OverflowError("work-buffer component outside 12 bits")


# ============================================================================
# Twiddles
# ============================================================================

def twiddle_table():
    table = []
    for m in range(256):
        angle = 2 * math.pi * (m + 1) / POINTS
        c16 = min(65535, math.floor(65536 * math.cos(angle) + 0.5))
        s16 = math.floor(65536 * math.sin(angle) + 0.5)
        table.append(s16 << 16 | c16)
    return table


def _operand(value16):
    return (value16 + 32) >> 6


def twiddle12(table, k):
    quadrant = (k >> 9) & 1
    r = k & 511
    if r == 0:
        c, s = 1024, 0
    elif r <= 256:
        word = table[r - 1] & MASK32
        c, s = _operand(word & 0xFFFF), _operand(word >> 16)
    else:
        word = table[511 - r] & MASK32
        c, s = _operand(word >> 16), _operand(word & 0xFFFF)
    if quadrant:
        c, s = -s, c
    return c, s


@functools.lru_cache(maxsize=8)
def _twiddle_arrays(table):
    pairs = [twiddle12(table, k) for k in range(WORDS)]
    cos12 = np.array([c for c, _ in pairs], dtype=np.int64)
    sin12 = np.array([s for _, s in pairs], dtype=np.int64)
    return cos12, sin12


# ============================================================================
# Work buffer order and banks
# ============================================================================

def bank(w):
    return ((w >> 1) & 1) << 1 | parity(w)


def address(w):
    return (w >> 2) & 0xFF


@functools.lru_cache(maxsize=16)
def _schedule(d):
    schedule = []
    positions = [b for b in range(10) if b not in (d, 1)]
    for c in range(CYCLES):
        if d == 1:
            upper = ((c >> 4) & 0x1F) << 3 | (c & 7)
            w_lo = upper << 2
            w_lo |= parity(w_lo) ^ ((c >> 3) & 1)
        else:
            count_bits = [(c >> b) & 1 for b in (0, 1, 2, 4, 5, 6, 7, 8)]
            w_lo = ((c >> 3) & 1) << 1
            for position, bit in zip(positions, count_bits):
                w_lo |= bit << position
        schedule.append((w_lo, w_lo | 1 << d))
    return tuple(schedule)


def pass_schedule(d):
    return list(_schedule(d))


@functools.lru_cache(maxsize=32)
def _butterflies(span, bit, twiddle_shift):
    lower, upper = [], []
    for w_lo, w_hi in _schedule(bit):
        if span == WORDS:
            pairs = ((w_lo, w_lo + WORDS), (w_hi, w_hi + WORDS))
        else:
            if w_hi - w_lo != span:
                raise ValueError("pass span does not match the schedule bit")
            pairs = ((w_lo, w_hi), (w_lo + WORDS, w_hi + WORDS))
        for a, b in pairs:
            lower.append(a)
            upper.append(b)
    lower = np.array(lower, dtype=np.int64)
    upper = np.array(upper, dtype=np.int64)
    k = (lower % span) << twiddle_shift
    return lower, upper, k


# ============================================================================
# Samples and carrier wipe-off
# ============================================================================

def decode_beats(beats):
    words = np.asarray(beats, dtype=np.uint64) & np.uint64(MASK32)
    shifts = np.arange(8, dtype=np.uint64) * np.uint64(4)
    nibbles = ((words[:, None] >> shifts) & np.uint64(15)).reshape(-1)
    nibbles = nibbles.astype(np.int64)
    value = np.array(COMPONENT, dtype=np.int64)
    return value[nibbles & 3], value[nibbles >> 2]


def _fill(beats, nco_freq, first_sample):
    if len(beats) != PERIOD_BEATS:
        raise ValueError("a period takes 256 beats")
    sample_i, sample_q = decode_beats(beats)
    n = (np.arange(POINTS, dtype=np.uint64)
         + np.uint64(first_sample & ((1 << 64) - 1)))
    phase = (n * np.uint64(nco_freq & MASK32)) & np.uint64(MASK32)
    sector = (phase >> np.uint64(29)).astype(np.int64)
    carrier_i = np.array(CARRIER_I, dtype=np.int64)[sector]
    carrier_q = np.array(CARRIER_Q, dtype=np.int64)[sector]
    wiped_i = sample_i * carrier_i + sample_q * carrier_q
    wiped_q = sample_q * carrier_i - sample_i * carrier_q
    return wiped_i, wiped_q


def fill_points(beats, nco_freq, first_sample):
    """Wiped points of one period from its 256 beats.

    first_sample is the hypothesis sample number of point 0 (2048 p).
    """
    wiped_i, wiped_q = _fill(beats, nco_freq, first_sample)
    return list(zip(wiped_i.tolist(), wiped_q.tolist()))


def code_chips(code_words):
    return [(code_words[j >> 5] >> (j & 31)) & 1 for j in range(1023)]


def code_points(code_words):
    chips = code_chips(code_words)
    return [(-1 if chips[(1023 * i) >> 11] else 1, 0) for i in range(POINTS)]


# ============================================================================
# FFT passes
# ============================================================================

def _pass_shift(re, im):
    low = min(re.min(), im.min())
    high = max(re.max(), im.max())
    if low >= -512 and high <= 511:
        return 0
    if low >= -1024 and high <= 1023:
        return 1
    return 2


def _run_passes(re, im, table, passes, code_re=None, code_im=None):
    cos12, sin12 = _twiddle_arrays(tuple(int(w) & MASK32 for w in table))
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    exponent = 0

    for number, step in enumerate(passes):
        shift = 0 if number == 0 else _pass_shift(re, im)
        exponent += shift
        lower, upper, k = _butterflies(step.span, step.bit, step.twiddle_shift)
        a_re, a_im = re[lower] >> shift, im[lower] >> shift
        b_re, b_im = re[upper] >> shift, im[upper] >> shift

        if step.kind == "forward":
            c, s = cos12[k], sin12[k]
            d_re, d_im = a_re - b_re, a_im - b_im
            new_a = (a_re + b_re, a_im + b_im)
            new_b = (round_shift(d_re * c + d_im * s, 10),
                     round_shift(d_im * c - d_re * s, 10))
        elif step.kind == "inverse":
            c, s = cos12[k], sin12[k]
            u_re = round_shift(b_re * c - b_im * s, 10)
            u_im = round_shift(b_im * c + b_re * s, 10)
            new_a = (a_re + u_re, a_im + u_im)
            new_b = (a_re - u_re, a_im - u_im)
        elif step.kind == "split":
            new_a = (a_re + b_re, a_im + b_im)
            new_b = (a_re - b_re, a_im - b_im)
        else:
            f0_re, f0_im = a_re + b_re, a_im + b_im
            f1_re, f1_im = a_re - b_re, a_im - b_im
            c0_re, c0_im = code_re[lower], code_im[lower]
            c1_re, c1_im = code_re[upper], code_im[upper]
            g0_re = round_shift(f0_re * c0_re - f0_im * c0_im, 9)
            g0_im = round_shift(f0_re * c0_im + f0_im * c0_re, 9)
            g1_re = round_shift(f1_re * c1_re - f1_im * c1_im, 9)
            g1_im = round_shift(f1_re * c1_im + f1_im * c1_re, 9)
            new_a = (g0_re + g1_re, g0_im + g1_im)
            new_b = (g0_re - g1_re, g0_im - g1_im)

        _require_12_bits(*new_a, *new_b)
        re[lower], im[lower] = new_a
        re[upper], im[upper] = new_b

    return re, im, exponent


def fft_passes(points, table, code_bins=None, code_mode=False):
    """Run the 21 passes of a period, or the 11 of a code load.

    code_bins are the 2,048 stored code bins (I8, Q8) by point position.
    """
    array = np.asarray(points, dtype=np.int64).reshape(POINTS, 2)
    if code_mode:
        passes, code_re, code_im = CODE_LOAD_PASSES, None, None
    else:
        if code_bins is None:
            raise ValueError("the fused pass needs the code bins")
        bins = np.asarray(code_bins, dtype=np.int64).reshape(POINTS, 2)
        passes, code_re, code_im = HYPOTHESIS_PASSES, bins[:, 0], bins[:, 1]
    re, im, exponent = _run_passes(array[:, 0], array[:, 1], table, passes,
                                   code_re, code_im)
    return list(zip(re.tolist(), im.tolist())), exponent


# ============================================================================
# Window and code spectrum
# ============================================================================

def window_shift(components):
    low, high = min(components), max(components)
    for r in range(5):
        if low >= -(128 << r) and high <= (128 << r) - 1:
            return r
    raise OverflowError("window input outside 12 bits")


def code_spectrum(code_words, table):
    """Stored conjugate code bins by position and the 512 CS words."""
    points, _ = fft_passes(code_points(code_words), table, code_mode=True)
    r = window_shift([x for point in points for x in point])
    bins = []
    for i, q in points:
        q8 = q >> r
        bins.append((i >> r, 127 if q8 == -128 else -q8))

    words = []
    for w_lo, _ in _schedule(0):
        entries = (bins[w_lo], bins[w_lo + 1],
                   bins[w_lo + WORDS], bins[w_lo + WORDS + 1])
        word = 0
        for lane, (i8, q8) in enumerate(entries):
            word |= pack_bin(i8, q8) << (16 * lane)
        words.append(word)
    return bins, words


def window_row(points, start, fft_exponent):
    kept = [points[(start + j) % POINTS] for j in range(DELAY_BINS)]
    r = window_shift([x for point in kept for x in point])
    words = []
    for group in range(DELAY_BINS // 4):
        word = 0
        for lane in range(4):
            i, q = kept[4 * group + lane]
            word |= pack_bin(i >> r, q >> r) << (16 * lane)
        words.append(word)
    return words, fft_exponent + r


def unpack_row(words):
    return [unpack_bin(word >> (16 * lane)) for word in words for lane in range(4)]


# ============================================================================
# Corner turn
# ============================================================================

def slip(block_index, period, slip_rate):
    accumulator = signed((32 * block_index + period) * slip_rate, 32)
    return (accumulator + 32768) >> 16


def corner_turn(rows, row_exponents, signs, slip_rate, block_index):
    """Matrix read of one block, delay bin major and period minor."""
    block_exponent = max(row_exponents)
    bins = [unpack_row(row) for row in rows]
    slips = [slip(block_index, p, slip_rate) for p in range(PERIODS)]
    shifts = [min(block_exponent - e, 7) for e in row_exponents]

    samples = []
    for d in range(DELAY_BINS):
        for p in range(PERIODS):
            j = d + slips[p]
            if not 0 <= j < DELAY_BINS:
                samples.append((0, 0))
                continue
            i, q = bins[p][j]
            i >>= shifts[p]
            q >>= shifts[p]
            if (signs >> p) & 1:
                i, q = negate8(i), negate8(q)
            samples.append((i, q))
    return samples


# ============================================================================
# Doppler FFT
# ============================================================================

def doppler_fft(samples32):
    re = [i for i, _ in samples32]
    im = [q for _, q in samples32]
    for stage in range(1, 6):
        span = DOPPLER_BINS >> stage
        limit = 1 << (7 + stage)
        for i in range(DOPPLER_BINS):
            if i & span:
                continue
            j = i + span
            k = (i % span) << (stage - 1)
            c, s = DOPPLER_COS[k], DOPPLER_SIN[k]
            d_re, d_im = re[i] - re[j], im[i] - im[j]
            re[i], im[i] = re[i] + re[j], im[i] + im[j]
            p_re = round_shift(d_re * c + d_im * s, 8)
            p_im = round_shift(d_im * c - d_re * s, 8)
            re[j] = max(-limit, min(limit - 1, p_re))
            im[j] = max(-limit, min(limit - 1, p_im))
    return list(zip(re, im))


# ============================================================================
# Grid and peaks
# ============================================================================

def power_shift(G, E_b):
    return max(0, min(31, 10 + 2 * (G - E_b)))


def grid_update(grid, outputs, first_block, G, E_b):
    """Updated 128 x 32 grid, indexed grid[d][q], from the block's outputs."""
    shift = power_shift(G, E_b)
    updated = []
    for d in range(DELAY_BINS):
        row = []
        for q in range(DOPPLER_BINS):
            i, qq = outputs[DOPPLER_BINS * d + q]
            value = (i * i + qq * qq) >> shift
            if not first_block:
                value += grid[d][q]
            row.append(min(GRID_MAX, value))
        updated.append(row)
    return updated


def grid_sum(grid):
    return sum(sum(row) for row in grid)


def peaks(grid):
    cells = [(grid[d][q], d, q) for d in range(DELAY_BINS)
             for q in range(DOPPLER_BINS)]
    ranked = sorted(cells, key=lambda cell: -cell[0])[:PEAKS]
    return [(value, d, bitrev(q, 5)) for value, d, q in ranked]


def result_words(peak_list, total, G, E_b, restart, last, block_index):
    words = [value << 16 | d << 5 | doppler for value, d, doppler in peak_list]
    words.append(total & 0x0FFFFFFF)
    words.append((G & 0x3F) << 26 | (E_b & 0x3F) << 20 | int(restart) << 17
                 | int(last) << 16 | (block_index & 0xFFFF))
    return words


# ============================================================================
# Hypothesis
# ============================================================================

def decode_config(config_words):
    start = config_words[0] & 0x7FF
    nco_freq = config_words[1] & MASK32
    slip_rate = signed(config_words[2], 32)
    blocks = (config_words[3] & 0xFFFF) or 1
    return start, nco_freq, slip_rate, blocks


def run_hypothesis(snapshot_beats, config_words, twiddle_words, code_words,
                   sign_words):
    """Run one hypothesis from beat 0 of the snapshot, replaying it as needed.

    snapshot_restart of a block's result is set when a replay's beat 0 falls
    in periods 1 to 32 b + 31.
    """
    start, nco_freq, slip_rate, blocks = decode_config(config_words)
    beats_total = len(snapshot_beats)
    if beats_total < PERIOD_BEATS:
        raise ValueError("a snapshot shorter than one period never fills it")
    if len(sign_words) < blocks:
        raise ValueError("one sign word is needed for every block")

    table = [w & MASK32 for w in twiddle_words]
    code_bins, code_words_cs = code_spectrum(code_words, table)
    bins = np.array(code_bins, dtype=np.int64)

    rows_all, row_exponents_all, block_exponents = [], [], []
    results, fft_period0 = [], None
    restart = False
    grid = None
    G = 0

    for b in range(blocks):
        rows, row_exponents = [], []
        for p in range(PERIODS):
            period = PERIODS * b + p
            first_beat = PERIOD_BEATS * period
            beats = [snapshot_beats[(first_beat + m) % beats_total]
                     for m in range(PERIOD_BEATS)]
            if period > 0 and ((first_beat + PERIOD_BEATS - 1) // beats_total
                               > (first_beat - 1) // beats_total):
                restart = True

            wiped_i, wiped_q = _fill(beats, nco_freq, POINTS * period)
            re, im, exponent = _run_passes(wiped_i, wiped_q, table,
                                           HYPOTHESIS_PASSES,
                                           bins[:, 0], bins[:, 1])
            points = list(zip(re.tolist(), im.tolist()))
            if period == 0:
                fft_period0 = points
            row, row_exponent = window_row(points, start, exponent)
            rows.append(row)
            row_exponents.append(row_exponent)

        E_b = max(row_exponents)
        if b == 0:
            G = E_b
        samples = corner_turn(rows, row_exponents, sign_words[b], slip_rate, b)
        outputs = []
        for d in range(DELAY_BINS):
            outputs += doppler_fft(samples[PERIODS * d:PERIODS * (d + 1)])
        grid = grid_update(grid, outputs, b == 0, G, E_b)
        results += result_words(peaks(grid), grid_sum(grid), G, E_b, restart,
                                b == blocks - 1, b)

        rows_all += rows
        row_exponents_all += row_exponents
        block_exponents.append(E_b)

    return {
        "result": results,
        "code_bins": code_bins,
        "code_spectrum": code_words_cs,
        "rows": rows_all,
        "row_exponent": row_exponents_all,
        "fft_period0": fft_period0,
        "block_exponent": block_exponents,
        "grid_exponent": G,
        "grid": grid,
        "blocks": blocks,
    }

import math

import numpy as np

TAPS = 16
DELAY = (TAPS - 1) / 2
PHASES = 256
ROLLOFF = 0.1

# GENERATOR SCALE
LEVEL = 9                 # sample units per 64QAM grid step, data peaks near 125
PILOT = complex(7, 7)     # pilot symbol in grid steps (the corner point)
PULSE_SPAN = 32           # pulse truncation, symbols each side
OUTPUT_LEVEL = 16         # target lane output units per grid step

# DETECTOR CONSTANTS
INTERP_TAPS = (155, -34, 7)   # half-sample taps on the pair sums, /256
INTERP_SHIFT = 8
START_MARGIN = 4              # samples skipped after the first pilot symbol
DIFF_SHIFT = 5                # squared difference kept to 13 bits
DDS_BITS = 8                  # table address bits over a full turn
DDS_AMPLITUDE = 63
NORM_BITS = 12                # magnitude after normalization
CORDIC_STEPS = 12
ANGLE_BITS = 18               # angle unit 2**-18 symbol
INTERP_THRESHOLD = 1.8


def rrc(t):
    """Root-raised-cosine pulse, t in symbols, unit energy per symbol."""
    t = np.atleast_1d(np.asarray(t, dtype=float))
    b = ROLLOFF
    out = np.empty_like(t)
    zero = np.abs(t) < 1e-9
    edge = np.abs(np.abs(t) - 1 / (4 * b)) < 1e-9
    rest = ~(zero | edge)
    out[zero] = 1 - b + 4 * b / math.pi
    out[edge] = b / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * b))
                                    + (1 - 2 / math.pi) * math.cos(math.pi / (4 * b)))
    x = t[rest]
    out[rest] = ((np.sin(math.pi * x * (1 - b)) + 4 * b * x * np.cos(math.pi * x * (1 + b)))
                 / (math.pi * x * (1 - (4 * b * x) ** 2)))
    return out


# MATCHED FILTER TABLE

def coef_table(ratio):
    """256 phases of TAPS signed 8-bit taps for the lanes at `ratio` samples per symbol.

    Phase k stands for the fraction (k + 0.5) / 256, the middle of the
    positions that truncate to it. The gain puts the outer 64QAM point of
    make_signal() at about 7 * OUTPUT_LEVEL, unless the largest tap would pass
    127; below a ratio of about 1.9 the taps limit it.
    """
    t = np.arange(TAPS)
    frac = (np.arange(PHASES) + 0.5) / PHASES
    pulse = rrc(((t[None, :] + frac[:, None] - DELAY) / ratio).ravel()).reshape(PHASES, TAPS)
    energy = float(np.mean(np.sum(pulse ** 2, axis=1)))
    gain = OUTPUT_LEVEL * 128 / (LEVEL * energy)
    gain = min(gain, 127.4 / float(np.max(np.abs(pulse))))
    taps = np.clip(np.floor(pulse * gain + 0.5), -128, 127).astype(int)
    return [list(map(int, row)) for row in taps]


def coef_parts(table):
    """2048 16-bit ring words: part phase*8 + j holds taps 2j (low byte) and 2j+1."""
    parts = []
    for row in table:
        taps = list(row) + [0] * (16 - len(row))
        for j in range(8):
            parts.append((taps[2 * j] & 0xFF) | ((taps[2 * j + 1] & 0xFF) << 8))
    return parts


# SIGNAL GENERATOR

def make_symbols(ratio, n_samples, pilots, seed):
    """Symbol indices and grid values behind make_signal() with the same arguments."""
    first = -PULSE_SPAN - 16
    last = int(math.ceil((n_samples + DELAY) / ratio)) + PULSE_SPAN + 1
    index = np.arange(first, last)
    rng = np.random.default_rng(seed)
    grid = 2 * rng.integers(0, 8, size=(2, len(index))) - 7
    symbols = grid[0] + 1j * grid[1]
    for start in pilots:
        for m in range(48):
            k = start + m - first
            if 0 <= k < len(index):
                symbols[k] = PILOT * (1 - 2 * (m & 1))
    return index, symbols


def make_signal(ratio, n_samples, timing, pilots, seed, noise_db=None):
    """64QAM with root-raised-cosine pulses, as (I, Q) ints in [-128, 127].

    Symbol k is centred at sample time k*ratio - DELAY + timing(k)*ratio.
    noise_db is Es/N0 in dB, with N0 the noise power of one complex sample.
    """
    index, symbols = make_symbols(ratio, n_samples, pilots, seed)
    centre = np.array([k * ratio - DELAY + timing(int(k)) * ratio for k in index])
    n = np.arange(n_samples, dtype=float)
    x = np.zeros(n_samples, dtype=complex)
    block = 64
    for lo in range(0, len(index), block):
        c = centre[lo:lo + block]
        a = symbols[lo:lo + block]
        d = (n[None, :] - c[:, None]) / ratio
        near = np.abs(d) <= PULSE_SPAN
        p = np.zeros(d.shape)
        p[near] = rrc(d[near])
        x += (a[:, None] * p).sum(axis=0)
    x *= LEVEL
    if noise_db is not None:
        es = 42.0 * LEVEL ** 2 * ratio
        sigma = math.sqrt(es / 10 ** (noise_db / 10) / 2)
        rng = np.random.default_rng(seed + 0x5EED)
        x += sigma * (rng.standard_normal(n_samples) + 1j * rng.standard_normal(n_samples))
    i = np.clip(np.floor(x.real + 0.5), -128, 127).astype(int)
    q = np.clip(np.floor(x.imag + 0.5), -128, 127).astype(int)
    return list(zip(i.tolist(), q.tolist()))


# REGISTER VALUES

def ratio_word(r):
    return int(round(r * 2 ** 20))


def inv_ratio_word(r):
    return int(round(2 ** 16 / r))


def rows_for(r):
    return int(math.floor(48 * r / 8))


def interp_for(r):
    return r > INTERP_THRESHOLD


def detector_cycles(rows, interp):
    return 8 * rows * (1 + int(bool(interp))) + 48


def correction(e, ratio):
    return (e * ratio) >> 7


# DETECTOR
# Squared timing recovery with frequency aliasing on the alternating pilot,
# after "Symbol Synchronization of Single-Carrier Signal with Ultra-Low
# Oversampling Rate Based on Polyphase Filter" (Wang, Song, Hu), sections 2.1
# and 3. Every step below is bit-exact to the RTL detector.

def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def dds_table():
    """Quarter-wave table: entry k is cos(2 pi k / 2**DDS_BITS), k = 0 .. 2**(DDS_BITS-2)."""
    quarter = 1 << (DDS_BITS - 2)
    return [int(math.floor(DDS_AMPLITUDE * math.cos(2 * math.pi * k / (4 * quarter)) + 0.5))
            for k in range(quarter + 1)]


_DDS = dds_table()


def dds(phase):
    """cos and sin of a 17-bit phase (units 2**-17 of a turn), rounded to the table."""
    index = ((phase + (1 << (16 - DDS_BITS))) >> (17 - DDS_BITS)) & ((1 << DDS_BITS) - 1)
    quarter = 1 << (DDS_BITS - 2)
    part = index >> (DDS_BITS - 2)
    k = index & (quarter - 1)
    near = _DDS[k]
    far = _DDS[quarter - k]
    if part == 0:
        return near, far
    if part == 1:
        return -far, near
    if part == 2:
        return -near, -far
    return far, -near


def atan_table():
    return [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** ANGLE_BITS + 0.5))
            for i in range(CORDIC_STEPS)]


_ATAN = atan_table()


def p0_extend(p0):
    """p0 as a 25-bit value: the 24-bit word is read modulo 16 samples, in [-2, 14)."""
    p0 &= 0xFFFFFF
    top = (p0 >> 21) & 7 == 7
    value = p0 - (1 << 24) if top else p0
    return value


def interpolate(samples):
    """Half-sample points of the buffer, zero outside it, as (I, Q) in 9 bits."""
    n = len(samples)
    half = len(INTERP_TAPS)

    def at(j):
        return samples[j] if 0 <= j < n else (0, 0)

    out = []
    for j in range(n):
        acc_i = 0
        acc_q = 0
        for k in range(1, half + 1):
            a = at(j + 1 - k)
            b = at(j + k)
            acc_i += INTERP_TAPS[k - 1] * (a[0] + b[0])
            acc_q += INTERP_TAPS[k - 1] * (a[1] + b[1])
        rounding = 1 << (INTERP_SHIFT - 1)
        out.append(((acc_i + rounding) >> INTERP_SHIFT, (acc_q + rounding) >> INTERP_SHIFT))
    return out


def correlate(samples, p0, inv_ratio, interp):
    """Windowed correlation of the squared-sample differences with the DDS.

    Returns (re, im, step) with step the DDS increment in 2**-17 turns.
    """
    count = len(samples)
    if interp:
        half = interpolate(samples)
        stream = []
        for j in range(count):
            stream.append(samples[j])
            stream.append(half[j])
        step = inv_ratio & 0xFFFF
    else:
        stream = list(samples)
        step = (inv_ratio & 0xFFFF) << 1
    steps = len(stream)

    # Window from START_MARGIN samples after the first pilot symbol to the end
    p0x = p0_extend(p0)
    start = (p0x + (START_MARGIN << 20)) >> (20 - int(bool(interp)))
    middle = (steps + start) >> 1

    last = 0
    run_re = run_im = 0
    win_re = win_im = 0
    phase = 0
    for m, (i, q) in enumerate(stream):
        power = i * i + q * q
        delta = (power - last) >> DIFF_SHIFT
        last = power
        c, s = dds(phase)
        phase = (phase + step) & 0x1FFFF
        if m < start:
            continue
        run_re += delta * c
        run_im += delta * s
        if m < middle:
            win_re -= run_re
            win_im -= run_im
        else:
            win_re += run_re
            win_im += run_im
    return win_re, win_im, step


def cordic(re, im):
    """Angle of (re, im) in 2**-18 turns, after normalizing to NORM_BITS."""
    magnitude = (re ^ (re >> 63)) | (im ^ (im >> 63))
    shift = max(0, magnitude.bit_length() - NORM_BITS)
    x = re >> shift
    y = im >> shift
    angle = 0
    if x < 0:
        x = -x
        y = -y
        angle = 1 << (ANGLE_BITS - 1)
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += _ATAN[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= _ATAN[i]
    return angle & ((1 << ANGLE_BITS) - 1)


def expected_phase(p0, inv_ratio):
    """p0 * INV_RATIO in 2**-18 turns, modulo one turn."""
    product = p0_extend(p0) * (inv_ratio & 0xFFFF)
    return (product >> 18) & ((1 << ANGLE_BITS) - 1)


def estimate_fine(samples, p0, ratio, inv_ratio, interp):
    """Error before the final rounding, in 2**-18 symbol, signed 18 bits."""
    re, im, step = correlate(samples, p0, inv_ratio, interp)
    angle = cordic(re, im)
    # The difference of squares lags half a DDS step and turns by a quarter
    error = angle + (1 << (ANGLE_BITS - 2)) - step - expected_phase(p0, inv_ratio)
    return _signed(error, ANGLE_BITS)


def estimate(samples, p0, ratio, inv_ratio, interp):
    """Timing error in 1/128 symbol, -64 to 63."""
    fine = estimate_fine(samples, p0, ratio, inv_ratio, interp)
    shift = ANGLE_BITS - 7
    return _signed((fine + (1 << (shift - 1))) >> shift, 7)

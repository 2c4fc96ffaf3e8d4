#!/usr/bin/env python3
import argparse
import math
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dsp  # noqa: E402

# The bias at one timing offset is the mean error before the final rounding
# over the pilot alignments, on noise-free signals. It must stay under 1/256
# symbol from 8/7 to 2 with INTERP as interp_for() sets it.
LIMIT = 1 / 256
OFFSETS = [-0.48, -0.36, -0.24, -0.12, 0.0, 0.12, 0.24, 0.36, 0.48]
ALIGNMENTS = range(40, 56)
RATIOS = [8 / 7, 1.2, 1.25, 4 / 3, 1.4, 1.45, 1.5, 1.55, 1.6, 1.65, 1.7, 1.75,
          1.78, 1.8, 1.82, 1.85, 1.9, 1.92, 1.94, 1.96, 1.98, 2.0]


def capture(ratio_value, first, offset, seed):
    """Buffer, p0 word and settings for a pilot at symbol `first`.

    The block issues symbol k at position k * R in samples from its first
    accepted sample, with R the ratio register's value, and captures rows
    from the cycle in which the pilot's first symbol is issued.
    """
    word = dsp.ratio_word(ratio_value)
    exact = word / 2 ** 20
    rows = dsp.rows_for(exact)
    position = first * exact
    cycle = int(math.floor(position / 8))
    signal = dsp.make_signal(exact, 8 * cycle + 8 * rows, lambda k: offset, [first], seed)
    buffer = signal[8 * cycle - 8: 8 * cycle - 8 + 8 * rows]
    p0 = int(round((position - 8 * cycle + 8 - dsp.DELAY) * 2 ** 20)) & 0xFFFFFF
    return buffer, p0, word, dsp.inv_ratio_word(exact)


def errors(task):
    """Fine errors in symbols for one ratio, offset and INTERP setting."""
    ratio_value, offset, interp = task
    out = []
    for first in ALIGNMENTS:
        buffer, p0, word, inv = capture(ratio_value, first, offset, first * 7919)
        fine = dsp.estimate_fine(buffer, p0, word, inv, interp)
        out.append(fine / 2 ** dsp.ANGLE_BITS - offset)
    return ratio_value, offset, interp, out


def correct_timing(task):
    """Rounded estimates at offset 0 over frames and alignments."""
    ratio_value, frame = task
    out = []
    for first in ALIGNMENTS:
        buffer, p0, word, inv = capture(ratio_value, first, 0.0, 1000 * frame + first)
        out.append(dsp.estimate(buffer, p0, word, inv, dsp.interp_for(ratio_value)))
    return out


def main():
    parser = argparse.ArgumentParser(description='Detector bias against ratio, with and without INTERP.')
    parser.add_argument('--jobs', type=int, default=3)
    args = parser.parse_args()

    tasks = [(r, t, i) for r in RATIOS for t in OFFSETS for i in (False, True)]
    with ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(errors, tasks))
        frames = list(pool.map(correct_timing, [(r, f) for r in (8 / 7, 1.5, 2.0) for f in range(4)]))

    bias = {}
    spread = {}
    for ratio_value, offset, interp, out in results:
        key = (ratio_value, interp)
        bias[key] = max(bias.get(key, 0.0), abs(float(np.mean(out))))
        spread[key] = max(spread.get(key, 0.0), max(abs(x) for x in out))

    print('Worst bias over %d offsets, mean of %d alignments, in 1/1000 symbol'
          % (len(OFFSETS), len(ALIGNMENTS)))
    print()
    print('%-7s %-12s %-12s %-9s %-12s' % ('ratio', 'INTERP off', 'INTERP on', 'INTERP', 'worst trial'))
    failed = False
    for ratio_value in RATIOS:
        chosen = dsp.interp_for(ratio_value)
        in_force = bias[(ratio_value, chosen)]
        failed |= in_force >= LIMIT
        print('%-7.3f %-12.2f %-12.2f %-9s %-12.2f' % (
            ratio_value, 1000 * bias[(ratio_value, False)], 1000 * bias[(ratio_value, True)],
            'on' if chosen else 'off', 1000 * spread[(ratio_value, chosen)]))

    plain_ok = [r for r in RATIOS if bias[(r, False)] < LIMIT]
    half_ok = [r for r in RATIOS if bias[(r, True)] < LIMIT]
    plain_edge = max(r for r in plain_ok if all(x in plain_ok for x in RATIOS if x <= r))
    half_edge = min(r for r in half_ok if all(x in half_ok for x in RATIOS if x >= r))
    print()
    print('INTERP off meets %.4f from 8/7 to %.3f; INTERP on meets it from %.3f to 2.'
          % (LIMIT, plain_edge, half_edge))
    print('Threshold in interp_for(): above %.2f' % dsp.INTERP_THRESHOLD)
    if not half_edge <= dsp.INTERP_THRESHOLD <= plain_edge:
        failed = True
        print('FAIL: the threshold lies outside the range where both settings meet the limit')

    estimates = [e for out in frames for e in out]
    nonzero = [e for e in estimates if e != 0]
    print('Correct timing at 8/7, 1.5 and 2: %d estimates, %d not 0 %s'
          % (len(estimates), len(nonzero), sorted(set(nonzero))))
    failed |= any(abs(e) > 1 for e in estimates)

    print('FAIL' if failed else 'PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

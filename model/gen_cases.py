#!/usr/bin/env python3
"""Write the test vectors in tests/cases, or tests/cases_t4 with --taps 4, from the reference model."""

import random
import sys
import time
from pathlib import Path

import sic_model
from sic_model import BEATS_PER_TONE, COLUMNS, ELEMENTS, Block, Config, pack_beat, beat_position

# Stimulus uses integers only, so that the vectors do not depend on the
# host's floating point.

BASIS_AMPLITUDE = 8192
WANTED_AMPLITUDE = 512
TONE_SPAN = 1024

# Leakage amplitude of each tap, own element first
LEAK_AMPLITUDES = (12000, 5000, 5000, 3000)


def random_tone(rng, amplitude):
    return (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))


def random_gain(rng, amplitude):
    """Gain in Q15 with a slow drift over the tones."""
    start = random_tone(rng, amplitude)
    drift = random_tone(rng, amplitude // 4)
    return start, drift


def leakage_channel(rng, taps, amplitudes=LEAK_AMPLITUDES):
    """Per column and antenna, a list of (element, gain) on the antenna's own neighbours."""
    e = sic_model.tap_map(taps)
    return [[[(element, random_gain(rng, amplitude)) for element, amplitude in zip(e[r], amplitudes)]
             for r in range(ELEMENTS)]
            for c in range(COLUMNS)]


def leak(paths, basis, t):
    total_I = 1 << 14
    total_Q = 1 << 14
    for element, ((start_I, start_Q), (drift_I, drift_Q)) in paths:
        h_I = start_I + (drift_I * t) // TONE_SPAN
        h_Q = start_Q + (drift_Q * t) // TONE_SPAN
        B_I, B_Q = basis[element]
        total_I += h_I * B_I - h_Q * B_Q
        total_Q += h_I * B_Q + h_Q * B_I
    return total_I >> 15, total_Q >> 15


def receive_tones(rng, channel, B, wanted_amplitude=WANTED_AMPLITUDE):
    """Leakage of the basis plus a wanted signal, checked to fit 16 bits."""
    Y = []
    for t, tone in enumerate(B):
        columns = []
        for c in range(COLUMNS):
            antennas = []
            for r in range(ELEMENTS):
                leak_I, leak_Q = leak(channel[c][r], tone[c], t)
                wanted_I, wanted_Q = random_tone(rng, wanted_amplitude)
                Y_I, Y_Q = leak_I + wanted_I, leak_Q + wanted_Q
                assert -32768 <= Y_I <= 32767 and -32768 <= Y_Q <= 32767, 'receive tone beyond 16 bits'
                antennas.append((Y_I, Y_Q))
            columns.append(antennas)
        Y.append(columns)
    return Y


def basis_tones(rng, N, amplitude=BASIS_AMPLITUDE):
    return [[[random_tone(rng, amplitude) for r in range(ELEMENTS)] for c in range(COLUMNS)]
            for t in range(N)]


def beats(tones):
    """Tones [t][c][r] in stream order."""
    result = []
    for j in range(BEATS_PER_TONE * len(tones)):
        t, h, c = beat_position(j)
        result.append(pack_beat(tones[t][c][4 * h:4 * h + 4]))
    return result


def leakage_symbols(rng, configs, channel):
    symbols = []
    for config in configs:
        B = basis_tones(rng, config.tones)
        Y = receive_tones(rng, channel, B)
        symbols.append((config, beats(Y), beats(B)))
    return symbols


# Cases

def smoke(rng, taps):
    channel = leakage_channel(rng, taps)
    return leakage_symbols(rng, [Config(8)] * 3, channel)


def workload(rng, taps):
    channel = leakage_channel(rng, taps)
    return leakage_symbols(rng, [Config(1020)] * 2, channel)


def config(rng, taps):
    channel = leakage_channel(rng, taps)
    configs = [
        Config(16, 0x1000, 1, 0x00010000, 0, 0),
        Config(64, 0x4000, 0, 0x00001000, 0, 0),
        Config(64, 0x4000, 0, 0x00001000, 1, 0),
        Config(32, 0xFFFF, 1, 0xFFFFFFFF, 0, 0),
        Config(64, 0x2000, 2, 0x00000000, 0, 1),
        Config(2, 0xFFFF, 15, 0x00010000, 0, 1),
    ]
    return leakage_symbols(rng, configs, channel)


def edge_taps(rng, taps):
    # Leakage into the end antennas from their second and third taps only,
    # which a tap map that wraps around the column would miss. With four taps
    # every antenna also leaks from its fourth tap, which the column's edge
    # decides for antennas 0, 1, 6 and 7 and the tie at distance two for
    # antennas 2 to 5.
    channel = [[[] for r in range(ELEMENTS)] for c in range(COLUMNS)]
    for c in range(COLUMNS):
        channel[c][0] = [(1, random_gain(rng, 12000)), (2, random_gain(rng, 8000))]
        channel[c][7] = [(6, random_gain(rng, 12000)), (5, random_gain(rng, 8000))]
        if taps == 4:
            for r, fourth in enumerate(sic_model.tap_map(4)):
                channel[c][r].append((fourth[3], random_gain(rng, 8000)))
    return leakage_symbols(rng, [Config(32, mu=0x4000)] * 3, channel)


def small_n(rng, taps):
    channel = leakage_channel(rng, taps)
    return leakage_symbols(rng, [Config(2), Config(4)] * 4, channel)


def saturation_tone(rng, kind):
    if kind == 'corner':
        return (rng.choice((32767, -32768, -32767, 0)), rng.choice((32767, -32768, 1, -1)))
    if kind == 'full':
        return random_tone(rng, 32767)
    if kind == 'small':
        return random_tone(rng, 48)
    if kind == 'lowest':
        return (-32768, -32768)
    return (0, 0)


def saturation(rng, taps):
    # Full-scale receive tones against full-scale, small and zero basis
    # tones, with DELTA 0 so that the normalization sees D = 0 and D < 2^14.
    # With four taps a fourth symbol has DELTA 0xFFFFFFFF, so D reaches its
    # largest value, 3 * 2^32 - 1, where every tap element is (-32768, -32768).
    configs = [Config(16, 0xFFFF, 0, 0, 0, 0)] * 3
    if taps == 4:
        configs.append(Config(16, 0xFFFF, 0, 0xFFFFFFFF, 0, 0))
    symbols = []
    for config in configs:
        B = []
        Y = []
        for t in range(config.tones):
            B_columns = []
            Y_columns = []
            for c in range(COLUMNS):
                kind = rng.choice(('corner', 'full', 'small', 'zero'))
                if config.delta == 0xFFFFFFFF and c == t % COLUMNS:
                    kind = 'lowest'
                B_columns.append([saturation_tone(rng, kind) for r in range(ELEMENTS)])
                Y_columns.append([saturation_tone(rng, rng.choice(('corner', 'full')))
                                  for r in range(ELEMENTS)])
            B.append(B_columns)
            Y.append(Y_columns)
        symbols.append((config, beats(Y), beats(B)))
    return symbols


# Cases of the four-tap derivative alone

def strong_tone(rng):
    return tuple(rng.choice((-1, 1)) * rng.randint(BASIS_AMPLITUDE // 2, BASIS_AMPLITUDE) for part in range(2))


def single_element(rng, taps):
    # Symbol s drives the basis of element s alone, in every column, and every
    # antenna receives that element's leakage. Only the antennas with element
    # s among their taps can cancel it; every other antenna's estimate is zero.
    # MU 0xFFFF and ALPHA 0 let the odd tone of each pair apply what the even
    # tone learnt, and the basis is never small, so that the odd tones cancel.
    symbols = []
    for s in range(ELEMENTS):
        config = Config(16, 0xFFFF, 0, 0x10000, 0, 0)
        channel = [[[(s, random_gain(rng, 12000))] for r in range(ELEMENTS)] for c in range(COLUMNS)]
        B = [[[strong_tone(rng) if r == s else (0, 0) for r in range(ELEMENTS)]
              for c in range(COLUMNS)] for t in range(config.tones)]
        Y = receive_tones(rng, channel, B, WANTED_AMPLITUDE // 8)
        symbols.append((config, beats(Y), beats(B)))
    return symbols


def interlock(rng, taps):
    # MU 0xFFFF and ALPHA 0 make every update a large step, so the odd tone of
    # each pair applies coefficients far from those that the even tone applied.
    channel = leakage_channel(rng, taps)
    return leakage_symbols(rng, [Config(64, 0xFFFF, 0, 0x10000, 0, 0)] * 2, channel)


def pace_symbols(rng, taps):
    # A 2-tone symbol to adapt on, then one for each column and half (lane)
    channel = leakage_channel(rng, taps)
    return leakage_symbols(rng, [Config(2, 0x8000, 0, 0x10000, 0, 0)] * 17, channel)


def pace_short(rng, taps):
    # In symbol 1 + l the beat after lane l's beat of tone 0 in the same column
    # comes one cycle short of 4T, so it passes uncancelled and skips its update.
    return [(config, rx, bs, [] if s == 0 else [s - 1 + 8])
            for s, (config, rx, bs) in enumerate(pace_symbols(rng, taps))]


SUM_CORNERS = ((-32768, -32768), (-32768, 32767), (32767, 32767), (32767, -32768))


def sum_corner(rng, taps):
    # Symbol 0 drives every coefficient of the pairs it uses to (-32768, -32768): a basis of
    # (-1, -1) with DELTA 0 gives n = 0, and MU 0xFFFF with ALPHA 0 clamps every step. Symbol 1,
    # frozen, gives each column one of the four corners of the basis on all its elements in turn,
    # which takes the apply sum to both ends of each part. The imaginary part's top is
    # 4 x 2^31 + 2^14, one step beyond 34 bits signed.
    N = 16
    B = [[[(-1, -1)] * ELEMENTS for c in range(COLUMNS)] for t in range(N)]
    Y = [[[(0, 32767)] * ELEMENTS for c in range(COLUMNS)] for t in range(N)]
    symbols = [(Config(N, 0xFFFF, 0, 0, 0, 0), beats(Y), beats(B))]
    B = [[[SUM_CORNERS[(t + c) % 4]] * ELEMENTS for c in range(COLUMNS)] for t in range(N)]
    Y = [[[random_tone(rng, 32767) for r in range(ELEMENTS)] for c in range(COLUMNS)] for t in range(N)]
    symbols.append((Config(N, 0xFFFF, 0, 0, 1, 0), beats(Y), beats(B)))
    return symbols


CASES = {
    'smoke': (smoke, 'three 8-tone symbols at the reset configuration'),
    'workload': (workload, 'two 1,020-tone symbols at the reset configuration, the full-rate run'),
    'config': (config, 'N, MU, ALPHA, DELTA, FREEZE and CLEAR changed between six symbols'),
    'edge_taps': (edge_taps, 'leakage into antennas 0 and 7 from their outer taps only'),
    'small_n': (small_n, 'eight symbols of 2 and 4 tones, alternating'),
    'saturation': (saturation, 'full-scale tones, MU 0xFFFF and DELTA 0'),
}

FOUR_TAP_CASES = {
    'single_element': (single_element, 'eight 16-tone symbols, each with the basis of one element alone'),
    'interlock': (interlock, 'two 64-tone symbols at MU 0xFFFF and ALPHA 0, for the interlock at full rate'),
    'pace_exact': (pace_symbols, 'seventeen 2-tone symbols, every beat cancelled'),
    'pace_short': (pace_short, 'the symbols of pace_exact, one beat of each but the first uncancelled'),
    'sum_corner': (sum_corner, 'coefficients and basis at (-32768, -32768), the apply sum at 2^33 + 2^14'),
}

# Cases that share another's stimulus take its seed.
SEEDS = {'pace_short': 'pace_exact'}


def normalization_extremes(symbols, taps):
    """Count antennas and tones whose D is 0 and whose D is below 2^14, and give the largest D."""
    e = sic_model.tap_map(taps)
    zero = small = largest = 0
    for config, rx, bs in symbols:
        if config.freeze:
            continue
        for j in range(0, len(bs), BEATS_PER_TONE):
            for c in range(COLUMNS):
                tones = sic_model.unpack_beat(bs[j + c]) + sic_model.unpack_beat(bs[j + COLUMNS + c])
                for r in range(ELEMENTS):
                    D = config.delta + sum(I * I + Q * Q for I, Q in (tones[k] for k in e[r]))
                    zero += D == 0
                    small += 0 < D < (1 << 14)
                    largest = max(largest, D)
    return zero, small, largest


def tone_of(beat_list, j, i):
    return sic_model.unpack_beat(beat_list[j])[i]


def check_single_element(symbols, results):
    """Antennas without the driven element among their taps pass unchanged, the others cancel it on odd tones."""
    e = sic_model.tap_map(4)
    for s, ((config, rx, bs), (cx, power)) in enumerate(zip(symbols, results)):
        for c in range(COLUMNS):
            for r in range(ELEMENTS):
                places = [16 * t + 8 * (r // 4) + c for t in range(config.tones)]
                odd = places[1::2]
                received = sum(I * I + Q * Q for I, Q in (tone_of(rx, j, r % 4) for j in odd))
                residual = sum(I * I + Q * Q for I, Q in (tone_of(cx, j, r % 4) for j in odd))
                if s in e[r]:
                    assert 16 * residual < received, f'single_element: element {s} not cancelled on antenna {r}'
                    assert all(tone_of(rx, j, r % 4) != tone_of(cx, j, r % 4) for j in odd), \
                        f'single_element: an odd tone of antenna {r} passes element {s} unchanged'
                else:
                    assert all(tone_of(rx, j, r % 4) == tone_of(cx, j, r % 4) for j in places), \
                        f'single_element: element {s} changed antenna {r}, which lacks it'


def generate(name, folder, taps):
    build, summary = {**CASES, **FOUR_TAP_CASES}[name]
    started = time.perf_counter()
    rng = random.Random(f'kolguyev-sic {SEEDS.get(name, name)}')
    symbols = build(rng, taps)
    uncancelled = [symbol[3] if len(symbol) > 3 else [] for symbol in symbols]
    symbols = [symbol[:3] for symbol in symbols]

    sic_model.saturations.clear()
    sic_model.peaks.clear()
    block = Block(taps)
    results = [block.symbol(config, rx, bs, passed)
               for (config, rx, bs), passed in zip(symbols, uncancelled)]
    sic_model.write_case(folder / name, symbols, results, uncancelled)

    counts = dict(sic_model.saturations)
    print(f'{name}: {len(symbols)} symbols, {sum(len(rx) for c, rx, bs in symbols)} beats, '
          f'{time.perf_counter() - started:.1f} s, saturations {counts}')
    for (config, rx, bs), (cx, power) in zip(symbols, results):
        print(f'  N {config.tones:4d}  freeze {config.freeze}  clear {config.clear}  '
              f'POWER {" ".join(f"{value:8d}" for value in power)}')

    if name == 'saturation':
        zero, small, largest = normalization_extremes(symbols, taps)
        print(f'  D = 0 at {zero}, 0 < D < 2^14 at {small} antenna tones, largest D {largest:#x}, '
              f'largest |A| {sic_model.peaks["A"]:#x}')
        for label in ('R', 'g', 'C'):
            assert counts.get(label, 0) > 0, f'saturation case never clamps {label}'
        assert zero > 0 and small > 0, 'saturation case misses D = 0 or D < 2^14'
        if taps == 4:
            assert largest == 3 * (1 << 32) - 1, 'saturation case misses the largest D'
            assert sic_model.peaks['A'] > 3 * (1 << 31) + (1 << 14), \
                'saturation case keeps |A| within the reach of three taps'
    elif name == 'sum_corner':
        print(f'  largest |A| {sic_model.peaks["A"]:#x}')
        assert sic_model.peaks['A'] >= 1 << 33, 'sum_corner keeps |A| within 34 bits signed'
        assert all(tap == (-32768, -32768) for column in block.C for pair in column[:8]
                   for antenna in pair for tap in antenna), 'sum_corner leaves a coefficient off the corner'
    elif name == 'single_element':
        check_single_element(symbols, results)
    elif name == 'pace_short':
        # Each uncancelled beat must differ from its cancelled value, or the bench could not tell.
        block = Block(taps)
        exact = [block.symbol(*symbol) for symbol in symbols]
        for s, ((config, rx, bs), (cx, power), passed) in enumerate(zip(symbols, results, uncancelled)):
            for j in passed:
                assert cx[j] == rx[j] != exact[s][0][j], f'pace_short: beat {j} of symbol {s} cannot be told apart'
    elif name in ('smoke', 'workload', 'edge_taps'):
        first = sum(results[0][1])
        last = sum(results[-1][1])
        assert last < first, f'{name}: POWER does not fall over the symbols'
    return summary


def main():
    arguments = sys.argv[1:]
    taps = sic_model.NUM_TAPS
    if arguments[:1] == ['--taps']:
        taps = int(arguments[1])
        arguments = arguments[2:]
    if taps not in (3, 4):
        sys.exit(f'no cases for {taps} taps')
    folder = Path(arguments[0]) if arguments else Path(__file__).parent.parent / 'tests' / 'cases'
    names = arguments[1:] or list(CASES) + (list(FOUR_TAP_CASES) if taps == 4 else [])
    for name in names:
        generate(name, folder, taps)


if __name__ == '__main__':
    main()

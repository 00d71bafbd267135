#!/usr/bin/env python3
"""Write the test vectors in tests/cases from the reference model."""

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


def random_tone(rng, amplitude):
    return (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))


def random_gain(rng, amplitude):
    """Gain in Q15 with a slow drift over the tones."""
    start = random_tone(rng, amplitude)
    drift = random_tone(rng, amplitude // 4)
    return start, drift


def leakage_channel(rng, amplitudes):
    """Per column and antenna, a list of (element, gain) on the antenna's own neighbours."""
    e = sic_model.tap_map()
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

def smoke(rng):
    channel = leakage_channel(rng, (12000, 5000, 5000))
    return leakage_symbols(rng, [Config(8)] * 3, channel)


def workload(rng):
    channel = leakage_channel(rng, (12000, 5000, 5000))
    return leakage_symbols(rng, [Config(1020)] * 2, channel)


def config(rng):
    channel = leakage_channel(rng, (12000, 5000, 5000))
    configs = [
        Config(16, 0x1000, 1, 0x00010000, 0, 0),
        Config(64, 0x4000, 0, 0x00001000, 0, 0),
        Config(64, 0x4000, 0, 0x00001000, 1, 0),
        Config(32, 0xFFFF, 1, 0xFFFFFFFF, 0, 0),
        Config(64, 0x2000, 2, 0x00000000, 0, 1),
        Config(2, 0xFFFF, 15, 0x00010000, 0, 1),
    ]
    return leakage_symbols(rng, configs, channel)


def edge_taps(rng):
    # Leakage into the end antennas from their second and third taps only,
    # which a tap map that wraps around the column would miss.
    channel = [[[] for r in range(ELEMENTS)] for c in range(COLUMNS)]
    for c in range(COLUMNS):
        channel[c][0] = [(1, random_gain(rng, 12000)), (2, random_gain(rng, 8000))]
        channel[c][7] = [(6, random_gain(rng, 12000)), (5, random_gain(rng, 8000))]
    return leakage_symbols(rng, [Config(32, mu=0x4000)] * 3, channel)


def small_n(rng):
    channel = leakage_channel(rng, (12000, 5000, 5000))
    return leakage_symbols(rng, [Config(2), Config(4)] * 4, channel)


def saturation_tone(rng, kind):
    if kind == 'corner':
        return (rng.choice((32767, -32768, -32767, 0)), rng.choice((32767, -32768, 1, -1)))
    if kind == 'full':
        return random_tone(rng, 32767)
    if kind == 'small':
        return random_tone(rng, 48)
    return (0, 0)


def saturation(rng):
    # Full-scale receive tones against full-scale, small and zero basis
    # tones, with DELTA 0 so that the normalization sees D = 0 and D < 2^14.
    configs = [Config(16, 0xFFFF, 0, 0, 0, 0)] * 3
    symbols = []
    for config in configs:
        B = []
        Y = []
        for t in range(config.tones):
            B_columns = []
            Y_columns = []
            for c in range(COLUMNS):
                kind = rng.choice(('corner', 'full', 'small', 'zero'))
                B_columns.append([saturation_tone(rng, kind) for r in range(ELEMENTS)])
                Y_columns.append([saturation_tone(rng, rng.choice(('corner', 'full')))
                                  for r in range(ELEMENTS)])
            B.append(B_columns)
            Y.append(Y_columns)
        symbols.append((config, beats(Y), beats(B)))
    return symbols


CASES = {
    'smoke': (smoke, 'three 8-tone symbols at the reset configuration'),
    'workload': (workload, 'two 1,020-tone symbols at the reset configuration, the full-rate run'),
    'config': (config, 'N, MU, ALPHA, DELTA, FREEZE and CLEAR changed between six symbols'),
    'edge_taps': (edge_taps, 'leakage into antennas 0 and 7 from their outer taps only'),
    'small_n': (small_n, 'eight symbols of 2 and 4 tones, alternating'),
    'saturation': (saturation, 'full-scale tones, MU 0xFFFF and DELTA 0'),
}


def normalization_extremes(symbols):
    """Count antennas and tones whose D is 0 and whose D is below 2^14."""
    e = sic_model.tap_map()
    zero = small = 0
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
    return zero, small


def generate(name, folder):
    build, summary = CASES[name]
    started = time.perf_counter()
    rng = random.Random(f'kolguyev-sic {name}')
    symbols = build(rng)

    sic_model.saturations.clear()
    block = Block()
    results = [block.symbol(config, rx, bs) for config, rx, bs in symbols]
    sic_model.write_case(folder / name, symbols, results)

    counts = dict(sic_model.saturations)
    print(f'{name}: {len(symbols)} symbols, {sum(len(rx) for c, rx, bs in symbols)} beats, '
          f'{time.perf_counter() - started:.1f} s, saturations {counts}')
    for (config, rx, bs), (cx, power) in zip(symbols, results):
        print(f'  N {config.tones:4d}  freeze {config.freeze}  clear {config.clear}  '
              f'POWER {" ".join(f"{value:8d}" for value in power)}')

    if name == 'saturation':
        zero, small = normalization_extremes(symbols)
        print(f'  D = 0 at {zero}, 0 < D < 2^14 at {small} antenna tones')
        for label in ('R', 'g', 'C'):
            assert counts.get(label, 0) > 0, f'saturation case never clamps {label}'
        assert zero > 0 and small > 0, 'saturation case misses D = 0 or D < 2^14'
    elif name in ('smoke', 'workload', 'edge_taps'):
        first = sum(results[0][1])
        last = sum(results[-1][1])
        assert last < first, f'{name}: POWER does not fall over the symbols'
    return summary


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).parent.parent / 'tests' / 'cases'
    names = sys.argv[2:] or list(CASES)
    for name in names:
        generate(name, folder)


if __name__ == '__main__':
    main()

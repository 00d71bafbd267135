#!/usr/bin/env python3
"""Write the cases of the contract bench (tests/contract/cases, cases_t4 with --taps 4) from the reference model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / 'model'))

import sic_model
from sic_model import BEATS_PER_TONE, COLUMNS, ELEMENTS, Block, Config
from gen_cases import basis_tones, beats, leakage_channel, leakage_symbols, receive_tones


# Symbols the bench plays at the pins in order; uncancelled lists the beats of a
# symbol that the bench does not send, which therefore neither cancel nor update.
def overtake(rng, taps):
    channel = leakage_channel(rng, taps)
    return leakage_symbols(rng, [Config(2, 0xA000, 1, 0x10000)] * 4, channel), [[], [], [], []]


def update_gap(rng, taps):
    channel = leakage_channel(rng, taps)
    return leakage_symbols(rng, [Config(2, 0xE000, 1, 0x10000)] * 4, channel), [[], [], [], []]


def clear_restart(rng, taps):
    channel = leakage_channel(rng, taps)
    return leakage_symbols(rng, [Config(4)] * 4, channel), [[], [], [], []]


def slot_restart(rng, taps):
    # Symbol 1 sends receive beat 0 alone, so only that beat updates.
    channel = leakage_channel(rng, taps)
    symbols = leakage_symbols(rng, [Config(2, 0xE000, 0, 0x10000)] * 4, channel)
    return symbols, [[], list(range(1, 2 * BEATS_PER_TONE)), [], []]


# Symbols 1 to 4 send the receive beats up to column 6, half 0 of tone 0, 2, 4
# and 6, and the next symbol's basis restarts a few cycles after that beat.
IDLE_TONES = 8
IDLE_LAST_TONES = (0, 2, 4, 6)


def slot_idle(rng, taps):
    channel = leakage_channel(rng, taps)
    symbols = leakage_symbols(rng, [Config(IDLE_TONES, 0xE000, 0, 0x10000)] * 7, channel)
    beats = BEATS_PER_TONE * IDLE_TONES
    unsent = [list(range(BEATS_PER_TONE * tone + 7, beats)) for tone in IDLE_LAST_TONES]
    return symbols, [[]] + unsent + [[], []]


# Symbols 3 and 4 share one basis with only tone 3 set, so their coefficients change only where a
# beat of tone 3 is cancelled. Symbol 3 sends its receive beats up to beat 56, and symbol 4, a
# restart on the same basis, is whole. In passed_estimate beats 48 to 56 of symbol 3 pass
# uncancelled; in passed_estimate_cancelled they are cancelled and update.
ESTIMATE_TONES = 6
ESTIMATE_LAST = 56


def estimate_symbols(rng, taps):
    channel = leakage_channel(rng, taps)
    config = Config(ESTIMATE_TONES, 0x6000, 1, 0x10000)
    symbols = leakage_symbols(rng, [config] * 3, channel)
    B = basis_tones(rng, ESTIMATE_TONES)
    for t in range(ESTIMATE_TONES):
        if t != 3:
            B[t] = [[(0, 0)] * ELEMENTS for c in range(COLUMNS)]
    for s in range(2):
        symbols.append((config, beats(receive_tones(rng, channel, B)), beats(B)))
    return symbols


def passed_estimate(rng, taps):
    unsent = list(range(ESTIMATE_LAST + 1, BEATS_PER_TONE * ESTIMATE_TONES))
    return estimate_symbols(rng, taps), [[], [], [], list(range(48, ESTIMATE_LAST + 1)) + unsent, []]


def passed_estimate_cancelled(rng, taps):
    unsent = list(range(ESTIMATE_LAST + 1, BEATS_PER_TONE * ESTIMATE_TONES))
    return estimate_symbols(rng, taps), [[], [], [], unsent, []]


# Symbol 2 sends its receive beats up to beat 159 (tone 9). Symbol 3 has a basis in tones 7 to 11
# alone, whose beats pass uncancelled, so it changes no coefficient, and symbols 4 and 5 go on from
# what symbol 2 left.
CUT_TONES = 12
CUT_RECEIVE_LAST = 159
CUT_FIRST_DROPPED = 7


def cut_basis(rng, taps):
    channel = leakage_channel(rng, taps)
    config = Config(CUT_TONES, 0x6000, 1, 0x10000)
    symbols = leakage_symbols(rng, [config] * 3, channel)
    B = basis_tones(rng, CUT_TONES)
    for t in range(CUT_FIRST_DROPPED):
        B[t] = [[(0, 0)] * ELEMENTS for c in range(COLUMNS)]
    symbols.append((config, beats(receive_tones(rng, channel, B)), beats(B)))
    symbols += leakage_symbols(rng, [config] * 2, channel)
    beats_per_symbol = BEATS_PER_TONE * CUT_TONES
    uncancelled = [[], [], list(range(CUT_RECEIVE_LAST + 1, beats_per_symbol)),
                   list(range(BEATS_PER_TONE * CUT_FIRST_DROPPED, beats_per_symbol)), [], []]
    return symbols, uncancelled


CASES = {
    'overtake': overtake,
    'update_gap': update_gap,
    'clear_restart': clear_restart,
    'slot_restart': slot_restart,
    'slot_idle': slot_idle,
    'passed_estimate': passed_estimate,
    'passed_estimate_cancelled': passed_estimate_cancelled,
    'cut_basis': cut_basis,
}

# Cases that share another's stimulus take its seed.
SEEDS = {'passed_estimate_cancelled': 'passed_estimate'}


def main():
    arguments = sys.argv[1:]
    taps = sic_model.NUM_TAPS
    if arguments[:1] == ['--taps']:
        taps = int(arguments[1])
        arguments = arguments[2:]
    folder = Path(arguments[0])
    for name, build in CASES.items():
        rng = random.Random(f'kolguyev-sic contract {SEEDS.get(name, name)}')
        symbols, uncancelled = build(rng, taps)
        symbols[0] = (symbols[0][0]._replace(clear=1),) + tuple(symbols[0][1:])
        block = Block(taps)
        results = [block.symbol(config, rx, bs, passed) for (config, rx, bs), passed in zip(symbols, uncancelled)]
        sic_model.write_case(folder / name, symbols, results, uncancelled)
        print(f'{name}: {len(symbols)} symbols at {taps} taps')


if __name__ == '__main__':
    main()

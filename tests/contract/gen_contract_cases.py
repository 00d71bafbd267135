#!/usr/bin/env python3
"""Write the cases of the contract bench (tests/contract/cases, cases_t4 with --taps 4) from the reference model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / 'model'))

import sic_model
from sic_model import BEATS_PER_TONE, Block, Config
from gen_cases import leakage_channel, leakage_symbols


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


CASES = {
    'overtake': overtake,
    'update_gap': update_gap,
    'clear_restart': clear_restart,
    'slot_restart': slot_restart,
    'slot_idle': slot_idle,
}


def main():
    arguments = sys.argv[1:]
    taps = sic_model.NUM_TAPS
    if arguments[:1] == ['--taps']:
        taps = int(arguments[1])
        arguments = arguments[2:]
    folder = Path(arguments[0])
    for name, build in CASES.items():
        rng = random.Random(f'kolguyev-sic contract {name}')
        symbols, uncancelled = build(rng, taps)
        symbols[0] = (symbols[0][0]._replace(clear=1),) + tuple(symbols[0][1:])
        block = Block(taps)
        results = [block.symbol(config, rx, bs, passed) for (config, rx, bs), passed in zip(symbols, uncancelled)]
        sic_model.write_case(folder / name, symbols, results, uncancelled)
        print(f'{name}: {len(symbols)} symbols at {taps} taps')


if __name__ == '__main__':
    main()

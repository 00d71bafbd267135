#!/usr/bin/env python3
"""Expected cancelled beats of a case whose two tones of one symbol pass uncancelled.

Usage: late_case.py CASE SYMBOL TONE OUTPUT.hex
The receive beats of tones TONE and TONE + 1 of symbol SYMBOL pass uncancelled in
every column, as the unit bench's late-basis run makes them.
"""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / 'model'))
import sic_model  # noqa: E402


def main():
    folder, late_symbol, late_tone, output = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
    block = sic_model.Block()
    beats = []
    for index, (config, rx, bs, cx, power) in enumerate(sic_model.read_case(folder)):
        passed = ()
        if index == late_symbol:
            passed = [16 * tone + j for tone in (late_tone, late_tone + 1) for j in range(16)]
        cancelled, _ = block.symbol(config, rx, bs, passed)
        beats.extend(cancelled)
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    sic_model.write_hex(output, beats, 32)


if __name__ == '__main__':
    main()

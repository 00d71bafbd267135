#!/usr/bin/env python3
"""Self-checks of the reference model against hand-worked examples."""

import itertools
import sys
import traceback
from pathlib import Path

import sic_model
from sic_model import (BEATS_PER_TONE, COLUMNS, ELEMENTS, Block, Config, apply, beat_position,
                       normalize, pack_beat, reciprocal, sat16, tap_map, unpack_beat, update)

CASES = Path(__file__).resolve().parent.parent / 'tests' / 'cases'
CASE_NAMES = ('smoke', 'workload', 'config', 'edge_taps', 'small_n', 'saturation')
CASES_T4 = Path(__file__).resolve().parent.parent / 'tests' / 'cases_t4'
CASE_NAMES_T4 = CASE_NAMES + ('single_element', 'interlock', 'pace_exact', 'pace_short', 'sum_corner')


def test_sat16():
    assert sat16(32767) == 32767
    assert sat16(32768) == 32767
    assert sat16(1 << 40) == 32767
    assert sat16(-32768) == -32768
    assert sat16(-32769) == -32768
    assert sat16(-(1 << 40)) == -32768
    assert sat16(0) == 0
    assert sat16(-1) == -1


def test_tap_map():
    assert tap_map(3) == [
        [0, 1, 2], [1, 0, 2], [2, 1, 3], [3, 2, 4],
        [4, 3, 5], [5, 4, 6], [6, 5, 7], [7, 6, 5],
    ]
    four = tap_map(4)
    assert four[0] == [0, 1, 2, 3]
    assert four[3] == [3, 2, 4, 1]
    assert four[7] == [7, 6, 5, 4]


def test_beat_format():
    tones = [(1, -1), (-32768, 32767), (0x1234, -2), (0, 0)]
    beat = pack_beat(tones)
    assert f'{beat:032x}' == '00000000' 'fffe1234' '7fff8000' 'ffff0001'
    assert unpack_beat(beat) == tones

    assert beat_position(0) == (0, 0, 0)
    assert beat_position(7) == (0, 0, 7)
    assert beat_position(8) == (0, 1, 0)
    assert beat_position(15) == (0, 1, 7)
    assert beat_position(16) == (1, 0, 0)
    assert beat_position(37) == (2, 0, 5)


def test_reciprocal():
    # D = 0 and every D below 2^14 stop the shift n at 0
    assert reciprocal(0) == (0, 65535)
    assert reciprocal(1) == (0, 65535)
    assert reciprocal(16383) == (13, 32770)
    assert reciprocal(1 << 14) == (14, 65535)

    # 3 * 2^14: m = 49152, q = floor(2^31 / 49152) = 43690
    assert reciprocal(3 << 14) == (15, 43690)

    # 7 * 2^31 = 2^33 + 3 * 2^31: m = D >> 18 = 57344, q = 37449
    assert reciprocal((1 << 33) + (3 << 31)) == (33, 37449)
    assert reciprocal((1 << 33) + 12345) == (33, 65535)


def test_normalize():
    zero = [(0, 0)] * 3
    assert normalize(zero, 0x1000, 0) == (4095, 0)
    assert normalize(zero, 0x1000, 1) == (4095, 0)
    assert normalize(zero, 0x1000, 1 << 14) == (4095, 0)
    assert normalize(zero, 0xFFFF, 3 << 14) == (43689, 1)

    # P = 25 + 2^30, D = P + 2^16 = 1073807385: x = 30, m = 32770, q = 65532
    taps = [(3, -4), (0, 0), (-32768, 0)]
    assert normalize(taps, 0x1000, 0x10000) == (4095, 16)

    # largest D: 2^32 - 1 + 3 * 2^31, still 34 bits and n = 19
    full = [(-32768, -32768)] * 3
    assert normalize(full, 0xFFFF, 0xFFFFFFFF)[1] == 19
    assert normalize(zero, 0xFFFF, 1 << 14) == (65534, 0)


def test_apply_one_tone():
    # taps 0.5j, -1 and 0
    C_taps = [(0, 16384), (-32768, 0), (0, 0)]
    B_taps = [(200, 100), (7, -3), (123, -456)]

    # real part -1,638,400 - 229,376 = -57 * 2^15, imaginary 3,276,800 + 98,304 = 103 * 2^15
    E, R = apply(C_taps, B_taps, (1000, -1000))
    assert E == (-57, 103)
    assert R == (1057, -1103)


def test_apply_rounding():
    # +0.5 rounds up to 1 and -0.5 up to 0, anything below -0.5 to -1
    assert apply([(1, 0)], [(16384, -16384)], (0, 0))[0] == (1, 0)
    assert apply([(1, 0)], [(-16384, 16385)], (0, 0))[0] == (0, 1)
    assert apply([(1, 0)], [(-16385, 16383)], (0, 0))[0] == (-1, 0)


def test_apply_saturation():
    # 32767 * 32767 / 2^15 rounds to 32766, -32767 * 32768 / 2^15 to -32767
    E, R = apply([(32767, 0)], [(32767, -32768)], (-32768, 32767))
    assert E == (32766, -32767)
    assert R == (-32768, 32767)


def test_update_one_tone():
    # w = 0.5 gives s = (500, -1000)
    R = (1000, -2000)
    B_taps = [(300, 400), (-7, 3), (0, -32768)]
    v_taps = [(0, 0), (100, -50), (0, 0)]
    C_taps = [(100, -100), (5, 5), (20000, -20000)]
    u_taps, new_taps = update(R, 16384, 4, 1, B_taps, v_taps, C_taps)

    # tap 0: g = (-250000, -500000) >> 4 = (-15625, -31250), u = (g + 1) >> 1
    assert u_taps[0] == (-7812, -15625)
    assert new_taps[0] == (-7712, -15725)

    # tap 1: g = (-6500, 5500) >> 4 = (-407, 343), u = v + (g - v + 1) >> 1
    assert u_taps[1] == (-153, 147)
    assert new_taps[1] == (-148, 152)

    # tap 2: g = (32768000, 16384000) >> 4 saturates to 32767
    assert u_taps[2] == (16384, 16384)
    assert new_taps[2] == (32767, -3616)


def single_column_symbol(N, basis, receive):
    """Beats of a symbol with basis on element 0 and receive on antenna 0 of column 0."""
    quiet = [(0, 0)] * 4
    rx = []
    bs = []
    for j in range(BEATS_PER_TONE * N):
        t, h, c = beat_position(j)
        first = c == 0 and h == 0
        bs.append(pack_beat([basis] + quiet[1:] if first else quiet))
        rx.append(pack_beat([receive] + quiet[1:] if first else quiet))
    return rx, bs


def antenna0(cx):
    return [unpack_beat(beat)[0] for j, beat in enumerate(cx) if j % BEATS_PER_TONE == 0]


def test_pair_order():
    # B = 0.5, Y = 8192, MU 0x8000, ALPHA 0, DELTA 0: D = 2^28, w = 32767, n = 14
    config = Config(2, 0x8000, 0, 0, 0, 0)
    rx, bs = single_column_symbol(2, (16384, 0), (8192, 0))
    block = Block()

    # tone 0 applies zero and leaves C = 8191, tone 1 applies 8191 and leaves 12286
    cx, power = block.symbol(config, rx, bs)
    assert antenna0(cx) == [(8192, 0), (4096, 0)]
    assert block.C[0][0][0][0] == (12286, 0)
    assert power == [(8192 ** 2 + 4096 ** 2) >> 12] + [0] * 7

    # the next symbol starts from 12286: E = 12287 / 2 rounds to 6143
    cx, power = block.symbol(config, rx, bs)
    assert antenna0(cx)[0] == (2049, 0)


def test_blend():
    # ALPHA 1 over two pairs, and v back to zero at the next symbol
    config = Config(4, 0x8000, 1, 0, 0, 0)
    rx, bs = single_column_symbol(4, (16384, 0), (8192, 0))
    block = Block()
    cx, power = block.symbol(config, rx, bs)
    assert antenna0(cx) == [(8192, 0), (6144, 0), (8192, 0), (4864, 0)]
    assert block.C[0][0][0][0] == (9216, 0)
    assert block.C[0][1][0][0] == (12416, 0)

    # tone 0: E = 4608, g = 3583, u = (3583 + 1) >> 1 = 1792, C = 11008
    cx, power = block.symbol(config, rx, bs)
    assert antenna0(cx)[:2] == [(3584, 0), (2688, 0)]


def test_freeze_and_clear():
    rx, bs = single_column_symbol(2, (16384, 0), (8192, 0))
    adapting = Config(2, 0x8000, 0, 0, 0, 0)

    block = Block()
    block.symbol(adapting, rx, bs)
    cx, power = block.symbol(adapting._replace(freeze=1), rx, bs)
    assert antenna0(cx) == [(2049, 0), (2049, 0)]
    assert block.C[0][0][0][0] == (12286, 0)

    cx, power = block.symbol(adapting._replace(freeze=1, clear=1), rx, bs)
    assert antenna0(cx) == [(8192, 0), (8192, 0)]

    cx, power = block.symbol(adapting._replace(clear=1), rx, bs)
    assert antenna0(cx) == [(8192, 0), (4096, 0)]


def test_uncancelled_beat():
    # beat 0 passes unchanged and skips its update, so tone 1 sees zero coefficients
    config = Config(2, 0x8000, 0, 0, 0, 0)
    rx, bs = single_column_symbol(2, (16384, 0), (8192, 0))
    cx, power = Block().symbol(config, rx, bs, uncancelled=[0])
    assert antenna0(cx) == [(8192, 0), (8192, 0)]


def run_case(name, e=None):
    block = Block(e=e)
    results = []
    expected = []
    for config, rx, bs, cx, power in sic_model.read_case(CASES / name):
        results.append(block.symbol(config, rx, bs))
        expected.append((cx, power))
    return results, expected


def test_edge_taps_needs_the_tap_map():
    # a map that wraps around the column, offsets 0, +1 and -1
    wrapped = [[r, (r + 1) % ELEMENTS, (r - 1) % ELEMENTS] for r in range(ELEMENTS)]
    right, expected = run_case('edge_taps')
    wrong, expected = run_case('edge_taps', wrapped)
    assert right[-1][0] != wrong[-1][0]
    assert 4 * sum(wrong[-1][1]) > 5 * sum(right[-1][1])


def test_cases_reproduce():
    for name in CASE_NAMES:
        results, expected = run_case(name)
        assert results == expected, f'{name} differs from the model'


# Four taps

def test_tap_map_four():
    # the fourth tap: the tie at distance two for antennas 2 to 5, the column's edge for 0, 1, 6 and 7
    assert tap_map(4) == [
        [0, 1, 2, 3], [1, 0, 2, 3], [2, 1, 3, 0], [3, 2, 4, 1],
        [4, 3, 5, 2], [5, 4, 6, 3], [6, 5, 7, 4], [7, 6, 5, 4],
    ]
    assert [row[:3] for row in tap_map(4)] == tap_map(3)


def test_normalize_four():
    # largest D: 2^32 - 1 + 4 * 2^31 = 3 * 2^32 - 1, x = 33, m = D >> 18 = 49151, q = 43691
    full = [(-32768, -32768)] * 4
    assert reciprocal(3 * (1 << 32) - 1) == (33, 43691)
    assert normalize(full, 0xFFFF, 0xFFFFFFFF) == (43690, 19)
    assert normalize([(3, -4), (0, 0), (-32768, 0), (0, 0)], 0x1000, 0x10000) == (4095, 16)


def test_apply_four_taps():
    # 0.5 on every tap: A = 2^14 + 16384 * 10000, E = 5000
    E, R = apply([(16384, 0)] * 4, [(1000, 0), (2000, 0), (3000, 0), (4000, 0)], (6000, -7))
    assert E == (5000, 0)
    assert R == (1000, -7)


def test_apply_four_tap_range():
    # The parts of a product C B are linear in each input part, so their extremes lie where every
    # part is -32768 or 32767. The real part stays within +-(2^31 - 2^15). The imaginary part runs
    # from -(2^31 - 2^16) to 2^31, which only C = B = (-32768, -32768) reaches. Four equal taps give
    # the ends of A and E: A_I within 2^14 +- (2^33 - 2^17), A_Q from 2^14 - 2^33 + 2^18 to
    # 2^33 + 2^14, so A needs 35 bits signed and E from -2^18 + 4 to 2^18 needs 20.
    corners = list(itertools.product((-32768, 32767), repeat=2))
    ends = {}
    for C in corners:
        for B in corners:
            E, R = apply([C] * 4, [B] * 4, (0, 0))
            ends[C, B] = E
    assert min(E_I for E_I, E_Q in ends.values()) == -(1 << 18) + 4
    assert max(E_I for E_I, E_Q in ends.values()) == (1 << 18) - 4
    assert min(E_Q for E_I, E_Q in ends.values()) == -(1 << 18) + 8
    assert max(E_Q for E_I, E_Q in ends.values()) == 1 << 18
    assert [key for key, E in ends.items() if E[1] == 1 << 18] == [((-32768, -32768), (-32768, -32768))]

    # the real part's top: 4 x (2^31 - 2^15) + 2^14
    E, R = apply([(-32768, -32768)] * 4, [(-32768, 32767)] * 4, (0, 0))
    assert E == ((1 << 18) - 4, 4)
    assert R == (-32768, -4)

    # the imaginary part's top: 4 x 2^31 + 2^14 wraps a 34-bit sum to -2^33 + 2^14, and R to 32767
    sic_model.peaks.clear()
    E, R = apply([(-32768, -32768)] * 4, [(-32768, -32768)] * 4, (0, 0))
    assert sic_model.peaks['A'] == (1 << 33) + (1 << 14)
    assert E == (0, 1 << 18)
    assert R == (0, -32768)


def element_symbol(N, element, antenna, basis, receive):
    """Beats of a symbol with basis on one element and receive on one antenna of column 0."""
    quiet = [(0, 0)] * 4
    rx = []
    bs = []
    for j in range(BEATS_PER_TONE * N):
        t, h, c = beat_position(j)
        bs_tones = list(quiet)
        rx_tones = list(quiet)
        if c == 0 and h == element // 4:
            bs_tones[element % 4] = basis
        if c == 0 and h == antenna // 4:
            rx_tones[antenna % 4] = receive
        bs.append(pack_beat(bs_tones))
        rx.append(pack_beat(rx_tones))
    return rx, bs


def antenna_tones(cx, antenna):
    return [unpack_beat(beat)[antenna % 4] for j, beat in enumerate(cx)
            if j % BEATS_PER_TONE == 8 * (antenna // 4)]


def test_fourth_tap():
    # Antenna 0 cancels element 3 with four taps only, as test_pair_order does element 0.
    config = Config(2, 0x8000, 0, 0, 0, 0)
    rx, bs = element_symbol(2, 3, 0, (16384, 0), (8192, 0))
    cx, power = Block(4).symbol(config, rx, bs)
    assert antenna_tones(cx, 0) == [(8192, 0), (4096, 0)]
    cx, power = Block(3).symbol(config, rx, bs)
    assert antenna_tones(cx, 0) == [(8192, 0), (8192, 0)]


def test_tie_at_distance_two():
    # Antenna 3 takes element 1 as its fourth tap and never element 5.
    config = Config(2, 0x8000, 0, 0, 0, 0)
    rx, bs = element_symbol(2, 1, 3, (16384, 0), (8192, 0))
    assert antenna_tones(Block(4).symbol(config, rx, bs)[0], 3) == [(8192, 0), (4096, 0)]
    rx, bs = element_symbol(2, 5, 3, (16384, 0), (8192, 0))
    assert antenna_tones(Block(4).symbol(config, rx, bs)[0], 3) == [(8192, 0), (8192, 0)]


def run_case_t4(name, e=None, taps=4):
    block = Block(taps, e)
    results = []
    expected = []
    symbols = sic_model.read_case(CASES_T4 / name)
    for (config, rx, bs, cx, power), passed in zip(symbols, sic_model.read_uncancelled(CASES_T4 / name, len(symbols))):
        results.append(block.symbol(config, rx, bs, passed))
        expected.append((cx, power))
    return results, expected


def test_edge_taps_four_needs_the_tap_map():
    # ties to the higher index, which moves the fourth tap of antennas 2 to 5
    higher = [sorted(range(ELEMENTS), key=lambda element: (abs(element - r), -element))[:4] for r in range(ELEMENTS)]
    assert higher[3] == [3, 4, 2, 5]
    right, expected = run_case_t4('edge_taps')
    for wrong, expected in (run_case_t4('edge_taps', higher), run_case_t4('edge_taps', taps=3)):
        assert right[-1][0] != wrong[-1][0]
        assert 10 * sum(wrong[-1][1]) > 11 * sum(right[-1][1])


def test_pace_short_uncancelled():
    # symbol s > 0 passes beat s + 7, the beat that follows lane s - 1's beat by 4T - 1 cycles
    passed = sic_model.read_uncancelled(CASES_T4 / 'pace_short', 17)
    assert passed == [[]] + [[s + 7] for s in range(1, 17)]


def test_cases_t4_reproduce():
    for name in CASE_NAMES_T4:
        results, expected = run_case_t4(name)
        assert results == expected, f'{name} of the four-tap cases differs from the model'


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith('test_') and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f'PASS {name}')
        except Exception:
            failed += 1
            print(f'FAIL {name}')
            traceback.print_exc(limit=2)
    print(f'{len(tests) - failed} of {len(tests)} checks passed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

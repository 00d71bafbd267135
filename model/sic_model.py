"""Bit-exact reference model of the KOLGUYEV-SIC canceller."""

import sys
from collections import Counter
from pathlib import Path
from typing import NamedTuple

NUM_TAPS = 3
COLUMNS = 8
ELEMENTS = 8
PAIRS = 512
BEATS_PER_TONE = 2 * COLUMNS

# Clamp events by label, and the largest magnitude of the apply sum A, read
# by the vector generator to prove that a case reaches every saturation and
# the accumulator's range.
saturations = Counter()
peaks = Counter()


class Config(NamedTuple):
    tones: int
    mu: int = 0x1000
    alpha: int = 1
    delta: int = 0x10000
    freeze: int = 0
    clear: int = 0


def sat16(value, label=None):
    result = min(max(value, -32768), 32767)
    if label is not None and result != value:
        saturations[label] += 1
    return result


def tap_map(taps=NUM_TAPS):
    """e[r][k]: the taps nearest to antenna r, own element first, ties to the lower index."""
    return [sorted(range(ELEMENTS), key=lambda element: (abs(element - r), element))[:taps]
            for r in range(ELEMENTS)]


# Beats and tones

def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def unpack_beat(beat):
    tones = []
    for i in range(4):
        word = (beat >> (32 * i)) & 0xFFFFFFFF
        tones.append((signed16(word & 0xFFFF), signed16(word >> 16)))
    return tones


def pack_beat(tones):
    beat = 0
    for i, (I, Q) in enumerate(tones):
        beat |= ((I & 0xFFFF) | ((Q & 0xFFFF) << 16)) << (32 * i)
    return beat


def beat_position(j):
    """Tone, half and column of beat j of a symbol."""
    return j // BEATS_PER_TONE, (j // COLUMNS) % 2, j % COLUMNS


# Normalization

def reciprocal(D):
    """x = floor(log2 D) and q = 2^31 / m, with m the 16-bit mantissa of D."""
    if D == 0:
        return 0, 65535
    x = D.bit_length() - 1
    m = D >> (x - 15) if x >= 15 else D << (15 - x)
    return x, min((1 << 31) // m, 65535)


def normalize(B_taps, MU, DELTA):
    P = sum(B_I * B_I + B_Q * B_Q for B_I, B_Q in B_taps)
    D = DELTA + P
    x, q = reciprocal(D)
    w = (MU * q) >> 16
    n = x - 14 if x >= 14 else 0
    return w, n


# Apply

def apply(C_taps, B_taps, Y):
    """Estimate E and cancelled tone R of one antenna."""
    A_I = 1 << 14
    A_Q = 1 << 14
    for (C_I, C_Q), (B_I, B_Q) in zip(C_taps, B_taps):
        A_I += C_I * B_I - C_Q * B_Q
        A_Q += C_I * B_Q + C_Q * B_I
    peaks['A'] = max(peaks['A'], abs(A_I), abs(A_Q))
    E = (A_I >> 15, A_Q >> 15)
    R = (sat16(Y[0] - E[0], 'R'), sat16(Y[1] - E[1], 'R'))
    return E, R


# Update

def update(R, w, n, a, B_taps, v_taps, C_taps):
    """Blended steps u and new coefficients of one antenna."""
    s_I = (R[0] * w) >> 15
    s_Q = (R[1] * w) >> 15
    u_taps = []
    new_taps = []
    for (B_I, B_Q), (v_I, v_Q), (C_I, C_Q) in zip(B_taps, v_taps, C_taps):
        g_I = sat16((s_I * B_I + s_Q * B_Q) >> n, 'g')
        g_Q = sat16((s_Q * B_I - s_I * B_Q) >> n, 'g')
        h = (1 << (a - 1)) if a else 0
        u_I = v_I + ((g_I - v_I + h) >> a)
        u_Q = v_Q + ((g_Q - v_Q + h) >> a)
        u_taps.append((u_I, u_Q))
        new_taps.append((sat16(C_I + u_I, 'C'), sat16(C_Q + u_Q, 'C')))
    return u_taps, new_taps


def zero_taps(taps):
    return [(0, 0)] * taps


class Block:
    """The eight columns of sic_top with their coefficient state."""

    def __init__(self, taps=NUM_TAPS, e=None):
        self.taps = taps
        self.e = e if e is not None else tap_map(taps)
        self.clear()

    def clear(self):
        self.C = [[[zero_taps(self.taps) for r in range(ELEMENTS)] for p in range(PAIRS)]
                  for c in range(COLUMNS)]

    def symbol(self, config, rx_beats, bs_beats, uncancelled=()):
        """Cancel one symbol. Returns the cancelled beats and POWER0..POWER7.

        uncancelled holds the indices of receive beats that pass unchanged
        and skip their update, as after a contract violation.
        """
        N = config.tones
        if len(rx_beats) != BEATS_PER_TONE * N or len(bs_beats) != BEATS_PER_TONE * N:
            raise ValueError(f'symbol of {N} tones needs {BEATS_PER_TONE * N} beats of each stream')
        if config.clear:
            self.clear()

        # element tones B[t][c][r] and receive tones Y[t][c][r]
        B = [[[None] * ELEMENTS for c in range(COLUMNS)] for t in range(N)]
        Y = [[[None] * ELEMENTS for c in range(COLUMNS)] for t in range(N)]
        for j in range(BEATS_PER_TONE * N):
            t, h, c = beat_position(j)
            B[t][c][4 * h:4 * h + 4] = unpack_beat(bs_beats[j])
            Y[t][c][4 * h:4 * h + 4] = unpack_beat(rx_beats[j])
        passed = set()
        for j in uncancelled:
            t, h, c = beat_position(j)
            passed.update((t, c, 4 * h + i) for i in range(4))

        R_all = [[[None] * ELEMENTS for c in range(COLUMNS)] for t in range(N)]
        energy = [0] * COLUMNS
        v = [[zero_taps(self.taps) for r in range(ELEMENTS)] for c in range(COLUMNS)]
        for t in range(N):
            p = t // 2
            for c in range(COLUMNS):
                for r in range(ELEMENTS):
                    if (t, c, r) in passed:
                        R = Y[t][c][r]
                    else:
                        B_taps = [B[t][c][element] for element in self.e[r]]
                        C_taps = self.C[c][p][r]
                        E, R = apply(C_taps, B_taps, Y[t][c][r])
                        if not config.freeze:
                            w, n = normalize(B_taps, config.mu, config.delta)
                            v[c][r], self.C[c][p][r] = update(R, w, n, config.alpha,
                                                              B_taps, v[c][r], C_taps)
                    R_all[t][c][r] = R
                    energy[c] += R[0] * R[0] + R[1] * R[1]

        cx_beats = []
        for j in range(BEATS_PER_TONE * N):
            t, h, c = beat_position(j)
            cx_beats.append(pack_beat(R_all[t][c][4 * h:4 * h + 4]))
        power = [value >> 12 for value in energy]
        assert all(value < (1 << 32) for value in power)
        return cx_beats, power


# Case folders

def read_hex(path, digits):
    values = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if len(line) != digits:
            raise ValueError(f'{path}:{number}: expected {digits} hex digits')
        values.append(int(line, 16))
    return values


def write_hex(path, values, digits):
    Path(path).write_text(''.join(f'{value:0{digits}x}\n' for value in values))


def read_case(folder):
    """Configurations, beats per symbol and the expected results of a case folder."""
    folder = Path(folder)
    configs = []
    for number, line in enumerate((folder / 'symbols.txt').read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 6:
            raise ValueError(f'{folder}/symbols.txt:{number}: expected 6 fields')
        configs.append(Config(*(int(field) for field in fields)))
    rx = read_hex(folder / 'rx.hex', 32)
    bs = read_hex(folder / 'bs.hex', 32)
    cx = read_hex(folder / 'cx.hex', 32)
    power = read_hex(folder / 'power.hex', 8)

    symbols = []
    start = 0
    for index, config in enumerate(configs):
        end = start + BEATS_PER_TONE * config.tones
        symbols.append((config, rx[start:end], bs[start:end], cx[start:end],
                        power[8 * index:8 * index + 8]))
        start = end
    if start != len(rx) or start != len(bs) or start != len(cx) or len(power) != 8 * len(configs):
        raise ValueError(f'{folder}: beat or power count does not match symbols.txt')
    return symbols


def read_uncancelled(folder, count):
    """Beats of each symbol that pass uncancelled, from uncancelled.txt where a case has one."""
    path = Path(folder) / 'uncancelled.txt'
    if not path.exists():
        return [[] for index in range(count)]
    lines = path.read_text().splitlines()
    if len(lines) != count:
        raise ValueError(f'{path}: expected a line for each of {count} symbols')
    return [[int(field) for field in line.split()] for line in lines]


def write_case(folder, symbols, results, uncancelled=None):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / 'symbols.txt').write_text(''.join(' '.join(str(field) for field in config) + '\n'
                                                for config, rx, bs in symbols))
    write_hex(folder / 'rx.hex', [beat for config, rx, bs in symbols for beat in rx], 32)
    write_hex(folder / 'bs.hex', [beat for config, rx, bs in symbols for beat in bs], 32)
    write_hex(folder / 'cx.hex', [beat for cx, power in results for beat in cx], 32)
    write_hex(folder / 'power.hex', [value for cx, power in results for value in power], 8)
    if uncancelled and any(uncancelled):
        (folder / 'uncancelled.txt').write_text(''.join(' '.join(str(j) for j in beats) + '\n'
                                                        for beats in uncancelled))


def check_case(folder, taps=NUM_TAPS):
    """Run a case folder through a fresh block. Returns the mismatching beats and registers."""
    block = Block(taps)
    mismatches = 0
    symbols = read_case(folder)
    for (config, rx, bs, cx_expected, power_expected), passed in zip(symbols, read_uncancelled(folder, len(symbols))):
        cx, power = block.symbol(config, rx, bs, passed)
        mismatches += sum(a != b for a, b in zip(cx, cx_expected))
        mismatches += sum(a != b for a, b in zip(power, power_expected))
    return mismatches


if __name__ == '__main__':
    arguments = sys.argv[1:]
    taps = NUM_TAPS
    if arguments[:1] == ['--taps']:
        taps = int(arguments[1])
        arguments = arguments[2:]
    failed = False
    for folder in arguments:
        count = check_case(folder, taps)
        print(f'{folder}: {"PASS" if count == 0 else f"FAIL, {count} mismatches"}')
        failed |= count != 0
    sys.exit(1 if failed or not arguments else 0)

"""Writes the testbench cases under tests/cases from the reference model."""

import argparse
import collections
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vaasa_model as model
from vaasa_model import LAYERS, ANTENNAS, SUBCARRIERS, QPSK, QAM16, QAM64, QAM256

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
GENERATOR = 'model/make_cases.py'


class Source:
    """Draws everything from random.random(), whose sequence Python keeps stable."""

    def __init__(self, seed):
        self.rng = random.Random(seed)

    def below(self, count):
        return int(self.rng.random() * count)

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def gauss(self):
        # Sum of twelve uniforms, to keep libm out of the generated data
        return sum(self.rng.random() for _ in range(12)) - 6.0


# Realistic data

def clip(value, low, high):
    return min(max(value, low), high)


def symbol_energy(code):
    levels = 2 << code
    return 2 * (levels * levels - 1) / 3


def random_symbol(source, code):
    levels = 2 << code
    return 2 * source.below(levels) - levels + 1


def random_channel(source):
    # Unit-norm columns on average, clipped at 0.25 (512 LSB).
    spread = 2048 / math.sqrt(2 * ANTENNAS)
    H = []
    for m in range(ANTENNAS):
        row = []
        for k in range(LAYERS):
            i = clip(round(source.gauss() * spread), -512, 512)
            q = clip(round(source.gauss() * spread), -512, 512)
            row.append((i, q))
        H.append(row)
    return H


def observe(source, H, modulation, noise):
    symbols = []
    y = []
    for s in range(SUBCARRIERS):
        x = [(random_symbol(source, code), random_symbol(source, code)) for code in modulation]
        column = []
        for m in range(ANTENNAS):
            sum_i = 0
            sum_q = 0
            for k in range(LAYERS):
                h_i, h_q = H[m][k]
                sum_i += h_i * x[k][0] - h_q * x[k][1]
                sum_q += h_i * x[k][1] + h_q * x[k][0]
            i = round(sum_i / 2 + source.gauss() * noise * 1024)
            q = round(sum_q / 2 + source.gauss() * noise * 1024)
            column.append((model.saturate(i, 16), model.saturate(q, 16)))
        symbols.append(x)
        y.append(column)
    return y, symbols


def variances(modulation, noise):
    # τ counts 2^-10 of the variance of one real dimension of z.
    load = LAYERS / ANTENNAS
    signal = sum(symbol_energy(code) for code in modulation) / LAYERS
    sigma2 = round(1024 * noise * noise)
    tau = sigma2 + round(1024 * load * signal / 2)
    return min(sigma2, 65535), min(tau, 65535)


def gain_table(scale=1.0):
    # Ramp gain 1/variance at the middle of each entry's τ range, in 2^-8.
    table = []
    for index in range(model.GAIN_ENTRIES):
        if index < 2:
            table.append(4095)
            continue
        lead, below = divmod(index, 2)
        step = 1 << (lead - 1)
        middle = (1 << lead) + below * step + step / 2
        table.append(clip(round(scale * 256 * 1024 / middle), 1, 4095))
    return table


def random_modulation(source):
    return [source.below(4) for _ in range(LAYERS)]


def realistic_group(source, modulation, snr):
    H = random_channel(source)
    signal = sum(symbol_energy(code) for code in modulation) / ANTENNAS
    noise = math.sqrt(signal / snr / 2)
    y, symbols = observe(source, H, modulation, noise)
    sigma2, tau = variances(modulation, noise)
    return H, y, symbols, sigma2, tau


def config_packets(modulation=None, variance=None, gain=None, tag=None):
    words = []
    if modulation is not None:
        words += model.pack_modulation(modulation)
    if variance is not None:
        words += model.pack_variance(*variance)
    if gain is not None:
        words += model.pack_gain(gain)
    if tag is not None:
        words += model.pack_tag(tag)
    return words


# Cases

def case_workload():
    source = Source(101)
    obs = []
    chan = []
    symbols = []
    mixes = [
        [QPSK, QAM16, QAM64, QAM256] * 4,
        [QAM16] * 8 + [QAM64] * 8,
        random_modulation(source),
        [QAM256] * 4 + [QPSK] * 12,
        random_modulation(source),
        [QAM64, QAM16] * 8,
    ]
    snrs = [250, 25, 630, 16, 63, 1000]
    scales = [1.0, 0.8, 1.25, 1.0, 0.9, 1.1]
    for n in range(6):
        H, y, sent, sigma2, tau = realistic_group(source, mixes[n], snrs[n])
        obs += config_packets(mixes[n], (sigma2, tau), gain_table(scales[n]), n)
        obs += model.pack_observation(y)
        chan += model.pack_matrix(H)
        symbols.append((mixes[n], sent))
    return obs, chan, symbols


def case_config():
    source = Source(202)
    groups = []
    mixes = [[k % 4 for k in range(LAYERS)], [3 - k % 4 for k in range(LAYERS)]]
    for n in range(4):
        mix = mixes[0] if n < 3 else mixes[1]
        groups.append(realistic_group(source, mix, 250))
    obs = []

    # Group 0 sends no GAIN and runs on the table's reset value.
    obs += config_packets(mixes[0], groups[0][3:5], tag=0x10)
    obs += model.pack_observation(groups[0][1])

    # Packets after an OBSERVATION belong to the next group.
    obs += config_packets(variance=groups[1][3:5], gain=gain_table(), tag=0x11)
    obs += model.pack_observation(groups[1][1])

    # Group 2 sends only its tag and inherits the rest.
    obs += config_packets(tag=0x12)
    obs += model.pack_observation(groups[2][1])

    # A field sent twice keeps its last value.
    obs += config_packets(mixes[1], tag=0x99)
    obs += config_packets(variance=groups[3][3:5], gain=gain_table(0.7), tag=0x13)
    obs += model.pack_observation(groups[3][1])

    # Trailing configuration with no group to commit it
    obs += config_packets(mixes[0], (1, 2), gain_table(2.0), 0xEE)

    chan = []
    for group in groups:
        chan += model.pack_matrix(group[0])
    return obs, chan


def extreme_group(source):
    def extreme(bits):
        low, high = model.limits(bits)
        choice = source.below(10)
        if choice < 4:
            return low
        if choice < 8:
            return high
        return source.between(low, high)

    H = [[(extreme(12), extreme(12)) for k in range(LAYERS)] for m in range(ANTENNAS)]
    y = [[(extreme(16), extreme(16)) for m in range(ANTENNAS)] for s in range(SUBCARRIERS)]

    # Subcarriers 14 and 15 drive layer 0's I accumulator far past full scale
    # over rows 0 to 31 and steer it back into range over rows 32 to 63.
    # Clamping only the final sum would then give a different z.
    for s, first, target in ((14, 1, 0), (15, -1, -(1 << 24))):
        accumulator = 0
        for m in range(ANTENNAS):
            h_i, h_q = H[m][0]
            sign_i = 1 if h_i >= 0 else -1
            sign_q = 1 if h_q >= 0 else -1
            weight = max(abs(h_i) + abs(h_q), 1)
            if m < 32:
                level = 32767 * first
            else:
                level = clip(round((target - accumulator) / weight), -32767, 32767)
            accumulator = model.sat32(accumulator + level * weight)
            y[s][m] = (level * sign_i, level * sign_q)
    return H, y


def case_fullscale():
    source = Source(303)
    obs = []
    chan = []

    H = [[(-2048, -2048)] * LAYERS for m in range(ANTENNAS)]
    y = [[(-32768, -32768)] * ANTENNAS for s in range(SUBCARRIERS)]
    table = [4095 - 64 * index for index in range(model.GAIN_ENTRIES)]
    obs += config_packets([k % 4 for k in range(LAYERS)], (60000, 65535), table, 0xF0)
    obs += model.pack_observation(y)
    chan += model.pack_matrix(H)

    H, y = extreme_group(source)
    table = [source.between(2048, 4095) for _ in range(model.GAIN_ENTRIES)]
    obs += config_packets(random_modulation(source), (30000, 40000), table, 0xF1)
    obs += model.pack_observation(y)
    chan += model.pack_matrix(H)

    H, y, modulation, table = onsager_group(Source(313))
    obs += config_packets(modulation, (0, 56), table, 0xF2)
    obs += model.pack_observation(y)
    chan += model.pack_matrix(H)

    # σ², τ₁ and the zero dimensions of subcarriers 0 and 8 were chosen so
    # that tile 0 reads entries 31, 27, 23, 11 and 9 of bank 1 in group 3,
    # entries 4 and 27 to 31 of bank 0 in group 4, and entries 2 to 5, 7, 8
    # and 10 of bank 1 in group 5, with no τ at the 65,535 clamp. Group 3
    # reads entries 31 and 11 after group 4's table has been written into
    # the other bank.
    tables = Source(15)
    chains = [(26, 52724, (25, 7)), (15584, 5, (16, 31)), (2, 5, (8, 21))]
    steering = [sweep_table(tables) for _ in chains]
    source = Source(323)
    for n, ((sigma2, tau, (dims_0, dims_8)), table) in enumerate(zip(chains, steering)):
        zero_dims = [source.between(1, 2 * LAYERS) for _ in range(SUBCARRIERS)]
        zero_dims[0] = dims_0
        zero_dims[8] = dims_8
        H, y = chain_group(source, zero_dims)
        obs += config_packets([QPSK] * LAYERS, (sigma2, tau), table, 0xF3 + n)
        obs += model.pack_observation(y)
        chan += model.pack_matrix(H)
    return obs, chan


# Groups on a diagonal channel. Only H(k, k) is set, so each real dimension
# of z follows its own row of y, and the data can place z where it is wanted.

def diagonal_channel(gains):
    H = [[(0, 0)] * LAYERS for m in range(ANTENNAS)]
    for k, gain in enumerate(gains):
        H[k] = list(H[k])
        H[k][k] = (gain, 0)
    return H


def onsager_group(source):
    # Layers 0 to 11 have y = 0, so their z stays on the zero threshold, one
    # ramp on its slope, in every iteration. Under gains near 4095 that keeps
    # c above 12,000 (3.0), and the Onsager term outweighs the rest of rows
    # 13 and 15. Layer 12 puts z_I = -776 under a gain of 4088 in iteration
    # 1, which leaves the ramp at -768 exactly 64 inside its lower clip
    # (v = -32704). Layer 14 is QPSK at full scale, where a wider
    # constellation would give another x̂. Rows 13 and 15 of subcarriers 0
    # and 8 put r of row 13 on a rounding tie in iteration 2, with z right
    # at the edge of a slope in the iteration after.
    H = diagonal_channel([0] * 12 + [-2048, 876, 2047, 1024])
    y = []
    for s in range(SUBCARRIERS):
        column = [(0, 0)] * ANTENNAS
        column[12] = (6208, 0)
        column[14] = (20000, -20000) if s % 2 == 0 else (-20000, 20000)
        if s % 8 == 0:
            column[13] = (-630, -7000)
            column[15] = (9000, -12000)
        else:
            column[13] = (source.between(-20000, 20000), source.between(-20000, 20000))
            column[15] = (source.between(-20000, 20000), source.between(-20000, 20000))
        y.append(column)
    table = [4095 - 7 * index for index in range(model.GAIN_ENTRIES)]
    table[11] = 4088
    return H, y, [QAM256] * 12 + [QAM256, QAM16, QPSK, QAM64], table


def sweep_table(source):
    # A third of the entries are small, so that τ can fall as well as rise.
    return [source.between(17, 300) if source.below(3) == 0 else source.between(17, 4095)
            for _ in range(model.GAIN_ENTRIES)]


def chain_group(source, zero_dims):
    # Every layer is QPSK on H(k, k) = 2047. A real dimension with y = 0 sits
    # on the zero threshold with x̂ = 0, and one with |y| = 20000 stays at full
    # scale, off the slope for every gain of 17 or more. With d zero
    # dimensions, c = rs(g·d, 3), so σ², τ₁ and d decide which gain entries
    # the later iterations read.
    H = diagonal_channel([2047] * LAYERS)
    y = []
    for s in range(SUBCARRIERS):
        order = list(range(2 * LAYERS))
        for i in range(len(order) - 1, 0, -1):
            j = source.below(i + 1)
            order[i], order[j] = order[j], order[i]
        zero = set(order[:zero_dims[s]])
        values = [0 if d in zero else 20000 * (2 * source.below(2) - 1) for d in range(2 * LAYERS)]
        column = [(0, 0)] * ANTENNAS
        for k in range(LAYERS):
            column[k] = (values[2 * k], values[2 * k + 1])
        y.append(column)
    return H, y


def case_malformed():
    source = Source(404)
    groups = [realistic_group(source, random_modulation(source), 316) for _ in range(3)]
    header = model.pack_header
    obs = []

    # Unknown types, one of them carrying words that look like headers
    obs += [header(0x00, 0)]
    obs += [header(0x7F, 3)]
    obs += model.pack_tag(0xAA) + model.pack_modulation([QAM256] * LAYERS)
    obs += [header(model.OBSERVATION, 512)]

    # Group 0 with reserved and spare bits set everywhere
    H, y, _, sigma2, tau = groups[0]
    spare = [source.below(16) for _ in range(model.GAIN_ENTRIES)]
    obs += model.pack_modulation(random_modulation(source), reserved=0x5A)
    obs += model.pack_variance(sigma2, tau, reserved=0xFF)
    obs += [header(model.GAIN, 7)] + [0x0FFF0FFF0FFF0FFF] * 7
    obs += model.pack_gain(gain_table(), spare, reserved=0x01, fields=0xDEADBEEF)
    obs += model.pack_tag(0x30, high=0xABCDEF, reserved=0x80)
    obs += model.pack_observation(groups[2][1])[:512]
    obs[-512] = header(model.OBSERVATION, 511)
    obs += model.pack_observation(y, reserved=0x10, fields=0x12345678)

    # Group 1 behind wrong lengths of known types
    H, y, _, sigma2, tau = groups[1]
    obs += [header(model.MODULATION, 2, 0xFFFFFFFF)] + model.pack_variance(1, 1) + model.pack_tag(0xBB)
    obs += [header(model.TAG, 1, 0xCC)] + model.pack_tag(0xDD)
    obs += [header(0x81, 0, 0xFFFFFFFF)]
    obs += [header(0x11, 4)] + [source.below(1 << 32) << 32 for _ in range(4)]
    obs += model.pack_variance(sigma2, tau) + model.pack_tag(0x31)
    obs += [header(model.OBSERVATION, 0)]
    obs += model.pack_observation(y)

    # Group 2
    H, y, _, sigma2, tau = groups[2]
    obs += [header(model.GAIN, 9)] + [0] * 9
    obs += [header(0xF0, 2)] + model.pack_tag(0xEE) + [header(model.OBSERVATION, 512)]
    obs += model.pack_gain(gain_table(1.2)) + model.pack_tag(0x32, reserved=0xFF)
    obs += model.pack_variance(sigma2, tau)
    obs += model.pack_observation(y)
    obs += [header(0x55, 2), 0, 0]

    chan = []
    for group in groups:
        chan += model.pack_matrix(group[0])
    return obs, chan


def case_lanes():
    source = Source(505)
    obs = []
    chan = []
    mixes = [[QAM256, QAM64, QAM16, QPSK] * 4, random_modulation(source)]
    for n in range(2):
        H, y, _, sigma2, tau = realistic_group(source, mixes[n], 400)
        obs += config_packets(mixes[n], (sigma2, tau), gain_table(), 0x40 + n)
        obs += model.pack_observation(y)
        chan += model.pack_matrix(H)
    return obs, chan


def case_midreset():
    source = Source(606)
    obs = []
    chan = []

    # Group 0 relies on the reset values of modulation, σ² and τ,
    # which the two later groups change.
    H, y, _, _, _ = realistic_group(source, [QPSK] * LAYERS, 100)
    obs += config_packets(gain=gain_table(), tag=0x50)
    obs += model.pack_observation(y)
    chan += model.pack_matrix(H)

    mix = random_modulation(source)
    H, y, _, sigma2, tau = realistic_group(source, mix, 250)
    obs += config_packets(mix, (sigma2, tau), tag=0x51)
    obs += model.pack_observation(y)
    chan += model.pack_matrix(H)

    H, y, _, _, _ = realistic_group(source, mix, 250)
    obs += config_packets(gain=gain_table(0.6), tag=0x52)
    obs += model.pack_observation(y)
    chan += model.pack_matrix(H)
    return obs, chan


# Output

def hex_lines(name, words, digits):
    lines = ['// generated by %s (case %s)' % (GENERATOR, name)]
    lines += ['%0*x' % (digits, word) for word in words]
    return '\n'.join(lines) + '\n'


def case_files(name, obs, chan, stats):
    groups = model.parse_observations(obs)
    matrices = model.parse_channels(chan)
    if len(groups) != len(matrices) or len(chan) != len(matrices) * model.MATRIX_WORDS:
        raise SystemExit('case %s: %d groups against %d matrices' % (name, len(groups), len(matrices)))
    soft = model.run(obs, chan, stats)
    return {
        'obs.hex': hex_lines(name, obs, 16),
        'chan.hex': hex_lines(name, chan, 16),
        'soft.hex': hex_lines(name, soft, 12),
        'len.hex': hex_lines(name, [len(obs), len(chan), len(soft)], 8),
    }, len(groups), soft


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def print_stats(stats, symbols, soft):
    print('  values that clip:')
    for name in ('r', 'accumulator add', 'z', 'tau'):
        hits = stats.hits[name]
        total = stats.totals[name]
        print('    %-16s %8d of %8d (%.3f%%)' % (name, hits, total, percent(hits, total)))

    for title, counts in (('every iteration', stats.xhat), ('last iteration', stats.final)):
        total = sum(counts.values())
        on_level = sum(count for value, count in counts.items() if value % 256 == 128)
        zero = counts[0]
        print('  x̂ components, %s: %d on a QAM level, %d zero, %d between levels, of %d'
              % (title, on_level, zero, total - on_level - zero, total))
        bins = collections.Counter()
        for value, count in counts.items():
            bins[max(-8, min(7, value // 256))] += count
        print('    ' + ' '.join('%6s' % ('%+d' % (2 * b)) for b in range(-8, 8)))
        print('    ' + ' '.join('%6d' % bins[b] for b in range(-8, 8)))
    print('  gain index used: ' + ', '.join('%d:%d' % item for item in sorted(stats.gain_index.items())))

    correct = 0
    decided = 0
    for n, (mix, sent) in enumerate(symbols):
        for s in range(SUBCARRIERS):
            for k in range(LAYERS):
                word = soft[(n * SUBCARRIERS + s) * LAYERS + k]
                x_i = model.to_signed(word >> 36, 12)
                x_q = model.to_signed(word >> 24, 12)
                levels = 2 << mix[k]
                for value, symbol in ((x_i, sent[s][k][0]), (x_q, sent[s][k][1])):
                    nearest = 2 * math.floor(value / 256) + 1
                    decided += 1
                    correct += clip(nearest, 1 - levels, levels - 1) == symbol
    print('  hard decisions equal to the sent symbol: %d of %d (%.2f%%)'
          % (correct, decided, percent(correct, decided)))


def main():
    parser = argparse.ArgumentParser(description='write the Vaasa-DET testbench cases')
    parser.add_argument('--check', action='store_true',
                        help='compare with the files in tests/cases instead of writing them')
    parser.add_argument('--out', default=CASES, help='case folder (default tests/cases)')
    args = parser.parse_args()

    workload_obs, workload_chan, workload_symbols = case_workload()
    cases = [
        ('workload', workload_obs, workload_chan),
        ('config',) + case_config(),
        ('fullscale',) + case_fullscale(),
        ('malformed',) + case_malformed(),
        ('lanes',) + case_lanes(),
        ('midreset',) + case_midreset(),
    ]

    differences = 0
    total_bytes = 0
    for name, obs, chan in cases:
        stats = model.Stats()
        files, groups, soft = case_files(name, obs, chan, stats)
        folder = os.path.join(args.out, name)
        size = sum(len(text) for text in files.values())
        total_bytes += size
        print('%-10s %d groups, %5d obs, %5d chan, %5d soft words, %7d bytes, clips r %d, add %d, z %d, tau %d'
              % (name, groups, len(obs), len(chan), groups * model.SOFT_WORDS, size,
                 stats.hits['r'], stats.hits['accumulator add'], stats.hits['z'], stats.hits['tau']))
        if name == 'workload':
            print_stats(stats, workload_symbols, soft)

        for file_name, text in sorted(files.items()):
            path = os.path.join(folder, file_name)
            if args.check:
                if not os.path.exists(path):
                    print('  %s/%s is missing' % (name, file_name))
                    differences += 1
                    continue
                with open(path) as handle:
                    if handle.read() != text:
                        print('  %s/%s differs from the model' % (name, file_name))
                        differences += 1
            else:
                os.makedirs(folder, exist_ok=True)
                with open(path, 'w') as handle:
                    handle.write(text)

    print('%d bytes in all' % total_bytes)
    if args.check:
        print('%d files differ' % differences)
        return 1 if differences else 0
    return 0


if __name__ == '__main__':
    sys.exit(main())

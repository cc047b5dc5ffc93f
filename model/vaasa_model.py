"""Bit-exact reference model of Vaasa-DET at its stream ports."""

import argparse
import collections
import sys

LAYERS = 16
ANTENNAS = 64
SUBCARRIERS = 16
ITERATIONS = 4
GAIN_ENTRIES = 32
MATRIX_WORDS = 384
SOFT_WORDS = SUBCARRIERS * LAYERS

MODULATION = 0x01
VARIANCE = 0x02
GAIN = 0x03
TAG = 0x04
OBSERVATION = 0x10
PACKET_LENGTH = {MODULATION: 0, VARIANCE: 0, GAIN: 8, TAG: 0, OBSERVATION: 512}

QPSK, QAM16, QAM64, QAM256 = range(4)


# Fixed-point helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def limits(bits, signed=True):
    if signed:
        return -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return 0, (1 << bits) - 1


def saturate(value, bits, signed=True):
    low, high = limits(bits, signed)
    return min(max(value, low), high)


def shift_round(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def rs(value, shift, bits, signed=True):
    return saturate(shift_round(value, shift), bits, signed)


def rs_clips(value, shift, bits, signed=True):
    low, high = limits(bits, signed)
    return not low <= shift_round(value, shift) <= high


def sat32(value):
    return saturate(value, 32)


# Configuration

class Config:
    def __init__(self):
        self.modulation = [QPSK] * LAYERS
        self.sigma2 = 0
        self.tau = 0
        self.gain = [0] * GAIN_ENTRIES
        self.tag = 0

    def copy(self):
        other = Config()
        other.modulation = list(self.modulation)
        other.sigma2 = self.sigma2
        other.tau = self.tau
        other.gain = list(self.gain)
        other.tag = self.tag
        return other


class Stats:
    def __init__(self):
        self.hits = collections.Counter()
        self.totals = collections.Counter()
        self.xhat = collections.Counter()
        self.final = collections.Counter()
        self.gain_index = collections.Counter()

    def note(self, name, hit):
        self.totals[name] += 1
        if hit:
            self.hits[name] += 1


# AMP iteration

def residual(H, y, xhat, c, r_prev, first, stats=None):
    r = []
    for m in range(ANTENNAS):
        p_i = 0
        p_q = 0
        for k in range(LAYERS):
            h_i, h_q = H[m][k]
            x_i, x_q = xhat[k]
            p_i += h_i * x_i - h_q * x_q
            p_q += h_i * x_q + h_q * x_i

        if first:
            o_i = 0
            o_q = 0
        else:
            o_i = rs(c * r_prev[m][0], 4, 32)
            o_q = rs(c * r_prev[m][1], 4, 32)

        sum_i = (y[m][0] << 8) - p_i + o_i
        sum_q = (y[m][1] << 8) - p_q + o_q
        if stats:
            stats.note('r', rs_clips(sum_i, 8, 16))
            stats.note('r', rs_clips(sum_q, 8, 16))
        r.append((rs(sum_i, 8, 16), rs(sum_q, 8, 16)))
    return r


def z_values(H, r, xhat, first, stats=None):
    z = []
    for k in range(LAYERS):
        if first:
            a_i = 0
            a_q = 0
        else:
            a_i = xhat[k][0] << 14
            a_q = xhat[k][1] << 14

        for m in range(ANTENNAS):
            h_i, h_q = H[m][k]
            r_i, r_q = r[m]
            sum_i = a_i + h_i * r_i + h_q * r_q
            sum_q = a_q + h_i * r_q - h_q * r_i
            a_i = sat32(sum_i)
            a_q = sat32(sum_q)
            if stats:
                stats.note('accumulator add', a_i != sum_i)
                stats.note('accumulator add', a_q != sum_q)

        if stats:
            stats.note('z', rs_clips(a_i, 14, 12))
            stats.note('z', rs_clips(a_q, 14, 12))
        z.append((rs(a_i, 14, 12), rs(a_q, 14, 12)))
    return z


def thresholds(code):
    half = (2 << code) // 2 - 1
    return [256 * j for j in range(-half, half + 1)]


def soft_slice(u, code, g):
    total = 0
    on_slope = 0
    for t in thresholds(code):
        v = g * (u - t)
        total += min(max(v, -(1 << 15)), 1 << 15)
        if -(1 << 15) < v < (1 << 15):
            on_slope += 1
    return rs(total, 8, 12), on_slope


def gain_index(tau):
    if tau < 2:
        return tau
    lead = tau.bit_length() - 1
    below = (tau >> (lead - 1)) & 1
    return 2 * lead + below


def denoise(z, modulation, g):
    xhat = []
    slopes = 0
    for k in range(LAYERS):
        x_i, n_i = soft_slice(z[k][0], modulation[k], g)
        x_q, n_q = soft_slice(z[k][1], modulation[k], g)
        xhat.append((x_i, x_q))
        slopes += g * n_i + g * n_q
    return xhat, slopes


def onsager(slopes, tau, sigma2):
    c = rs(slopes, 3, 16, signed=False)
    tau_next = min(sigma2 + rs(c * tau, 12, 32), 65535)
    return c, tau_next


def detect(H, y, config, stats=None):
    xhat = [(0, 0)] * LAYERS
    r = [(0, 0)] * ANTENNAS
    c = 0
    tau = config.tau
    for iteration in range(1, ITERATIONS + 1):
        first = iteration == 1
        r = residual(H, y, xhat, c, r, first, stats)
        z = z_values(H, r, xhat, first, stats)
        g = config.gain[gain_index(tau)]
        xhat, slopes = denoise(z, config.modulation, g)
        c, tau_next = onsager(slopes, tau, config.sigma2)
        if stats:
            stats.gain_index[gain_index(tau)] += 1
            for x_i, x_q in xhat:
                stats.xhat[x_i] += 1
                stats.xhat[x_q] += 1
            stats.note('tau', config.sigma2 + rs(c * tau, 12, 32) > 65535)
        tau = tau_next
    if stats:
        for x_i, x_q in xhat:
            stats.final[x_i] += 1
            stats.final[x_q] += 1
    return xhat, tau


# Stream formats

def unpack_observation(payload):
    y = [[None] * ANTENNAS for _ in range(SUBCARRIERS)]
    for w, word in enumerate(payload):
        m, j = divmod(w, 8)
        for half in range(2):
            value = (word >> (32 * half)) & 0xFFFFFFFF
            y[2 * j + half][m] = (to_signed(value >> 16, 16), to_signed(value, 16))
    return y


def parse_observations(words):
    staging = Config()
    groups = []
    position = 0
    while position < len(words):
        header = words[position]
        kind = (header >> 56) & 0xFF
        length = (header >> 32) & 0xFFFF
        fields = header & 0xFFFFFFFF
        payload = words[position + 1:position + 1 + length]
        position += 1 + length

        # A packet cut off at the end of the stream never completes.
        if len(payload) < length:
            break
        if PACKET_LENGTH.get(kind) != length:
            continue

        if kind == MODULATION:
            staging.modulation = [(fields >> (2 * k)) & 3 for k in range(LAYERS)]
        elif kind == VARIANCE:
            staging.sigma2 = fields & 0xFFFF
            staging.tau = (fields >> 16) & 0xFFFF
        elif kind == GAIN:
            staging.gain = [(payload[e // 4] >> (16 * (e % 4))) & 0xFFF
                            for e in range(GAIN_ENTRIES)]
        elif kind == TAG:
            staging.tag = fields & 0xFF
        elif kind == OBSERVATION:
            groups.append((staging.copy(), unpack_observation(payload)))
    return groups


def parse_channels(words):
    matrices = []
    for start in range(0, len(words) - MATRIX_WORDS + 1, MATRIX_WORDS):
        bits = 0
        for j in range(MATRIX_WORDS):
            bits |= words[start + j] << (64 * j)
        H = []
        for m in range(ANTENNAS):
            row = []
            for k in range(LAYERS):
                entry = (bits >> (24 * (16 * m + k))) & 0xFFFFFF
                row.append((to_signed(entry >> 12, 12), to_signed(entry, 12)))
            H.append(row)
        matrices.append(H)
    return matrices


def pack_header(kind, length, fields=0, reserved=0):
    return (kind << 56) | (reserved << 48) | (length << 32) | (fields & 0xFFFFFFFF)


def pack_modulation(codes, reserved=0):
    fields = 0
    for k, code in enumerate(codes):
        fields |= code << (2 * k)
    return [pack_header(MODULATION, 0, fields, reserved)]


def pack_variance(sigma2, tau, reserved=0):
    return [pack_header(VARIANCE, 0, (tau << 16) | sigma2, reserved)]


def pack_gain(table, spare=None, reserved=0, fields=0):
    words = [pack_header(GAIN, 8, fields, reserved)]
    for w in range(8):
        word = 0
        for j in range(4):
            high = spare[4 * w + j] if spare else 0
            word |= ((high << 12) | table[4 * w + j]) << (16 * j)
        words.append(word)
    return words


def pack_tag(tag, high=0, reserved=0):
    return [pack_header(TAG, 0, (high << 8) | tag, reserved)]


def pack_observation(y, reserved=0, fields=0):
    words = [pack_header(OBSERVATION, 512, fields, reserved)]
    for m in range(ANTENNAS):
        for j in range(8):
            word = 0
            for half in range(2):
                i, q = y[2 * j + half][m]
                word |= (((i & 0xFFFF) << 16) | (q & 0xFFFF)) << (32 * half)
            words.append(word)
    return words


def pack_matrix(H):
    bits = 0
    for m in range(ANTENNAS):
        for k in range(LAYERS):
            i, q = H[m][k]
            bits |= (((i & 0xFFF) << 12) | (q & 0xFFF)) << (24 * (16 * m + k))
    mask = (1 << 64) - 1
    return [(bits >> (64 * j)) & mask for j in range(MATRIX_WORDS)]


def soft_word(xhat, tau, tag):
    x_i, x_q = xhat
    return ((x_i & 0xFFF) << 36) | ((x_q & 0xFFF) << 24) | (tau << 8) | tag


# Whole block

def run(obs_words, chan_words, stats=None):
    groups = parse_observations(obs_words)
    matrices = parse_channels(chan_words)
    soft = []
    for (config, y), H in zip(groups, matrices):
        for s in range(SUBCARRIERS):
            xhat, tau = detect(H, y[s], config, stats)
            soft.extend(soft_word(x, tau, config.tag) for x in xhat)
    return soft


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def main():
    parser = argparse.ArgumentParser(description='Vaasa-DET reference model')
    parser.add_argument('obs', help='observation stream, one 64-bit hex word a line')
    parser.add_argument('chan', help='channel stream, one 64-bit hex word a line')
    parser.add_argument('--expect', help='soft words to compare against')
    args = parser.parse_args()

    soft = run(read_hex(args.obs), read_hex(args.chan))
    if not args.expect:
        for word in soft:
            print('%012x' % word)
        return 0

    expected = read_hex(args.expect)
    mismatches = [w for w in range(max(len(soft), len(expected)))
                  if w >= len(soft) or w >= len(expected) or soft[w] != expected[w]]
    for w in mismatches[:10]:
        got = '%012x' % soft[w] if w < len(soft) else 'missing'
        want = '%012x' % expected[w] if w < len(expected) else 'missing'
        print('word %d: model %s, expected %s' % (w, got, want))
    print('%d words, %d mismatches' % (max(len(soft), len(expected)), len(mismatches)))
    return 1 if mismatches else 0


if __name__ == '__main__':
    sys.exit(main())

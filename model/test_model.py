"""Self-checks of the reference model against values worked by hand."""

import os
import subprocess
import sys
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import vaasa_model as model
from vaasa_model import (LAYERS, ANTENNAS, QPSK, QAM16, QAM64, QAM256, rs, soft_slice,
                         gain_index, onsager, residual, z_values)
import make_cases


# Narrowing

def test_rs_examples():
    assert rs(-3, 1, 4) == -1
    assert rs(3, 1, 4) == 2


def test_rs_ties_round_up():
    assert rs(1, 1, 4) == 1
    assert rs(-1, 1, 4) == 0
    assert rs(5, 1, 4) == 3
    assert rs(-5, 1, 4) == -2
    assert rs(384, 8, 12) == 2
    assert rs(-384, 8, 12) == -1


def test_rs_saturates():
    assert rs(15, 1, 4) == 7
    assert rs(13, 1, 4) == 7
    assert rs(-17, 1, 4) == -8
    assert rs(-19, 1, 4) == -8
    assert rs(-3, 1, 4, signed=False) == 0
    assert rs(31, 1, 4, signed=False) == 15
    assert rs(1 << 40, 14, 12) == 2047


# Denoiser

def test_denoiser_spec_example():
    assert model.thresholds(QAM16) == [-256, 0, 256]
    assert soft_slice(200, QAM16, 256) == (200, 1)


def test_denoiser_levels_and_edges():
    assert len(model.thresholds(QPSK)) == 1
    assert len(model.thresholds(QAM64)) == 7
    assert len(model.thresholds(QAM256)) == 15

    # g = 0 puts every ramp at zero, on its slope
    assert soft_slice(-700, QPSK, 0) == (0, 1)
    assert soft_slice(900, QAM256, 0) == (0, 15)

    # outermost level of 256-QAM with every ramp clipped
    assert soft_slice(2047, QAM256, 4095) == (1920, 0)
    assert soft_slice(-2048, QAM256, 4095) == (-1920, 0)

    # on the threshold at -2, halfway between -1 and -3
    assert soft_slice(-256, QAM16, 256) == (-256, 1)

    # v of exactly 2^15 is clipped and off the slope
    assert soft_slice(128, QPSK, 256) == (128, 0)
    assert soft_slice(127, QPSK, 256) == (127, 1)

    # a sum of ±128 is a tie in x̂
    assert soft_slice(1, QPSK, 128) == (1, 1)
    assert soft_slice(-1, QPSK, 128) == (0, 1)


def test_gain_index_edges():
    table = {0: 0, 1: 1, 2: 2, 3: 3, 4: 4, 5: 4, 6: 5, 7: 5, 8: 6, 11: 6, 12: 7,
             24575: 28, 24576: 29, 32767: 29, 32768: 30, 49151: 30, 49152: 31, 65535: 31}
    for tau, index in table.items():
        assert gain_index(tau) == index, (tau, gain_index(tau), index)
    assert sorted(set(gain_index(tau) for tau in range(65536))) == list(range(32))


def test_onsager_and_variance():
    assert onsager(100, 1000, 50) == (13, 53)
    assert onsager(4, 0, 7) == (1, 7)
    assert onsager(3, 0, 7) == (0, 7)
    assert onsager(16 * 4095, 65535, 65000) == (8190, 65535)
    assert onsager(600000, 1, 0)[0] == 65535


# Residual and z

def zero_matrix():
    return [[(0, 0)] * LAYERS for _ in range(ANTENNAS)]


def test_residual_hand_worked():
    # y = 0.977 - 0.977j, H(m,0) = 0.5, x̂(0) = 1 - 1j, c = 0.5, r_prev = (-3, 5) LSB.
    # Both components of y·2^8 - p + o end on a tie: 486.5 and -485.5.
    H = zero_matrix()
    H[0][0] = (1024, 0)
    y = [(1000, -1000)] + [(0, 0)] * (ANTENNAS - 1)
    xhat = [(128, -128)] + [(0, 0)] * (LAYERS - 1)
    r_prev = [(-3, 5)] + [(0, 0)] * (ANTENNAS - 1)
    r = residual(H, y, xhat, 2048, r_prev, first=False)
    assert r[0] == (487, -485)
    assert r[1:] == [(0, 0)] * (ANTENNAS - 1)

    # iteration 1 drops c·r_prev
    assert residual(H, y, xhat, 2048, r_prev, first=True)[0] == (488, -488)


def test_residual_saturates():
    H = [[(-2048, -2048)] * LAYERS for _ in range(ANTENNAS)]
    y = [(-32768, -32768)] * ANTENNAS
    xhat = [(1920, 0)] * LAYERS
    r = residual(H, y, xhat, 8190, y, first=False)
    assert r == [(32767, 32767)] * ANTENNAS


def test_iteration_one_gives_y():
    source = make_cases.Source(7)
    H = [[(source.between(-2048, 2047), source.between(-2048, 2047)) for k in range(LAYERS)]
         for m in range(ANTENNAS)]
    y = [(source.between(-32768, 32767), source.between(-32768, 32767)) for m in range(ANTENNAS)]
    y[0] = (-32768, 32767)
    zeros = [(0, 0)] * LAYERS
    assert residual(H, y, zeros, 65535, y, first=True) == y


def test_z_start_from_xhat():
    xhat = [(5, -7)] * LAYERS
    r = [(1000, 1000)] * ANTENNAS
    assert z_values(zero_matrix(), r, xhat, first=False) == xhat
    assert z_values(zero_matrix(), r, xhat, first=True) == [(0, 0)] * LAYERS


def test_z_accumulator_saturates():
    # Every real product is 2^27, 64 of them reach 2^33 and would wrap to 0.
    H = [[(-2048, -2048)] * LAYERS for _ in range(ANTENNAS)]
    r = [(-32768, -32768)] * ANTENNAS
    assert z_values(H, r, [(0, 0)] * LAYERS, first=True) == [(2047, 0)] * LAYERS


def test_z_saturates_at_every_add():
    # 32 products of 2^27, then 32 of -134,213,632. The sum saturates at row 15,
    # ends at -2,147,352,577 and narrows to -2048. The exact sum would give 8.
    H = [[(-2048, -2048)] * LAYERS for _ in range(ANTENNAS)]
    r = [(-32768, -32768)] * 32 + [(32767, 32767)] * 32
    z = z_values(H, r, [(0, 0)] * LAYERS, first=True)
    assert z == [(-2048, 0)] * LAYERS


def sweep_by_slices(H, y, xhat, c, r_prev, lanes):
    # Runs both passes in the order the lanes meet the entries, e = L·t + l.
    cycles = -(-1024 // lanes)
    rows = {}
    for t in range(cycles):
        for lane in range(lanes):
            e = lanes * t + lane
            if e >= 1024:
                continue
            m, k = divmod(e, LAYERS)
            h_i, h_q = H[m][k]
            x_i, x_q = xhat[k]
            p_i, p_q = rows.get(m, (0, 0))
            rows[m] = (p_i + h_i * x_i - h_q * x_q, p_q + h_i * x_q + h_q * x_i)
    r = []
    for m in range(ANTENNAS):
        o_i = rs(c * r_prev[m][0], 4, 32)
        o_q = rs(c * r_prev[m][1], 4, 32)
        r.append((rs((y[m][0] << 8) - rows[m][0] + o_i, 8, 16),
                  rs((y[m][1] << 8) - rows[m][1] + o_q, 8, 16)))

    accumulators = [(x_i << 14, x_q << 14) for x_i, x_q in xhat]
    for t in range(cycles):
        for lane in range(lanes):
            e = lanes * t + lane
            if e >= 1024:
                continue
            m, k = divmod(e, LAYERS)
            h_i, h_q = H[m][k]
            r_i, r_q = r[m]
            a_i, a_q = accumulators[k]
            accumulators[k] = (model.sat32(a_i + h_i * r_i + h_q * r_q),
                               model.sat32(a_q + h_i * r_q - h_q * r_i))
    z = [(rs(a_i, 14, 12), rs(a_q, 14, 12)) for a_i, a_q in accumulators]
    return r, z


def test_lane_count_changes_nothing():
    source = make_cases.Source(11)
    H, y_all = make_cases.extreme_group(source)
    y = y_all[14]
    xhat = [(source.between(-1920, 1920), source.between(-1920, 1920)) for _ in range(LAYERS)]
    r_prev = y_all[3]
    c = 3000
    r = residual(H, y, xhat, c, r_prev, first=False)
    z = z_values(H, r, xhat, first=False)
    for lanes in (2, 3, 4):
        assert sweep_by_slices(H, y, xhat, c, r_prev, lanes) == (r, z), lanes


def test_detect_without_gain():
    # Reset gain table: x̂ stays 0, c = 0 and τ settles at σ².
    config = model.Config()
    config.sigma2 = 1234
    config.tau = 40000
    H = [[(100, -50)] * LAYERS for _ in range(ANTENNAS)]
    y = [(3000, -2000)] * ANTENNAS
    xhat, tau = model.detect(H, y, config)
    assert xhat == [(0, 0)] * LAYERS
    assert tau == 1234


def test_detect_full_scale():
    # Iteration 1: z = (2047, 0) on every layer, hard slicing to the outermost
    # level in I and 0 in Q with one ramp on its slope, so S = 16·g.
    config = model.Config()
    config.modulation = [QAM256] * LAYERS
    config.gain = [4095] * 32
    config.tau = 65535
    config.sigma2 = 60000
    H = [[(-2048, -2048)] * LAYERS for _ in range(ANTENNAS)]
    y = [(-32768, -32768)] * ANTENNAS
    stats = model.Stats()
    xhat, tau = model.detect(H, y, config, stats)
    assert tau == 65535
    assert stats.hits['accumulator add'] > 0
    assert stats.hits['r'] > 0
    assert stats.hits['tau'] == 4


# Stream formats

def test_soft_word_layout():
    assert model.soft_word((-1, 5), 0xABCD, 0x12) == 0xFFF005ABCD12
    assert model.soft_word((-2048, 2047), 0, 0) == 0x8007FF000000


def test_observation_word_order():
    # Word 9 holds antenna 1 of subcarriers 2 (bits 31:0) and 3 (bits 63:32).
    payload = [0] * 512
    payload[9] = 0x8000_0001_7FFF_FFFF
    y = model.unpack_observation(payload)
    assert y[2][1] == (32767, -1)
    assert y[3][1] == (-32768, 1)
    assert y[2][0] == (0, 0) and y[4][1] == (0, 0)


def test_channel_entry_across_words():
    # Entry 21 (antenna 1, layer 5) takes bits 527:504, which straddle words 7 and 8.
    words = [0] * model.MATRIX_WORDS
    words[7] = 0x23 << 56
    words[8] = 0xFFF1
    H = model.parse_channels(words)[0]
    assert H[1][5] == (-1, 0x123)
    assert H[1][4] == (0, 0) and H[1][6] == (0, 0)
    assert model.pack_matrix(H) == words


def test_gain_packet_ignores_spare_bits():
    table = list(range(100, 132))
    words = model.pack_gain(table, spare=[15] * 32)
    assert words[1] & 0xFFFF == 0xF064
    config = model.parse_observations(words + model.pack_observation(zero_y()))[0][0]
    assert config.gain == table


def zero_y():
    return [[(0, 0)] * ANTENNAS for _ in range(model.SUBCARRIERS)]


def test_skipped_packets():
    header = model.pack_header
    stream = []
    stream += [header(0x7F, 3)] + model.pack_tag(0xAA) + model.pack_modulation([3] * LAYERS)
    stream += [header(model.OBSERVATION, 512)]
    stream += [header(model.GAIN, 7)] + [0x0FFF0FFF0FFF0FFF] * 7
    stream += [header(model.MODULATION, 2, 0xFFFFFFFF), 0, 0]
    stream += [header(model.OBSERVATION, 511)] + [0] * 511
    stream += [header(model.OBSERVATION, 0), header(0x81, 0, 0x55)]
    stream += model.pack_tag(0x05, high=0xFFFFFF, reserved=0xFF)
    stream += model.pack_observation(zero_y(), reserved=0x3C, fields=0xFFFFFFFF)
    groups = model.parse_observations(stream)
    assert len(groups) == 1
    config = groups[0][0]
    assert config.tag == 0x05
    assert config.modulation == [QPSK] * LAYERS
    assert config.gain == [0] * 32
    assert (config.sigma2, config.tau) == (0, 0)


def test_staging_commit():
    y = zero_y()
    stream = []
    stream += model.pack_modulation([1] * LAYERS) + model.pack_tag(1)
    stream += model.pack_observation(y)
    stream += model.pack_variance(10, 20) + model.pack_tag(2)
    stream += model.pack_observation(y)
    stream += model.pack_tag(3)
    stream += model.pack_observation(y)
    stream += model.pack_tag(4)
    configs = [config for config, _ in model.parse_observations(stream)]
    assert [c.tag for c in configs] == [1, 2, 3]
    assert [(c.sigma2, c.tau) for c in configs] == [(0, 0), (10, 20), (10, 20)]
    assert all(c.modulation == [1] * LAYERS for c in configs)


def test_malformed_case_parses():
    obs, chan = make_cases.case_malformed()
    groups = model.parse_observations(obs)
    assert [config.tag for config, _ in groups] == [0x30, 0x31, 0x32]
    assert groups[0][0].modulation == groups[1][0].modulation
    assert groups[1][0].gain == make_cases.gain_table()
    assert groups[2][0].gain == make_cases.gain_table(1.2)


def test_config_case_parses():
    obs, chan = make_cases.case_config()
    configs = [config for config, _ in model.parse_observations(obs)]
    assert [c.tag for c in configs] == [0x10, 0x11, 0x12, 0x13]
    assert configs[0].gain == [0] * 32
    assert configs[2].gain == configs[1].gain == make_cases.gain_table()
    assert configs[2].modulation == configs[0].modulation == [k % 4 for k in range(LAYERS)]
    assert configs[3].modulation == [3 - k % 4 for k in range(LAYERS)]


def test_cases_match_model():
    result = subprocess.run([sys.executable, os.path.join(HERE, 'make_cases.py'), '--check'],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith('test_') and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print('FAIL %s' % name)
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print('pass %s' % name)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

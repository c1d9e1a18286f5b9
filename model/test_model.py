import functools
import math
from pathlib import Path

import numpy as np
import pytest

import csi_model as model
import make_cases
import mi_table
import mi_values
import rsqrt_coefficients
import rsqrt_table
from rsqrt import rsqrt

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
OMEGA = np.exp(1j * np.pi / 4)


# FLOATING-POINT REFERENCE

def precoder(h):
    rank = model.hypothesis_rank(h)
    columns = model.precoder_columns(h)
    matrix = np.array([[OMEGA ** columns[a][p] for a in range(rank)] for p in range(model.ANTENNAS)])
    return matrix / math.sqrt(4 * rank)


def samples(words):
    return np.array([[complex(*z) / 2048.0 for z in model.unpack_antennas(word)] for word in words])


def float_layer_bits(residual_words, channel_words):
    """log2(1 + SINR) per layer and hypothesis, from the mean covariance of the residuals."""
    residuals = samples(residual_words)
    channel = samples(channel_words).T
    covariance = residuals.T @ residuals.conjugate() / model.RESIDUALS
    gram = channel.conjugate().T @ np.linalg.solve(covariance, channel)
    result = []
    for h in range(model.HYPOTHESES):
        weights = precoder(h)
        regularized = np.eye(weights.shape[1]) + weights.conjugate().T @ gram @ weights
        sinr = 1.0 / np.real(np.diag(np.linalg.inv(regularized))) - 1.0
        result.append(np.log2(1.0 + sinr))
    return result


def layer_values(word):
    return [(word >> (10 * k)) & 1023 for k in range(model.ANTENNAS)]


def single_report(groups):
    reports = model.run_detail(make_cases.report_input(groups))
    assert len(reports) == 1
    return reports[0]


def white_residuals():
    """Twelve residuals whose sum of products is exactly 12 I (unit power per antenna)."""
    words = []
    for n in range(model.RESIDUALS):
        row = [(0, 0)] * model.ANTENNAS
        row[n % model.ANTENNAS] = (2 * 2048, 0)
        words.append(model.pack_antennas(row))
    return words


def read_stream(name):
    beats = []
    for line in (CASES / f"{name}.in.hex").read_text().split():
        word = int(line, 16)
        assert word >> 138 == 1
        beats.append(((word >> 137) & 1, (word >> 136) & 1, (word >> 128) & 0xFF, word & ((1 << 128) - 1)))
    return beats


def report_fields(first):
    return {
        "cqi": first & 0xF,
        "rank": ((first >> 4) & 3) + 1,
        "precoder": (first >> 6) & 7,
        "groups": ((first >> 9) & 0xFF) + 1,
        "total": (first >> 17) & 0xFFFFFF,
        "clamp": (first >> 41) & 1,
        "error": (first >> 42) & 0xF,
        "marker": first >> 56,
    }


# RECIPROCAL SQUARE ROOT

def test_rsqrt_error_bound():
    worst = 0.0
    for pivot in range(1, 32768):
        exact = 1.0 / math.sqrt(pivot * 2.0**-11)
        worst = max(worst, abs(rsqrt(pivot) / 1024.0 / exact - 1.0))
    assert worst < 0.0025


def test_rsqrt_line_error_bound():
    worst = 0.0
    for index in range(16):
        first = (1 << 14) + (index >> 1) * 2048
        for v in range(first, first + 2048):
            y = rsqrt_table.OFFSET[index] - sum(sign * (v >> shift) for sign, shift in rsqrt_table.TERMS[index])
            worst = max(worst, abs(y / rsqrt_coefficients.target(v, index & 1) - 1.0))
    assert worst < 0.001


def test_rsqrt_files_are_current():
    table = rsqrt_coefficients.build()
    assert list(rsqrt_table.OFFSET) == [offset for offset, _ in table]
    assert [list(terms) for terms in rsqrt_table.TERMS] == [list(terms) for _, terms in table]
    lines = (CASES / "rsqrt.hex").read_text().split()
    assert len(lines) == 32767
    assert all(int(line, 16) == rsqrt(pivot) for pivot, line in enumerate(lines, start=1))


def test_mi_table_is_current():
    base, slope = mi_table.build()
    assert list(mi_values.BASE) == base
    assert list(mi_values.SLOPE) == slope
    even, odd = mi_table.knot_corrections()
    knots = [256.0 * mi_table.mutual_information(s / 2 - (odd if s % 2 else even)) for s in range(33)]
    for u in range(1024):
        share = (u % 32) / 32.0
        exact = knots[u // 32] * (1.0 - share) + knots[u // 32 + 1] * share
        assert abs(model.mutual_information(u) - exact) < 1.5


def test_mi_table_takes_out_log2_line_overstatement():
    errors = []
    for step in range(40001):
        q = int(2.0 ** (12.02 + 15.95 * step / 40000))
        exact = mi_table.mutual_information(28 - math.log2(q))
        errors.append(model.mutual_information(model.log_sinr(q, 0)) / 256.0 - exact)
    assert abs(sum(errors) / len(errors)) < 0.005
    assert max(abs(error) for error in errors) < 0.04


# LAYER SINR AGAINST FLOATING POINT

def test_white_noise_one_layer_gives_ten_db():
    amplitude = math.sqrt(10.0 / 4.0) / 2.0
    column = model.pack_antennas([(round(amplitude * 2048), 0)] * model.ANTENNAS)
    report = single_report([(white_residuals(), [column] * model.ANTENNAS)])
    u = layer_values(report.sinr_words[0])[0] / 64.0
    sinr_db = 10.0 * math.log10(2.0**u - 1.0)
    assert abs(sinr_db - 10.0) < 0.5


def test_layer_sinr_follows_floating_point():
    rng = np.random.default_rng(7)
    errors = []
    for _ in range(12):
        residuals = make_cases.interference(rng, 1.0, int(rng.integers(0, 3)), rng.uniform(0.0, 10.0))
        channel = make_cases.gaussian(rng, (4, 4)) * math.sqrt(10.0 ** (rng.uniform(0.0, 15.0) / 10.0))
        words = make_cases.group_words(*make_cases.fit_range(residuals, channel, 10.0))
        report = single_report([words])
        reference = float_layer_bits(*words)
        for h in range(model.HYPOTHESES):
            values = layer_values(report.sinr_words[h])
            for k, bits in enumerate(reference[h]):
                errors.append(values[k] / 64.0 - bits)
            assert all(value == 0 for value in values[len(reference[h]):])
    assert min(errors) > -0.1
    assert max(errors) < 0.2


# GRAM BLOCK EXPONENT

def case_groups(beats):
    residuals = {}
    channels = {}
    for _, kind, group, data in beats:
        (channels if kind else residuals).setdefault(group, []).append(data)
    return [(residuals[g], channels[g]) for g in sorted(channels)]


def expected_gram_word(factor_word, channel_words):
    exponent = model.unpack_factor(factor_word)[2]
    whitened = model.whiten(factor_word, [model.unpack_antennas(word) for word in channel_words])
    sums = {}
    for a in range(model.ANTENNAS):
        for b in range(a + 1):
            products = [model.multiply(model.conjugate(whitened[i][a]), whitened[i][b]) for i in range(model.ANTENNAS)]
            sums[a, b] = (12 * sum(z[0] for z in products), 12 * sum(z[1] for z in products))

    for block in range(16):
        shift = 13 + 2 * exponent + block
        entries = {key: (model.round_shift(re, shift), model.round_shift(im, shift)) for key, (re, im) in sums.items()}
        diagonal = [entries[i, i][0] for i in range(model.ANTENNAS)]
        parts = [part for (a, b), z in entries.items() if a != b for part in z]
        if max(diagonal) <= 32767 and -32768 <= min(parts) and max(parts) <= 32767:
            break
    else:
        entries = {(a, b): (min(re, 32767), 0) if a == b else (model.sat16(re), model.sat16(im))
                   for (a, b), (re, im) in entries.items()}

    word = 0
    for i in range(model.ANTENNAS):
        word |= (entries[i, i][0] | (((block >> i) & 1) << 15)) << (16 * i)
    for index, key in enumerate(model.LOWER_ORDER):
        word |= model.pack_complex(entries[key]) << (64 + 32 * index)
    return word, block


def test_gram_words_follow_block_exponent_rule():
    blocks = set()
    for name in ("workload", "sinr30", "rank1", "tiny", "zero", "gram_max", "random_3"):
        beats = read_stream(name)
        report = model.run_detail(beats)[-1]
        for g, (_, channel_words) in enumerate(case_groups(beats)):
            word, block = expected_gram_word(report.factor_words[g], channel_words)
            assert report.gram_words[g] == word, (name, g)
            blocks.add(block)
    assert {0, 1, 2, 3, 4, 5, 15} <= blocks


def test_sinr30_layers_follow_floating_point():
    beats = read_stream("sinr30")
    report = model.run_detail(beats)[-1]
    errors = []
    for g, (residual_words, channel_words) in enumerate(case_groups(beats)):
        reference = float_layer_bits(residual_words, channel_words)
        for h in range(model.HYPOTHESES):
            values = layer_values(report.sinr_words[g * 32 + h])
            errors += [values[k] / 64.0 - bits for k, bits in enumerate(reference[h])]
            if (g, h) == (5, 1):
                assert abs(reference[h][0] - 10.05) < 0.01
                assert abs(values[0] / 64.0 - reference[h][0]) < 0.2
    assert min(errors) > -0.5
    assert max(errors) < 0.2


@functools.cache
def workload():
    """The workload's report, and the floating-point layer bits of every group and hypothesis."""
    beats = read_stream("workload")
    report = model.run_detail(beats)[-1]
    reference = [float_layer_bits(*words) for words in case_groups(beats)]
    return report, reference


def test_workload_layers_are_not_lost_to_gram_saturation():
    report, reference = workload()
    errors = []
    for g, layers in enumerate(reference):
        for h in range(model.HYPOTHESES):
            values = layer_values(report.sinr_words[g * 32 + h])
            errors += [values[k] / 64.0 - bits for k, bits in enumerate(layers[h])]
    assert len(errors) == 20480
    assert sum(error < -0.5 for error in errors) <= 20
    assert min(errors) > -1.0


def test_workload_mi_sums_follow_floating_point():
    report, reference = workload()
    best = report.best
    rank = model.hypothesis_rank(best)
    sums = [0.0] * model.SUBBANDS
    for g, layers in enumerate(reference):
        sums[g // model.SUBBAND_GROUPS] += sum(256.0 * mi_table.mutual_information(bits) for bits in layers[best])
    assert abs(report.totals[best] / sum(sums) - 1.0) < 0.01
    for b in range(model.SUBBANDS):
        assert model.cqi(sum(report.metric[b][best]), model.SUBBAND_GROUPS, rank) == model.cqi(sums[b], model.SUBBAND_GROUPS, rank)


def test_workload_geff_saturation_costs_little_mi():
    report, reference = workload()
    quarter = {rank: (multiplier, shift + 2) for rank, (multiplier, shift) in model.RANK_SCALE.items()}
    hypotheses = 0
    errors = []
    for g, layers in enumerate(reference):
        stored, _ = model.unpack_gram(report.gram_words[g])
        for h in range(model.HYPOTHESES):
            peak = max(abs(part) for entry in model.effective_gram(stored, h, quarter).values() for part in entry)
            if 4 * peak <= 32767:
                continue
            hypotheses += 1
            values = layer_values(report.sinr_words[g * 32 + h])
            for k, bits in enumerate(layers[h]):
                information = model.mutual_information(values[k]) / 256.0
                errors.append((values[k] / 64.0 - bits, information - mi_table.mutual_information(bits)))
    assert 0 < hypotheses <= 20
    assert min(error for error, _ in errors) > -0.75
    assert min(mi_error for _, mi_error in errors) > -0.11


def test_weak_layers_by_block_exponent():
    rng = np.random.default_rng(2024)
    errors = {}
    for _ in range(300):
        strong_db = rng.uniform(25.0, 75.0)
        weak_db = rng.uniform(0.0, 15.0)
        residuals = make_cases.gaussian(rng, (model.RESIDUALS, model.ANTENNAS))
        gains = np.sqrt(10.0 ** (np.array([strong_db, weak_db, weak_db - 3.0, weak_db - 6.0]) / 10.0))
        channel = make_cases.unitary(rng) @ np.diag(gains) @ make_cases.unitary(rng)
        words = make_cases.group_words(*make_cases.fit_range(residuals, channel, rng.uniform(8.0, 14.0)))
        report = single_report([words])
        block = model.unpack_gram(report.gram_words[0])[1]
        reference = float_layer_bits(*words)
        for h in range(model.HYPOTHESES):
            values = layer_values(report.sinr_words[h])
            errors.setdefault(block, []).extend(
                values[k] / 64.0 - bits for k, bits in enumerate(reference[h]) if bits < 4.0)
    mean = {block: sum(values) / len(values) for block, values in errors.items()}
    assert set(mean) == set(range(16))
    assert all(abs(mean[block]) < 0.2 for block in range(6))
    assert all(-4.0 < error < 4.0 for block in range(6) for error in errors[block])
    assert 0.3 < mean[6] < 0.8
    assert all(mean[block] > mean[block - 1] + 0.3 for block in range(7, 16))
    assert mean[15] > 8.0


@pytest.mark.parametrize("block", range(7, 16))
def test_weak_layer_reads_block_exponent_less_five(block):
    step = 2.0 ** (block - 5)
    strong = 2.0 ** (block + 9)
    coupling = 0.005 * strong
    effective = {(0, 0): (round(strong / step), 0), (1, 0): (round(coupling / step), 0), (1, 1): (0, 0)}
    result, clamps = model.layer_sinr(effective, 2, block)
    assert clamps == 1
    assert abs(result[1] / 64.0 - (block - 5)) < 0.1


@pytest.mark.parametrize("block", range(6))
def test_layer_sinr_does_not_depend_on_block_exponent(block):
    gains = np.array([[1000, 5 - 3j], [5 + 3j, 3]])
    reference = -np.log2(np.real(np.diag(np.linalg.inv(np.eye(2) + gains))))
    step = 32 >> block
    effective = {(0, 0): (1000 * step, 0), (1, 0): (5 * step, 3 * step), (1, 1): (3 * step, 0)}
    result, clamps = model.layer_sinr(effective, 2, block)
    assert clamps == 0
    for value, bits in zip(result, reference):
        assert -0.02 < value / 64.0 - bits < 0.11


@pytest.mark.parametrize("block", range(16))
def test_regularization_follows_block_exponent(block):
    result, clamps = model.layer_sinr({(0, 0): (0, 0)}, 1, block)
    assert clamps == int(block >= 7)
    if block <= 5:
        assert result[0] < 8


# PIVOT CLAMP AND RANK-1 COVARIANCE

def test_zero_covariance_clamps_every_pivot():
    zero = [0] * model.RESIDUALS
    channel = [model.pack_antennas([(1024, -512)] * model.ANTENNAS)] * model.ANTENNAS
    normalized, exponent = model.normalize(model.covariance([model.unpack_antennas(w) for w in zero]))
    _, reciprocal, clamps = model.factor(normalized, model.ANTENNAS)
    assert clamps == 4
    assert reciprocal == [rsqrt(1)] * 4
    report = single_report([(zero, channel)])
    assert report.factor_words[0] >> 253 == 0
    assert report_fields(report.beats[0][1])["clamp"] == 1


def test_rank1_covariance_clamps_and_suppresses_interferer():
    rng = np.random.default_rng(3)
    steering = make_cases.gaussian(rng, (1, 4))
    residuals = make_cases.gaussian(rng, (12, 1)) @ steering * 3.0
    aligned = np.repeat(steering.T, 4, axis=1) * 0.5
    other = make_cases.unitary(rng)
    other -= steering.T @ (steering.conjugate() @ other) / np.vdot(steering, steering)
    groups = [make_cases.group_words(residuals, aligned), make_cases.group_words(residuals, other * 0.5)]
    report = model.run_detail(make_cases.report_input(groups))[0]
    assert all(word >> 253 == 0 for word in report.factor_words)
    assert report.clamped
    assert report_fields(report.beats[0][1])["clamp"] == 1
    aligned_best = max(layer_values(report.sinr_words[h])[0] for h in range(8))
    other_best = max(layer_values(report.sinr_words[32 + h])[0] for h in range(8))
    assert aligned_best < 320
    assert other_best > 512


# METRIC SUMS

def test_mi_sums_do_not_saturate_at_high_sinr():
    reports = model.run_detail(read_stream("high_mi"))
    report = reports[-1]
    for b in range(2):
        for h in range(model.HYPOTHESES):
            for k in range(model.ANTENNAS):
                expected = sum(
                    model.mutual_information(layer_values(report.sinr_words[g * 32 + h])[k])
                    for g in range(16 * b, 16 * b + 16)
                )
                assert report.metric[b][h][k] == expected
    assert max(report.metric[0][report.best]) > 4096

    clipped = [[[min(value, 4095) for value in report.metric[b][h]] for h in range(32)] for b in range(16)]
    _, clipped_best = model.select(clipped)
    assert clipped_best != report.best


# RANK SCALES

def test_rank3_scale_is_one_third():
    rng = np.random.default_rng(5)
    matrix = make_cases.gaussian(rng, (4, 4))
    gram = matrix.conjugate().T @ matrix
    gram *= 12.0 / np.abs(gram).max()
    stored = {}
    for a in range(4):
        for b in range(a + 1):
            stored[a, b] = (round(gram[a, b].real * 2048), round(gram[a, b].imag * 2048))
            if a == b:
                stored[a, b] = (stored[a, b][0], 0)
    exact = {}
    for a in range(4):
        for b in range(4):
            exact[a, b] = complex(*model.full_entry(stored, a, b)) / 2048.0
    full = np.array([[exact[a, b] for b in range(4)] for a in range(4)])
    for h in range(16, 24):
        weights = precoder(h)
        reference = weights.conjugate().T @ full @ weights
        effective = model.effective_gram(stored, h)
        for (a, b), value in effective.items():
            assert abs(complex(*value) / 2048.0 - reference[a, b]) < 0.01


def test_rank23_case_turns_on_the_rank3_scale():
    beats = read_stream("rank23")
    chosen = model.run_detail(beats)[-1].best
    assert model.hypothesis_rank(chosen) == 3
    changed = []
    for replacement in ((1, 12), (1, 11)):
        scale = dict(model.RANK_SCALE)
        scale[3] = replacement
        changed.append(model.run_detail(beats, rank_scale=scale)[-1].best != chosen)
    assert any(changed)


# CQI

def test_cqi_thresholds():
    assert model.cqi(0, 16, 1) == 0
    assert model.cqi(16 * 39 - 1, 16, 1) == 0
    assert model.cqi(16 * 39, 16, 1) == 1
    assert model.cqi(16 * 2 * 1896, 16, 2) == 15
    assert model.cqi(16 * 2 * 1896 - 1, 16, 2) == 14
    assert model.cqi(100000, 0, 1) == 0


# STREAM ORDER

def short_input(rng, count):
    return make_cases.report_input(make_cases.normal_groups(rng, count))


@pytest.mark.parametrize("code", [1, 2, 3])
def test_order_errors_give_error_report_then_normal_report(code):
    rng = np.random.default_rng(code)
    beats = short_input(rng, 3)
    if code == 1:
        beats[12 + 4] = beats[12 + 4][:2] + (2,) + beats[12 + 4][3:]
        complete = 1
    elif code == 2:
        beats = beats[:30] + [beat for beat in beats if beat[1] == 1]
        complete = 2
    else:
        beats = beats[:36 + 5] + [(1,) + beats[36 + 5][1:]]
        complete = 3
    follow = short_input(rng, 4)
    reports = model.run_detail(beats + follow)
    assert len(reports) == 2
    fields = report_fields(reports[0].beats[0][1])
    assert fields["error"] == code
    assert fields["groups"] == complete
    assert fields["marker"] == 0xC5
    assert reports[0].beats[0][1] & ~((0xF << 42) | (0xFF << 9) | (0xFF << 56)) == 0
    assert reports[0].beats[1][1] == 0
    assert reports[1].beats == model.run_detail(follow)[0].beats


def test_order_rules():
    rng = np.random.default_rng(9)
    beats = short_input(rng, 2)
    residuals = beats[:24]
    channels = beats[24:]
    ending = [(1, 1, 0, 0)]

    assert model.run_detail(channels)[0].error == 2
    assert model.run_detail(residuals + channels[4:8] + channels[:4] + ending)[0].error == 1
    assert model.run_detail(residuals + [(0, 0, 2, 0)] + channels)[0].error == 2
    assert model.run_detail(residuals + channels[:1] + [(0, 0, 2, 0)] + channels[1:])[0].error == 2
    assert model.run_detail(residuals + channels[:1] + [(0, 0, 5, 0)] + channels[1:])[0].error == 1
    assert model.run_detail(residuals[:13] + [(1, 0, 1, 0)])[0].error == 3
    assert model.run_detail(residuals + channels[:-1] + [(0,) + channels[-1][1:]] + ending)[0].error == 3
    assert model.run_detail(residuals + channels[:2] + [(1,) + channels[2][1:]])[0].error == 3
    assert model.run_detail(residuals + channels[:3] + [(1,) + channels[3][1:]])[0].error == 3


# CASE FILES

def test_case_files_are_reproducible(tmp_path, monkeypatch):
    monkeypatch.setattr(make_cases, "CASES", tmp_path)
    make_cases.main([])
    for path in sorted(tmp_path.iterdir()):
        assert path.read_bytes() == (CASES / path.name).read_bytes(), path.name
    assert sorted(p.name for p in CASES.glob("*.hex")) == sorted(p.name for p in tmp_path.iterdir())

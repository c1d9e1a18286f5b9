import math
import sys
from pathlib import Path

import numpy as np

import csi_model as model
from rsqrt import rsqrt

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
LSB = 2.0**-11


# FILE FORMATS

def write_lines(name, lines):
    (CASES / name).write_text("".join(line + "\n" for line in lines))


def write_stream(name, beats):
    lines = []
    for last, kind, group, data in beats:
        word = (1 << 138) | (last << 137) | (kind << 136) | (group << 128) | data
        lines.append(f"{word:035x}")
    write_lines(f"{name}.in.hex", lines)


def write_reports(name, reports):
    lines = []
    for report in reports:
        for last, data in report.beats:
            lines.append(f"{(1 << 65) | (last << 64) | data:017x}")
    write_lines(f"{name}.out.hex", lines)


def write_store_dumps(name, report):
    write_lines(f"{name}.factor.hex", [f"{word:064x}" for word in report.factor_words])
    write_lines(f"{name}.gram.hex", [f"{word:064x}" for word in report.gram_words])


def write_result_dumps(name, report):
    write_lines(f"{name}.sinr.hex", [f"{word:010x}" for word in report.sinr_words])
    metric = []
    for b in range(model.SUBBANDS):
        for h in range(model.HYPOTHESES):
            metric.append(f"{model.metric_word(report.metric[b][h]):016x}")
    write_lines(f"{name}.metric.hex", metric)


# SAMPLES AND BEATS

def quantize(values):
    """Complex samples in Q4.11, clipped to the input range."""
    scaled = np.floor(np.asarray(values) * 2048.0 + 0.5)
    return np.clip(scaled, -32768, 32767)


def antenna_word(values):
    re = quantize(np.real(values))
    im = quantize(np.imag(values))
    return model.pack_antennas([(int(re[a]), int(im[a])) for a in range(model.ANTENNAS)])


def integer_word(samples):
    return model.pack_antennas([(int(re), int(im)) for re, im in samples])


def group_words(residuals, channel):
    """Residual rows (12 x 4) and channel matrix H (antenna x port) as stream words."""
    return (
        [antenna_word(residuals[n]) for n in range(model.RESIDUALS)],
        [antenna_word(channel[:, c]) for c in range(model.ANTENNAS)],
    )


def report_input(groups):
    beats = []
    for g, (residual_words, _) in enumerate(groups):
        beats += [(0, 0, g, word) for word in residual_words]
    for g, (_, channel_words) in enumerate(groups):
        for c, word in enumerate(channel_words):
            last = int(g == len(groups) - 1 and c == 3)
            beats.append((last, 1, g, word))
    return beats


# CHANNEL CONDITIONS

def gaussian(rng, shape):
    return (rng.normal(size=shape) + 1j * rng.normal(size=shape)) / math.sqrt(2.0)


def interference(rng, noise_power, dimensions, ratio_db):
    """Residuals of white noise plus an interferer of the given dimension and power ratio."""
    residuals = gaussian(rng, (model.RESIDUALS, model.ANTENNAS)) * math.sqrt(noise_power)
    if dimensions:
        power = noise_power * 10.0 ** (ratio_db / 10.0)
        symbols = gaussian(rng, (model.RESIDUALS, dimensions))
        steering = gaussian(rng, (dimensions, model.ANTENNAS))
        residuals += symbols @ steering * math.sqrt(power)
    return residuals


def fit_range(residuals, channel, peak):
    """Scale both so that the largest component comes to the given peak."""
    largest = max(np.abs(residuals.real).max(), np.abs(residuals.imag).max(),
                  np.abs(channel.real).max(), np.abs(channel.imag).max())
    factor = peak / largest if largest > 0 else 1.0
    return residuals * factor, channel * factor


def realistic_group(rng, snr_db):
    residuals = interference(rng, 1.0, int(rng.integers(1, 3)), rng.uniform(0.0, 20.0))
    channel = gaussian(rng, (model.ANTENNAS, model.ANTENNAS)) * math.sqrt(10.0 ** (snr_db / 10.0))
    return fit_range(residuals, channel, rng.uniform(8.0, 14.0))


def mixed_group(rng):
    condition = rng.integers(0, 8)
    snr_db = rng.uniform(-5.0, 30.0)
    channel = gaussian(rng, (model.ANTENNAS, model.ANTENNAS)) * math.sqrt(10.0 ** (snr_db / 10.0))
    if condition == 0:
        # White noise
        residuals = interference(rng, 1.0, 0, 0.0)
    elif condition in (1, 2):
        # Interferers
        residuals = interference(rng, 1.0, int(rng.integers(1, 4)), rng.uniform(0.0, 30.0))
    elif condition == 3:
        # Unequal antenna noise
        powers = 10.0 ** (rng.uniform(-10.0, 10.0, model.ANTENNAS) / 10.0)
        residuals = gaussian(rng, (model.RESIDUALS, model.ANTENNAS)) * np.sqrt(powers)
    elif condition == 4:
        # Rank-deficient channel
        layers = int(rng.integers(1, 3))
        channel = gaussian(rng, (model.ANTENNAS, layers)) @ gaussian(rng, (layers, model.ANTENNAS))
        channel *= math.sqrt(10.0 ** (snr_db / 10.0) / layers)
        residuals = interference(rng, 1.0, 1, rng.uniform(0.0, 10.0))
    elif condition == 5:
        # Zero residuals
        residuals = np.zeros((model.RESIDUALS, model.ANTENNAS), complex)
        channel = gaussian(rng, (model.ANTENNAS, model.ANTENNAS)) * 0.5
        return residuals, channel
    elif condition == 6:
        # Tiny residuals
        residuals = interference(rng, 1.0, 0, 0.0) * 4.0 * LSB
        channel = gaussian(rng, (model.ANTENNAS, model.ANTENNAS)) * 4.0 * LSB * 10.0 ** (snr_db / 20.0)
        return residuals, channel
    else:
        # Clipped samples
        residuals = interference(rng, 1.0, 2, rng.uniform(10.0, 30.0))
        return fit_range(residuals, channel, rng.uniform(15.0, 20.0))
    return fit_range(residuals, channel, rng.uniform(2.0, 14.0))


def unitary(rng):
    q, r = np.linalg.qr(gaussian(rng, (model.ANTENNAS, model.ANTENNAS)))
    return q * (np.diag(r) / np.abs(np.diag(r)))


# CASES

def case_workload(rng):
    groups = [group_words(*realistic_group(rng, rng.uniform(0.0, 25.0))) for _ in range(256)]
    return [report_input(groups)]


def case_random(rng):
    count = int(rng.integers(1, 41))
    groups = [group_words(*mixed_group(rng)) for _ in range(count)]
    return [report_input(groups)]


def case_back_to_back(rng):
    inputs = []
    for _ in range(2):
        groups = [group_words(*mixed_group(rng)) for _ in range(20)]
        inputs.append(report_input(groups))
    return inputs


def case_zero(rng):
    groups = []
    for _ in range(16):
        channel = gaussian(rng, (model.ANTENNAS, model.ANTENNAS)) * rng.uniform(0.1, 4.0)
        groups.append(group_words(np.zeros((model.RESIDUALS, model.ANTENNAS)), channel))
    return [report_input(groups)]


def case_rank1(rng):
    groups = []
    for _ in range(16):
        steering = gaussian(rng, (1, model.ANTENNAS))
        residuals = gaussian(rng, (model.RESIDUALS, 1)) @ steering
        channel = gaussian(rng, (model.ANTENNAS, model.ANTENNAS))
        residuals, channel = fit_range(residuals, channel, rng.uniform(4.0, 14.0))
        groups.append(group_words(residuals, channel))
    return [report_input(groups)]


def full_scale_samples(rng, rows):
    magnitude = rng.integers(30000, 32768, size=(rows, model.ANTENNAS, 2))
    sign = rng.choice([-1, 1], size=(rows, model.ANTENNAS, 2))
    samples = magnitude * sign
    return np.clip(samples, -32768, 32767)


def case_full_scale(rng):
    groups = []
    for _ in range(16):
        residuals = full_scale_samples(rng, model.RESIDUALS)
        channel = full_scale_samples(rng, model.ANTENNAS)
        groups.append(([integer_word(row) for row in residuals], [integer_word(column) for column in channel]))
    return [report_input(groups)]


def case_tiny(rng):
    groups = []
    for g in range(16):
        if g % 4 == 3:
            samples = np.zeros((model.RESIDUALS, model.ANTENNAS, 2), int)
            samples[rng.integers(0, model.RESIDUALS), rng.integers(0, model.ANTENNAS), rng.integers(0, 2)] = 1
        else:
            samples = rng.integers(-1, 2, size=(model.RESIDUALS, model.ANTENNAS, 2))
        channel = rng.integers(-40, 41, size=(model.ANTENNAS, model.ANTENNAS, 2))
        groups.append(([integer_word(row) for row in samples], [integer_word(column) for column in channel]))
    return [report_input(groups)]


def case_gram_max(rng):
    groups = []
    for g in range(16):
        residuals = interference(rng, 1.0, 0, 0.0) * 3.0 * LSB
        if g % 2:
            channel = np.full((model.ANTENNAS, model.ANTENNAS), 15.99 + 15.99j)
        else:
            channel = unitary(rng) * 15.9
        groups.append(group_words(residuals, channel))
    return [report_input(groups)]


def case_sinr30(rng):
    groups = []
    for _ in range(16):
        residuals = interference(rng, 1.0, 0, 0.0)
        channel = unitary(rng) * math.sqrt(1000.0)
        groups.append(group_words(*fit_range(residuals, channel, 12.0)))
    return [report_input(groups)]


def case_high_mi(rng):
    groups = []
    for _ in range(32):
        residuals = interference(rng, 1.0, 0, 0.0)
        channel = unitary(rng) * math.sqrt(200.0)
        groups.append(group_words(*fit_range(residuals, channel, 12.0)))
    return [report_input(groups)]


def case_rank23(rng):
    groups = []
    for _ in range(16):
        residuals = interference(rng, 1.0, 0, 0.0)
        layers = np.diag([1.0, 1.0, 0.4, 0.0])
        channel = unitary(rng) @ layers @ unitary(rng) * math.sqrt(10.0 ** 1.5)
        groups.append(group_words(*fit_range(residuals, channel, 12.0)))
    return [report_input(groups)]


def case_colored(rng):
    groups = []
    for _ in range(16):
        residuals = interference(rng, 1.0, 0, 0.0)
        residuals[:, 0] *= 10.0 ** (36.0 / 20.0)
        channel = gaussian(rng, (model.ANTENNAS, model.ANTENNAS)) * math.sqrt(10.0 ** (rng.uniform(0.0, 15.0) / 10.0))
        groups.append(group_words(*fit_range(residuals, channel, 12.0)))
    return [report_input(groups)]


def column_saturates(residual_words):
    """Whether a column of the factor is scaled from a numerator below -16 by a reciprocal of at most 1."""
    residuals = [model.unpack_antennas(word) for word in residual_words]
    normalized, _ = model.normalize(model.covariance(residuals))
    lower, reciprocal, _ = model.factor(normalized, model.ANTENNAS)
    for j in range(model.ANTENNAS):
        for i in range(j + 1, model.ANTENNAS):
            re = normalized[i, j][0] << 11
            im = normalized[i, j][1] << 11
            for k in range(j):
                product = model.multiply_conjugate(lower[i, k], lower[j, k])
                re -= product[0]
                im -= product[1]
            numerator = min(model.round_shift(re, 11), model.round_shift(im, 11))
            if numerator < -32768 and reciprocal[j] <= 1024:
                return True
    return False


def case_column_saturation(rng):
    # Antenna 1 repeats antenna 0 up to a small difference, which antennas 2 and 3 follow. The second
    # pivot is then clamped, so the third column's numerator falls far below -16 while its pivot stays above 1.
    # The clamped pivot's reciprocal (45.25) scales the second column, so L21 comes to 1.5 to 2.5 and L31 to 14 to 22.
    groups = []
    while len(groups) < 16:
        pair_power = rng.uniform(8.0, 11.0)
        difference_power = rng.uniform(0.015, 0.03)
        follow_2 = rng.uniform(1.5, 2.5) / (45.25 * difference_power)
        follow_3 = rng.uniform(14.0, 22.0) / (45.25 * difference_power)
        angle = rng.choice([0.0, math.pi / 4, math.pi / 2])
        basis = np.zeros((model.RESIDUALS, model.ANTENNAS), complex)
        basis[0, :2] = math.sqrt(pair_power)
        basis[1] = np.array([0.0, 1.0, follow_2, follow_3 * np.exp(1j * angle)]) * math.sqrt(difference_power)
        basis[2, 2] = math.sqrt(rng.uniform(8.0, 10.0))
        basis[3, 3] = math.sqrt(rng.uniform(0.5, 1.0))

        # Mixing the rows by a unitary matrix keeps the covariance and spreads it over every residual.
        mixing, _ = np.linalg.qr(gaussian(rng, (model.RESIDUALS, model.RESIDUALS)))
        residuals = mixing @ basis * np.exp(2j * math.pi * rng.uniform())

        # The channel also repeats antenna 0 on antenna 1. This keeps the whitened antenna 1 small, so
        # that antenna 3 does not saturate in whitening and the third column reaches the report.
        channel = gaussian(rng, (model.ANTENNAS, model.ANTENNAS)) * rng.uniform(0.05, 0.3)
        channel[1] = channel[0]
        words = group_words(residuals, channel)
        if column_saturates(words[0]):
            groups.append(words)
    return [report_input(groups)]


def normal_groups(rng, count):
    return [group_words(*realistic_group(rng, rng.uniform(5.0, 20.0))) for _ in range(count)]


def case_error_group(rng):
    beats = report_input(normal_groups(rng, 6))
    last, kind, group, data = beats[3 * 12 + 5]
    beats[3 * 12 + 5] = (last, kind, 4, data)
    return [beats, report_input(normal_groups(rng, 4))]


def case_error_kind(rng):
    groups = normal_groups(rng, 6)
    beats = report_input(groups)
    residual_end = 5 * 12 + 6
    channel = [beat for beat in beats if beat[1] == 1 and beat[2] < 5]
    channel[-1] = (1,) + channel[-1][1:]
    return [beats[:residual_end] + channel, report_input(normal_groups(rng, 4))]


def case_error_last(rng):
    beats = report_input(normal_groups(rng, 5))
    early = 5 * 12 + 2 * 4 + 1
    beats = beats[:early] + [(1,) + beats[early][1:]]
    return [beats, report_input(normal_groups(rng, 4))]


CASE_LIST = [
    ("workload", case_workload, 1, True),
    ("random_1", case_random, 11, True),
    ("random_2", case_random, 12, False),
    ("random_3", case_random, 13, False),
    ("random_4", case_random, 14, False),
    ("random_5", case_random, 15, False),
    ("random_6", case_random, 16, False),
    ("back_to_back", case_back_to_back, 21, False),
    ("zero", case_zero, 31, True),
    ("rank1", case_rank1, 41, True),
    ("full_scale", case_full_scale, 51, False),
    ("tiny", case_tiny, 61, False),
    ("gram_max", case_gram_max, 71, False),
    ("sinr30", case_sinr30, 81, False),
    ("high_mi", case_high_mi, 96, False),
    ("rank23", case_rank23, 101, False),
    ("colored", case_colored, 111, False),
    ("column_saturation", case_column_saturation, 151, False),
    ("error_group", case_error_group, 121, False),
    ("error_kind", case_error_kind, 131, False),
    ("error_last", case_error_last, 141, False),
]


def make_case(name, build, seed, results):
    inputs = build(np.random.default_rng(seed))
    beats = [beat for stream in inputs for beat in stream]
    reports = model.run_detail(beats)
    write_stream(name, beats)
    write_reports(name, reports)
    write_store_dumps(name, reports[-1])
    if results:
        write_result_dumps(name, reports[-1])
    return reports


def make_rsqrt():
    write_lines("rsqrt.hex", [f"{rsqrt(pivot):04x}" for pivot in range(1, 32768)])


def main(names):
    CASES.mkdir(parents=True, exist_ok=True)
    if not names or "rsqrt" in names:
        make_rsqrt()
    for name, build, seed, results in CASE_LIST:
        if not names or name in names:
            make_case(name, build, seed, results)


if __name__ == "__main__":
    main(sys.argv[1:])

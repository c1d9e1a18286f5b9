from dataclasses import dataclass, field

from mi_values import BASE, SLOPE
from rsqrt import rsqrt

ANTENNAS = 4
RESIDUALS = 12
HYPOTHESES = 32
SUBBANDS = 16
SUBBAND_GROUPS = 16
GRAM_BLOCK_MAX = 15
MARKER = 0xC5
RANK_SCALE = {1: (1, 10), 2: (1, 11), 3: (683, 21), 4: (1, 12)}
THETA = (39, 97, 225, 378, 490, 616, 699, 851, 999, 1158, 1309, 1422, 1594, 1770, 1896)

ERROR_GROUP = 1
ERROR_KIND = 2
ERROR_LAST = 3


# ROUNDING AND SATURATION

def round_shift(x, s):
    if s <= 0:
        return x << -s
    return (x + (1 << (s - 1))) >> s


def sat16(x):
    return min(max(x, -32768), 32767)


def sat_unsigned(x, bits):
    return min(max(x, 0), (1 << bits) - 1)


def round_sat(z, s):
    return (sat16(round_shift(z[0], s)), sat16(round_shift(z[1], s)))


# COMPLEX INTEGERS

def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def multiply_conjugate(a, b):
    """a * conjugate(b)"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def conjugate(a):
    return (a[0], -a[1])


def magnitude_squared(a):
    return a[0] * a[0] + a[1] * a[1]


def scale(a, factor):
    return (a[0] * factor, a[1] * factor)


def signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def unpack_complex(word):
    return (signed16(word), signed16(word >> 16))


def pack_complex(z):
    return (z[0] & 0xFFFF) | ((z[1] & 0xFFFF) << 16)


def unpack_antennas(data):
    return [unpack_complex(data >> (32 * antenna)) for antenna in range(ANTENNAS)]


def pack_antennas(samples):
    word = 0
    for antenna, sample in enumerate(samples):
        word |= pack_complex(sample) << (32 * antenna)
    return word


# COVARIANCE AND NORMALIZATION

def covariance(residuals):
    """Lower triangle of the residual sum, units 2^-22."""
    total = {}
    for i in range(ANTENNAS):
        for j in range(i + 1):
            re = 0
            im = 0
            for r in residuals:
                product = multiply_conjugate(r[i], r[j])
                re += product[0]
                im += product[1]
            total[i, j] = (re, im)
    return total


def normalize(total):
    """Normalized covariance C (Q4.11) and the exponent e, with C = S * 2^-2e."""
    largest = max(total[i, i][0] for i in range(ANTENNAS))
    position = largest.bit_length() - 1 if largest > 1 else 0
    shift = position - 13 if (position - 13) % 2 else position - 14
    normalized = {key: round_sat(value, shift) for key, value in total.items()}
    return normalized, (shift - 11) // 2


# FACTOR

def factor(matrix, size):
    """Cholesky factor with clamped pivots: off-diagonal L, reciprocal diagonals R, clamp count."""
    lower = {}
    reciprocal = []
    clamps = 0
    for j in range(size):
        pivot = matrix[j, j][0] << 11
        for k in range(j):
            pivot -= magnitude_squared(lower[j, k])
        pivot = sat16(round_shift(pivot, 11))
        if pivot < 1:
            pivot = 1
            clamps += 1
        r = rsqrt(pivot)
        reciprocal.append(r)

        for i in range(j + 1, size):
            re = matrix[i, j][0] << 11
            im = matrix[i, j][1] << 11
            for k in range(j):
                product = multiply_conjugate(lower[i, k], lower[j, k])
                re -= product[0]
                im -= product[1]
            numerator = round_sat((re, im), 11)
            lower[i, j] = round_sat(scale(numerator, r), 10)
    return lower, reciprocal, clamps


LOWER_ORDER = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))


def factor_word(lower, reciprocal, exponent):
    word = 0
    for index, key in enumerate(LOWER_ORDER):
        word |= pack_complex(lower[key]) << (32 * index)
    for index, r in enumerate(reciprocal):
        word |= sat_unsigned(round_shift(r, 2), 14) << (192 + 14 * index)
    word |= (exponent & 0x1F) << 248
    return word


def unpack_factor(word):
    lower = {key: unpack_complex(word >> (32 * index)) for index, key in enumerate(LOWER_ORDER)}
    reduced = [(word >> (192 + 14 * index)) & 0x3FFF for index in range(ANTENNAS)]
    exponent = (word >> 248) & 0x1F
    if exponent & 0x10:
        exponent -= 0x20
    return lower, reduced, exponent


# WHITENING AND GRAM

def whiten(word, columns):
    """Whitened channel Y[i][c] (Q6.9) from the factor word and the four channel columns."""
    lower, reduced, _ = unpack_factor(word)
    whitened = [[None] * ANTENNAS for _ in range(ANTENNAS)]
    for c, column in enumerate(columns):
        for i in range(ANTENNAS):
            re = column[i][0] << 9
            im = column[i][1] << 9
            for k in range(i):
                product = multiply(lower[i, k], whitened[k][c])
                re -= product[0]
                im -= product[1]
            partial = round_sat((re, im), 11)
            whitened[i][c] = round_sat(scale(partial, reduced[i]), 8)
    return whitened


def gram_sums(whitened):
    """Lower triangle of the whitened Gram matrix, exact in units of 2^-18."""
    sums = {}
    for a in range(ANTENNAS):
        for b in range(a + 1):
            re = 0
            im = 0
            for i in range(ANTENNAS):
                product = multiply(conjugate(whitened[i][a]), whitened[i][b])
                re += product[0]
                im += product[1]
            sums[a, b] = (re, im)
    return sums


def gram_fits(stored):
    for (a, b), (re, im) in stored.items():
        if a == b and not 0 <= re <= 32767:
            return False
        if a != b and not (-32768 <= re <= 32767 and -32768 <= im <= 32767):
            return False
    return True


def gram(whitened, exponent):
    """Stored Gram matrix (lower triangle, Q4.11 at a scale of 2^-(6 + x)) and its block exponent x."""
    sums = gram_sums(whitened)
    for block in range(GRAM_BLOCK_MAX + 1):
        shift = 13 + 2 * exponent + block
        stored = {key: (round_shift(12 * re, shift), round_shift(12 * im, shift)) for key, (re, im) in sums.items()}
        if gram_fits(stored):
            return stored, block

    # Saturate at the largest exponent
    for key, (re, im) in stored.items():
        if key[0] == key[1]:
            stored[key] = (sat_unsigned(re, 15), 0)
        else:
            stored[key] = (sat16(re), sat16(im))
    return stored, GRAM_BLOCK_MAX


def gram_word(stored, block):
    """Diagonals in bits 14:0 of their fields, with bit i of the block exponent in bit 15 of field i."""
    word = 0
    for index in range(ANTENNAS):
        field = (stored[index, index][0] & 0x7FFF) | (((block >> index) & 1) << 15)
        word |= field << (16 * index)
    for index, key in enumerate(LOWER_ORDER):
        word |= pack_complex(stored[key]) << (64 + 32 * index)
    return word


def unpack_gram(word):
    stored = {}
    block = 0
    for index in range(ANTENNAS):
        field = (word >> (16 * index)) & 0xFFFF
        stored[index, index] = (field & 0x7FFF, 0)
        block |= (field >> 15) << index
    for index, key in enumerate(LOWER_ORDER):
        stored[key] = unpack_complex(word >> (64 + 32 * index))
    return stored, block


# HYPOTHESES

def hypothesis_rank(h):
    return h // 8 + 1


def precoder_columns(h):
    """Port exponents of each layer, as powers of exp(j pi / 4)."""
    rank = hypothesis_rank(h)
    i = h % 8
    if rank == 1:
        beam = 2 * (i // 2)
        phase = i % 2
        columns = [(0, beam, 2 * phase, beam + 2 * phase)]
    elif rank == 2:
        columns = [(0, i, 0, i), (0, i, 4, i + 4)]
    else:
        beam = i // 2
        phase = i % 2
        columns = [
            (0, beam, 2 * phase, beam + 2 * phase),
            (0, beam + 4, 2 * phase, beam + 2 * phase + 4),
            (0, beam, 2 * phase + 4, beam + 2 * phase + 4),
        ]
        if rank == 4:
            columns.append((0, beam + 4, 2 * phase + 4, beam + 2 * phase))
    return [tuple(m % 8 for m in column) for column in columns]


def rotate_quarter(z, turns):
    """z * j^turns"""
    for _ in range(turns % 4):
        z = (-z[1], z[0])
    return z


def full_entry(stored, p, q):
    if p >= q:
        return stored[p, q]
    return conjugate(stored[q, p])


def effective_gram(stored, h, rank_scale=RANK_SCALE):
    rank = hypothesis_rank(h)
    columns = precoder_columns(h)
    multiplier, shift = rank_scale[rank]
    effective = {}
    for a in range(rank):
        for b in range(a + 1):
            even = (0, 0)
            odd = (0, 0)
            for p in range(ANTENNAS):
                for q in range(ANTENNAS):
                    d = (columns[b][q] - columns[a][p]) % 8
                    entry = full_entry(stored, p, q)
                    if d % 2 == 0:
                        term = rotate_quarter(entry, d // 2)
                        even = (even[0] + term[0], even[1] + term[1])
                    else:
                        term = rotate_quarter(entry, (d - 1) // 2)
                        odd = (odd[0] + term[0], odd[1] + term[1])
            re = 256 * even[0] + 181 * (odd[0] - odd[1])
            im = 256 * even[1] + 181 * (odd[0] + odd[1])
            effective[a, b] = round_sat((re * multiplier, im * multiplier), shift)
    return effective


# REGULARIZED FACTOR, INVERSE AND LAYER SINR

def log_sinr(q, block):
    position = q.bit_length() - 1
    if position >= 6:
        fraction = (q >> (position - 6)) & 63
    else:
        fraction = (q << (6 - position)) & 63
    return sat_unsigned(64 * (28 + block - position) - fraction, 10)


def layer_sinr(effective, rank, block):
    """U_k (U4.6) of the four layers and the number of clamped pivots."""
    identity = round_shift(32, block)
    regularized = dict(effective)
    for a in range(rank):
        regularized[a, a] = (sat16(effective[a, a][0] + identity), effective[a, a][1])
    lower, reciprocal, clamps = factor(regularized, rank)

    inverse = {}
    for j in range(rank):
        for i in range(j + 1, rank):
            re, im = scale(lower[i, j], 2 * reciprocal[j])
            for k in range(j + 1, i):
                product = multiply(lower[i, k], inverse[k, j])
                re += product[0]
                im += product[1]
            partial = round_sat((re, im), 11)
            inverse[i, j] = round_sat(scale(partial, -reciprocal[i]), 10)

    result = [0] * ANTENNAS
    for k in range(rank):
        q = 4 * reciprocal[k] * reciprocal[k]
        for i in range(k + 1, rank):
            q += magnitude_squared(inverse[i, k])
        result[k] = log_sinr(q, block)
    return result, clamps


def sinr_word(result):
    word = 0
    for k, value in enumerate(result):
        word |= value << (10 * k)
    return word


# MUTUAL INFORMATION, SELECTION AND CQI

def mutual_information(u):
    segment = u >> 5
    fraction = u & 31
    return BASE[segment] + ((SLOPE[segment] * fraction + 16) >> 5)


def cqi(total, groups, rank):
    if groups == 0:
        return 0
    level = 0
    for c, theta in enumerate(THETA, start=1):
        if total >= groups * rank * theta:
            level = c
    return level


def select(metric):
    """Hypothesis totals and the best hypothesis, the lowest h among equal totals."""
    totals = [sum(sum(metric[b][h]) for b in range(SUBBANDS)) for h in range(HYPOTHESES)]
    best = max(range(HYPOTHESES), key=lambda h: (totals[h], -h))
    return totals, best


def metric_word(sums):
    word = 0
    for k, value in enumerate(sums):
        word |= value << (16 * k)
    return word


# REPORT

@dataclass
class Report:
    beats: list
    error: int = 0
    groups: int = 0
    factor_words: list = field(default_factory=list)
    gram_words: list = field(default_factory=list)
    sinr_words: list = field(default_factory=list)
    metric: list = field(default_factory=list)
    totals: list = field(default_factory=list)
    best: int = 0
    clamped: bool = False


def report_beats(first, second):
    return [(0, first), (1, second)]


def error_report(code, complete):
    first = (max(complete - 1, 0) << 9) | (code << 42) | (MARKER << 56)
    return Report(beats=report_beats(first, 0), error=code, groups=complete)


def evaluate(residual_groups, channel_groups, rank_scale=RANK_SCALE):
    """Report over complete groups: 12 residual words and 4 channel words per group."""
    groups = len(residual_groups)
    report = Report(beats=[], groups=groups)
    metric = [[[0] * ANTENNAS for _ in range(HYPOTHESES)] for _ in range(SUBBANDS)]
    clamped = False

    for g in range(groups):
        # Covariance and factor
        residuals = [unpack_antennas(data) for data in residual_groups[g]]
        normalized, exponent = normalize(covariance(residuals))
        lower, reciprocal, clamps = factor(normalized, ANTENNAS)
        word = factor_word(lower, reciprocal, exponent)
        report.factor_words.append(word)
        clamped |= clamps > 0

        # Whitening and Gram
        columns = [unpack_antennas(data) for data in channel_groups[g]]
        stored, block = gram(whiten(word, columns), exponent)
        report.gram_words.append(gram_word(stored, block))

        # Hypotheses and metric sums
        stored, block = unpack_gram(report.gram_words[-1])
        for h in range(HYPOTHESES):
            result, clamps = layer_sinr(effective_gram(stored, h, rank_scale), hypothesis_rank(h), block)
            report.sinr_words.append(sinr_word(result))
            clamped |= clamps > 0
            for k in range(ANTENNAS):
                metric[g // SUBBAND_GROUPS][h][k] += mutual_information(result[k])

    # Selection
    totals, best = select(metric)
    rank = hypothesis_rank(best)

    # CQI and beats
    first = cqi(totals[best], groups, rank)
    first |= (rank - 1) << 4
    first |= (best % 8) << 6
    first |= (groups - 1) << 9
    first |= totals[best] << 17
    first |= int(clamped) << 41
    first |= MARKER << 56
    second = 0
    for b in range(SUBBANDS):
        members = min(SUBBAND_GROUPS, max(0, groups - SUBBAND_GROUPS * b))
        second |= cqi(sum(metric[b][best]), members, rank) << (4 * b)

    report.beats = report_beats(first, second)
    report.metric = metric
    report.totals = totals
    report.best = best
    report.clamped = clamped
    return report


# STREAM ORDER

class Input:
    def __init__(self):
        self.residuals = []
        self.channels = []
        self.groups = None
        self.error = 0
        self.complete = 0

    def check(self, last, kind, group):
        residual_beats = sum(len(beats) for beats in self.residuals)
        channel_beats = sum(len(beats) for beats in self.channels)

        # Group order
        expected = residual_beats // RESIDUALS if kind == 0 else channel_beats // 4
        if group != expected:
            return ERROR_GROUP

        # Kind order
        if kind == 0 and self.groups is not None:
            return ERROR_KIND
        if kind == 1 and self.groups is None and (residual_beats % RESIDUALS or residual_beats == 0):
            return ERROR_KIND

        # Early or late last
        groups = self.groups if self.groups is not None else residual_beats // RESIDUALS
        fourth = kind == 1 and channel_beats % 4 == 3
        if kind == 1 and group >= groups:
            return ERROR_LAST
        if last != (fourth and group == groups - 1):
            return ERROR_LAST
        return 0

    def accept(self, kind, group, data):
        if kind == 0:
            if group == len(self.residuals):
                self.residuals.append([])
            self.residuals[group].append(data)
            self.complete = sum(len(beats) == RESIDUALS for beats in self.residuals)
        else:
            if self.groups is None:
                self.groups = self.complete
            if group == len(self.channels):
                self.channels.append([])
            self.channels[group].append(data)


def run_detail(beats, rank_scale=RANK_SCALE):
    """Reports, with their intermediate words, for a stream of (last, kind, group, data) beats."""
    reports = []
    current = Input()
    for last, kind, group, data in beats:
        if not current.error:
            code = current.check(last, kind, group)
            if code:
                current.error = code
            else:
                current.accept(kind, group, data)
        if last:
            if current.error:
                reports.append(error_report(current.error, current.complete))
            else:
                reports.append(evaluate(current.residuals, current.channels, rank_scale))
            current = Input()
    return reports


def run(beats):
    return [beat for report in run_detail(beats) for beat in report.beats]

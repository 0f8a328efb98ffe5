#!/usr/bin/env python3
# ---------------------------------------------------------------
# fitter_model.py : bit-exact reference model of the fitter
# ---------------------------------------------------------------

import math
import sys
from fractions import Fraction

BINS = 256
BEATS = 128
TRIALS = 12
SUM_WORDS = 21

# ---------------------------------------------------------------
# FP32 arithmetic
# ---------------------------------------------------------------

SIGN_BIT = 0x80000000
FP32_ONE = 0x3F800000
FP32_INF = 0x7F800000
FP32_NAN = 0x7FC00000
NEGATIVE_ZERO = SIGN_BIT


def fp32_sign(bits):
    return bits >> 31


def fp32_is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def fp32_is_inf(bits):
    return bits & 0x7FFFFFFF == FP32_INF


def fp32_is_finite(bits):
    return (bits >> 23) & 0xFF != 0xFF


def fp32_is_zero(bits):
    # subnormals read as zero
    return (bits >> 23) & 0xFF == 0


def fp32_value(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0xFF:
        raise ValueError("not a finite FP32 word: %08x" % bits)
    if exponent == 0:
        return Fraction(0)
    significand = (bits & 0x7FFFFF) | 0x800000
    shift = exponent - 150
    if shift >= 0:
        value = Fraction(significand << shift)
    else:
        value = Fraction(significand, 1 << -shift)
    return -value if bits >> 31 else value


def fp32_round(value, negative=False):
    """Round an exact value once to 24 bits, ties to even, then flush or saturate."""
    if value == 0:
        return SIGN_BIT if negative else 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    numerator = magnitude.numerator
    denominator = magnitude.denominator

    # significand in [2^23, 2^24)
    shift = numerator.bit_length() - denominator.bit_length() - 24
    while True:
        if shift >= 0:
            divisor = denominator << shift
            quotient, remainder = divmod(numerator, divisor)
        else:
            divisor = denominator
            quotient, remainder = divmod(numerator << -shift, divisor)
        if quotient >= 1 << 24:
            shift += 1
        elif quotient < 1 << 23:
            shift -= 1
        else:
            break

    # nearest, ties to even
    if 2 * remainder > divisor or (2 * remainder == divisor and quotient & 1):
        quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift += 1

    biased = shift + 150
    if biased <= 0:
        return sign << 31
    if biased >= 0xFF:
        return (sign << 31) | FP32_INF
    return (sign << 31) | (biased << 23) | (quotient & 0x7FFFFF)


def fp32_from_fraction(value):
    return fp32_round(Fraction(value))


def fp32_negate(bits):
    return bits ^ SIGN_BIT


def fp32_fma(a, b, c):
    if fp32_is_nan(a) or fp32_is_nan(b) or fp32_is_nan(c):
        return FP32_NAN
    product_sign = fp32_sign(a) ^ fp32_sign(b)

    # infinities
    if fp32_is_inf(a) or fp32_is_inf(b):
        if fp32_is_zero(a) or fp32_is_zero(b):
            return FP32_NAN
        if fp32_is_inf(c) and fp32_sign(c) != product_sign:
            return FP32_NAN
        return (product_sign << 31) | FP32_INF
    if fp32_is_inf(c):
        return c

    # exact sum, one rounding
    product = fp32_value(a) * fp32_value(b)
    addend = fp32_value(c)
    total = product + addend
    if total == 0:
        both_negative_zeros = product == 0 and addend == 0 and product_sign and fp32_sign(c)
        return SIGN_BIT if both_negative_zeros else 0
    return fp32_round(total)


def fp32_mul(a, b):
    return fp32_fma(a, b, NEGATIVE_ZERO)


def fp32_add(a, c):
    return fp32_fma(a, FP32_ONE, c)


def fp32_recip(d):
    if fp32_is_nan(d):
        return FP32_NAN
    if fp32_is_inf(d):
        return d & SIGN_BIT
    if fp32_is_zero(d):
        return (d & SIGN_BIT) | FP32_INF
    return fp32_round(1 / fp32_value(d))


def fp32_order(bits):
    if fp32_is_inf(bits):
        return Fraction(-(1 << 200)) if bits >> 31 else Fraction(1 << 200)
    return fp32_value(bits)


def fp32_ge(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return False
    return fp32_order(a) >= fp32_order(b)


def fp32_lt(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return False
    return fp32_order(a) < fp32_order(b)


def fp32_max(a, b):
    return a if fp32_ge(a, b) else b


def fp32_power_of_two(exponent):
    return fp32_round(Fraction(2) ** exponent)


def cvt(word, unit):
    """Convert a 64-bit two's complement word with LSB 2^-unit to FP32."""
    word &= (1 << 64) - 1
    if word >> 63:
        word -= 1 << 64
    return fp32_round(Fraction(word, 1 << unit))


# ---------------------------------------------------------------
# Configuration registers
# ---------------------------------------------------------------

REGISTER_ADDRESS = {
    "seed_a1":    0x040,
    "seed_d1":    0x044,
    "seed_a2":    0x048,
    "seed_d2":    0x04C,
    "seed_b":     0x050,
    "a_max":      0x054,
    "b_max":      0x058,
    "d_min":      0x05C,
    "d_max":      0x060,
    "damping":    0x064,
    "damp_floor": 0x068,
}

RESPONSE_ADDRESS = 0x400


def signed7(value):
    value &= 0x7F
    return value - 0x80 if value & 0x40 else value


class FitConfig:
    """Core-domain copy of the configuration registers (reset values by default)."""

    def __init__(self, **fields):
        self.seed_a1 = 0x003E80
        self.seed_d1 = 0xE7A2
        self.seed_a2 = 0x003E80
        self.seed_d2 = 0xF9AE
        self.seed_b = 0x00000
        self.a_max = 0x3FFFFF
        self.b_max = 0xFFFFF
        self.d_min = 0x1000
        self.d_max = 0xFF00
        self.l_init = -10
        self.l_min = -30
        self.l_max = 30
        self.l_up = 3
        self.l_down = 3
        self.damp_floor = 0x35800000
        for name, value in fields.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)

    def damping(self):
        return ((self.l_init & 0x7F)
                | (self.l_min & 0x7F) << 8
                | (self.l_max & 0x7F) << 16
                | (self.l_up & 0xF) << 24
                | (self.l_down & 0xF) << 28)

    def register_writes(self):
        writes = []
        for name, address in REGISTER_ADDRESS.items():
            value = self.damping() if name == "damping" else getattr(self, name)
            writes.append((address, value))
        return writes

    def seeds(self):
        return Parameters(self.seed_a1, self.seed_d1, self.seed_a2, self.seed_d2, self.seed_b)


class Parameters:
    """Trial parameters in their integer formats."""

    def __init__(self, a1, d1, a2, d2, b):
        self.a1 = a1
        self.d1 = d1
        self.a2 = a2
        self.d2 = d2
        self.b = b

    def words(self):
        # lane order of the parameter bus
        return [self.d1, self.d2, self.a1, self.a2, self.b]

    def __eq__(self, other):
        return self.words() == other.words()

    def __repr__(self):
        return "Parameters(a1=%d, d1=%d, a2=%d, d2=%d, b=%d)" % (
            self.a1, self.d1, self.a2, self.d2, self.b)


# ---------------------------------------------------------------
# Generator
# ---------------------------------------------------------------

def generate(response, decay):
    """Curves Y and W of one component over the 256 bins."""
    complement = (1 << 16) - decay
    y = 0
    w = 0
    curve_y = []
    curve_w = []
    for n in range(BINS):
        y_next = min(((decay * y) >> 16) + (response[n] << 8), (1 << 24) - 1)
        w_next = w + ((complement * (y - w)) >> 16)
        y = y_next
        w = w_next
        curve_y.append(y >> 8)
        curve_w.append(w >> 8)
    return curve_y, curve_w


def curve_word(y1, w1, y2, w2):
    return (w2 << 48) | (y2 << 32) | (w1 << 16) | y1


# ---------------------------------------------------------------
# Accumulator
# ---------------------------------------------------------------

WEIGHT_TABLE = [((1 << 24) - 1) // (256 + index) for index in range(256)]

# bus order, with the unit (LSB 2^-unit) of every word
SUM_NAMES = ["CHI2",
             "N11", "N12", "N13", "N14", "N15",
             "N22", "N23", "N24", "N25",
             "N33", "N34", "N35",
             "N44", "N45",
             "N55",
             "G1", "G2", "G3", "G4", "G5"]
SUM_UNITS = [16,
             40, 40, 40, 40, 24,
             40, 40, 40, 24,
             40, 40, 24,
             40, 24,
             24,
             28, 28, 28, 28, 12]


def neyman_weight(count):
    floor = count if count else 1
    leading = floor.bit_length() - 1
    normalized = floor << (15 - leading)
    index = (normalized >> 7) & 0xFF
    table = WEIGHT_TABLE[index]
    correction = ((1 << 32) - normalized * table) >> 16
    return (table * correction) >> (7 + leading)


def sat24(value):
    return max(-(1 << 23), min(value, (1 << 23) - 1))


def accumulate(histogram, curves, parameters):
    """CHI2 and the 20 normal-equation sums of one trial, in bus order."""
    y1, w1, y2, w2 = curves
    chi2 = 0
    matrix = [[0] * 5 for _ in range(5)]
    gradient = [0] * 5
    for n in range(BINS):
        count = histogram[n]
        column = (y1[n], w1[n], y2[n], w2[n])
        model = ((parameters.a1 * column[0]) >> 16) + ((parameters.a2 * column[2]) >> 16) + parameters.b
        residual = sat24((count << 4) - model)
        weight = neyman_weight(count)
        weighted_residual = (weight * residual) >> 16
        weighted = [(weight * value) >> 16 for value in column]

        chi2 += residual * weighted_residual
        for j in range(4):
            for k in range(j, 4):
                matrix[j][k] += weighted[j] * column[k]
            matrix[j][4] += weighted[j]
            gradient[j] += column[j] * weighted_residual
        matrix[4][4] += weight
        gradient[4] += weighted_residual

    sums = [chi2]
    for j in range(5):
        for k in range(j, 5):
            sums.append(matrix[j][k])
    sums.extend(gradient)
    for value in sums:
        if not -(1 << 63) <= value < 1 << 63:
            raise OverflowError("sum word exceeds 64 bits")
    return sums


# ---------------------------------------------------------------
# Solver
# ---------------------------------------------------------------

class SolveResult:

    def __init__(self, parameters, failed, step=None, clamped=()):
        self.parameters = parameters
        self.failed = failed
        self.step = step
        self.clamped = clamped


def clamp_round(value, lower, upper, scale):
    value = min(max(value, lower), upper)
    return round(value * scale)


def solve(words, accepted, exponent, config):
    """One damped solve. words: the 20 accepted sums as FP32, in bus order."""
    n11, n12, n13, n14, n15, n22, n23, n24, n25, n33, n34, n35, n44, n45, n55 = words[:15]
    g1, g2, g3, g4, g5 = words[15:]

    # parameters into FP32
    a1 = fp32_from_fraction(Fraction(accepted.a1, 16))
    a2 = fp32_from_fraction(Fraction(accepted.a2, 16))
    b = fp32_from_fraction(Fraction(accepted.b, 16))
    d1 = fp32_from_fraction(Fraction(accepted.d1, 1 << 16))
    d2 = fp32_from_fraction(Fraction(accepted.d2, 1 << 16))
    e1 = fp32_from_fraction(Fraction((1 << 16) - accepted.d1, 1 << 16))
    e2 = fp32_from_fraction(Fraction((1 << 16) - accepted.d2, 1 << 16))

    # scaled system, upper triangle
    m = [[None] * 5 for _ in range(5)]
    m[0][0] = n11
    m[0][1] = fp32_mul(a1, n12)
    m[0][2] = n13
    m[0][3] = fp32_mul(a2, n14)
    m[0][4] = n15
    m[1][1] = fp32_mul(a1, fp32_mul(a1, n22))
    m[1][2] = fp32_mul(a1, n23)
    m[1][3] = fp32_mul(a1, fp32_mul(a2, n24))
    m[1][4] = fp32_mul(a1, n25)
    m[2][2] = n33
    m[2][3] = fp32_mul(a2, n34)
    m[2][4] = n35
    m[3][3] = fp32_mul(a2, fp32_mul(a2, n44))
    m[3][4] = fp32_mul(a2, n45)
    m[4][4] = n55
    rhs = [g1, fp32_mul(a1, g2), g3, fp32_mul(a2, g4), g5]

    # damping
    damping = fp32_power_of_two(exponent)
    for i in range(5):
        m[i][i] = fp32_fma(damping, fp32_max(m[i][i], config.damp_floor), m[i][i])

    # L D L^T factorization
    upper = [[None] * 5 for _ in range(5)]
    lower = [[None] * 5 for _ in range(5)]
    inverse = [None] * 5
    for j in range(5):
        t = m[j][j]
        for k in range(j):
            t = fp32_fma(fp32_negate(upper[j][k]), lower[j][k], t)
        if not fp32_is_finite(t) or not fp32_value(t) > 0:
            return SolveResult(accepted, True)
        inverse[j] = fp32_recip(t)
        for i in range(j + 1, 5):
            t = m[j][i]
            for k in range(j):
                t = fp32_fma(fp32_negate(upper[i][k]), lower[j][k], t)
            upper[i][j] = t
            lower[i][j] = fp32_mul(t, inverse[j])

    # forward substitution
    z = [None] * 5
    for i in range(5):
        t = rhs[i]
        for k in range(i):
            t = fp32_fma(fp32_negate(lower[i][k]), z[k], t)
        z[i] = t

    # back substitution
    x = [None] * 5
    x[4] = fp32_mul(z[4], inverse[4])
    for i in range(3, -1, -1):
        t = fp32_mul(z[i], inverse[i])
        for k in range(i + 1, 5):
            t = fp32_fma(fp32_negate(lower[k][i]), x[k], t)
        x[i] = t

    # new parameters
    a1_new = fp32_add(a1, x[0])
    d1_new = fp32_fma(e1, x[1], d1)
    a2_new = fp32_add(a2, x[2])
    d2_new = fp32_fma(e2, x[3], d2)
    b_new = fp32_add(b, x[4])
    if not all(fp32_is_finite(value) for value in x + [a1_new, d1_new, a2_new, d2_new, b_new]):
        return SolveResult(accepted, True, x)

    # clamps and integer formats
    a_upper = Fraction(config.a_max, 16)
    b_upper = Fraction(config.b_max, 16)
    d_lower = Fraction(config.d_min, 1 << 16)
    d_upper = Fraction(config.d_max, 1 << 16)
    values = {
        "a1": (fp32_value(a1_new), 0, a_upper, 16),
        "d1": (fp32_value(d1_new), d_lower, d_upper, 1 << 16),
        "a2": (fp32_value(a2_new), 0, a_upper, 16),
        "d2": (fp32_value(d2_new), d_lower, d_upper, 1 << 16),
        "b":  (fp32_value(b_new), 0, b_upper, 16),
    }
    clamped = tuple(name for name, (value, lower_bound, upper_bound, _) in values.items()
                    if value < lower_bound or value > upper_bound)
    integers = {name: clamp_round(*entry) for name, entry in values.items()}
    parameters = Parameters(integers["a1"], integers["d1"], integers["a2"], integers["d2"], integers["b"])
    return SolveResult(parameters, False, x, clamped)


# ---------------------------------------------------------------
# Fit of one pixel
# ---------------------------------------------------------------

class SolveRequest:
    """Solver inputs and answer of one solve, as seen at the solver's ports."""

    def __init__(self, words, accepted, exponent, answer):
        self.words = words
        self.accepted = accepted
        self.exponent = exponent
        self.answer = answer


class FitResult:

    def __init__(self):
        self.parameters = None
        self.chi2 = 0
        self.accepted = 0
        self.retries = 0
        self.clamp = False
        self.framing = False
        self.requests = []
        self.trials = []


def fit_pixel(histogram, response, config):
    curve_cache = {}

    def curves_of(decay):
        if decay not in curve_cache:
            curve_cache[decay] = generate(response, decay)
        return curve_cache[decay]

    result = FitResult()
    trial_parameters = config.seeds()
    exponent = config.l_init
    solve_failed = False
    accepted_parameters = None
    accepted_words = None
    accepted_chi2 = None

    for trial in range(1, TRIALS + 1):

        # generator and accumulator passes
        y1, w1 = curves_of(trial_parameters.d1)
        y2, w2 = curves_of(trial_parameters.d2)
        sums = accumulate(histogram, (y1, w1, y2, w2), trial_parameters)
        chi2 = cvt(sums[0], 16)

        # trial decision
        if trial == 1:
            accept = True
        else:
            accept = not solve_failed and fp32_lt(chi2, accepted_chi2)
        if accept:
            accepted_parameters = trial_parameters
            accepted_words = [cvt(word, unit) for word, unit in zip(sums[1:], SUM_UNITS[1:])]
            accepted_chi2 = chi2
            result.accepted += 1
            if trial > 1:
                exponent = max(exponent - config.l_down, config.l_min)
        else:
            exponent = min(exponent + config.l_up, config.l_max)
            result.retries += 1
        result.trials.append({"parameters": trial_parameters, "chi2": chi2, "accept": accept,
                              "solve_failed": solve_failed, "exponent": exponent})

        # solve for the next trial
        if trial < TRIALS:
            answer = solve(accepted_words, accepted_parameters, exponent, config)
            result.requests.append(SolveRequest(accepted_words, accepted_parameters, exponent, answer))
            trial_parameters = answer.parameters
            solve_failed = answer.failed

    result.parameters = accepted_parameters
    result.chi2 = min(math.floor(16 * fp32_value(accepted_chi2)), (1 << 20) - 1)
    bounds = (config.d_min, config.d_max)
    result.clamp = accepted_parameters.d1 in bounds or accepted_parameters.d2 in bounds
    return result


# ---------------------------------------------------------------
# Framing and result format
# ---------------------------------------------------------------

def split_pixels(beats):
    """Pixels (256 bins, framing flag) from (tdata, tlast) beats, and the beats left open."""
    pixels = []
    bins = []
    dropping = False
    for data, last in beats:
        if dropping:
            if last:
                dropping = False
            continue
        bins.append(data & 0xFFFF)
        bins.append((data >> 16) & 0xFFFF)
        count = len(bins) // 2
        if last or count == BEATS:
            framing = count < BEATS or not last
            pixels.append((bins + [0] * (BINS - len(bins)), framing))
            dropping = not last
            bins = []
    return pixels, len(bins) // 2


def pixel_beats(histogram, last_beat=BEATS):
    """Beats of one pixel, hist_tlast on beat last_beat (1-based), or None for no hist_tlast."""
    beats = []
    for k in range(BEATS):
        data = histogram[2 * k] | (histogram[2 * k + 1] << 16)
        beats.append((data, last_beat == k + 1))
    if last_beat is not None:
        beats = beats[:last_beat]
    return beats


def pack_result(result, late=False):
    parameters = result.parameters
    beat0 = (parameters.a1
             | parameters.d1 << 22
             | parameters.a2 << 38
             | result.accepted << 60)
    beat1 = (parameters.d2
             | parameters.b << 16
             | result.chi2 << 36
             | result.retries << 56
             | int(late) << 60
             | int(result.framing) << 61)
    return beat0, beat1


def lifetime(decay):
    """Lifetime in bins of a U16.16 decay factor."""
    if decay <= 0:
        return 0.0
    return -1.0 / math.log(decay / 65536.0)


def decay_factor(lifetime_bins):
    return round(65536.0 * math.exp(-1.0 / lifetime_bins))


# ---------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------

FP32_CASES = [
    # name, operation, operands, expected bits
    ("add tie to even, down", fp32_add, (FP32_ONE, 0x33800000), 0x3F800000),
    ("add tie to even, up", fp32_add, (0x3F800001, 0x33800000), 0x3F800002),
    ("add above tie", fp32_add, (FP32_ONE, 0x33800001), 0x3F800001),
    ("fma single rounding", fp32_fma, (0x3F800001, 0x3F7FFFFF, 0xBF800000), 0x337FFFFE),
    ("mul rounds once", fp32_mul, (0x3F800001, 0x3F7FFFFF), 0x3F800000),
    ("mul overflow", fp32_mul, (0x7F7FFFFF, 0x40000000), 0x7F800000),
    ("mul negative overflow", fp32_mul, (0xFF7FFFFF, 0x40000000), 0xFF800000),
    ("largest finite kept", fp32_add, (0x7F7FFFFF, 0x72FFFFFF), 0x7F7FFFFF),
    ("tie rounds to overflow", fp32_add, (0x7F7FFFFF, 0x73000000), 0x7F800000),
    ("underflow flushed", fp32_mul, (0x0D800000, 0x0D800000), 0x00000000),
    ("negative underflow flushed", fp32_mul, (0x8D800000, 0x0D800000), 0x80000000),
    ("rounds up to smallest normal", fp32_mul, (0x00800001, 0x3F7FFFFE), 0x00800000),
    ("just below smallest normal", fp32_mul, (0x00FFFFFE, 0x3F000000), 0x00000000),
    ("subnormal operand is zero", fp32_add, (0x00000001, 0x00000001), 0x00000000),
    ("subnormal times huge", fp32_mul, (0x007FFFFF, 0x7F000000), 0x00000000),
    ("exact cancellation is +0", fp32_add, (0x3F800000, 0xBF800000), 0x00000000),
    ("-0 plus -0", fp32_add, (0x80000000, 0x80000000), 0x80000000),
    ("mul sign of zero", fp32_mul, (0x80000000, 0x3F800000), 0x80000000),
    ("recip of three", fp32_recip, (0x40400000,), 0x3EAAAAAB),
    ("recip of seven", fp32_recip, (0x40E00000,), 0x3E124925),
    ("recip of zero", fp32_recip, (0x00000000,), 0x7F800000),
    ("recip of -subnormal", fp32_recip, (0x80000010,), 0xFF800000),
    ("recip flushes", fp32_recip, (0x7F000000,), 0x00000000),
    ("recip of infinity", fp32_recip, (0xFF800000,), 0x80000000),
    ("max keeps first on tie", fp32_max, (0x80000000, 0x00000000), 0x80000000),
    ("max takes larger", fp32_max, (0x3F800000, 0x40000000), 0x40000000),
]

FP32_NAN_CASES = [
    ("zero times infinity", fp32_fma, (0x00000000, 0x7F800000, 0x3F800000)),
    ("infinity minus infinity", fp32_add, (0x7F800000, 0xFF800000)),
    ("NaN operand", fp32_mul, (0x7FC00000, 0x3F800000)),
]

CVT_CASES = [
    ("cvt exact", (-5, 12), 0xBAA00000),
    ("cvt tie to even, down", ((1 << 24) + 1, 0), 0x4B800000),
    ("cvt tie to even, up", ((1 << 24) + 3, 0), 0x4B800002),
    ("cvt largest word", ((1 << 63) - 1, 40), 0x4B000000),
    ("cvt most negative word", (1 << 63, 40), 0xCB000000),
    ("cvt zero", (0, 24), 0x00000000),
]


def selftest_fp32():
    failures = []
    for name, operation, operands, expected in FP32_CASES:
        got = operation(*operands)
        if got != expected:
            failures.append("%s: %08x, expected %08x" % (name, got, expected))
    for name, operation, operands in FP32_NAN_CASES:
        got = operation(*operands)
        if not fp32_is_nan(got):
            failures.append("%s: %08x, expected a NaN" % (name, got))
    for name, operands, expected in CVT_CASES:
        got = cvt(*operands)
        if got != expected:
            failures.append("%s: %08x, expected %08x" % (name, got, expected))
    count = len(FP32_CASES) + len(FP32_NAN_CASES) + len(CVT_CASES)
    return count, failures


def selftest_weight():
    failures = []
    for count in range(0, 1 << 16):
        weight = neyman_weight(count)
        target = (1 << 24) / max(count, 1)
        error = abs(weight - target) / target
        if error > 0.004:
            failures.append("h = %d: weight %d, 2^24/h = %.1f, error %.3f%%" % (
                count, weight, target, 100 * error))
    return 1, failures[:5]


def selftest_generator():
    """Impulse response against y = R D^n and w = (1 - D) dy/dD."""
    failures = []
    impulse = [0x8000] + [0] * (BINS - 1)
    for decay in (0x8000, 0xE000, 0xF800, 0xFF00):
        curve_y, curve_w = generate(impulse, decay)
        factor = decay / 65536.0
        for n in range(BINS):
            y = 32768.0 * factor ** n
            w = (1.0 - factor) * n * 32768.0 * factor ** (n - 1) if n else 0.0
            # truncation loses at most one LSB of y per bin
            if not y - 2 - n / 256.0 <= curve_y[n] <= y + 1:
                failures.append("D = %04x, n = %d: Y %d, expected %.2f" % (decay, n, curve_y[n], y))
            if not w - 3 - n / 128.0 <= curve_w[n] <= w + 1:
                failures.append("D = %04x, n = %d: W %d, expected %.2f" % (decay, n, curve_w[n], w))
    return 1, failures[:5]


def gaussian_response(centre, width, total):
    shape = [math.exp(-0.5 * ((n - centre) / width) ** 2) for n in range(BINS)]
    scale = total / sum(shape)
    response = [int(scale * value) for value in shape]
    response[int(centre)] += total - sum(response)
    return response


def expected_counts(response, amplitudes, lifetimes, offset):
    """Noiseless model of a pixel in counts, in double precision."""
    counts = [offset] * BINS
    for amplitude, tau in zip(amplitudes, lifetimes):
        decay = math.exp(-1.0 / tau)
        state = 0.0
        for n in range(BINS):
            state = decay * state + response[n] / 65536.0
            counts[n] += amplitude * state
    return counts


def selftest_fit():
    response = gaussian_response(14.3, 2.2, 65400)
    truth = {"a1": 8000.0, "tau1": 8.0, "a2": 3000.0, "tau2": 35.0, "b": 20.0}
    counts = expected_counts(response, (truth["a1"], truth["a2"]), (truth["tau1"], truth["tau2"]), truth["b"])
    histogram = [min(65535, round(value)) for value in counts]
    config = FitConfig(seed_a1=16 * 4000, seed_a2=16 * 4000)
    result = fit_pixel(histogram, response, config)
    parameters = result.parameters
    fitted = {"a1": parameters.a1 / 16, "tau1": lifetime(parameters.d1),
              "a2": parameters.a2 / 16, "tau2": lifetime(parameters.d2), "b": parameters.b / 16}
    failures = []
    for name, tolerance in (("a1", 0.01), ("tau1", 0.01), ("a2", 0.01), ("tau2", 0.01), ("b", 0.05)):
        error = abs(fitted[name] - truth[name]) / truth[name]
        if error > tolerance:
            failures.append("%s: fitted %.3f, truth %.3f" % (name, fitted[name], truth[name]))
    if result.accepted + result.retries != TRIALS:
        failures.append("trials: %d" % (result.accepted + result.retries))
    return 1, failures


def selftest_framing():
    short = [n % 7 for n in range(BINS)]
    beats = (pixel_beats(short, 64)
             + pixel_beats(short, None) + [(0x00010001, False), (0x00020002, True)]
             + pixel_beats(short, BEATS))
    pixels, open_beats = split_pixels(beats)
    failures = []
    if len(pixels) != 3 or open_beats:
        return 1, ["pixels: %d, open beats: %d" % (len(pixels), open_beats)]
    if pixels[0] != (short[:128] + [0] * 128, True):
        failures.append("hist_tlast at beat 64")
    if pixels[1] != (short, True):
        failures.append("no hist_tlast at beat 128")
    if pixels[2] != (short, False):
        failures.append("normal pixel after dropped beats")
    return 1, failures


def selftest():
    checks = [("fp32", selftest_fp32), ("weight", selftest_weight), ("generator", selftest_generator),
              ("fit", selftest_fit), ("framing", selftest_framing)]
    passed = 0
    failed = 0
    for name, check in checks:
        try:
            count, failures = check()
        except Exception as error:
            count, failures = 1, ["%s: %s" % (type(error).__name__, error)]
        for failure in failures:
            print("FAIL %s: %s" % (name, failure))
        failed += min(count, len(failures))
        passed += count - min(count, len(failures))
        print("%-10s %s" % (name, "fail" if failures else "pass"))
    print("selftest: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main(arguments):
    if arguments == ["selftest"]:
        return selftest()
    print("usage: fitter_model.py selftest")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

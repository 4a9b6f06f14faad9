"""Bit-exact arithmetic of BRAGA-IRC.

Every value is a Python integer holding the hardware code. Complex values are (re, im) pairs.
rnd() and sat() are the only rounding and limiting steps; everything between them is exact,
so any order of summation in the RTL gives the same result.
"""


def rnd(x, n):
    if n <= 0:
        return x << (-n)
    return (x + (1 << (n - 1))) >> n


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, x))


def usat(x, width):
    return max(0, min((1 << width) - 1, x))


def csat(z, width):
    return (sat(z[0], width), sat(z[1], width))


def crnd(z, n):
    return (rnd(z[0], n), rnd(z[1], n))


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cconj(a):
    return (a[0], -a[1])


def cscale(a, s):
    return (a[0] * s, a[1] * s)


def cshl(a, n):
    return (a[0] << n, a[1] << n)


def bitlength(x):
    return abs(x).bit_length()


# rsqrt

RSQRT_WIDTH = 48


def rsqrt_seed(index):
    # round(2^14 / sqrt((index + 0.5) / 64)) for index 16..63, in integer arithmetic
    target = (1 << 28) * 64 * 2
    value = 1 << 15
    low, high = 1 << 13, 1 << 16
    while high - low > 1:
        middle = (low + high) // 2
        if middle * middle * (2 * index + 1) <= target:
            low = middle
        else:
            high = middle
    value = low
    # low = floor(2^14 * sqrt(128 / (2i+1))); pick the nearer of low and low+1
    if (2 * value + 1) * (2 * value + 1) * (2 * index + 1) <= 4 * target:
        value += 1
    return value


RSQRT_TABLE = {index: rsqrt_seed(index) for index in range(16, 64)}


def rsqrt(x):
    """Returns (y, k) with 1/sqrt(x) ~= y * 2^(k - 38); x is clamped to [1, 2^48 - 1]."""
    x = max(1, min(x, (1 << RSQRT_WIDTH) - 1))
    leading = RSQRT_WIDTH - x.bit_length()
    k = leading // 2
    normal = x << (2 * k)
    u = normal >> 32
    y0 = RSQRT_TABLE[u >> 10]
    p = rnd(y0 * y0, 14)
    q = rnd(p * u, 16)
    w = 3 * (1 << 14) - q
    y1 = rnd(y0 * w, 15)
    return usat(y1, 16), k


# estimator

UNPAIRED_GAIN = 43691


def estimate(pilots, paired):
    """pilots[b][a]: complex 12-bit samples of pilot beats b = 0, 3, 8, 11 (keys) and antennas a.

    Returns (cov, h0, h1, saturated): cov is the 16-value covariance record (see COV_ORDER), h0, h1
    are lists of 4 complex 14-bit channel estimates (4 x the true channel), and saturated is set
    when any value of the record was limited to 16 bits.
    """
    y0, y3, y8, y11 = pilots[0], pilots[3], pilots[8], pilots[11]
    h0, h1, r0, r1, d = [], [], [], [], []
    for a in range(4):
        sum_a = cadd(y0[a], y11[a])
        sum_b = cadd(y3[a], y8[a])
        if paired:
            h0.append(cshl(sum_a, 1))
            h1.append(cshl(sum_b, 1))
        else:
            h0.append(cadd(sum_a, sum_b))
            h1.append((0, 0))
        r0.append(csub(y0[a], y11[a]))
        r1.append(csub(y3[a], y8[a]))
        d.append(csub(sum_a, sum_b))
    # residuals leave 2 degrees of freedom paired and 3 unpaired: 16 R = 4 (r0 r0' + r1 r1') or
    # 4/3 (2 (r0 r0' + r1 r1') + d d'), with 4/3 as 43691 / 2^15; the code is R / 64
    if paired:
        vectors = [(r0, 4), (r1, 4)]
        shift = 10
        factor = 1
    else:
        vectors = [(r0, 2), (r1, 2), (d, 1)]
        shift = 25
        factor = UNPAIRED_GAIN
    cov = {}
    saturated = False
    for i in range(4):
        for j in range(i + 1):
            total = (0, 0)
            for vector, weight in vectors:
                total = cadd(total, cscale(cmul(vector[i], cconj(vector[j])), weight))
            rounded = crnd(cscale(total, factor), shift)
            cov[(i, j)] = csat(rounded, 16)
            if cov[(i, j)] != rounded:
                saturated = True
    return cov, h0, h1, saturated


# covariance record: bank b of a sector holds the 4 16-bit values COV_ORDER[b], value e at bits 16e
COV_ORDER = [
    [("re", 0, 0), ("re", 1, 1), ("re", 2, 2), ("re", 3, 3)],
    [("re", 1, 0), ("im", 1, 0), ("re", 2, 0), ("im", 2, 0)],
    [("re", 3, 0), ("im", 3, 0), ("re", 2, 1), ("im", 2, 1)],
    [("re", 3, 1), ("im", 3, 1), ("re", 3, 2), ("im", 3, 2)],
]


def cov_to_words(cov):
    words = []
    for bank in COV_ORDER:
        word = 0
        for position, (part, i, j) in enumerate(bank):
            value = cov[(i, j)][0 if part == "re" else 1]
            word |= (value & 0xFFFF) << (16 * position)
        words.append(word)
    return words


def words_to_cov(words):
    cov = {}
    for bank, word in zip(COV_ORDER, words):
        for position, (part, i, j) in enumerate(bank):
            value = (word >> (16 * position)) & 0xFFFF
            if value & 0x8000:
                value -= 0x10000
            re, im = cov.get((i, j), (0, 0))
            cov[(i, j)] = (value, im) if part == "re" else (re, value)
    return cov


def smooth(old, new, k, valid):
    """Exponential smoothing of one covariance record, value by value."""
    if not valid:
        return dict(new)
    out = {}
    for key in new:
        out[key] = tuple(o + ((n - o) >> k) for o, n in zip(old[key], new[key]))
    return out


# solver

def scale(acc, y, k, width):
    """acc * y * 2^(k - 38), via a 24-bit operand; the multiply-and-shift of the factor and whitening."""
    operand = sat(rnd(acc, 6), 24)
    return sat(rnd(operand * y, 32 - k), width)


def scale_limited(acc, y, k, width):
    """True where scale() limits its operand or its result."""
    rounded = rnd(acc, 6)
    product = rnd(sat(rounded, 24) * y, 32 - k)
    return rounded != sat(rounded, 24) or product != sat(product, width)


def cscale_r(acc, y, k, width):
    return (scale(acc[0], y, k, width), scale(acc[1], y, k, width))


def whiten(vector, factor, recip, shift_in, limits=None):
    """Forward substitution: returns w with w_j = (v_j << shift_in - sum L_jk w_k) * r_j, 18-bit.

    Where a list is given as limits, one flag a value tells whether scale() limited it.
    """
    w = []
    for j in range(4):
        acc = cshl(vector[j], shift_in)
        for k in range(j):
            acc = csub(acc, cmul(factor[(j, k)], w[k]))
        y, e = recip[j]
        w.append(cscale_r(acc, y, e, 18))
        if limits is not None:
            limits.append(scale_limited(acc[0], y, e, 18) or scale_limited(acc[1], y, e, 18))
    return w


def effective_load(load):
    """LOAD 0 acts as 1, so that a rank-deficient record still gets a positive diagonal."""
    return max(load, 1)


def cholesky(cov, load, pivots=None):
    """Returns (factor, recip): factor[(i, j)] complex 16-bit Q.6 for i > j, recip[j] = (y, k).

    Where a list is given as pivots, each pivot is appended before its floor.
    """
    factor = {}
    recip = []
    for j in range(4):
        pivot = (cov[(j, j)][0] + effective_load(load)) << 12
        for k in range(j):
            re, im = factor[(j, k)]
            pivot -= re * re + im * im
        if pivots is not None:
            pivots.append(pivot)
        y, e = rsqrt(max(pivot, 1))
        recip.append((y, e))
        for i in range(j + 1, 4):
            acc = cshl(cov[(i, j)], 12)
            for k in range(j):
                acc = csub(acc, cmul(factor[(i, k)], cconj(factor[(j, k)])))
            factor[(i, j)] = cscale_r(acc, y, e, 16)
    return factor, recip


def gram(w0, w1):
    g00 = sum(a[0] * a[0] + a[1] * a[1] for a in w0)
    g11 = sum(a[0] * a[0] + a[1] * a[1] for a in w1)
    g01 = (0, 0)
    for a, b in zip(w0, w1):
        g01 = cadd(g01, cmul(cconj(a), b))
    return usat(rnd(g00, 8), 24), usat(rnd(g11, 8), 24), csat(crnd(g01, 8), 25)


def gram_limited(w0, w1):
    """True where gram() limits any of its values."""
    g00 = rnd(sum(a[0] * a[0] + a[1] * a[1] for a in w0), 8)
    g11 = rnd(sum(a[0] * a[0] + a[1] * a[1] for a in w1), 8)
    g01 = (0, 0)
    for a, b in zip(w0, w1):
        g01 = cadd(g01, cmul(cconj(a), b))
    g01 = crnd(g01, 8)
    return g00 != usat(g00, 24) or g11 != usat(g11, 24) or g01 != csat(g01, 25)


def normalize_row(values, q, k):
    """Mantissas (16-bit) and right shift t of a combining row: value * q * 2^(2k - 68)."""
    products = [v * q for v in values]
    largest = max(abs(p) for p in products)
    n = max(0, bitlength(largest) - 15)
    mantissas = [sat(rnd(p, n), 16) for p in products]
    shift = 68 - 2 * k - n
    return mantissas, max(0, min(63, shift)), shift >= 0


# reliability

# reliability code: 0.25 dB a step, code 80 at 0 dB, so 0 stands for -20 dB or less and 255 for
# 43.75 dB or more; logarithms are in 1/64 of an octave
LOG_STEPS = 64
CODE_ZERO_DB = 80

# each channel estimate is the sum of two pilot pairs, so its error lifts g by about 32 and the
# combiner loses up to 10 log10(1.5) = 1.76 dB against what the coefficients promise; the study
# finds the codes 1.5 dB high on average in both settings, so 6 codes are taken off
ESTIMATION_LOSS_CODES = 6
CODE_SCALE = 3083  # 4 x 10 log10(2) / 64 x 2^14, codes per log step, SINR being a power ratio


def log_table_entry(m):
    import math
    return int(math.floor(LOG_STEPS * math.log2(1 + (2 * m + 1) / 256) + 0.5))


LOG_TABLE = [log_table_entry(m) for m in range(128)]


def log2_code(x):
    """64 log2(x) for an integer x of 1 or more, from the bit length and the 7 bits below the top."""
    n = x.bit_length() - 1
    m = (x >> (n - 7)) & 0x7F if n >= 7 else (x << (7 - n)) & 0x7F
    return LOG_STEPS * n + LOG_TABLE[m]


def logsum_entry(index):
    import math
    return int(math.floor(LOG_STEPS * math.log2(1 + 2 ** (-(4 * index + 1.5) / LOG_STEPS)) + 0.5))


# 64 log2(1 + 2^(-d/64)) for d in steps of 4; 0 beyond the table
LOGSUM_TABLE = [logsum_entry(index) for index in range(128)]


def log_add(a, b):
    """64 log2(2^(a/64) + 2^(b/64)) for two log codes."""
    difference = abs(a - b)
    return max(a, b) + (LOGSUM_TABLE[difference >> 2] if difference < 4 * len(LOGSUM_TABLE) else 0)


def reliability_code(log_sinr):
    """Code of an SINR given as 64 log2(SINR)."""
    return usat(CODE_ZERO_DB - ESTIMATION_LOSS_CODES + rnd(log_sinr * CODE_SCALE, 14), 8)


def decision_mse(sinr, constellation):
    """E|x - d|^2 of the slicer's decision d on x + n, unit symbol power, complex noise 1/sinr."""
    import math
    levels_per_axis = {0: 2, 1: 4, 2: 8, 3: 8}[constellation]
    amplitude = 1 / math.sqrt(2 * (levels_per_axis ** 2 - 1) / 3)
    levels = [(2 * index - levels_per_axis + 1) * amplitude for index in range(levels_per_axis)]
    sigma = math.sqrt(1 / (2 * sinr))
    edges = [-math.inf] + [(a + b) / 2 for a, b in zip(levels, levels[1:])] + [math.inf]

    def below(x):
        if x == math.inf:
            return 1.0
        if x == -math.inf:
            return 0.0
        return 0.5 * math.erfc(-x / (sigma * math.sqrt(2)))

    axis = 0.0
    for sent in levels:
        for index, level in enumerate(levels):
            probability = below(edges[index + 1] - sent) - below(edges[index] - sent)
            axis += probability * (level - sent) ** 2
    return 2 * axis / levels_per_axis


MSE_FLOOR = -2048


def mse_entry(constellation, index):
    """64 log2 of the decision error at the low end of a 1 dB bin of reliability codes."""
    import math
    sinr = 10 ** ((-20 + index - 0.125) / 10)
    mse = decision_mse(sinr, constellation)
    if mse <= 0:
        return MSE_FLOOR
    return max(MSE_FLOOR, int(math.floor(LOG_STEPS * math.log2(mse) + 0.5)))


# indexed by the constellation (QPSK, 16-QAM, 64-QAM) and a reliability code over 4
MSE_TABLE = [[mse_entry(constellation, index) for index in range(64)] for constellation in range(3)]


def mse_log(constellation, code):
    return MSE_TABLE[min(constellation, 2)][code >> 2]


def reliabilities(gram, dens, usable, con):
    """Reliability codes and cancel flags of a tile's two users.

    Feedback off: SINR den_u / (16 (g_oo + 16)) of the unbiased estimate.
    Feedback on: 1 / (16 / g_uu + |g01|^2 MSE(d_o) / g_uu^2) of the cancelled output, with MSE(d_o)
    the decision error of the other user, looked up from its feedback-off code and constellation.
    A user is cancelled only where that beats its feedback-off SINR.
    """
    g00, g11, g01 = gram
    g = [g00, g11]
    g01_power = g01[0] * g01[0] + g01[1] * g01[1]
    off = [0, 0]
    for user in range(2):
        if usable[user]:
            off[user] = reliability_code(log2_code(dens[user]) - log2_code(g[1 - user] + 16) - 4 * LOG_STEPS)
    on = [0, 0]
    cancel = [0, 0]
    for user in range(2):
        other = 1 - user
        if not usable[user]:
            continue
        noise = 4 * LOG_STEPS - log2_code(g[user])
        if g01_power:
            residual = log2_code(g01_power) - 2 * log2_code(g[user]) + mse_log(con[other], off[other])
            total = log_add(noise, residual)
        else:
            total = noise
        on[user] = reliability_code(-total)
        cancel[user] = int(usable[other] and on[user] >= off[user])
    return on, off, cancel


def drop_code(code, drop):
    """A code after the FIRST drop, signed; 0 keeps its meaning and the rest stays in 8 bits."""
    if code == 0:
        return 0
    return min(max(code - drop, 0), 255)


def solve(cov, h0, h1, load, con, saturated=False, drop=0):
    """Coefficient set of one tile; con holds both users' constellation codes, saturated tells
    that the tile's new covariance record was limited, and drop is the signed FIRST drop of a
    tile without history in reliability codes (0 for a tile with history)."""
    pivots = []
    limits = []
    factor, recip = cholesky(cov, load, pivots)
    w0 = whiten(h0, factor, recip, 7, limits)
    w1 = whiten(h1, factor, recip, 7, limits)
    g00, g11, g01 = gram(w0, w1)
    g01_power = g01[0] * g01[0] + g01[1] * g01[1]
    den0 = g00 * (g11 + 16) - g01_power
    den1 = g11 * (g00 + 16) - g01_power
    operands = [den0, den1, g00, g11]
    roots = [rsqrt(max(1, min(x, (1 << RSQRT_WIDTH) - 1))) for x in operands]
    (yd0, kd0), (yd1, kd1), (yn0, kn0), (yn1, kn1) = roots
    q0 = yd0 * yd0
    q1 = yd1 * yd1
    row0, t0, fits0 = normalize_row([g11 + 16, -g01[0], -g01[1]], q0, kd0)
    row1, t1, fits1 = normalize_row([g00 + 16, -g01[0], g01[1]], q1, kd1)
    norm0 = rnd(yn0 * yn0, 15)
    norm1 = rnd(yn1 * yn1, 15)

    # a tile whose factor, whitening or Gram matrix left its range is unusable for both users,
    # and a user with no positive determinant, no channel or no shift for its row is unusable
    tile_usable = not (saturated or any(pivot <= 0 for pivot in pivots) or any(limits)
                       or gram_limited(w0, w1))
    usable = [tile_usable and den0 > 0 and g00 > 0 and fits0,
              tile_usable and den1 > 0 and g11 > 0 and fits1]
    if not usable[0]:
        row0, norm0 = [0, 0, 0], 0
    if not usable[1]:
        row1, norm1 = [0, 0, 0], 0
    rel_on, rel_off, cancel = reliabilities((g00, g11, g01), (den0, den1), usable, con)

    # the cancel flags and the decision error have read the codes before the drop, so only the
    # reliability bytes of a tile without history change
    return {
        "factor": factor,
        "recip": recip,
        "w0": w0,
        "w1": w1,
        "m00": row0[0],
        "m01": (row0[1], row0[2]),
        "t0": t0,
        "m11": row1[0],
        "m10": (row1[1], row1[2]),
        "t1": t1,
        "norm": [(norm0, 53 - 2 * kn0), (norm1, 53 - 2 * kn1)],
        "rel_on": [drop_code(code, drop) for code in rel_on],
        "rel_off": [drop_code(code, drop) for code in rel_off],
        "rel_on_before_drop": rel_on,
        "rel_off_before_drop": rel_off,
        "drop": drop,
        "cancel": cancel,
        "usable": usable,
        "tile_usable": tile_usable,
        "pivots": pivots,
        "gram": (g00, g11, g01),
    }


# lane

def matched(w, y):
    total = (0, 0)
    for a, b in zip(w, y):
        total = cadd(total, cmul(cconj(a), b))
    return csat(crnd(total, 8), 24)


def lane(coef, sample):
    """sample: 4 complex 12-bit inputs of one data RE. Returns ([z0, z1], s0, s1)."""
    whitened = whiten(sample, coef["factor"], coef["recip"], 9)
    z0 = matched(coef["w0"], whitened)
    z1 = matched(coef["w1"], whitened)
    s0 = cadd(cscale(z0, coef["m00"]), cmul(coef["m01"], z1))
    s1 = cadd(cmul(coef["m10"], z0), cscale(z1, coef["m11"]))
    s0 = csat(crnd(s0, coef["t0"]), 16)
    s1 = csat(crnd(s1, coef["t1"]), 16)
    return [z0, z1], s0, s1


# feedback

SLICER = {
    0: ([0], [-181, 181]),
    1: ([-162, 0, 162], [-243, -81, 81, 243]),
    2: ([-237, -158, -79, 0, 79, 158, 237], [-277, -198, -119, -40, 40, 119, 198, 277]),
    3: ([-237, -158, -79, 0, 79, 158, 237], [-277, -198, -119, -40, 40, 119, 198, 277]),
}


def slice_axis(x, constellation):
    thresholds, levels = SLICER[constellation]
    index = sum(1 for t in thresholds if x >= t)
    return levels[index]


def slice_symbol(s, constellation):
    return (slice_axis(s[0], constellation), slice_axis(s[1], constellation))


def feedback(coef, matched_pair, s0, s1, con0, con1, paired, fb_en):
    """Returns the two 32-bit output words {reliability, Q, I} of one data RE.

    With feedback on, a user whose cancel flag is set has the other user's decision regenerated and
    cancelled after the matched filter, through the Gram matrix: w_u' (y - w_o d_o) = z_u - g_uo d_o.
    Every other user is sent as its unbiased estimate with the feedback-off reliability.
    """
    decisions = [slice_symbol(s0, con0), slice_symbol(s1, con1)]
    g01 = coef["gram"][2]
    cross = [g01, cconj(g01)]
    out = [s0, s1]
    rel = list(coef["rel_off"])
    for user in range(2):
        if not (fb_en and coef["cancel"][user]):
            continue
        other = 1 - user
        regenerated = crnd(cmul(cross[user], decisions[other]), 8)
        z = csat(csub(matched_pair[user], regenerated), 24)
        n, v = coef["norm"][user]
        out[user] = csat(crnd(cscale(z, n), v), 16)
        rel[user] = coef["rel_on"][user]
    words = []
    for user in range(2):
        if user == 1 and not paired:
            words.append(0)
            continue
        i, q = csat(out[user], 12)
        words.append(((rel[user] & 0xFF) << 24) | ((q & 0xFFF) << 12) | (i & 0xFFF))
    return words

"""Bit-exact model of unmixing: the lanes' projection and the active-set unit."""

BANDS = 128
BANK_WORDS = 256
SHIFT_BASE = 400
MAX_P = 16

A_BITS = 24
S_BITS = 24
W_BITS = 16
W_DROP = 12
S_DROP = 8
ONE = 1 << 20
OUT_DROP = 5
OUT_MAX = 0x7FFF
SHIFT_MAX = 63
ASET_LANES = 8

# Reciprocal seeds, indexed by bits 13:7 of the normalized mantissa
RECIP_SEED = [((1 << 29) + ((1 << 14) + 128 * k + 64) // 2) // ((1 << 14) + 128 * k + 64) for k in range(128)]

# 1/k for k active entries: r = round(2^(14+n) / k) with n = ceil(log2 k), so 2^14 <= r < 2^15
COUNT_RECIP = [(0, 0)] + [(((1 << (14 + (k - 1).bit_length())) + k // 2) // k, (k - 1).bit_length())
                          for k in range(1, MAX_P + 1)]

# Exponent margin of the metric sum-to-one, D = t_n - b - mu_n (see Unmixing, Sum-to-one)
MARGIN_SHIFT = -14
OUT_SUM = 1 << 15

__all__ = [
    "Model",
    "Result",
    "load_model",
    "project",
    "active_set",
    "unmix_pixel",
    "pack",
    "output_words",
    "norm16",
    "recip",
    "tri",
]


def tri(i, j):
    """Packed upper-triangle index of entry (i, j), i <= j."""
    return j * (j + 1) // 2 + i


def roundshift(x, k):
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(x, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit_length(x):
    """Bits that x needs besides its sign (redundant sign bits removed)."""
    return (x if x >= 0 else ~x).bit_length()


def clamp_shift(k):
    return min(max(k, 0), SHIFT_MAX)


def norm16(x):
    """Mantissa m (signed 16-bit) and exponent n with x ~ m * 2^(n-15)."""
    n = bit_length(x)
    if n > 15:
        m = roundshift(x, n - 15)
    else:
        m = x << (15 - n)
    if m == 1 << 15:
        m = 1 << 14
        n += 1
    return m, n


def recip(x):
    """Newton-Raphson reciprocal: (r, n) with 1/x ~ r * 2^-(14+n); (0, 0) for x <= 0."""
    if x <= 0:
        return 0, 0
    m, n = norm16(x)
    y = RECIP_SEED[(m >> 7) & 127]
    error = roundshift((1 << 29) - m * y, 9)
    y = y + roundshift(y * error, 20)
    return min(max(y, 0), (1 << 15) - 1), n


def mac_wide(base, data, coef, shift):
    """base - roundshift(data * coef, shift) before saturation."""
    return (2 * base - ((2 * data * coef) >> shift)) >> 1


def mac(base, data, coef, shift, bits):
    """One multiply-accumulate: base - roundshift(data * coef, shift), saturated."""
    return sat(mac_wide(base, data, coef, shift), bits)


class Model:
    """What the active-set unit holds after a load: W, the master s and t, the row shifts."""

    def __init__(self, p):
        self.p = p
        self.w = [[0] * MAX_P for _ in range(MAX_P)]
        self.s = [0] * MAX_P
        self.t = (0, 0)
        self.shifts = [0] * MAX_P


def load_model(gram, p):
    """Load W, derive s and t, and read the row shifts, as the unit does at a start."""
    if not 1 <= p <= MAX_P:
        raise ValueError("P must be 1 to 16")
    model = Model(p)
    full = [[0] * p for _ in range(p)]
    for j in range(p):
        for i in range(j + 1):
            word = to_signed(gram[tri(i, j)], 32)
            full[i][j] = full[j][i] = word
            narrow = sat(roundshift(word, W_DROP), W_BITS)
            model.w[i][j] = model.w[j][i] = narrow
    for i in range(p):
        model.s[i] = sat(roundshift(sum(full[i]), S_DROP), S_BITS)
    model.t = recip(sum(model.s))
    model.shifts = [gram[SHIFT_BASE + r] & 31 for r in range(p)] + [0] * (MAX_P - p)
    return model


def project(banks, shifts, pixel, p, lanes=8):
    """Unconstrained abundances a_r in Q4.20, as the lanes send them on ab_data."""
    result = []
    for r in range(p):
        bank = banks[r % lanes]
        offset = BANDS * (r // lanes)
        total = 0
        for b in range(BANDS):
            total += to_signed(bank[offset + b], 16) * pixel[b]
        result.append(sat(roundshift(total, shifts[r]), A_BITS))
    return result


class Result:
    """Outcome of the active-set unit for one pixel."""

    def __init__(self):
        self.a = []
        self.active = []
        self.lone = False
        self.steps = 0
        self.pivots = []
        self.values = []
        self.beats = []
        self.euclidean = 0
        self.saturated = 0
        self.last_saturated = False
        self.fill = 0


def euclidean_needed(t, block, mu_n):
    """True where 1^T s <= 0 or the metric sum-to-one could need a negative shift."""
    t_m, t_n = t
    return t_m == 0 or t_n - block - mu_n < MARGIN_SHIFT


def _sum_to_one(a, s, t, p, active, fallback=True):
    """a <- a - s (1^T a - 1) t, or a <- a - u (1^T a - 1) / k over the k active entries.
    Returns whether the Euclidean form was taken and whether an entry of a saturated."""
    mu = sum(a[:p]) - ONE
    mu_m, mu_n = norm16(mu)
    t_m, t_n = t
    lam_m, lam_n = norm16(mu_m * t_m)
    top = max(bit_length(value) for value in s[:p])
    block = max(0, top - 15)
    if fallback and euclidean_needed(t, block, mu_n):
        count_m, count_n = COUNT_RECIP[sum(active)]
        shift = clamp_shift(29 + count_n - mu_n)
        wide = [mac_wide(a[i], count_m if active[i] else 0, mu_m, shift) for i in range(p)]
        euclidean = True
    else:
        shift = clamp_shift(t_n + 44 - block - lam_n - mu_n)
        wide = [mac_wide(a[i], s[i] >> block, lam_m, shift) for i in range(p)]
        euclidean = False
    a[:p] = [sat(value, A_BITS) for value in wide]
    return euclidean, a[:p] != wide


def _step(a, s, w, active, p, pivot):
    column = [w[i][pivot] for i in range(p)]
    r_m, r_n = recip(column[pivot])
    a_m, a_n = norm16(a[pivot])
    s_m, s_n = norm16(s[pivot])
    alpha_m, alpha_n = norm16(a_m * r_m)
    beta_m, beta_n = norm16(s_m * r_m)
    shift_a = clamp_shift(r_n + 44 - alpha_n - a_n)
    shift_s = clamp_shift(r_n + 44 - beta_n - s_n)
    top = max(bit_length(value) for value in column)
    scaled = [mac(0, column[j], -r_m, top, W_BITS) for j in range(p)]
    shift_w = clamp_shift(14 + r_n - top)

    for i in range(p):
        if i == pivot:
            a[i] = 0
            s[i] = 0
        else:
            a[i] = mac(a[i], column[i], alpha_m, shift_a, A_BITS)
            s[i] = mac(s[i], column[i], beta_m, shift_s, S_BITS)
    for j in range(p):
        for i in range(j + 1):
            if pivot in (i, j):
                value = 0
            else:
                value = mac(w[i][j], column[i], scaled[j], shift_w, W_BITS)
            w[i][j] = w[j][i] = value
    active[pivot] = False
    return recip(sum(s[:p]))


def active_set(model, ab, fallback=True):
    """Sum-to-one and active-set steps for one vector of P unconstrained abundances.

    fallback=False leaves out the Euclidean sum-to-one, which loses sum-to-one on some
    ill-conditioned models; test generators use it to find such pixels.
    """
    p = model.p
    a = list(ab) + [0] * (MAX_P - p)
    s = list(model.s)
    w = [list(row) for row in model.w]
    t = model.t
    active = [True] * p
    result = Result()

    euclidean, saturated = _sum_to_one(a, s, t, p, active, fallback)
    result.euclidean += euclidean
    result.saturated += saturated
    while True:
        if sum(active) == 1:
            result.lone = True
            break
        negative = [i for i in range(p) if active[i] and a[i] < 0]
        if not negative:
            break
        pivot = min(negative, key=lambda i: (a[i], i))
        result.pivots.append(pivot)
        t = _step(a, s, w, active, p, pivot)
        euclidean, saturated = _sum_to_one(a, s, t, p, active, fallback)
        result.euclidean += euclidean
        result.saturated += saturated
        result.steps += 1

    result.last_saturated = saturated
    result.a = a[:p]
    result.active = active
    result.values, result.fill = output_words(a[:p], active, result.lone)
    result.beats = pack(result.values)
    return result


def output_words(a, active, lone):
    """Q1.15 words, and the fill: the largest active word (lowest index on a tie) takes
    2^15 minus the sum of the rounded words."""
    p = len(a)
    if lone:
        return [OUT_MAX if active[i] else 0 for i in range(p)], 0
    values = [min(max(roundshift(a[i], OUT_DROP), 0), OUT_MAX) if active[i] else 0 for i in range(p)]
    largest = max((i for i in range(p) if active[i]), key=lambda i: (values[i], -i))
    fill = OUT_SUM - sum(values)
    values[largest] = min(max(values[largest] + fill, 0), OUT_MAX)
    return values, fill


def pack(values):
    """Two Q1.15 abundances a beat, row 2k in bits 15:0; the upper half is zero when P is odd."""
    beats = []
    for k in range(0, len(values), 2):
        low = values[k]
        high = values[k + 1] if k + 1 < len(values) else 0
        beats.append((high << 16) | low)
    return beats


def unmix_pixel(banks, gram, p, pixel, lanes=8, model=None):
    """Unmix one pixel of 128 bands: (output beats, active-set steps)."""
    if model is None:
        model = load_model(gram, p)
    ab = project(banks, model.shifts, pixel, p, lanes)
    result = active_set(model, ab)
    return result.beats, result.steps

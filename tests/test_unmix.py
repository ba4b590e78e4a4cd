import itertools
import os
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))
sys.path.insert(0, HERE)

import gen_cases  # noqa: E402
from model import engine, extract, unmix  # noqa: E402
from model.fixed import magnitude, msb  # noqa: E402
from model.scene import spectra  # noqa: E402

CASES = os.path.join(HERE, "cases")


def fcls(endmembers, pixel):
    """Fully constrained least squares in double precision, by trying every support."""
    e = np.asarray(endmembers, dtype=float).T
    x = np.asarray(pixel, dtype=float)
    p = e.shape[1]
    gram = e.T @ e
    rhs = e.T @ x
    best = None
    for size in range(1, p + 1):
        for support in itertools.combinations(range(p), size):
            support = list(support)
            system = np.zeros((size + 1, size + 1))
            system[:size, :size] = gram[np.ix_(support, support)]
            system[:size, size] = 1.0
            system[size, :size] = 1.0
            solution = np.linalg.solve(system, np.r_[rhs[support], 1.0])[:size]
            if (solution >= 0.0).all():
                a = np.zeros(p)
                a[support] = solution
                residual = float(np.sum((x - e @ a) ** 2))
                if best is None or residual < best[0]:
                    best = (residual, a)
    return best[1]


def model_for(p, seed):
    rng = np.random.default_rng(seed)
    endmembers = np.rint(spectra(p, rng))
    banks, gram = gen_cases.host_image(endmembers)
    return endmembers, banks, gram, unmix.load_model(gram, p)


@pytest.fixture(scope="module")
def built():
    return {case.name: case for case in gen_cases.build()}


# arithmetic pieces

def test_mac_is_base_minus_rounded_product():
    rng = np.random.default_rng(1)
    for _ in range(20000):
        base = int(rng.integers(-(1 << 23), 1 << 23))
        data = int(rng.integers(-(1 << 15), 1 << 15))
        coef = int(rng.integers(-(1 << 15), 1 << 15))
        shift = int(rng.integers(0, 64))
        expected = unmix.sat(base - unmix.roundshift(data * coef, shift), 24)
        assert unmix.mac(base, data, coef, shift, 24) == expected


def test_norm16_mantissa_range():
    values = list(range(-70000, 70000, 7)) + [1 << 27, -(1 << 27), (1 << 27) - 1, -1, 1, 0]
    for x in values:
        m, n = unmix.norm16(x)
        if x == 0:
            assert (m, n) == (0, 0)
            continue
        assert -(1 << 15) <= m < (1 << 15)
        if x > 0:
            assert (1 << 14) <= m
        assert abs(m * 2.0 ** (n - 15) - x) <= 2.0 ** (n - 16) + 1e-9


def test_reciprocal_within_two_units():
    xs = list(range(1, 1 << 16)) + [int(v) for v in np.random.default_rng(2).integers(1, 1 << 28, 50000)]
    worst = 0.0
    for x in xs:
        r, n = unmix.recip(x)
        assert (1 << 14) <= r < (1 << 15)
        worst = max(worst, abs(r * 2.0 ** -(14 + n) * x - 1.0))
    assert worst < 2.0 ** -14


def test_reciprocal_residual_fits_sixteen_bits():
    # the unit keeps e = roundshift(2^29 - m y, 9) in a 16-bit register
    for m in range(1 << 14, 1 << 15):
        y = unmix.RECIP_SEED[(m >> 7) & 127]
        error = unmix.roundshift((1 << 29) - m * y, 9)
        assert -(1 << 15) <= error < (1 << 15)


def test_reciprocal_of_non_positive_is_zero():
    assert unmix.recip(0) == (0, 0)
    assert unmix.recip(-5) == (0, 0)


def test_pack_two_a_beat_and_zero_upper_half():
    assert unmix.pack([1, 2, 3]) == [(2 << 16) | 1, 3]
    assert unmix.pack([0x7FFF]) == [0x7FFF]


def test_load_reads_triangle_and_shifts():
    _, _, gram, model = model_for(5, 7)
    for j in range(5):
        for i in range(j + 1):
            word = unmix.to_signed(gram[unmix.tri(i, j)], 32)
            assert model.w[i][j] == model.w[j][i] == unmix.roundshift(word, 12)
    assert model.shifts[:5] == [gram[400 + r] for r in range(5)]
    assert model.w[0][5] == 0 and model.s[5] == 0


# active-set behaviour

def test_dr01_removed_index_never_picked_and_at_most_p_minus_1_steps():
    rng = np.random.default_rng(3)
    for p in (2, 5, 8, 16):
        _, _, _, model = model_for(p, 100 + p)
        for _ in range(150):
            a = rng.normal(0.0, 0.4, p) + 1.0 / p
            ab = [int(v * 2 ** 20) for v in a]
            result = unmix.active_set(model, ab)
            assert len(set(result.pivots)) == len(result.pivots)
            assert result.steps <= p - 1
            for index in result.pivots:
                assert not result.active[index]
                assert result.a[index] == 0
                assert result.values[index] == 0


def test_dr01_step_writes_exact_zeros():
    p = 8
    _, _, _, model = model_for(p, 11)
    a = [0] * 16
    a[:p] = [int(v * 2 ** 20) for v in (0.4, 0.3, -0.2, 0.2, 0.1, 0.1, 0.05, 0.05)]
    s = list(model.s)
    w = [list(row) for row in model.w]
    active = [True] * p
    unmix._step(a, s, w, active, p, 2)
    assert a[2] == 0 and s[2] == 0
    assert all(w[2][j] == 0 and w[j][2] == 0 for j in range(16))
    assert not active[2]


def test_count_reciprocal_within_half_a_unit():
    for k in range(1, 17):
        r, n = unmix.COUNT_RECIP[k]
        assert (1 << 14) <= r < (1 << 15)
        assert abs(r - 2.0 ** (14 + n) / k) <= 0.5


def test_sum_to_one_along_s_never_needs_a_negative_shift():
    for t_n in range(1, 40):
        for block in range(0, 9):
            for mu_n in range(0, 30):
                if unmix.euclidean_needed((1 << 14, t_n), block, mu_n):
                    continue
                for lam_n in (28, 29, 30):
                    assert t_n + 44 - block - lam_n - mu_n >= 0
    assert unmix.euclidean_needed((0, 0), 0, 0)
    assert not unmix.euclidean_needed((1 << 14, 17), 3, 24)


def test_output_words_sum_to_exactly_one():
    one = 1 << 20
    a = [one // 3, one // 3, one // 3 + 40, 5 << 20, -200]
    values, fill = unmix.output_words(a, [True, True, True, False, True], False)
    assert sum(values) == 0x8000 and values[3] == 0 and values[4] == 0
    assert values[:3] == [10923, 10923, 10922] and fill == -2
    # a tie goes to the lowest index
    values, _ = unmix.output_words([one // 4] * 4, [True] * 4, False)
    assert values == [0x2000] * 4
    values, _ = unmix.output_words([one // 4 - 64] * 4, [True] * 4, False)
    assert values == [0x2006, 0x1FFE, 0x1FFE, 0x1FFE]
    # only the largest word changes, and it stops at 0x7FFF
    values, fill = unmix.output_words([one - 4096, 0, 0], [True, True, True], False)
    assert values == [0x7FFF, 0, 0] and fill == 128
    assert unmix.output_words([0, 7], [False, True], True) == ([0, 0x7FFF], 0)


def test_workload_model_bright_pixel_keeps_the_metric_form(built):
    # 3.5 times the mean endmember: 1^T a - 1 = 2.5 gives D = -8 with b = 3
    case = built["workload"]
    model = unmix.load_model(case.gram, 8)
    pixel = list(map(int, np.rint(3.5 * np.array(case.endm, dtype=float).mean(0))))
    ab = unmix.project(case.banks, model.shifts, pixel, 8)
    result = unmix.active_set(model, ab)
    assert result.euclidean == 0
    assert result.a == unmix.active_set(model, ab, fallback=False).a
    assert result.values == [0, 0, 0, 0, 0x7FFF, 0, 0, 0]


@pytest.mark.parametrize("name", ["sum11", "sum14", "sum9", "sum10"])
def test_sum_cases_meet_sum_to_one_with_the_euclidean_form(built, name):
    case = built[name]
    model = unmix.load_model(case.gram, case.p)
    missed = 0
    for pixel, result in zip(case.scene, case.outcome.results):
        # the packer's fill moves the largest word by at most 16 LSB on these cases
        assert gen_cases.sum_error(result) == 0
        assert abs(gen_cases.rounded_error(result)) <= 2 * gen_cases.SUM_TOLERANCE
        ab = unmix.project(case.banks, model.shifts, pixel, case.p)
        without = unmix.active_set(model, ab, fallback=False)
        missed += abs(gen_cases.rounded_error(without)) > gen_cases.SUM_TOLERANCE
    assert missed >= 8


def test_ill_conditioned_models_sum_to_one():
    missed = {True: 0, False: 0}
    for index, p in enumerate((9, 12, 16)):
        endmembers, banks, gram, _ = gen_cases.ill_conditioned_model(p, 147.0, 800.0, 40 + index)
        rng = np.random.default_rng(50 + index)
        model = unmix.load_model(gram, p)
        for pixels in gen_cases.sweep_pixels(endmembers, rng, 12).values():
            for pixel in pixels:
                ab = unmix.project(banks, model.shifts, pixel, p)
                for fallback in (True, False):
                    result = unmix.active_set(model, ab, fallback)
                    missed[fallback] += abs(gen_cases.rounded_error(result)) > gen_cases.SUM_TOLERANCE
                    if fallback:
                        assert gen_cases.sum_error(result) in (0, -1)
    assert missed[True] == 0
    assert missed[False] > 0


def test_dr02_step_pixel_leaves_no_trace_on_the_next(built):
    case = built["loaded"]
    model = unmix.load_model(case.gram, 8)
    outcome = case.outcome
    assert outcome.steps[0] == 1 and outcome.steps[1:6] == [0] * 5
    for index in range(1, 6):
        ab = unmix.project(case.banks, model.shifts, case.scene[index], 8)
        alone = unmix.active_set(unmix.load_model(case.gram, 8), ab)
        assert alone.beats == outcome.results[index].beats
    assert model.s == unmix.load_model(case.gram, 8).s


def test_dr03_bright_pixels_keep_headroom(built):
    case = built["p11"]
    model = unmix.load_model(case.gram, 11)
    bright = 0
    for pixel, result in zip(case.scene, case.outcome.results):
        ab = unmix.project(case.banks, model.shifts, pixel, 11)
        if max(ab) > 1 << 20:
            bright += 1
            assert max(abs(v) for v in ab) < 1 << 23
            total = sum(result.values)
            assert abs(total - 0x8000) < 64
    assert bright >= 6


def test_lone_survivor_leaves_as_full_scale(built):
    for result in built["p1"].outcome.results:
        assert result.values == [0x7FFF] and result.lone
    last = built["p16"].outcome.results[14]
    assert last.steps == 15 and last.lone
    assert sorted(last.values) == [0] * 15 + [0x7FFF]


def test_p16_covers_every_step_count(built):
    assert built["p16"].outcome.steps[:15] == list(range(1, 16))


def test_workload_has_a_quarter_one_step_pixels(built):
    steps = built["workload"].outcome.steps
    assert len(steps) == 200
    assert steps.count(1) == 50 and steps.count(0) == 150
    follows = [i for i in range(len(steps) - 1) if steps[i] == 1 and steps[i + 1] == 0]
    assert follows


def test_rank_case_ends_with_rank_error(built):
    outcome = built["rank"].outcome
    assert outcome.status == "rank_error"
    assert outcome.beats == []


def test_residual_case_fails_qr_with_leading_one_at_bit_6(built):
    case = built["residual"]
    result = case.outcome.extraction
    assert (result.status, result.failed_k, result.failed_step) == ("rank_error", 1, "qr")
    assert result.picks == [0, 1]
    # the first sweep alone, on a copy of the unit, gives the residual whose leading one sets the scale
    unit = extract.Ortho()
    unit.basis[0] = result.basis[0]
    v = unit._project([e << extract.ENDMEMBER_SHIFT for e in result.endm[1]], 1)
    assert msb(max(magnitude(value) for value in v)) == 6
    scratch = case.gram[extract.SCRATCH_BASE:extract.SCRATCH_BASE + 128]
    assert msb(max(magnitude(unmix.to_signed(word, 32)) for word in scratch)) == extract.RESIDUAL_TOP


def test_engine_discards_a_wrong_length_pixel(built):
    case = built["loaded"]
    beats = case.scene_beats
    stream = [(word, index % 64 == 63) for index, word in enumerate(beats[:128])]
    stream[100] = (stream[100][0], True)
    outcome = engine.run(8, "unmix", stream, banks=case.banks, gram=case.gram)
    # the early tlast ends the second pixel, and the rest up to beat 127 is a pixel of its own
    assert outcome.frame_errors == 2
    assert len(outcome.results) == 1


# committed cases

def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


@pytest.mark.parametrize("name", [make.__name__[len("case_"):] for make in gen_cases.CASES])
def test_committed_case_matches_generator(built, name, tmp_path):
    case = built[name]
    gen_cases.write_case(case, str(tmp_path))
    for item in ("config", "train", "scene", "expect", "steps", "banks", "gram", "endm"):
        fresh = read_words(os.path.join(str(tmp_path), name, item + ".hex"))
        committed = read_words(os.path.join(CASES, name, item + ".hex"))
        assert fresh == committed, "%s/%s.hex differs from the generator" % (name, item)


# accuracy against double precision

def double_active_set(endmembers, ab):
    """The unit's algorithm in double precision, on the lanes' vector."""
    e = np.asarray(endmembers, dtype=float).T
    w = np.linalg.inv(e.T @ e)
    a = np.asarray(ab, dtype=float) / 2 ** 20
    s = w.sum(1)
    p = len(a)
    active = np.ones(p, dtype=bool)

    def sum_to_one(a, s):
        return a - s * (a[active].sum() - 1.0) / s[active].sum()

    a = sum_to_one(a, s)
    while active.sum() > 1:
        negative = [i for i in range(p) if active[i] and a[i] < 0]
        if not negative:
            break
        pivot = min(negative, key=lambda i: (a[i], i))
        v = w[:, pivot] / w[pivot, pivot]
        a = a - v * a[pivot]
        s = s - v * s[pivot]
        w = w - np.outer(v, w[:, pivot])
        active[pivot] = False
        a[pivot] = s[pivot] = 0.0
        w[pivot, :] = w[:, pivot] = 0.0
        a = sum_to_one(a, s)
    if active.sum() == 1:
        return np.where(active, 0x7FFF, 0)
    return np.where(active, np.clip(np.rint(a * 2 ** 15), 0, 0x7FFF), 0)


def test_accuracy_on_workload(built):
    case = built["workload"]
    model = unmix.load_model(case.gram, 8)
    total = {0: [], 1: []}
    own = {0: [], 1: []}
    for pixel, result in zip(case.scene, case.outcome.results):
        values = np.array(result.values)
        reference = np.clip(np.rint(fcls(case.endm, pixel) * 2 ** 15), 0, 0x7FFF)
        total[result.steps].append(np.abs(values - reference).max())
        ab = unmix.project(case.banks, model.shifts, pixel, 8)
        own[result.steps].append(np.abs(values - double_active_set(case.endm, ab)).max())
    print()
    print("accuracy on workload, largest error of each pixel in LSB of Q1.15")
    print("  against            steps  pixels   mean   max")
    for name, table in (("FCLS on the pixel", total), ("unit in double", own)):
        for steps in (0, 1):
            print("  %-18s %5d  %6d  %5.2f  %4d" % (
                name, steps, len(table[steps]), np.mean(table[steps]), max(table[steps])))
    every = total[0] + total[1]
    assert max(every) <= 32
    assert np.mean(every) <= 16.0
    assert max(own[0] + own[1]) <= 16
    assert np.mean(own[1]) <= 4.0

#!/usr/bin/env python3
"""Write the testbench cases in tests/cases/ from the bit-exact models."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import engine, unmix  # noqa: E402
from model.scene import bright_pixel, conditioned_spectra, outside_mixture, pixel_of, spectra  # noqa: E402

BANDS = 128
NOISE = 2.0
SUM_TOLERANCE = 8
BRIGHT_KINDS = ("flat", "endmember", "mixture")


def to_pixels(rows):
    rows = np.clip(np.rint(rows), -32768, 32767).astype(int)
    return [list(map(int, row)) for row in rows]


def training_set(p, count, rng, low=400.0, high=6000.0):
    """p pure spectra and count - p Dirichlet mixtures of them, shuffled."""
    pure = spectra(p, rng, low, high)
    mixed = rng.dirichlet(np.ones(p), size=count - p) @ pure
    rows = np.vstack([pure, mixed]) + rng.normal(0.0, NOISE, size=(count, BANDS))
    order = rng.permutation(count)
    return to_pixels(rows[order]), pure


def mixture(endmembers, abundances, rng):
    return to_pixels([abundances @ endmembers + rng.normal(0.0, NOISE, size=BANDS)])[0]


def candidate(endmembers, rng, negative=0.3, bright=False):
    """A mixture inside the simplex, or pushed just outside one face."""
    p = len(endmembers)
    a = rng.dirichlet(np.ones(p))
    if rng.random() < negative:
        a[rng.integers(p)] = -rng.uniform(0.005, 0.08)
        a /= a.sum()
    if bright:
        a = 0.15 * a
        a[rng.integers(p)] += 0.85
        a *= rng.uniform(1.2, 1.6)
    return a


class Case:
    def __init__(self, name, p, mode, seed, train_count=0, lanes=8):
        self.name = name
        self.p = p
        self.mode = mode
        self.seed = seed
        self.train_count = train_count
        self.lanes = lanes
        self.train = []
        self.scene = []
        self.banks = None
        self.gram = None
        self.endm = []
        self.outcome = None
        self.keep_gram = False
        self.notes = ""
        self.kinds = []

    def run(self):
        train_beats = []
        for _ in range(self.p if self.mode == "extract" else 0):
            for pixel in self.train:
                train_beats += engine.beats_from_pixel(pixel)
        scene_beats = []
        for pixel in self.scene:
            scene_beats += engine.beats_from_pixel(pixel)
        self.train_beats = train_beats
        self.scene_beats = scene_beats
        self.outcome = engine.run(self.p, self.mode, scene_beats, train=train_beats, seed=self.seed,
                                  train_count=self.train_count, banks=self.banks, gram=self.gram,
                                  lanes=self.lanes)
        if self.mode == "extract":
            self.banks = self.outcome.banks
            self.gram = self.outcome.gram
            self.endm = self.outcome.extraction.endm
        return self.outcome


def extracted(p, count, rng, seed, low=400.0, high=6000.0, lanes=8):
    """A training subset whose extraction picks its p pure pixels."""
    for _ in range(20):
        train, _ = training_set(p, count, rng, low, high)
        result = engine.extract(train, p, seed, lanes)
        if result.status == "ok":
            return train, result
    raise RuntimeError("no training subset extracted cleanly")


def select(model, banks, endmembers, rng, wanted, bright=0.0, negative=0.3, lanes=8):
    """Scene pixels chosen by their step count: wanted maps a count to how many."""
    left = dict(wanted)
    chosen = []
    for _ in range(200000):
        if not any(left.values()):
            return chosen
        a = candidate(endmembers, rng, negative, bright=rng.random() < bright)
        pixel = mixture(endmembers, a, rng)
        ab = unmix.project(banks, model.shifts, pixel, model.p, lanes)
        steps = unmix.active_set(model, ab).steps
        if left.get(steps, 0) > 0:
            left[steps] -= 1
            chosen.append((steps, pixel, a))
    raise RuntimeError("step counts not reached: %r" % left)


def case_workload():
    rng = np.random.default_rng(1001)
    case = Case("workload", 8, "extract", 0x5EED0008, 24)
    case.train, result = extracted(8, 24, rng, case.seed)
    endmembers = np.array(result.endm, dtype=float)
    model = unmix.load_model(result.gram, 8)
    picked = select(model, result.banks, endmembers, rng, {0: 150, 1: 50})
    order = rng.permutation(len(picked))
    case.scene = [picked[i][1] for i in order]
    case.notes = "200 scene pixels, 50 with one active-set step and 150 with none, in random order."
    return case


def isolated_steps(model, banks, endmembers, rng, counts):
    """Pixels with one chosen support each: the entries off the support are pushed negative.
    Only pixels whose every sum-to-one runs along s are taken."""
    p = model.p
    found = {}
    for _ in range(100000):
        if all(k in found for k in counts):
            break
        size = int(rng.integers(1, p + 1))
        support = rng.choice(p, size=size, replace=False)
        a = np.full(p, 0.0)
        a[support] = rng.dirichlet(np.ones(size))
        off = [i for i in range(p) if i not in support]
        a[off] = -rng.uniform(0.002, 0.03, size=len(off))
        a /= a.sum()
        pixel = mixture(endmembers, a, rng)
        ab = unmix.project(banks, model.shifts, pixel, p)
        result = unmix.active_set(model, ab)
        if result.steps in counts and result.steps not in found and result.euclidean == 0:
            found[result.steps] = pixel
    missing = [k for k in counts if k not in found]
    if missing:
        raise RuntimeError("no pixel with %r steps" % missing)
    return [found[k] for k in counts]


def case_p16():
    rng = np.random.default_rng(1016)
    case = Case("p16", 16, "extract", 0x5EED0016, 32)
    case.train, result = extracted(16, 32, rng, case.seed)
    endmembers = np.array(result.endm, dtype=float)
    model = unmix.load_model(result.gram, 16)
    counts = list(range(1, 16))
    case.scene = isolated_steps(model, result.banks, endmembers, rng, counts)
    case.scene += [mixture(endmembers, rng.dirichlet(np.ones(16)), rng)]
    case.notes = ("16 scene pixels: one with each step count from 1 to 15, in that order, "
                  "then one inside the simplex. The bench sends each alone to time its steps.")
    return case


def case_p1():
    rng = np.random.default_rng(1001 + 1)
    case = Case("p1", 1, "extract", 0x5EED0001, 8)
    case.train, result = extracted(1, 8, rng, case.seed)
    endmembers = np.array(result.endm, dtype=float)
    case.scene = [mixture(endmembers, np.array([rng.uniform(0.5, 1.5)]), rng) for _ in range(20)]
    case.notes = "20 scene pixels; with one endmember every abundance leaves as the lone survivor, 0x7FFF."
    return case


def case_p11():
    rng = np.random.default_rng(1011)
    case = Case("p11", 11, "extract", 0x5EED0011, 24)
    case.train, result = extracted(11, 24, rng, case.seed)
    endmembers = np.array(result.endm, dtype=float)
    model = unmix.load_model(result.gram, 11)
    bright = [(None, mixture(endmembers, candidate(endmembers, rng, 0.0, bright=True), rng), None)
              for _ in range(12)]
    ordinary = select(model, result.banks, endmembers, rng, {0: 20, 1: 5, 2: 3})
    one = [pixel for steps, pixel, _ in ordinary if steps == 1]
    none = [pixel for steps, pixel, _ in ordinary if steps == 0]
    rest = [pixel for steps, pixel, _ in ordinary if steps > 1] + [pixel for _, pixel, _ in bright]
    order = rng.permutation(len(rest))
    case.scene = [one[0]] + none[:4] + [rest[i] for i in order] + one[1:] + none[4:]
    case.notes = ("40 scene pixels: a one-step pixel followed by four without a step, then 12 bright "
                  "pixels (one endmember at 0.85 of the mixture, all scaled by 1.2 to 1.6, so an "
                  "unconstrained abundance exceeds 1), "
                  "then ordinary pixels with 0 to 2 steps.")
    return case


def host_image(endmembers, lanes=8):
    """Bank and Gram images as a host computes them on the ground, in double precision."""
    e = np.array(endmembers, dtype=float).T
    p = e.shape[1]
    pinv = np.linalg.pinv(e)
    ginv = np.linalg.inv(e.T @ e)
    banks = [[0] * 256 for _ in range(lanes)]
    gram = [0] * 512
    for r in range(p):
        top = np.floor(np.log2(np.abs(pinv[r]).max() * 2.0 ** 20))
        shift = int(min(max(14 - top, 0), 31))
        row = np.rint(pinv[r] * 2.0 ** (20 + shift)).astype(int)
        row = np.clip(row, -32768, 32767)
        for b in range(BANDS):
            banks[r % lanes][BANDS * (r // lanes) + b] = int(row[b]) & 0xFFFF
        gram[unmix.SHIFT_BASE + r] = shift
    exponent = 26 - int(np.floor(np.log2(np.abs(ginv).max())))
    for j in range(p):
        for i in range(j + 1):
            gram[unmix.tri(i, j)] = int(np.floor(ginv[i, j] * 2.0 ** exponent)) & 0xFFFFFFFF
    return banks, gram


def ill_conditioned_model(p, low, high, seed):
    """A host-written model of p smooth spectra whose condition number lies between low and high."""
    rng = np.random.default_rng(seed)
    endmembers, condition = conditioned_spectra(p, low, high, rng)
    banks, gram = host_image(endmembers)
    return endmembers, banks, gram, condition


def extracted_model(p, seed, low=147.0, high=300.0, count=24):
    """The engine's own extraction at P = p from a training subset, with a condition number of low to high."""
    rng = np.random.default_rng(seed)
    for _ in range(50):
        train, result = extracted(p, count, rng, 0x5EED0000 + p)
        condition = float(np.linalg.cond(np.array(result.endm, dtype=float)))
        if low <= condition <= high:
            return train, result, condition
    raise RuntimeError("no extraction with a condition number of %g to %g" % (low, high))


def sweep_pixels(endmembers, rng, count):
    """count pixels of each kind: mixtures outside the simplex, then flat, endmember and mixture bright pixels."""
    pixels = {"outside": [pixel_of(outside_mixture(endmembers, rng), endmembers, rng) for _ in range(count)]}
    for kind in BRIGHT_KINDS:
        pixels[kind] = [bright_pixel(endmembers, rng, kind) for _ in range(count)]
    return pixels


def sum_error(result):
    """Distance of the output vector from sum-to-one in LSB, zero for the lone survivor."""
    return 0 if result.lone else sum(result.values) - 0x8000


def rounded_error(result):
    """Distance of the rounded words from sum-to-one before the packer fills it, in LSB."""
    return -result.fill


def sum_misses(banks, gram, p, pixels, fallback=False):
    """The pixels whose rounded abundances miss sum-to-one by more than SUM_TOLERANCE.

    With fallback=False the unit's rule without the Euclidean sum-to-one is applied, so the
    pixels returned are those that an active-set unit without it gets wrong.
    """
    model = unmix.load_model(gram, p)
    misses = []
    for pixel in pixels:
        ab = unmix.project(banks, model.shifts, pixel, p)
        if abs(rounded_error(unmix.active_set(model, ab, fallback))) > SUM_TOLERANCE:
            misses.append(pixel)
    return misses


def missed_pixels(endmembers, banks, gram, p, rng, per_kind=4, least=8, tries=1200):
    """Pixels that miss sum-to-one without the Euclidean sum-to-one, up to per_kind of each kind
    (outside the simplex, flat, endmember, bright mixture), the one with most steps first.
    None when the model gives fewer than least."""
    model = unmix.load_model(gram, p)
    kinds = ("outside",) + BRIGHT_KINDS
    found = {kind: [] for kind in kinds}
    for index in range(tries):
        kind = kinds[index % len(kinds)]
        if len(found[kind]) == per_kind:
            continue
        if kind == "outside":
            pixel = pixel_of(outside_mixture(endmembers, rng), endmembers, rng)
        else:
            pixel = bright_pixel(endmembers, rng, kind)
        ab = unmix.project(banks, model.shifts, pixel, p)
        before = unmix.active_set(model, ab, fallback=False)
        if abs(rounded_error(before)) > SUM_TOLERANCE:
            found[kind].append((before.steps, kind, pixel))
    chosen = [item for kind in kinds for item in found[kind]]
    if len(chosen) < least:
        return None
    deepest = max(range(len(chosen)), key=lambda i: chosen[i][0])
    return [chosen[deepest]] + chosen[:deepest] + chosen[deepest + 1:]


def sum_case(name, p, low, high, seed, extract=False):
    """Pixels that miss sum-to-one without the Euclidean sum-to-one, on the first model from seed on
    that gives enough of them, with ordinary pixels after the first and at the end."""
    for model_seed in range(seed, seed + 100):
        rng = np.random.default_rng(model_seed)
        if extract:
            case = Case(name, p, "extract", 0x5EED0000 + p, 24)
            case.train, result, condition = extracted_model(p, model_seed, low, high)
            endmembers = np.array(result.endm, dtype=float)
            banks, gram = result.banks, result.gram
        else:
            case = Case(name, p, "unmix", 0)
            endmembers, banks, gram, condition = ill_conditioned_model(p, low, high, model_seed)
            case.endm = [list(map(int, row)) for row in endmembers]
            case.banks, case.gram = banks, gram
        missed = missed_pixels(endmembers, banks, gram, p, rng)
        if missed is not None:
            break
    else:
        raise RuntimeError("no model gives pixels that miss sum-to-one")
    ordinary = [pixel_of(rng.dirichlet(np.ones(p)), endmembers, rng) for _ in range(4)]
    pixels = [pixel for _, _, pixel in missed]
    case.scene = pixels[:1] + ordinary[:2] + pixels[1:] + ordinary[2:]
    labels = [kind for _, kind, _ in missed]
    case.kinds = labels[:1] + ["ordinary"] * 2 + labels[1:] + ["ordinary"] * 2
    counts = ", ".join("%d %s" % (sum(1 for _, k, _ in missed if k == kind), kind)
                       for kind in ("outside",) + BRIGHT_KINDS)
    model = unmix.load_model(gram, p)
    steps = unmix.active_set(model, unmix.project(banks, model.shifts, pixels[0], p)).steps
    source = "The engine's own extraction" if extract else "A host-written model"
    case.notes = ("%s of %d spectra with a condition number of %.0f. %d pixels that miss sum-to-one "
                  "without the Euclidean sum-to-one (%s), the first with %d steps, then two ordinary "
                  "pixels after the first and two at the end."
                  % (source, p, condition, len(missed), counts, steps))
    return case


def case_sum11():
    return sum_case("sum11", 11, 230.0, 260.0, 2511)


def case_sum14():
    return sum_case("sum14", 14, 280.0, 300.0, 2514)


def case_sum9():
    return sum_case("sum9", 9, 147.0, 170.0, 2509)


def case_sum10():
    return sum_case("sum10", 10, 200.0, 300.0, 2510, extract=True)


def case_loaded():
    rng = np.random.default_rng(1108)
    case = Case("loaded", 8, "unmix", 0)
    endmembers = np.rint(spectra(8, rng))
    case.endm = [list(map(int, row)) for row in endmembers]
    case.banks, case.gram = host_image(endmembers)
    model = unmix.load_model(case.gram, 8)
    picked = select(model, case.banks, endmembers, rng, {0: 30, 1: 8, 2: 2})
    one = [pixel for steps, pixel, _ in picked if steps == 1]
    none = [pixel for steps, pixel, _ in picked if steps == 0]
    rest = [pixel for steps, pixel, _ in picked if steps == 2] + one[1:] + none[5:]
    order = rng.permutation(len(rest))
    case.scene = [one[0]] + none[:5] + [rest[i] for i in order]
    case.notes = ("An UNMIX run with a model image that the host writes through the window and marks "
                  "valid with LOAD: W as the scaled inverse Gram matrix and the pseudo-inverse rows of "
                  "eight endmembers, both computed in double precision. 40 scene pixels, a one-step "
                  "pixel first, then five without a step.")
    return case


def case_rank():
    rng = np.random.default_rng(1004)
    case = Case("rank", 4, "extract", 0x5EED0004, 6)
    pure = spectra(2, rng)
    rows = np.vstack([pure, pure, pure])
    case.train = to_pixels(rows[rng.permutation(6)])
    case.notes = ("Six training pixels that are three copies of two spectra, so the third endmember "
                  "repeats one already found and extraction ends with the rank error. No scene.")
    return case


def case_large():
    rng = np.random.default_rng(1006)
    case = Case("large", 6, "extract", 0x5EED0006, 16)
    case.train, result = extracted(6, 16, rng, case.seed, low=20000.0, high=32700.0)
    endmembers = np.array(result.endm, dtype=float)
    model = unmix.load_model(result.gram, 6)
    picked = select(model, result.banks, endmembers, rng, {0: 22, 1: 6, 2: 2})
    case.scene = [pixel for _, pixel, _ in picked]
    case.notes = ("Training pixels from 20,000 to full scale, so the training sums use the top bits "
                  "of the tracker's 41-bit compare. 30 scene pixels with 0 to 2 steps.")
    return case


def case_singular():
    case = Case("singular", 3, "extract", 0x5EED0003, 3)
    rows = [[0] * BANDS for _ in range(3)]
    rows[0][0] = 1000
    rows[1][0:2] = [1000, 50]
    rows[2][0:3] = [1000, 100, 60]
    case.train = rows
    case.notes = ("Three training pixels that lie close to one line. Every residual passes the rank "
                  "test, but the pseudo-inverse rows would need a negative row shift, so FINAL ends "
                  "extraction with the rank error. endm.hex holds all three endmembers. No scene.")
    return case


def case_residual():
    case = Case("residual", 2, "extract", 0x5EED0002, 2)
    rows = [[0] * BANDS for _ in range(2)]
    rows[0][10], rows[0][77] = 30011, 722
    rows[1][10], rows[1][77] = 30010, 722
    case.train = rows
    case.keep_gram = True
    case.notes = ("Two training pixels one LSB apart in one band. The second endmember's residual after "
                  "the first sweep has its largest entry between 64 and 127 (about 1/48 of a sample), "
                  "so the QR scale is 19, and extraction ends with the rank error. gram.hex holds the "
                  "whole Gram image, of which R (words 136 and 137) and the scaled residual in the "
                  "scratch area (272 to 399) are compared. No scene.")
    return case


def case_stress():
    rng = np.random.default_rng(1109)
    case = Case("stress", 8, "unmix", 0)
    endmembers = np.rint(spectra(8, rng))
    case.endm = [list(map(int, row)) for row in endmembers]
    case.banks, case.gram = host_image(endmembers)
    # words outside the Gram memory's rules: W and s saturate, and W is not positive definite
    case.gram[unmix.tri(0, 0)] = 0x7FFFFFF0
    for j in range(1, 8):
        case.gram[unmix.tri(0, j)] = 0x7F000000
    case.gram[unmix.tri(3, 3)] = 0x80000000
    for i in range(8):
        if i != 5:
            case.gram[unmix.tri(min(i, 5), max(i, 5))] = 0x80000010
    case.scene = [mixture(endmembers, rng.dirichlet(np.ones(8)), rng) for _ in range(6)]
    case.scene += to_pixels([-1.6 * endmembers[k] for k in range(2)])
    for k, sign in ((0, 1.0), (1, -1.0)):
        difference = endmembers[k] - endmembers[k + 1]
        case.scene += to_pixels([sign * difference * 32767 / np.abs(difference).max()])
    case.notes = ("An UNMIX run on a model image that breaks the Gram memory's rules: W words and row "
                  "sums beyond the unit's 16-bit and 24-bit ranges, negative diagonal entries and a "
                  "negative sum of s. Six mixtures, two negative bright pixels and two full-scale "
                  "differences of endmembers, whose lane results saturate both ways.")
    return case


# Engine built with more lanes

def lanes_case(lanes, p):
    rng = np.random.default_rng(1200 + lanes)
    case = Case("lanes%d" % lanes, p, "extract", 0x5EED0000 + 0x100 * lanes + p, 24, lanes)
    case.train, result = extracted(p, 24, rng, case.seed, lanes=lanes)
    endmembers = np.array(result.endm, dtype=float)
    model = unmix.load_model(result.gram, p)
    picked = select(model, result.banks, endmembers, rng, {0: 5, 1: 2, 2: 1}, lanes=lanes)
    case.scene = [pixel for _, pixel, _ in picked]
    case.notes = ("An extraction at P = %d with LANES = %d, then scene pixels with 0 to 2 steps." % (p, lanes))
    return case


def case_lanes10():
    return lanes_case(10, 16)


def case_lanes9():
    return lanes_case(9, 13)


CASES = [case_workload, case_p16, case_p1, case_p11, case_loaded, case_rank, case_large, case_singular,
         case_stress, case_residual, case_sum11, case_sum14, case_sum9, case_sum10, case_lanes10, case_lanes9]


def write_words(path, words, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word & mask))


def write_case(case, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    outcome = case.outcome
    ok = outcome.status == "ok"
    banks = [word for bank in case.banks for word in bank] if ok else []
    gram = list(case.gram) if ok or case.keep_gram else []
    config = [
        case.p,
        case.train_count,
        case.seed,
        0 if case.mode == "extract" else 1,
        len(case.train_beats),
        len(case.scene),
        len(outcome.beats),
        0 if ok else 1,
        len(banks),
        len(gram),
    ] + [0] * 6
    endm = []
    for pixel in case.endm:
        endm += engine.beats_from_pixel(pixel)
    write_words(os.path.join(folder, "config.hex"), config, 8)
    write_words(os.path.join(folder, "train.hex"), case.train_beats, 8)
    write_words(os.path.join(folder, "scene.hex"), case.scene_beats, 8)
    write_words(os.path.join(folder, "expect.hex"), [beat for beat, _ in outcome.beats], 8)
    write_words(os.path.join(folder, "steps.hex"), outcome.steps, 8)
    write_words(os.path.join(folder, "banks.hex"), banks, 4)
    write_words(os.path.join(folder, "gram.hex"), gram, 8)
    write_words(os.path.join(folder, "endm.hex"), endm, 8)
    return config


def build(names=None):
    cases = []
    for make in CASES:
        if names and make.__name__[len("case_"):] not in names:
            continue
        case = make()
        case.run()
        cases.append(case)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    args = parser.parse_args()
    for case in build(args.names):
        config = write_case(case, args.out)
        steps = np.bincount(case.outcome.steps).tolist() if case.outcome.steps else []
        print("%-9s P=%-2d status=%-10s train beats=%-6d scene=%-4d expect=%-4d steps=%s" % (
            case.name, case.p, case.outcome.status, config[4], config[5], config[6], list(steps)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Sum-to-one of the active-set unit on ill-conditioned models, with and without the Euclidean sum-to-one.

A vector misses when its rounded words, before the packer fills the sum, are more than
SUM_TOLERANCE off; the output column counts vectors whose words leave off the sum."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))
sys.path.insert(0, HERE)

import gen_cases  # noqa: E402
from model import unmix  # noqa: E402
from model.scene import spectra  # noqa: E402


def models(count, extractions, seed):
    """Host models at P = 9 to 16 and condition 147 to 800, then the engine's own extractions at P = 10."""
    rng = np.random.default_rng(seed)
    for index in range(count):
        p = int(rng.integers(9, 17))
        endmembers, banks, gram, condition = gen_cases.ill_conditioned_model(p, 147.0, 800.0, seed * 1000 + index)
        yield "host", p, condition, endmembers, banks, gram
    for index in range(extractions):
        _, result, condition = gen_cases.extracted_model(10, seed * 1000 + 500 + index)
        yield "extract", 10, condition, np.array(result.endm, dtype=float), result.banks, result.gram


def bright_vectors(models):
    """Host models of P = 2 to 8 spectra between 300 and 2,500, and their mean endmember, each
    endmember and three mixtures scaled by 1 to 16, where neither pixel nor lanes saturate."""
    for p in range(2, 9):
        for seed in range(models):
            endmembers = np.rint(spectra(p, np.random.default_rng(seed), 300.0, 2500.0))
            if np.abs(np.linalg.pinv(endmembers.T)).max() * 2 ** 20 >= 2 ** 15:
                continue
            banks, gram = gen_cases.host_image(endmembers)
            model = unmix.load_model(gram, p)
            rng = np.random.default_rng(seed)
            bases = [("mean", endmembers.mean(0))] + [("endmember", row) for row in endmembers]
            bases += [("mixture", rng.dirichlet(np.ones(p)) @ endmembers) for _ in range(3)]
            for kind, base in bases:
                for scale in np.arange(1.0, 16.01, 0.375):
                    pixel = np.rint(scale * base)
                    if pixel.max() > 32767:
                        continue
                    ab = unmix.project(banks, model.shifts, list(map(int, pixel)), p)
                    if max(abs(value) for value in ab) < (1 << 23) - 1:
                        yield "P=%d" % p, kind, model, ab


def double_sums(endmembers, gram, p, pivots):
    """1^T s over the active entries after each step, in double precision and in the unit's units of s."""
    e = np.asarray(endmembers, dtype=float).T
    w = np.linalg.inv(e.T @ e)
    exponent = 26 - int(np.floor(np.log2(np.abs(w).max())))
    active = np.ones(p, dtype=bool)
    sums = []
    for pivot in pivots:
        v = w[:, pivot] / w[pivot, pivot]
        w = w - np.outer(v, w[pivot, :])
        active[pivot] = False
        w[pivot, :] = 0.0
        w[:, pivot] = 0.0
        sums.append(w[np.ix_(active, active)].sum() * 2.0 ** (exponent - 8))
    return sums


def nnls(matrix, target, iterations=200):
    """Non-negative least squares by Lawson and Hanson."""
    n = matrix.shape[1]
    passive = np.zeros(n, dtype=bool)
    x = np.zeros(n)
    gradient = matrix.T @ (target - matrix @ x)
    for _ in range(iterations):
        if passive.all() or gradient[~passive].max() <= 1e-10 * np.abs(gradient).max():
            break
        passive[np.where(~passive)[0][np.argmax(gradient[~passive])]] = True
        while True:
            z = np.zeros(n)
            z[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (z[passive] > 0).all():
                x = z
                break
            falling = passive & (z <= 0)
            x = x + np.min(x[falling] / (x[falling] - z[falling])) * (z - x)
            passive &= x > 1e-15
            x[~passive] = 0.0
        gradient = matrix.T @ (target - matrix @ x)
    return x


def fcls(endmembers, pixel):
    """Fully constrained least squares in double precision, sum-to-one as a heavily weighted row."""
    e = np.asarray(endmembers, dtype=float).T
    weight = 1e3 * np.abs(e).max()
    matrix = np.vstack([e, np.full(e.shape[1], weight)])
    return nnls(matrix, np.r_[np.asarray(pixel, dtype=float), weight])


def unit_sums(model, ab):
    """The unit's 1^T s after each step, as the second reciprocal reads it."""
    p = model.p
    a = list(ab) + [0] * (unmix.MAX_P - p)
    s = list(model.s)
    w = [list(row) for row in model.w]
    active = [True] * p
    sums = []
    pivots = []
    unmix._sum_to_one(a, s, model.t, p, active, False)
    while sum(active) > 1:
        negative = [i for i in range(p) if active[i] and a[i] < 0]
        if not negative:
            break
        pivot = min(negative, key=lambda i: (a[i], i))
        pivots.append(pivot)
        t = unmix._step(a, s, w, active, p, pivot)
        sums.append(sum(s[:p]))
        unmix._sum_to_one(a, s, t, p, active, False)
    return pivots, sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", type=int, default=32)
    parser.add_argument("--extractions", type=int, default=4)
    parser.add_argument("--pixels", type=int, default=25, help="pixels of each kind on each model")
    parser.add_argument("--seed", type=int, default=25)
    parser.add_argument("--trace", type=int, default=3, help="missed pixels whose 1^T s is printed step by step")
    parser.add_argument("--accuracy", action="store_true", help="errors against FCLS on the missed pixels")
    parser.add_argument("--bright", type=int, default=0,
                        help="instead, bright pixels on this many host models of each P from 2 to 8")
    args = parser.parse_args()
    if args.bright:
        bright(args.bright)
        return

    rows = {}
    errors = {"before": [], "after": []}
    worst = 0
    worst_saturated = 0
    traced = 0
    for source, p, condition, endmembers, banks, gram in models(args.models, args.extractions, args.seed):
        rng = np.random.default_rng(int(condition * 1000))
        model = unmix.load_model(gram, p)
        for kind, pixels in gen_cases.sweep_pixels(endmembers, rng, args.pixels).items():
            row = rows.setdefault((source, kind), [0, 0, 0, 0, 0, 0, 0, 0])
            for pixel in pixels:
                ab = unmix.project(banks, model.shifts, pixel, p)
                saturated = max(abs(value) for value in ab) >= (1 << 23) - 1
                before = unmix.active_set(model, ab, fallback=False)
                after = unmix.active_set(model, ab)
                row[0] += 1
                missed = abs(gen_cases.rounded_error(before)) > gen_cases.SUM_TOLERANCE
                row[1] += missed
                row[2] += abs(gen_cases.rounded_error(after)) > gen_cases.SUM_TOLERANCE
                row[3] += after.euclidean > 0
                row[4] += saturated
                row[5] += gen_cases.sum_error(after) != 0
                row[6] += after.saturated
                row[7] += after.last_saturated
                if args.accuracy and not saturated and missed:
                    reference = np.clip(np.rint(fcls(endmembers, pixel) * 32768.0), 0, 0x7FFF)
                    errors["before"].append(np.abs(np.array(before.values) - reference).max())
                    errors["after"].append(np.abs(np.array(after.values) - reference).max())
                if saturated:
                    worst_saturated = max(worst_saturated, abs(gen_cases.rounded_error(after)))
                else:
                    worst = max(worst, abs(gen_cases.rounded_error(after)))
                if traced < args.trace and missed and before.steps >= 6:
                    traced += 1
                    pivots, sums = unit_sums(model, ab)
                    exact = double_sums(endmembers, gram, p, pivots)
                    print("%s P=%d condition %.0f, %d steps, sum %d before" % (
                        source, p, condition, before.steps, sum(before.values)))
                    print("  unit   1^T s: %s" % " ".join("%d" % value for value in sums))
                    print("  double 1^T s: %s" % " ".join("%.0f" % value for value in exact))

    print("source   kind        vectors  missed before  missed after  Euclidean  lanes saturated  output off"
          "  saturating  last")
    for (source, kind), row in rows.items():
        print("%-8s %-10s %8d %14d %13d %10d %16d %11d %11d %5d" % ((source, kind) + tuple(row)))
    total = [sum(row[k] for row in rows.values()) for k in range(8)]
    print("%-19s %8d %14d %13d %10d %16d %11d %11d %5d" % (("all",) + tuple(total)))
    print("saturating: sums-to-one after which an entry of a is saturated; last: of them a pixel's last")
    print("largest sum error of the rounded words after, in LSB: %d, and %d on vectors whose lane results saturate" % (
        worst, worst_saturated))
    if args.accuracy:
        print("largest error against FCLS on the missed vectors without saturated lane results, in LSB")
        for name, values in errors.items():
            print("  %-6s %d vectors, median %.0f, mean %.0f, 90th percentile %.0f" % (
                name, len(values), np.median(values), np.mean(values), np.percentile(values, 90)))


def bright(models):
    """Output sums, the packer's fill and saturating sums-to-one on well-conditioned bright pixels."""
    rows = {}
    for source, kind, model, ab in bright_vectors(models):
        result = unmix.active_set(model, ab)
        row = rows.setdefault((source, kind), [0, 0, 0, 0, 0, 0, 0])
        row[0] += 1
        row[1] += gen_cases.sum_error(result) != 0
        row[2] = max(row[2], abs(result.fill))
        row[3] += result.euclidean > 0
        row[4] += result.steps + 1
        row[5] += result.saturated
        row[6] += result.last_saturated
    print("P    kind         vectors  output off  largest fill  Euclidean  sums-to-one  saturating  last")
    for (source, kind), row in rows.items():
        print("%-4s %-10s %9d %11d %13d %10d %12d %11d %5d" % ((source, kind) + tuple(row)))
    total = [sum(row[k] for row in rows.values()) for k in range(7)]
    total[2] = max(row[2] for row in rows.values())
    print("%-15s %9d %11d %13d %10d %12d %11d %5d" % (("all",) + tuple(total)))


if __name__ == "__main__":
    main()

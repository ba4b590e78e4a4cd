#!/usr/bin/env python3
"""Review cases of sum-to-one: vectors that missed their sum, and a bright pixel on the workload model that the Euclidean form must leave alone."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(HERE, ".."))

import gen_cases  # noqa: E402
from model import unmix  # noqa: E402
from model.scene import spectra  # noqa: E402

CASES = os.path.join(HERE, "..", "cases")


def host_model(p, seed, low, high):
    endmembers = np.rint(spectra(p, np.random.default_rng(seed), low, high))
    banks, gram = gen_cases.host_image(endmembers)
    return endmembers, banks, gram


def case_model(name):
    def words(item):
        with open(os.path.join(CASES, name, item + ".hex")) as handle:
            return [int(word, 16) for word in handle.read().split()]

    p = words("config")[0]
    flat = words("banks")
    banks = [flat[256 * lane:256 * (lane + 1)] for lane in range(8)]
    endmembers = []
    beats = words("endm")
    for k in range(p):
        row = []
        for word in beats[64 * k:64 * (k + 1)]:
            row += [unmix.to_signed(word, 16), unmix.to_signed(word >> 16, 16)]
        endmembers.append(row)
    return np.array(endmembers, dtype=float), banks, words("gram")


def pixel(values):
    return list(map(int, np.clip(np.rint(values), -32768, 32767)))


def sum_cases():
    """(name, endmembers, banks, gram, pixel) whose output misses sum-to-one by more than the tolerance."""
    endmembers, banks, gram = host_model(2, 59, 300.0, 2500.0)
    yield "p2 mixture x8.125", endmembers, banks, gram, pixel(8.125 * (0.7 * endmembers[0] + 0.3 * endmembers[1]))
    endmembers, banks, gram = host_model(3, 2, 300.0, 2500.0)
    yield "p3 endmember x4.875", endmembers, banks, gram, pixel(4.875 * endmembers[0])
    endmembers, banks, gram = host_model(6, 27, 300.0, 2500.0)
    yield "p6 mean x15.875", endmembers, banks, gram, pixel(15.875 * endmembers.mean(0))
    endmembers, banks, gram = host_model(6, 40, 400.0, 6000.0)
    noise = np.random.default_rng(26).integers(-32768, 32768, 128)
    yield "p6 random pixel", endmembers, banks, gram, pixel(noise)


def main():
    failed = 0
    print("%-22s %3s %9s %6s %5s %9s %9s" % ("case", "P", "condition", "steps", "form", "sum", "verdict"))
    for name, endmembers, banks, gram, values in sum_cases():
        p = len(endmembers)
        model = unmix.load_model(gram, p)
        ab = unmix.project(banks, model.shifts, values, p)
        result = unmix.active_set(model, ab)
        error = gen_cases.sum_error(result)
        miss = abs(error) > gen_cases.SUM_TOLERANCE
        failed += miss
        print("%-22s %3d %9.1f %6d %5s %+9d %9s" % (
            name, p, np.linalg.cond(endmembers), result.steps, "eucl" if result.euclidean else "along",
            error, "FAIL" if miss else "pass"))

    # the workload's own model: a mixture three and a half times as bright as the mean endmember
    endmembers, banks, gram = case_model("workload")
    model = unmix.load_model(gram, 8)
    ab = unmix.project(banks, model.shifts, pixel(3.5 * endmembers.mean(0)), 8)
    mended = unmix.active_set(model, ab)
    along = unmix.active_set(model, ab, fallback=False)
    changed = mended.values != along.values
    failed += changed
    print("workload x3.5 mean: Euclidean %d times, words %s, metric form %s -> %s" % (
        mended.euclidean, "FAIL" if changed else "pass", along.values, mended.values))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

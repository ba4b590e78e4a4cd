#!/usr/bin/env python3
"""Vectors for the active-set unit bench, from a generated case or at random, by the bit-exact model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import gen_cases  # noqa: E402
from model import engine, unmix  # noqa: E402
from model.scene import spectra  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases")


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_words(path, words, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word & mask))


def case_vectors(name):
    folder = os.path.join(CASES, name)
    config = read_words(os.path.join(folder, "config.hex"))
    p = config[0]
    banks_flat = read_words(os.path.join(folder, "banks.hex"))
    banks = [banks_flat[256 * lane:256 * (lane + 1)] for lane in range(8)]
    gram = read_words(os.path.join(folder, "gram.hex"))
    model = unmix.load_model(gram, p)
    vectors = []
    for pixel in engine.pixels_from_beats(read_words(os.path.join(folder, "scene.hex"))):
        vectors.append(unmix.project(banks, model.shifts, pixel, p))
    return p, gram, vectors


def case_endmembers(name):
    beats = read_words(os.path.join(CASES, name, "endm.hex"))
    pixels = engine.pixels_from_beats(beats)
    return np.array(pixels, dtype=float)


def bright_vectors(name, count, seed, low, high):
    """Mixtures scaled by low to high on a case's model, or on a host model "host:P:SEED" of
    spectra between 300 and 2,500; the first pixel is 3.5 times the mean endmember, or
    8.125 (0.7 e0 + 0.3 e1) on a host model."""
    if name.startswith("host:"):
        _, p, model_seed = name.split(":")
        p = int(p)
        endmembers = np.rint(spectra(p, np.random.default_rng(int(model_seed)), 300.0, 2500.0))
        banks, gram = gen_cases.host_image(endmembers)
        first = 8.125 * (0.7 * endmembers[0] + 0.3 * endmembers[1])
    else:
        p, gram, _ = case_vectors(name)
        flat = read_words(os.path.join(CASES, name, "banks.hex"))
        banks = [flat[256 * lane:256 * (lane + 1)] for lane in range(8)]
        endmembers = case_endmembers(name)
        first = 3.5 * endmembers.mean(0)
    model = unmix.load_model(gram, p)
    rng = np.random.default_rng(seed)
    vectors = []
    pixel = first
    while len(vectors) < count:
        pixel = np.clip(np.rint(pixel), -32768, 32767).astype(int).tolist()
        ab = unmix.project(banks, model.shifts, pixel, p)
        if max(abs(value) for value in ab) < (1 << 23) - 1:
            vectors.append(ab)
        pixel = rng.uniform(low, high) * (rng.dirichlet(np.ones(p)) @ endmembers)
    return p, gram, vectors


def edge_vectors(name, count, seed):
    """Vectors that sum to one within a few units, so that sum-to-one leaves them nearly as
    they are: equal shares of one over a random set of entries, whose words tie for the
    largest, and one entry near one, whose word the fill would take past 0x7FFF. Only those
    whose output has a tie with a nonzero fill, or stops at 0x7FFF, are kept."""
    p, gram, _ = case_vectors(name)
    model = unmix.load_model(gram, p)
    rng = np.random.default_rng(seed)
    vectors = []
    while len(vectors) < count:
        a = [0] * p
        if len(vectors) % 2:
            a[int(rng.integers(p))] = (1 << 20) - int(rng.integers(0, 24))
        else:
            share = rng.choice(p, size=int(rng.integers(2, p + 1)), replace=False)
            for i in share:
                a[int(i)] = ((1 << 20) + int(rng.integers(-8, 9))) // len(share)
        result = unmix.active_set(model, a)
        rounded = [min(max(unmix.roundshift(x, 5), 0), 0x7FFF) for x, keep in zip(result.a, result.active) if keep]
        tie = result.fill != 0 and rounded.count(max(rounded)) > 1
        if not result.lone and (tie or sum(result.values) == 0x7FFF):
            vectors.append(a)
    return p, gram, vectors


def random_vectors(name, count, seed, spread):
    p, gram, _ = case_vectors(name)
    rng = np.random.default_rng(seed)
    vectors = []
    for index in range(count):
        a = rng.normal(1.0 / p, spread, p)
        if index % 7 == 3:
            a = a * 6.0
        vectors.append([int(min(max(round(value * 2 ** 20), -(1 << 23)), (1 << 23) - 1)) for value in a])
    return p, gram, vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--random", type=int, default=0, help="random vectors on the case's model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spread", type=float, default=0.3)
    parser.add_argument("--bright", type=int, default=0, help="scaled mixtures on the case's model")
    parser.add_argument("--scale", type=float, nargs=2, default=(3.0, 6.0))
    parser.add_argument("--edges", type=int, default=0, help="ties and 0x7FFF fills on the case's model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.edges:
        p, gram, vectors = edge_vectors(args.case, args.edges, args.seed)
    elif args.bright:
        p, gram, vectors = bright_vectors(args.case, args.bright, args.seed, *args.scale)
    elif args.random:
        p, gram, vectors = random_vectors(args.case, args.random, args.seed, args.spread)
    else:
        p, gram, vectors = case_vectors(args.case)
    model = unmix.load_model(gram, p)
    ab = []
    expect = []
    steps = []
    for vector in vectors:
        result = unmix.active_set(model, vector)
        ab += vector + [0] * (16 - p)
        expect += result.beats
        steps.append(result.steps)

    os.makedirs(args.out, exist_ok=True)
    write_words(os.path.join(args.out, "config.hex"), [p, len(vectors), len(expect)], 8)
    write_words(os.path.join(args.out, "gram.hex"), gram, 8)
    write_words(os.path.join(args.out, "ab.hex"), ab, 6)
    write_words(os.path.join(args.out, "expect.hex"), expect, 8)
    write_words(os.path.join(args.out, "steps.hex"), steps, 8)
    print("%s: P=%d vectors=%d beats=%d steps=%s" % (
        args.case, p, len(vectors), len(expect), np.bincount(steps).tolist()))


if __name__ == "__main__":
    main()

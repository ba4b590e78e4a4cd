"""Synthetic scenes: linear mixtures of smooth reflectance-like spectra."""

import numpy as np

BANDS = 128


def spectra(count, rng, low=400.0, high=6000.0):
    bands = np.arange(BANDS)
    result = np.empty((count, BANDS))
    for index in range(count):
        curve = np.full(BANDS, rng.uniform(low, 0.5 * (low + high)))
        for _ in range(4):
            centre = rng.uniform(0, BANDS)
            width = rng.uniform(6, 30)
            curve += rng.uniform(-0.4, 1.0) * (high - low) * np.exp(-0.5 * ((bands - centre) / width) ** 2)
        result[index] = np.clip(curve, low, high)
    return result


def mixtures(endmembers, count, rng, noise=2.0, pure=True):
    """count pixels of the endmembers mixed with Dirichlet abundances; one pure pixel each."""
    p = len(endmembers)
    abundances = rng.dirichlet(np.ones(p), size=count)
    if pure:
        places = rng.choice(count, size=p, replace=False)
        for k, place in enumerate(places):
            abundances[place] = 0.0
            abundances[place, k] = 1.0
    pixels = abundances @ endmembers + rng.normal(0.0, noise, size=(count, BANDS))
    pixels = np.clip(np.rint(pixels), -32768, 32767).astype(int)
    return [list(map(int, row)) for row in pixels], abundances


def scene(p, count, seed, noise=2.0):
    rng = np.random.default_rng(seed)
    endmembers = spectra(p, rng)
    pixels, abundances = mixtures(endmembers, count, rng, noise=noise)
    return pixels, endmembers, abundances


def conditioned_spectra(p, low, high, rng, tries=2000):
    """p rounded spectra whose matrix has a condition number between low and high."""
    for _ in range(tries):
        endmembers = np.rint(spectra(p, rng))
        condition = np.linalg.cond(endmembers)
        if low <= condition <= high:
            return endmembers, float(condition)
    raise RuntimeError("no spectra with a condition number of %g to %g" % (low, high))


def outside_mixture(endmembers, rng, low=0.1, high=0.6):
    """Abundances summing to one with up to a third of them negative, each -low to -high."""
    p = len(endmembers)
    count = int(rng.integers(1, max(1, p // 3) + 1))
    negative = rng.choice(p, size=count, replace=False)
    a = rng.dirichlet(np.ones(p))
    a[negative] = 0.0
    depth = rng.uniform(low, high, size=count)
    a *= (1.0 + depth.sum()) / a.sum()
    a[negative] = -depth
    return a


def bright_pixel(endmembers, rng, kind, noise=2.0):
    """A pixel near full scale: 'flat', one 'endmember' scaled up, or a 'mixture' with large abundances."""
    p = len(endmembers)
    if kind == "flat":
        pixel = np.full(BANDS, rng.uniform(28000.0, 32767.0))
    elif kind == "endmember":
        k = int(rng.integers(p))
        pixel = endmembers[k] * rng.uniform(0.85, 1.0) * 32767.0 / endmembers[k].max()
    elif kind == "mixture":
        a = 0.15 * rng.dirichlet(np.ones(p))
        a[rng.integers(p)] += 0.85
        pixel = a @ endmembers * rng.uniform(1.2, 1.6)
    else:
        raise ValueError("kind is 'flat', 'endmember' or 'mixture'")
    pixel = pixel + rng.normal(0.0, noise, size=BANDS)
    return list(map(int, np.clip(np.rint(pixel), -32768, 32767)))


def pixel_of(abundances, endmembers, rng, noise=2.0):
    pixel = abundances @ endmembers + rng.normal(0.0, noise, size=BANDS)
    return list(map(int, np.clip(np.rint(pixel), -32768, 32767)))

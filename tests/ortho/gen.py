"""Vectors for the emu_ortho unit bench, from the extraction model.

Writes one folder per case with the commands, the candidate pixels and the
image of every memory of the unit after each command:
    python3 tests/ortho/gen.py OUT_DIR
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.extract import BANDS, Ortho, track  # noqa: E402
from model import fixed  # noqa: E402
from model.fixed import lfsr_entries  # noqa: E402
from model.scene import scene  # noqa: E402

CMD_DIR = 0
CMD_QR = 1
CMD_FINAL = 2


def image(unit):
    """Gram, endmembers, basis halves and banks as 32-bit words."""
    words = [value & 0xFFFFFFFF for value in unit.gram]
    for memory in range(2):
        for address in range(512):
            k = 8 * memory + address // 64
            words.append(unit.endm_word(k, address % 64))
    for memory in range(2):
        for address in range(512):
            k = 8 * memory + address // 64
            word = unit.basis_word(k, address % 64)
            words.append(word & 0xFFFFFFFF)
            words.append(word >> 32)
    for bank in unit.banks:
        words.extend(value & 0xFFFF for value in bank)
    return words


def pixel_words(pixel):
    return [((pixel[2 * m + 1] & 0xFFFF) << 16) | (pixel[2 * m] & 0xFFFF) for m in range(64)]


def run_case(pixels, p, seed, order=None, lanes=8):
    """Extraction as control sequences it; one record per command.

    With an order, QR takes those pixels as the candidates instead of the
    tracker's picks.
    """
    unit = Ortho(lanes)
    records = []
    entry = 0
    for k in range(p):
        unit.direction(k, lfsr_entries(seed, BANDS, start=entry))
        entry += BANDS
        records.append((CMD_DIR, k, 0, 0, image(unit), None))
        candidate = track(unit.banks, pixels) if order is None else order[k]
        if candidate is None:
            return records
        failed = unit.qr(k, pixels[candidate])
        records.append((CMD_QR, k, k % 4, int(failed), image(unit), pixels[candidate]))
        if failed:
            return records
    failed = unit.final(p)
    records.append((CMD_FINAL, 0, 0, int(failed), image(unit), None))
    return records


def write_case(folder, p, seed, records, lanes=8):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "meta.hex"), "w") as meta:
        meta.write(f"{p:08x}\n{seed:08x}\n{len(records):08x}\n{lanes:08x}\n")
    with open(os.path.join(folder, "cmds.hex"), "w") as cmds:
        for cmd, k, slot, failed, _, _ in records:
            cmds.write(f"{(failed << 12) | (slot << 8) | (k << 4) | cmd:08x}\n")
    with open(os.path.join(folder, "pixels.hex"), "w") as pix:
        for record in records:
            words = pixel_words(record[5]) if record[5] is not None else [0] * 64
            pix.write("".join(f"{word:08x}\n" for word in words))
    with open(os.path.join(folder, "images.hex"), "w") as images:
        for record in records:
            images.write("".join(f"{word:08x}\n" for word in record[4]))


def lane_cases():
    """Builds with 9 and 10 lanes, where rows from LANES on go to word 128."""
    yield "l10_p12", 10, 12, 0x0123459B, scene(12, 400, 112)[0], None
    yield "l10_p16", 10, 16, 0x012345DB, scene(16, 400, 116)[0], None
    yield "l9_p12", 9, 12, 0x0123459B, scene(12, 400, 112)[0], None
    yield "l9_p16", 9, 16, 0x012345DB, scene(16, 400, 116)[0], None


def cases():
    for name, p, seed, pixels, order in lane8_cases():
        yield name, 8, p, seed, pixels, order
    yield from lane_cases()


def lane8_cases():
    yield "p1", 1, 0x1D872B41, scene(1, 400, 1)[0], None
    yield "p8", 8, 0x0123456F, scene(8, 400, 108)[0], None
    yield "p16", 16, 0x012345DB, scene(16, 400, 116)[0], None

    # full-scale pixels
    rng = np.random.default_rng(5)
    bright = [list(map(int, rng.choice([-32768, 32767], BANDS))) for _ in range(40)]
    yield "full16", 16, 0xACE1, bright, None

    # the same pixels twice: QR of endmember 3 finds no residual
    base = scene(3, 3, 5, noise=0.0)[0]
    yield "rank_qr", 4, 0xBEEF, base * 4, None

    # r_12 / (r_11 r_22) of about 300 / (100 * 40) puts an entry of row 1 of
    # the pseudo-inverse above 1/32 per sample, so its shift would be below 0
    first = scene(1, 1, 9)[0][0]
    second = list(first)
    second[5] += 100
    third = list(first)
    third[5] += 300
    third[9] += 40
    yield "rank_final", 3, 0x1234, [first, second, third], [0, 1, 2]

    # r_12 / r_11 of about 10 lets X_12 grow past the 2^28 limit of R^-1
    steep = list(first)
    steep[5] += 1000
    steep[9] += 40
    yield "rank_growth", 3, 0x1234, [first, second, steep], [0, 1, 2]

    # residuals of about 25 and 33 samples, either side of the rank limit
    near = list(first)
    near[5] += 25
    yield "rank_edge", 2, 0x1234, [first, near], [0, 1]
    clear = list(first)
    clear[5] += 33
    yield "edge_ok", 2, 0x1234, [first, clear], [0, 1]

    # every entry of the 1/sqrt seed table, in QR and again in FINAL
    yield "seeds_a", 16, 0x4321, spike_pixels(range(8, 24)), list(range(16))
    yield "seeds_b", 8, 0x4321, spike_pixels(range(24, 32)), list(range(8))


def seed_heights():
    """For every entry of the 1/sqrt seed table, a height h such that a pixel
    with h in two bands uses that entry, and the result changes when the entry
    is one higher or one lower. Two bands keep q below 1, where it does not
    saturate and so shows every bit of y."""
    table = fixed.RSQRT_SEED
    heights = {}
    partial = {}
    for height in range(4096, 16384):
        norm2 = 2 * (height << 12) ** 2
        index = fixed.rsqrt(norm2)[2] >> 26
        if index in heights:
            continue
        results = set()
        for change in (0, 1, -1):
            table[index] += change
            results.add(fixed.rsqrt(norm2))
            table[index] -= change
        if len(results) == 3:
            heights[index] = height
        elif len(results) == 2:
            partial.setdefault(index, height)
    # near m = 4 the iterations absorb a change of one in either direction
    # for some entries; one that shows in one direction is the best there is
    for index, height in partial.items():
        heights.setdefault(index, height)
    return heights


def spike_pixels(indices):
    """Two equal bands per pixel, each pixel using its own seed entry."""
    heights = seed_heights()
    pixels = []
    for k, index in enumerate(indices):
        pixel = [0] * BANDS
        pixel[4 * k + 1] = heights[index]
        pixel[4 * k + 2] = heights[index]
        pixels.append(pixel)
    return pixels


def main():
    out = sys.argv[1]
    for name, lanes, p, seed, pixels, order in cases():
        records = run_case(pixels, p, seed, order, lanes)
        write_case(os.path.join(out, name), p, seed, records, lanes)
        last = records[-1]
        print(f"{name}: LANES={lanes}, P={p}, {len(records)} commands, last command {last[0]} rank_err {last[3]}")


if __name__ == "__main__":
    main()

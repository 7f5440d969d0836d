#!/usr/bin/env python3
import argparse

import numpy as np

SIZE = 64
KINDS = ("grating_row", "grating_column", "grating_diagonal", "line_space", "contacts", "flat", "mixture")


def levels(rng, contrast=(40, 160)):
    low = int(rng.integers(0, 256 - contrast[0]))
    high = min(255, low + int(rng.integers(contrast[0], contrast[1] + 1)))
    return (low, high) if rng.random() < 0.5 else (high, low)


def grating(rng, direction):
    a, b = levels(rng)
    r, c = np.indices((SIZE, SIZE))
    phase = {"row": r, "column": c, "diagonal": r + c}[direction]
    return np.where(phase % 2 == 0, a, b).astype(float)


def line_space(rng):
    pitch = int(rng.choice([4, 6, 8, 10, 12, 16]))
    width = int(np.clip(round(pitch * rng.uniform(0.25, 0.75)), 1, pitch - 1))
    shift = int(rng.integers(pitch))
    line, space = levels(rng)
    r, c = np.indices((SIZE, SIZE))
    across = r if rng.random() < 0.5 else c
    return np.where((across + shift) % pitch < width, line, space).astype(float)


def contacts(rng):
    pitch_r, pitch_c = (int(v) for v in rng.integers(4, 13, size=2))
    size_r = int(rng.integers(2, pitch_r - 1))
    size_c = int(rng.integers(2, pitch_c - 1))
    shift_r, shift_c = int(rng.integers(pitch_r)), int(rng.integers(pitch_c))
    hole, field = levels(rng)
    r, c = np.indices((SIZE, SIZE))
    inside = ((r + shift_r) % pitch_r < size_r) & ((c + shift_c) % pitch_c < size_c)
    return np.where(inside, hole, field).astype(float)


def flat(rng):
    step = 8 * int(rng.integers(1, 32))
    mean = step + rng.uniform(-2.0, 2.0)
    return mean + rng.normal(0.0, rng.uniform(1.0, 3.0), size=(SIZE, SIZE))


def mixture(rng):
    first, second = (pattern(rng, kind) for kind in rng.choice(KINDS[:-1], size=2, replace=False))
    split = int(rng.integers(16, 49))
    r, c = np.indices((SIZE, SIZE))
    across = r if rng.random() < 0.5 else c
    return np.where(across < split, first, second)


def pattern(rng, kind):
    if kind.startswith("grating_"):
        return grating(rng, kind.split("_")[1])
    return {"line_space": line_space, "contacts": contacts, "flat": flat, "mixture": mixture}[kind](rng)


def add_defect(rng, image, row=None, column=None):
    image = image.copy()
    row = int(rng.integers(SIZE)) if row is None else row
    column = int(rng.integers(SIZE)) if column is None else column
    shift = rng.choice([-1, 1]) * rng.uniform(32, 96)
    r, c = np.indices((SIZE, SIZE))
    if rng.random() < 0.5:
        radius = rng.uniform(1.0, 3.0)
        spot = (r - row) ** 2 + (c - column) ** 2 <= radius * radius
    else:
        length = int(rng.integers(3, 9))
        if rng.random() < 0.5:
            spot = (r == row) & (c >= column) & (c < column + length)
        else:
            spot = (c == column) & (r >= row) & (r < row + length)
    image[spot] += shift
    return image


def to_pixels(image):
    return np.clip(np.rint(image), 0, 255).astype(np.int64)


def make_pair(rng, kind, defect_at=(None, None)):
    clean = pattern(rng, kind)
    reference = to_pixels(clean)
    noisy = add_defect(rng, clean, *defect_at) + rng.normal(0.0, rng.uniform(0.5, 1.5), size=clean.shape)
    return to_pixels(noisy), reference


def workload(seed=1, pairs_per_kind=8, kinds=KINDS):
    pairs = []
    for kind in kinds:
        rng = np.random.default_rng([seed, KINDS.index(kind)])
        for _ in range(pairs_per_kind):
            test, reference = make_pair(rng, kind)
            pairs.append((kind, test, reference))
    return pairs


def uniform_noise(rng, allowed=None):
    allowed = np.arange(32) if allowed is None else np.asarray(allowed)
    q = rng.choice(allowed, size=(SIZE, SIZE))
    return (8 * q + rng.integers(0, 8, size=(SIZE, SIZE))).astype(np.int64)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Summarize the patterned wafer patch workload.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pairs", type=int, default=8, help="pairs per pattern kind")
    args = parser.parse_args()
    for kind, test, reference in workload(args.seed, args.pairs):
        quantized = len(np.unique(test >> 3)), len(np.unique(reference >> 3))
        print(f"{kind:18s} test levels {quantized[0]:2d}  reference levels {quantized[1]:2d}  "
              f"changed pixels {(test != reference).sum():4d}")

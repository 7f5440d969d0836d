#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

SIZE = 64
LEVELS = 32
DESC_WORDS = 49
DESC_VERSION = 0x01
MASK32 = 0xFFFFFFFF

# (dr, dc) per partition: 0, 45, 90 and 135 degrees
OFFSETS = ((0, 1), (-1, 1), (-1, 0), (-1, -1))
COUNT_SUMS = (4032, 3969, 4032, 3969)

HOMOGENEITY = np.array([65535 // (1 + d * d) for d in range(LEVELS)], dtype=np.int64)


def quantize(patch, qoffset=0):
    return np.minimum(np.asarray(patch, dtype=np.int64) + qoffset, 255) >> 3


def sobel(patch):
    p = np.asarray(patch, dtype=np.int64)

    def at(dr, dc):
        return p[1 + dr:SIZE - 1 + dr, 1 + dc:SIZE - 1 + dc]

    gx = (at(-1, 1) + 2 * at(0, 1) + at(1, 1)) - (at(-1, -1) + 2 * at(0, -1) + at(1, -1))
    gy = (at(1, -1) + 2 * at(1, 0) + at(1, 1)) - (at(-1, -1) + 2 * at(-1, 0) + at(-1, 1))
    return gx, gy


def histogram(patch):
    gx, gy = sobel(patch)
    magnitude = np.abs(gx) + np.abs(gy)
    octant = 4 * (gy < 0) + 2 * (gx < 0) + (np.abs(gx) > np.abs(gy))
    return np.bincount(octant.ravel(), weights=magnitude.ravel(), minlength=8).astype(np.int64)


def glcm(q, partition):
    dr, dc = OFFSETS[partition]
    rows = slice(max(0, -dr), SIZE - max(0, dr))
    cols = slice(max(0, -dc), SIZE - max(0, dc))
    i = q[rows, cols]
    j = q[rows.start + dr:rows.stop + dr, cols.start + dc:cols.stop + dc]
    bins = np.bincount((i * LEVELS + j).ravel(), minlength=LEVELS * LEVELS)
    return bins.reshape(LEVELS, LEVELS).astype(np.int64)


def moments(matrix):
    P = np.asarray(matrix, dtype=np.int64)
    i, j = np.indices(P.shape)
    d = np.abs(i - j)
    values = {
        "count": P.sum(),
        "contrast": (P * d * d).sum(),
        "energy": (P * P).sum(),
        "homogeneity": (P * HOMOGENEITY[d]).sum(),
        "sum_i": (P * i).sum(),
        "sum_j": (P * j).sum(),
        "sum_ii": (P * i * i).sum(),
        "sum_jj": (P * j * j).sum(),
        "sum_ij": (P * i * j).sum(),
    }
    return {name: int(value) & MASK32 for name, value in values.items()}


def feature_words(matrix):
    m = moments(matrix)
    pairs = (("contrast", "count"), ("homogeneity", "energy"), ("sum_j", "sum_i"),
             ("sum_jj", "sum_ii"), (None, "sum_ij"))
    return [((m[high] if high else 0) << 32) | m[low] for high, low in pairs]


def descriptor(test, reference, tag=0, sequence=0, qoffset=0):
    test = np.asarray(test)
    reference = np.asarray(reference)
    words = [(DESC_VERSION << 56) | (DESC_WORDS << 48) | ((qoffset & 7) << 32)
             | ((sequence & 0xFFFF) << 16) | (tag & 0xFFFF)]

    for patch in (test, reference):
        h = [int(v) & MASK32 for v in histogram(patch)]
        words += [(h[2 * k + 1] << 32) | h[2 * k] for k in range(4)]

    q_test = quantize(test, qoffset)
    q_ref = quantize(reference, qoffset)
    for partition in range(4):
        words += feature_words(glcm(q_test, partition))
        words += feature_words(glcm(q_ref, partition))
    return words


# memory BIST

MISR_TAPS = 0x002D
MACROS = {"1p512x64": (512, 64), "2p256x32": (256, 32), "2p512x16": (512, 16)}


def misr_step(signature, slice16):
    feedback = MISR_TAPS if signature & 0x8000 else 0
    return ((signature << 1) & 0xFFFF) ^ feedback ^ slice16


def misr(signature, data, width):
    """One read: the word is taken in 16-bit slices, lowest first, one step each."""
    for shift in range(0, width, 16):
        signature = misr_step(signature, (data >> shift) & 0xFFFF)
    return signature


def march_reads(words):
    """Expected read data of March C- in order, as background bits (0 or 1)."""
    up = range(words)
    down = range(words - 1, -1, -1)
    elements = ((up, 0), (up, 1), (down, 0), (down, 1), (up, 0))
    for addresses, background in elements:
        for _ in addresses:
            yield background


def bist_signature(macro):
    """Fault-free collar signature: March C- through port A, then port B (or twice on one port)."""
    words, width = MACROS[macro]
    ones = (1 << width) - 1
    signature = 0
    for _ in range(2):
        for background in march_reads(words):
            signature = misr(signature, ones if background else 0, width)
    return signature


def partition_signature():
    """The four bank signatures taken in bank order (test 0, test 1, reference 0, reference 1)."""
    signature = 0
    for _ in range(4):
        signature = misr_step(signature, bist_signature("2p512x16"))
    return signature


# stream formats

def test_beats(patch):
    p = np.asarray(patch, dtype=np.int64).reshape(-1)
    return [int(p[2 * b]) | (int(p[2 * b + 1]) << 8) for b in range(SIZE * SIZE // 2)]


def reference_words(patch):
    p = np.asarray(patch, dtype=np.int64).reshape(-1)
    return [sum(int(p[8 * w + k]) << (8 * k) for k in range(8)) for w in range(SIZE * SIZE // 8)]


def patch_from_beats(beats):
    pixels = []
    for beat in beats:
        pixels += [beat & 0xFF, (beat >> 8) & 0xFF]
    return np.array(pixels, dtype=np.int64).reshape(SIZE, SIZE)


def patch_from_reference(words):
    pixels = [(word >> (8 * k)) & 0xFF for word in words for k in range(8)]
    return np.array(pixels, dtype=np.int64).reshape(SIZE, SIZE)


def read_lines(path):
    lines = (line.split("//")[0].strip() for line in Path(path).read_text().splitlines())
    return [line for line in lines if line]


def read_hex(path):
    return [int(line, 16) for line in read_lines(path)]


def case_settings(prefix):
    index = prefix.parent / "cases.txt"
    if index.exists():
        for line in read_lines(index):
            name, tag, qoffset, sequence = line.split()[:4]
            if name == prefix.name:
                return int(tag, 16), int(qoffset), int(sequence)
    return 0, 0, 0


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Print the 49-word descriptor of a patch pair, one 64-bit hex word a line.")
    parser.add_argument("case", type=Path,
                        help="case prefix: reads CASE.ref.hex (512 words) and CASE.test.hex (2048 beats); "
                             "TAG, QOFFSET and sequence default to the entry in cases.txt beside it")
    parser.add_argument("--tag", type=lambda text: int(text, 0))
    parser.add_argument("--qoffset", type=int, choices=range(8))
    parser.add_argument("--sequence", type=int)
    parser.add_argument("--check", action="store_true",
                        help="compare with CASE.desc.hex instead of printing")
    args = parser.parse_args(argv)

    tag, qoffset, sequence = case_settings(args.case)
    tag = tag if args.tag is None else args.tag
    qoffset = qoffset if args.qoffset is None else args.qoffset
    sequence = sequence if args.sequence is None else args.sequence

    reference = patch_from_reference(read_hex(f"{args.case}.ref.hex"))
    test = patch_from_beats(read_hex(f"{args.case}.test.hex"))
    words = descriptor(test, reference, tag, sequence, qoffset)

    if args.check:
        expected = read_hex(f"{args.case}.desc.hex")
        bad = [n for n, (a, b) in enumerate(zip(words, expected)) if a != b]
        if bad or len(expected) != DESC_WORDS:
            print(f"{args.case}: mismatch in words {bad}")
            return 1
        print(f"{args.case}: descriptor matches")
        return 0

    for word in words:
        print(f"{word:016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

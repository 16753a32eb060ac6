#!/usr/bin/env python3
"""Writes the decomposer testbench's vectors from the reference model."""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import pbs_model as pm  # noqa: E402

SEED = 2718

# coefficients around the rounding and carry edges of the top 16 bits
EDGE_VALUES = [
    0x00000000, 0x00007FFF, 0x00008000, 0x00008001, 0x0000FFFF, 0x00010000,
    0x007F7FFF, 0x007F8000, 0x00807FFF, 0x00808000, 0x7FFF7FFF, 0x7FFF8000,
    0x7FFFFFFF, 0x80000000, 0x80007FFF, 0x80008000, 0xFF7F8000, 0xFF807FFF,
    0xFFFF7FFF, 0xFFFF8000, 0xFFFFFFFF,
]


def accumulators(rng):
    uniform = [rng.integers(0, 1 << 32, (2, pm.N)) for _ in range(2)]
    edges = np.array(EDGE_VALUES, dtype=np.int64)[rng.integers(0, len(EDGE_VALUES), (2, pm.N))]
    small = rng.integers(-(1 << 24), 1 << 24, (2, pm.N)) & pm.MASK32
    return uniform + [edges, small]


def digit_words(digits):
    fields = (np.asarray(digits, dtype=np.int64) & 0xFF).reshape(4, 4, 256)
    return (fields << (8 * np.arange(4))[None, :, None]).sum(axis=1).reshape(-1)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.writelines(f"{int(value):0{digits}x}\n" for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", type=int, default=2048)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = np.random.default_rng(SEED)
    accs = accumulators(rng)
    masks = rng.permutation(2048)[:args.runs]

    write_hex(os.path.join(args.out, "acc.hex"), [w for acc in accs for w in pm.acc_words(acc)], 32)
    runs = [(run % 4, int(a)) for run, a in enumerate(masks)]
    write_hex(os.path.join(args.out, "runs.hex"), [(q << 11) | a for q, a in runs], 4)
    with open(os.path.join(args.out, "digits.hex"), "w") as handle:
        for q, a in runs:
            words = digit_words(pm.digit_polynomials(accs[q], a))
            handle.writelines(f"{int(w):08x}\n" for w in words)


if __name__ == "__main__":
    main()

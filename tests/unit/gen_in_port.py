#!/usr/bin/env python3
"""Writes the west port testbench's streams from the reference model."""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import pbs_model as pm  # noqa: E402

SEED = 1618
LEADING_WORDS = 5

# ciphertexts, steps, ignored mask bits filled, a stray in_first inside the batch
BATCHES = [
    (4, 17, True, False),
    (2, 8, False, True),
    (1, 3, True, False),
    (3, 24, True, False),
    (4, 9, True, True),
    (1, 40, True, False),
    (2, 630, True, False),
]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.writelines(f"{int(value):0{digits}x}\n" for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = np.random.default_rng(SEED)
    words = [int(w) for w in rng.integers(0, 1 << 63, LEADING_WORDS)]
    flags = [0] * LEADING_WORDS
    batches = []
    acc_words = []
    mask_values = []
    for count, steps, fill, stray in BATCHES:
        accs = [rng.integers(0, 1 << 32, (2, pm.N)) for _ in range(count)]
        masks = [[int(a) for a in rng.integers(0, 2048, steps)] for _ in range(count)]
        stream = pm.west_stream(accs, masks, steps, rng if fill else None)
        batches.append((count - 1) << 60 | steps << 48 | len(words) << 32 | len(acc_words) << 16
                       | len(mask_values))
        batch_flags = [0] * len(stream)
        batch_flags[0] = 0x10 | (count - 1)
        if stray:
            batch_flags[600] = 0x10 | int(rng.integers(0, 4))
        words += stream
        flags += batch_flags
        acc_words += [w for acc in accs for w in pm.acc_words(acc)]
        mask_values += [a for q in range(count) for a in masks[q]]

    write_hex(os.path.join(args.out, "words.hex"), words, 32)
    write_hex(os.path.join(args.out, "flags.hex"), flags, 2)
    write_hex(os.path.join(args.out, "batches.hex"), batches, 16)
    write_hex(os.path.join(args.out, "accs.hex"), acc_words, 32)
    write_hex(os.path.join(args.out, "masks.hex"), mask_values, 3)
    write_hex(os.path.join(args.out, "sizes.hex"), [len(BATCHES), len(words), len(acc_words),
                                                    len(mask_values)], 8)


if __name__ == "__main__":
    main()

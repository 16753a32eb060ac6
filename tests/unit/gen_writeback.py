#!/usr/bin/env python3
"""Writes the write-back testbench's vectors from the reference model."""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import pbs_model as pm  # noqa: E402

SEED = 3141


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.writelines(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n" for value in values)


def lane_word(re, im, p):
    word = 0
    for index, part in enumerate((re[0, p], im[0, p], re[1, p], im[1, p])):
        word |= (int(part) & pm.MASK32) << (32 * index)
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--steps", type=int, default=24)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = np.random.default_rng(SEED)
    state = [rng.integers(0, 1 << 32, (2, pm.N)) for _ in range(4)]
    write_hex(os.path.join(args.out, "acc.hex"), [w for acc in state for w in pm.acc_words(acc)], 32)

    # the last two steps are the one cut by a reset and the one after it, on another pair
    queues = [int(q) for q in rng.integers(0, 4, args.steps)]
    queues += [queues[-1], (queues[-1] + 1) % 4]
    inverse = []
    final = None
    for step, q in enumerate(queues):
        untwisted = rng.integers(-(1 << 31), 1 << 31, (2, 2, 2, 256))
        for column in range(2):
            re, im = untwisted[column]
            inverse += [lane_word(re, im, p) for p in range(256)]
            if step != args.steps:
                state[q][column] = pm.write_back(state[q][column], (re, im))
        if step == args.steps - 1:
            final = [w for acc in state for w in pm.acc_words(acc)]

    write_hex(os.path.join(args.out, "queues.hex"), queues, 1)
    write_hex(os.path.join(args.out, "inverse.hex"), inverse, 32)
    write_hex(os.path.join(args.out, "final.hex"), final, 32)
    write_hex(os.path.join(args.out, "after_reset.hex"), pm.acc_words(state[queues[-1]]), 32)


if __name__ == "__main__":
    main()

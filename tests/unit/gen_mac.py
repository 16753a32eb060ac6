#!/usr/bin/env python3
"""Writes the MAC testbench's forward outputs, keys and expected inverse input from the reference model."""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import pbs_model as pm  # noqa: E402

# slots with forward rows: 0 (set 0, half 0), 1 (set 1, half 1), 3 (set 0, half 0)
FORWARD_SLOTS = 3


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.writelines(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n" for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = np.random.default_rng(args.seed)
    halves = []
    key_lines = []
    for _ in range(2):
        words = [int.from_bytes(rng.bytes(16), "little") for _ in range(1024)]
        key_lines += words
        halves.append(pm.key16_from_words(words))
    write_hex(os.path.join(args.out, "key.hex"), key_lines, 32)

    forward_lines = []
    inverse_lines = []
    for slot in range(FORWARD_SLOTS):
        values = rng.integers(-(1 << 31), 1 << 31, (4, 2, 2, 256)).astype(np.int64)
        if slot == 2:
            values[3] = -(1 << 31)
        x = (values[:, :, 0, :], values[:, :, 1, :])
        for row in range(4):
            for p in range(256):
                word = 0
                parts = (x[0][row, 0, p], x[1][row, 0, p], x[0][row, 1, p], x[1][row, 1, p])
                for index, part in enumerate(parts):
                    word |= (int(part) & pm.MASK32) << (32 * index)
                forward_lines.append(word)
        fdacc = pm.mac(x, halves[slot % 2])
        lane0, lane1 = pm.inverse_input(fdacc)
        for column in range(2):
            for i in range(256):
                word = 0
                parts = (lane0[0][column, i], lane0[1][column, i], lane1[0][column, i], lane1[1][column, i])
                for index, part in enumerate(parts):
                    word |= (int(part) & pm.MASK32) << (32 * index)
                inverse_lines.append(word)
    write_hex(os.path.join(args.out, "forward.hex"), forward_lines, 32)
    write_hex(os.path.join(args.out, "inverse.hex"), inverse_lines, 32)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the transform testbench's frames and expected outputs from the reference model."""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import pbs_model as pm  # noqa: E402

# frame slots on the 256-cycle grid: F forward, I inverse, - empty; the four empty slots let
# the unit clock stop
SCHEDULE = "FFFFII-FFFFIIFFFF----II-F-I-IF"


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.writelines(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n" for value in values)


def lane_words(lanes, mask, count):
    """One word a cycle: both lanes side by side, or at one lane lane 0 and then lane 1."""
    words = []
    if count == 2:
        for p in range(256):
            word = 0
            parts = (lanes[0][0][p], lanes[0][1][p], lanes[1][0][p], lanes[1][1][p])
            for index, part in enumerate(parts):
                word |= (int(part) & mask) << (32 * index)
            words.append(word)
    else:
        for lane in lanes:
            words += [(int(lane[0][p]) & mask) | (int(lane[1][p]) & mask) << 32 for p in range(256)]
    return words


def random_table(rng):
    # the model holds factors to 2^30 in magnitude
    return rng.integers(-(1 << 30), (1 << 30) + 1, (256, 2)).astype(np.int64)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-tables", action="store_true")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2)
    args = parser.parse_args()
    frame = 256 * (3 - args.lanes)
    os.makedirs(args.out, exist_ok=True)

    rng = np.random.default_rng(args.seed)
    if args.random_tables:
        tw, td = random_table(rng), random_table(rng)
    else:
        tw, td = pm.default_tables()
    write_hex(os.path.join(args.out, "tables.hex"),
              [(int(im) & pm.MASK32) << 32 | (int(re) & pm.MASK32) for re, im in list(tw) + list(td)], 16)

    kinds = []
    inputs = []
    outputs = []
    forward_count = 0
    for slot, kind in enumerate(SCHEDULE):
        tag = int(rng.integers(0, 16))
        if kind == "F":
            if forward_count == 1:
                digits = np.full(1024, -128, dtype=np.int64)
            elif forward_count == 2:
                digits = np.full(1024, 127, dtype=np.int64)
            else:
                digits = rng.integers(-128, 128, 1024).astype(np.int64)
            forward_count += 1
            words = [sum((int(digits[m + 256 * p]) & 0xFF) << (8 * p) for p in range(4)) for m in range(256)]
            if args.lanes == 1:
                words += words
            result = pm.forward_transform(pm.digit_lanes(digits), tw, td)
            kinds.append(0x20 | tag)
            inputs += words
            outputs += lane_words(result, pm.MASK32, args.lanes)
        elif kind == "I":
            values = rng.integers(-(1 << 31), 1 << 31, (2, 2, 256)).astype(np.int64)
            if slot == len(SCHEDULE) - 2:
                values[:] = -(1 << 31)
            lanes = ((values[0, 0], values[0, 1]), (values[1, 0], values[1, 1]))
            y = pm.inverse_transform(lanes, td)
            untwisted = pm.untwist_lanes(y, tw)
            result = ((untwisted[0][0], untwisted[1][0]), (untwisted[0][1], untwisted[1][1]))
            kinds.append(0x30 | tag)
            inputs += lane_words(lanes, pm.MASK32, args.lanes)
            outputs += lane_words(result, 0xFFF, args.lanes)
        else:
            kinds.append(0)
            inputs += [0] * frame
            outputs += [0] * frame

    write_hex(os.path.join(args.out, "kinds.hex"), kinds, 2)
    write_hex(os.path.join(args.out, "in.hex"), inputs, 32)
    write_hex(os.path.join(args.out, "out.hex"), outputs, 32)
    write_hex(os.path.join(args.out, "count.hex"), [len(SCHEDULE)], 4)


if __name__ == "__main__":
    main()

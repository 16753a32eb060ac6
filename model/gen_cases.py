#!/usr/bin/env python3
import argparse
import os

import numpy as np

import pbs_model as pm

GGSW_COUNT = 8
SEED = 1024

# mask values around the word, turn and sign boundaries of the rotated read
ROTATION_MASKS = [
    [2, 127, 128, 129],
    [1024, 1500, 2047, 0],
    [1, 255, 256, 1151],
    [1023, 1025, 1152, 1919],
]

CASES = [
    # name, ciphertexts, steps, batches, masks, fill ignored mask bits
    ("basic", 4, 2, 1, None, True),
    ("rot", 4, 4, 1, ROTATION_MASKS, False),
    ("short", 2, 3, 1, None, True),
    ("single", 1, 2, 1, None, False),
    ("long", 4, 8, 1, None, False),
    ("back2back", 4, 2, 2, None, False),
    ("masks", 3, 9, 1, None, True),
]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def pack(parts, width):
    word = 0
    for index, part in enumerate(parts):
        word |= (int(part) & ((1 << width) - 1)) << (width * index)
    return word


def lane_words(values):
    """128-bit words of lane 0 and lane 1 complex values, one per position."""
    re, im = values
    re = re.reshape(-1, 2, 256)
    im = im.reshape(-1, 2, 256)
    return [pack((re[f, 0, p], im[f, 0, p], re[f, 1, p], im[f, 1, p]), 32)
            for f in range(re.shape[0]) for p in range(256)]


def write_tables(root, tables):
    directory = os.path.join(root, "tables")
    os.makedirs(directory, exist_ok=True)
    for name, table in zip(("tw", "td"), tables):
        write_hex(os.path.join(directory, f"{name}.hex"), [pack((re, im), 32) for re, im in table], 16)


def make_keys(rng, root):
    key_poly = rng.integers(0, 1 << 32, (GGSW_COUNT, 4, 2, pm.N))
    key16 = pm.prepare_key(key_poly)
    keys = [(key16[0][i], key16[1][i]) for i in range(GGSW_COUNT)]
    directory = os.path.join(root, "keys")
    os.makedirs(directory, exist_ok=True)
    words = [word for key in keys for word in pm.key_words(key)]
    write_hex(os.path.join(directory, "key.hex"), words, 32)
    return keys


def write_debug(directory, trace):
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "difference.hex"), pm.acc_words(trace["difference"]), 32)
    digit_words = [pm.digit_word(trace["digits"][row, m::256]) for row in range(4) for m in range(256)]
    write_hex(os.path.join(directory, "digits.hex"), digit_words, 8)
    for name in ("forward", "fdacc", "inverse_in", "inverse_out", "untwisted"):
        write_hex(os.path.join(directory, f"{name}.hex"), lane_words(trace[name]), 32)
    write_hex(os.path.join(directory, "acc.hex"), pm.acc_words(trace["acc"]), 32)


def make_case(rng, root, keys, tables, name, count, steps, batches, masks, fill):
    in_words = []
    out_words = []
    for batch in range(batches):
        accs = [rng.integers(0, 1 << 32, (2, pm.N)) for _ in range(count)]
        if masks is None:
            batch_masks = [[int(a) for a in rng.integers(0, 2048, steps)] for _ in range(count)]
        else:
            batch_masks = masks
        in_words += pm.west_stream(accs, batch_masks, steps, rng if fill else None)
        for q, acc in enumerate(accs):
            for step in range(steps):
                key = keys[step % GGSW_COUNT]
                if batch == 0 and q == 0 and step == 0:
                    trace = {}
                    acc = pm.external_product(acc, batch_masks[q][step], key, tables, trace)
                    write_debug(os.path.join(root, "debug", name), trace)
                else:
                    acc = pm.external_product(acc, batch_masks[q][step], key, tables)
            out_words += pm.acc_words(acc)

    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "in.hex"), in_words, 32)
    write_hex(os.path.join(directory, "out.hex"), out_words, 32)
    write_hex(os.path.join(directory, "meta.hex"), [count, steps, len(in_words), len(out_words), batches], 8)


def generate(root):
    rng = np.random.default_rng(SEED)
    tables = pm.default_tables()
    write_tables(root, tables)
    keys = make_keys(rng, root)
    for name, count, steps, batches, masks, fill in CASES:
        make_case(rng, root, keys, tables, name, count, steps, batches, masks, fill)


def main():
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser = argparse.ArgumentParser(description="Write the testbench's vectors from the reference model.")
    parser.add_argument("--out", default=default)
    args = parser.parse_args()
    generate(os.path.normpath(args.out))


if __name__ == "__main__":
    main()

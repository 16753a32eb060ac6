#!/usr/bin/env python3
import argparse
import time

import numpy as np

import pbs_model as pm

LWE_DIMENSION = 630
GLWE_NOISE = 2.0 ** -25
LWE_NOISE = 2.0 ** -20
TORUS = 1 << 32


class Keys:
    def __init__(self, rng, dimension):
        self.lwe = rng.integers(0, 2, dimension)
        self.glwe = rng.integers(0, 2, pm.N)
        self.ggsw = np.stack([self._ggsw(rng, int(bit)) for bit in self.lwe])
        self.key16 = pm.prepare_key(self.ggsw)

    def _ggsw(self, rng, bit):
        mask = rng.integers(0, TORUS, (4, pm.N))
        noise = np.rint(rng.normal(0.0, GLWE_NOISE * TORUS, (4, pm.N))).astype(np.int64)
        body = pm.to_torus(self.times_key(mask) + noise)
        for row in range(4):
            shift = pm.LEVEL1_SHIFT if row < 2 else pm.LEVEL2_SHIFT
            if row % 2 == 0:
                mask[row, 0] = pm.to_torus(mask[row, 0] + (bit << shift))
            else:
                body[row, 0] = pm.to_torus(body[row, 0] + (bit << shift))
        return np.stack((mask, body), axis=1)

    def times_key(self, poly):
        return pm.to_torus(pm.negacyclic_exact(self.glwe, pm.wrap32(poly)))

    def phase(self, acc):
        return pm.to_torus(acc[1] - self.times_key(acc[0]))

    def encrypt(self, rng, message):
        mask = rng.integers(0, TORUS, self.lwe.size)
        noise = int(np.rint(rng.normal(0.0, LWE_NOISE * TORUS)))
        body = (int(mask @ self.lwe) + message + noise) % TORUS
        return mask, body


def switch_modulus(value):
    return ((np.asarray(value, dtype=np.int64) + (1 << 20)) >> 21) & 2047


def blind_rotate(keys, ciphertext, test_vector, mode, tables):
    mask, body = ciphertext
    mask = switch_modulus(mask)
    body = int(switch_modulus(body))
    acc = np.stack((np.zeros(pm.N, dtype=np.int64), pm.rotate(test_vector, -body % 2048)))
    for step, value in enumerate(mask):
        value = int(value)
        key16 = (keys.key16[0][step], keys.key16[1][step])
        if mode == "exact":
            acc = pm.external_product_exact(acc, value, keys.ggsw[step])
        elif mode == "key16-exact":
            key_poly = pm.key_polynomials_from_key16(key16)
            acc = np.rint(pm.external_product_exact(acc, value, key_poly)).astype(np.int64) & pm.MASK32
        else:
            acc = pm.external_product(acc, value, key16, tables)
    rotation = (-body + int(mask @ keys.lwe)) % 2048
    return acc, pm.rotate(test_vector, rotation)


def sign_case(index):
    bit = index % 2
    message = TORUS // 4 if bit == 0 else 3 * TORUS // 4
    test_vector = np.full(pm.N, TORUS // 8, dtype=np.int64)
    expected = TORUS // 8 if bit == 0 else TORUS - TORUS // 8
    return message, test_vector, lambda value: abs(pm.torus_error(value, expected)) < 1 / 16


def lookup_case(index):
    # message m sits in the middle of box m, so box j of the test vector holds f(m)
    m = index % 4
    message = (2 * m + 1) * TORUS // 16
    f = (m + 1) % 4
    test_vector = ((np.arange(pm.N) >> 8) + 1) % 4 * (TORUS // 8)
    return message, test_vector, lambda value: abs(pm.torus_error(value, f * TORUS // 8)) < 1 / 16


def run(dimension=LWE_DIMENSION, modes=("exact", "fixed"), cases=4, seed=630):
    rng = np.random.default_rng(seed)
    keys = Keys(rng, dimension)
    tables = pm.default_tables()
    results = {}
    for mode in modes:
        errors = []
        decrypted = 0
        start = time.time()
        for index in range(cases):
            message, test_vector, check = (sign_case if index < cases // 2 else lookup_case)(index)
            ciphertext = keys.encrypt(rng, message)
            acc, expected = blind_rotate(keys, ciphertext, test_vector, mode, tables)
            phase = keys.phase(acc)
            errors.append(pm.torus_error(phase, expected))
            decrypted += bool(check(phase[0]))
        errors = np.concatenate(errors)
        results[mode] = {
            "cases": cases,
            "decrypted": decrypted,
            "error_max": float(np.abs(errors).max()),
            "error_rms": float(np.sqrt(np.mean(errors ** 2))),
            "seconds": time.time() - start,
        }
    return results


def report(results, dimension):
    for mode, figures in results.items():
        print(f"{mode:12s} n={dimension} decrypted {figures['decrypted']}/{figures['cases']}  "
              f"phase error max {figures['error_max']:.3e} (2^{np.log2(figures['error_max']):.1f})  "
              f"rms {figures['error_rms']:.3e} (2^{np.log2(figures['error_rms']):.1f})  "
              f"{figures['seconds']:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Blind rotation through the reference model.")
    parser.add_argument("--dimension", type=int, default=LWE_DIMENSION)
    parser.add_argument("--cases", type=int, default=8)
    parser.add_argument("--seed", type=int, default=630)
    parser.add_argument("--modes", default="exact,key16-exact,fixed")
    args = parser.parse_args()
    results = run(args.dimension, args.modes.split(","), args.cases, args.seed)
    report(results, args.dimension)


if __name__ == "__main__":
    main()

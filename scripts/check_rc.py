#!/usr/bin/env python3
"""Hold the set-up's unit R and C of each signal layer to OpenRCX's averages on the routed layout."""

import argparse
import csv
import os
import re
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
TOLERANCE_PCT = 5.0
RESISTANCE_UNITS = {"ohm": 1.0, "kohm": 1e3}
CAPACITANCE_UNITS = {"fF": 1.0, "pF": 1e3}


def require(path):
    if not os.path.exists(path):
        print(f"MISS  no {path}")
        sys.exit(1)


def read_setup(path):
    require(path)
    text = open(path).read()
    units = re.search(r"^#.*resistance \((\w+)/um\) and capacitance \((\w+)/um\)", text, re.M)
    if not units or units.group(1) not in RESISTANCE_UNITS or units.group(2) not in CAPACITANCE_UNITS:
        sys.exit(f"check_rc: {path} does not state its units as resistance (UNIT/um) and capacitance (UNIT/um)")
    resistance_scale = RESISTANCE_UNITS[units.group(1)]
    capacitance_scale = CAPACITANCE_UNITS[units.group(2)]
    layers = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "set_layer_rc" or "-layer" not in words:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        layers[options["-layer"]] = (float(options["-resistance"]) * resistance_scale,
                                     float(options["-capacitance"]) * capacitance_scale)
    return layers


def read_extracted(path):
    require(path)
    layers = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            length = float(row["length_um"])
            if length <= 0:
                continue
            layers[row["layer"]] = (int(row["segments"]), length, float(row["resistance_ohm"]) / length,
                                    float(row["capacitance_ff"]) / length)
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the set-up's layer RC file")
    parser.add_argument("--extracted", required=True, help="OpenRCX's totals by layer")
    args = parser.parse_args()

    setup = read_setup(args.setup)
    extracted = read_extracted(args.extracted)

    misses = 0
    print(f"{'':6}{'layer':6}{'segments':>9}{'length um':>11}"
          f"{'R set-up':>10}{'R OpenRCX':>11}{'error':>8}{'C set-up':>10}{'C OpenRCX':>11}{'error':>8}")
    for layer in LAYERS:
        if layer not in setup or layer not in extracted:
            print(f"MISS  {layer:6}" + ("not in the set-up" if layer not in setup else "no extracted wire"))
            misses += 1
            continue
        setup_r, setup_c = setup[layer]
        segments, length, rcx_r, rcx_c = extracted[layer]
        error_r = 100.0 * (setup_r - rcx_r) / rcx_r
        error_c = 100.0 * (setup_c - rcx_c) / rcx_c
        passed = abs(error_r) <= TOLERANCE_PCT and abs(error_c) <= TOLERANCE_PCT
        misses += not passed
        print(f"{'pass' if passed else 'MISS':6}{layer:6}{segments:>9}{length:>11.0f}"
              f"{setup_r:>10.2f}{rcx_r:>11.2f}{error_r:>+7.1f}%{setup_c:>10.4f}{rcx_c:>11.4f}{error_c:>+7.1f}%")
    print(f"R in ohm/um, C (ground and coupling) in fF/um; a layer passes within {TOLERANCE_PCT:.0f}% on both")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Fits resistance and capacitance per um of each routing layer to a routed level's extraction."""
import argparse
import collections
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SEGMENT = re.compile(r"(?:ROUTED|NEW) (\S+) \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+)")


def routed_lengths(def_path):
    text = open(def_path).read()
    nets = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S)
    if not nets:
        sys.exit(f"fit_layer_rc: no NETS section in {def_path}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lengths = {}
    for block in nets.group(1).split("\n    - ")[1:]:
        per_layer = collections.Counter()
        for layer, x0, y0, x1, y1 in SEGMENT.findall(block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            per_layer[layer] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
        if per_layer:
            lengths[block.split()[0]] = per_layer
    return lengths


def extracted(spef_path):
    text = open(spef_path).read()
    head = text[:text.find("*D_NET")]
    names = {"*" + index: name for index, name in re.findall(r"^\*(\d+) (\S+)$", head, re.M)}
    capacitance = {}
    resistance = {}
    for match in re.finditer(r"\*D_NET (\S+) (\S+)(.*?)\*END", text, re.S):
        name = names.get(match.group(1), match.group(1))
        capacitance[name] = float(match.group(2))
        section = re.search(r"\*RES\n(.*?)(?:\n\*|\Z)", match.group(3), re.S)
        if section:
            resistance[name] = sum(float(line.split()[-1]) for line in section.group(1).strip().splitlines() if line.strip())
    if not capacitance:
        sys.exit(f"fit_layer_rc: no nets in {spef_path}")
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file", help="extraction at unit capacitance scale")
    parser.add_argument("--least", type=float, default=200.0, help="shortest net to fit, um")
    args = parser.parse_args()

    lengths = routed_lengths(args.def_file)
    capacitance, resistance = extracted(args.spef_file)
    nets = [name for name in lengths if name in capacitance and sum(lengths[name].values()) > args.least]
    if len(nets) < 10 * len(LAYERS):
        sys.exit(f"fit_layer_rc: only {len(nets)} nets to fit")
    matrix = numpy.array([[lengths[name][layer] for layer in LAYERS] for name in nets])
    fitted_c = numpy.linalg.lstsq(matrix, numpy.array([capacitance[name] for name in nets]), rcond=None)[0]
    fitted_r = numpy.linalg.lstsq(matrix, numpy.array([resistance.get(name, 0.0) for name in nets]), rcond=None)[0]
    print(f"{len(nets)} nets over {args.least:.0f} um")
    print("layer       ohm/um   fF/um")
    for layer, r, c in zip(LAYERS, fitted_r, fitted_c):
        print(f"{layer:10s} {r:7.3f} {c * 1000:7.3f}")


if __name__ == "__main__":
    main()

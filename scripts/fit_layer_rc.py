#!/usr/bin/env python3
"""Fit wire capacitance per routing layer from a routed DEF and its SPEF.

Usage: fit_layer_rc.py ROUTED.def EXTRACTED.spef

Each routed net with more than 20 um of wire gives one row: its length on
Metal2 to Metal5 and its via count against the total capacitance that the
SPEF gives it. A least-squares fit gives pF/um per layer (and pF per via),
printed beside the platform's estimates. The flow's LAYER_CAPACITANCE
setting is taken from this output (run 015: Metal5 1.82e-04 pF/um).
"""
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PLATFORM = {"Metal2": 1.69121e-04, "Metal3": 1.82832e-04, "Metal4": 1.66454e-04, "Metal5": 8.57431e-05}
SEGMENT = re.compile(r"(?:ROUTED|NEW) (Metal\d)(?: TAPER)? \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)")


def routed_lengths(path):
    lengths = {}
    name, text, inside = None, [], False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            line = line.strip()
            if line.startswith("- "):
                name, text = line.split()[1], [line]
            else:
                text.append(line)
            if line.endswith(";") and name:
                joined = " ".join(text)
                per_layer = [0.0] * len(LAYERS)
                for match in SEGMENT.finditer(joined):
                    layer, x1, y1, x2, y2 = match.groups()
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    per_layer[LAYERS.index(layer)] += (abs(x2 - x1) + abs(y2 - y1)) / 1000.0
                vias = len(re.findall(r"Via\d", joined))
                lengths[name.replace("\\", "")] = (per_layer, vias)
                name = None
    if not lengths:
        sys.exit(f"{path}: no routed nets found")
    return lengths


def extracted_capacitance(path):
    names, caps, in_map = {}, {}, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                caps[names.get(key, key)] = float(total)
    if not caps:
        sys.exit(f"{path}: no *D_NET records found")
    return caps


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths = routed_lengths(sys.argv[1])
    caps = extracted_capacitance(sys.argv[2])
    rows, totals = [], []
    for name, (per_layer, vias) in lengths.items():
        if name in caps and sum(per_layer) > 20:
            rows.append(per_layer[1:] + [vias])
            totals.append(caps[name])
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets matched between the DEF and the SPEF")
    fit, *_ = np.linalg.lstsq(np.array(rows), np.array(totals), rcond=None)
    print(f"nets fitted: {len(rows)}")
    for layer, value in zip(LAYERS[1:], fit[:4]):
        print(f"{layer}: {value:.3e} pF/um fitted, {PLATFORM[layer]:.3e} platform")
    print(f"per via: {fit[4]:.3e} pF")


if __name__ == "__main__":
    main()

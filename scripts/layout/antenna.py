"""Antenna ratios on the GDS, counting a diode or driver only from the metal that joins it.

The kit's antenna deck takes a net as protected on every layer when a
diffusion joins it on any layer, a higher one too, and then holds it to the
protected limit. This check runs a copy of that deck, written into the
output folder at each run and never kept, in which each layer's ratio counts
only where no diffusion of more than 0.16 um2 joins the gate through that
layer and those below it, and every net is held to the unprotected limit
(Ant.b, 200, the technology LEF's cumulative ratio). It reads the whole
GDS, the macros' gates and wires included.

The check fails on any marker, and also when the deck cannot be written
(one of its three changes finds nothing to change), when klayout exits
with an error or passes --timeout, or when the report is missing or does
not parse.
"""
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="gic")
parser.add_argument("--kit-deck", required=True, help="the kit's antenna.drc")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=7200)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()
# klayout takes a relative report path from the input's folder, so every
# path it is given is absolute.
args.out = os.path.abspath(args.out)
os.makedirs(args.out, exist_ok=True)
start = time.time()

# The copy: the same three changes as
#   sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
#       -e 's/{ var =>/{ "d" => diode, var =>/' \
#       -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/'
# with the deck's script_dir pointed at the kit's folder, for its rule values.
with open(args.kit_deck) as handle:
    deck = handle.read()
changes = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]
for pattern, replacement in changes:
    deck, count = re.subn(pattern, replacement, deck)
    if count == 0:
        sys.exit(f"{args.kit_deck}: nothing matches {pattern}; the copy cannot be written")
kit_dir = os.path.dirname(os.path.abspath(args.kit_deck))
deck, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{kit_dir}'", deck)
if count == 0:
    sys.exit(f"{args.kit_deck}: no script_dir line to point at the kit")
strict = os.path.join(args.out, "antenna_strict.drc")
with open(strict, "w") as handle:
    handle.write(deck)

report = os.path.join(args.out, "antenna_strict.lyrdb")
if os.path.exists(report):
    os.remove(report)
command = ["klayout", "-b", "-zz", "-r", strict, "-rd", f"input={os.path.abspath(args.gds)}",
           "-rd", f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}",
           "-rd", f"log={os.path.join(args.out, 'antenna_strict.log')}"]
print("running", " ".join(command), flush=True)
with open(os.path.join(args.out, "antenna_strict.stdout"), "w") as stdout:
    try:
        code = subprocess.run(command, stdout=stdout, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        sys.exit(f"klayout passed {args.timeout} s")
seconds = time.time() - start
if code != 0:
    sys.exit(f"klayout exited with {code} after {seconds:.0f} s; see {args.out}/antenna_strict.stdout")
if not os.path.exists(report):
    sys.exit("klayout wrote no report")

try:
    root = ET.parse(report).getroot()
except ET.ParseError as error:
    sys.exit(f"{report}: {error}")
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    sys.exit(f"{report}: no categories or items section")
names = [category.findtext("name") for category in categories.iter("category")]
if not any(name and name.startswith("Ant.b") for name in names):
    sys.exit(f"{report}: no Ant.b category, so the deck did not run its ratio rules")

# Each marker is a gate, with the ratios of each layer as properties; the
# cumulative ratio of the marker's layer is the sum named for that layer.
sums = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
gates = {}
other = {}
for item in items.findall("item"):
    category = (item.findtext("category") or "").strip().strip("'")
    cell = (item.findtext("cell") or args.top).strip()
    if cell != args.top:
        sys.exit(f"{report}: a marker of {category} in cell {cell}, which this check does not place")
    texts = [value.text or "" for value in item.iter("value")]
    text = " ".join(texts)
    shape = re.search(r"polygon: \(([^)]*)\)", text)
    if shape is None:
        sys.exit(f"{report}: an item of {category} without a polygon: {text[:120]}")
    points = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", shape.group(1))]
    x = sum(points[0::2]) / len(points[0::2])
    y = sum(points[1::2]) / len(points[1::2])
    values = {name: float(value) for name, value in re.findall(r"\[#(\w+)\] float: (-?[\d.e+-]+)", text)}
    layer = category.split("_", 1)[1] if "_" in category else ""
    if category.startswith("Ant.b_") and layer in sums:
        if sums[layer] not in values:
            sys.exit(f"{report}: a marker of {category} without {sums[layer]}")
        gates.setdefault(shape.group(1), {"at": (x, y), "layers": []})["layers"].append(
            (list(sums).index(layer), layer, values[sums[layer]]))
    else:
        other.setdefault(category, []).append((x, y))

lines = []
total = len(gates) + sum(len(entries) for entries in other.values())
verdict = "PASS" if total == 0 else "FAIL"
lines.append(f"antenna ratios on {args.gds}, a diode or driver counted only from the metal that joins it: "
             f"{verdict}, {len(gates)} gates over Ant.b, {total - len(gates)} other markers, {seconds:.0f} s")
for key, gate in sorted(gates.items(), key=lambda entry: -max(r for _, _, r in entry[1]["layers"])):
    layers = sorted(gate["layers"])
    first = layers[0]
    worst = max(layers, key=lambda entry: entry[2])
    lines.append(f"  gate at ({gate['at'][0]:.3f}, {gate['at'][1]:.3f}): {first[2]:.0f} on {first[1]} first, "
                 f"{worst[2]:.0f} on {worst[1]} at most")
for category, entries in sorted(other.items()):
    lines.append(f"  {category}: {len(entries)}, at " +
                 "; ".join(f"({x:.3f}, {y:.3f})" for x, y in entries[:5]))
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if total == 0 else 1)

"""Signal routing layers of the final layout, from its DEF.

Every wire and via of a signal or clock net (the DEF's NETS section) lies on
the top routing layer given, or below it. The chip's ports are the bond
pads, whose pins lie on TopMetal2 by the kit's pad cells; they are counted,
not judged. Exits 1 on a wire above the limit, and on anything it cannot
read.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True, help="technology LEF, for the layer order")
parser.add_argument("--top", required=True, help="highest routing layer allowed")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  layers  {message}")
    sys.exit(1)


# Routing and cut layers in LEF order, each cut sitting between its neighbours
order = []
try:
    with open(args.lef) as lef:
        for line in lef:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                order.append(match.group(1))
except OSError as error:
    fail(f"cannot read {args.lef}: {error}")
if args.top not in order:
    fail(f"{args.top} is no layer of {args.lef}")
limit = order.index(args.top)

try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not nets:
    fail(f"{args.def_file} has no NETS section")

# Layers named after ROUTED or NEW; vias are named by their cell, whose
# layers come from the LEF's and DEF's VIA definitions.
via_layers = {}
for source in (open(args.lef).read(), text):
    for name, body in re.findall(r"^\s*-?\s*VIA\s+(\S+)(.*?)END\s+\1", source, re.S | re.M):
        via_layers[name] = re.findall(r"LAYER\s+(\S+)", body) + re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
checked = 0
above = []
for entry in nets.group(1).split(";"):
    name = re.match(r"\s*-\s+(\S+)", entry)
    if not name or "+ ROUTED" not in entry:
        continue
    checked += 1
    highest = -1
    for segment in re.findall(r"(?:ROUTED|NEW)\s+(\S+)([^\n]*)", entry):
        layer, rest = segment
        if layer not in order:
            fail(f"net {name.group(1)} names layer {layer}, which the LEF does not have")
        highest = max(highest, order.index(layer))
        for token in re.findall(r"\)\s+(\S+)", rest):
            if token in via_layers:
                for via_layer in via_layers[token]:
                    for item in via_layer if isinstance(via_layer, tuple) else (via_layer,):
                        if item in order:
                            highest = max(highest, order.index(item))
    if highest > limit:
        above.append(f"{name.group(1)} on {order[highest]}")
ports = len(re.findall(r"\+ LAYER (TopMetal\d)", re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)))
if checked == 0:
    fail(f"{args.def_file} has no routed net")
print(f"port pin shapes on the top metals (bond pads, not judged): {ports}")
if above:
    fail(f"{len(above)} of {checked} routed nets reach above {args.top}: {', '.join(above[:5])}")
print(f"PASS  layers  {checked} routed nets, none above {args.top}")

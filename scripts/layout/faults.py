"""Write small GDS files with planted faults, for the GDS checks to fail on.

periphery.gds: a die of 800 um with the kit's seal ring, one pad cell on the north, east and
west sides and, on the south side, an sg13g2_IOPadIOVdd abutted to an
sg13g2_IOPadIOVss with no filler between them (Cnt.b), and two TopMetal2
lines 8 um wide and 100 um long, 4 um apart, in the band inside the pads
(TM2.bR). make check-kit-drc KIT_DRC_GDS=build/faults/periphery.gds fails
on it.

antenna.gds: an sg13g2_inv_1 whose input carries a 500 um Metal1 wire that
no diffusion joins, a ratio of about 680 on Metal1. make check-antenna
ANTENNA_GDS=build/faults/antenna.gds fails on it.
"""
import argparse
import os
import subprocess

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--io-gds", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                   "ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"))
parser.add_argument("--cell-gds", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                     "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)


def library_cell(layout, library, name):
    cell = layout.create_cell(name)
    source = library.cell(name)
    if source is None:
        raise SystemExit(f"the kit's library has no cell {name}")
    cell.copy_tree(source)
    return cell


um = 1000  # database units per um

# Periphery
io = db.Layout()
io.read(args.io_gds)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gic")
cells = {name: library_cell(layout, io, name) for name in
         ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss", "sg13g2_IOPadIn", "sg13g2_Corner")}
side = 800 * um


def place(name, rotation, x, y):
    top.insert(db.CellInstArray(cells[name].cell_index(), db.Trans(rotation, False, db.Point(x * um, y * um))))


# The pad cells are 80 um wide and 180 um high and lie 140 um inside the die edge.
place("sg13g2_IOPadIOVdd", 0, 320, 140)          # south, abutted
place("sg13g2_IOPadIOVss", 0, 400, 140)
place("sg13g2_IOPadIn", 2, 480, 660)             # north, rotated by 180 degrees
place("sg13g2_IOPadIn", 1, 660, 320)             # east
place("sg13g2_IOPadIn", 3, 140, 480)             # west
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal2).insert(db.Box(340 * um, 325 * um, 440 * um, 333 * um))
top.shapes(topmetal2).insert(db.Box(340 * um, 337 * um, 440 * um, 345 * um))
# The kit's seal ring, as the streaming script draws it (scripts/gds/stream.py)
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
seal_file = os.path.join(os.path.abspath(args.out), "sealring.gds")
generator = subprocess.run(["klayout", "-n", "sg13g2", "-zz",
                            "-r", os.path.join(kit, "libs.tech/klayout/tech/scripts/sealring.py"),
                            "-rd", "width=800.000", "-rd", "height=800.000", "-rd", "offset_x=0.000",
                            "-rd", "offset_y=0.000", "-rd", f"output={seal_file}"],
                           env=dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech/klayout")),
                           capture_output=True, text=True)
if generator.returncode != 0 or not os.path.exists(seal_file):
    raise SystemExit(f"seal ring generator failed:\n{generator.stdout}{generator.stderr}")
seal = db.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
seal.flatten(seal_top.cell_index(), -1, True)
seal.clear_layer(seal.layer(63, 0))
for layer in seal.layer_indexes():
    info = seal.get_info(layer)
    top.shapes(layout.layer(info.layer, info.datatype)).insert(seal_top.shapes(layer))
layout.write(os.path.join(args.out, "periphery.gds"))

# Antenna
cells_lib = db.Layout()
cells_lib.read(args.cell_gds)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gic")
inverter = library_cell(layout, cells_lib, "sg13g2_inv_1")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Point(600 * um, 0))))
# The input pin's Metal1 spans 0.31 to 0.625 um across and 1.52 to 1.85 um up.
top.shapes(layout.layer(8, 0)).insert(db.Box(100 * um, 1520, 600 * um + 410, 1850))
layout.write(os.path.join(args.out, "antenna.gds"))
print(f"wrote {args.out}/periphery.gds and {args.out}/antenna.gds")

"""Fill in the top cell by the SG13G2 filler rules."""
import klayout.db as db

# Front-end fill
# One tile holds an Activ square and a GatPoly bar beside it, 0.6 um apart,
# because the cells alone leave GatPoly short of its global minimum. Both
# stay off every cell outline by 1.5 um, the largest filler space to NWell,
# GatPoly, Cont and PWell:block, and 12 um off the bond pads' openings
# (Pad.d1R recommends 11.2 um to Activ).
FRONT_END_MARGIN = 1.5
PAD_MARGIN = 12.0
FRONT_END_PITCH = (7.0, 4.8)
FRONT_END_SHAPES = [
    ((1, 22), (0.0, 0.0, 3.4, 4.0)),
    ((5, 22), (4.0, 0.0, 6.4, 4.0)),
]

# Metal fill
# name, GDS layer, square side, pitch, space to drawn shapes and to blocks
# (um). Fill keeps clear of the layer's drawing, pins and any fill from the
# database. Metal1 keeps off the standard cells, whose rails leave no room
# for a filler of the minimum width.
METALS = [
    ("Metal1", 8, 4.0, 5.0, 0.5),
    ("Metal2", 10, 4.0, 5.0, 0.5),
    ("Metal3", 30, 3.0, 5.0, 0.5),
    ("Metal4", 50, 3.0, 5.0, 0.5),
    ("Metal5", 67, 3.0, 5.0, 0.5),
    ("TopMetal1", 126, 8.0, 11.0, 3.1),
    ("TopMetal2", 134, 8.0, 11.0, 3.1),
]
DRAWN, PIN, FILL = 0, 2, 22

# A block keeps a layer's fill off its outline only if its layout draws on
# that layer. The SRAMs draw nothing on Metal5 or above (their abstracts
# block Metal1 to Metal4), and the I/O fillers and corner cells nothing on
# Metal2, so those layers are filled over them, clear of the grid's straps
# and the wires that cross them. Over the line-store columns Metal5 stayed
# under MFil.h's 25% in 15 windows without it (run 012), and the pad ring,
# a third of the die, left Metal2 under its global 35% (M2.j). The bond
# pads, which draw nothing on Metal1, stay clear on every layer.
BOND_PAD_PREFIX = "bondpad"
# Second pass on Metal1 to Metal5: squares of 1 um, the filler's minimum
# width, 0.45 um from the drawing (MFil.c asks 0.42) and 0.6 um from other
# fill (MFil.b), on a 1.6 um grid laid four times at offsets of half a
# pitch, so that a gap between two wires takes a square wherever it is
# 1.9 um wide. With one grid of 1.2 um squares at a 2 um pitch the routed
# core of run 014 stayed under the 25% coverage of MFil.h in 9 windows on
# Metal2 and 7 on Metal3, at 22.4% at worst.
FINE_SIDE, FINE_PITCH = 1.0, 1.6
FINE_SPACE, FILL_SPACE = 0.45, 0.6
FINE_OFFSETS = ((0.0, 0.0), (0.8, 0.8), (0.8, 0.0), (0.0, 0.8))
# Strips ahead of the squares: 1 um wide and 4.6 um long along each layer's
# routing direction (MFil.a2 allows 5 um), 0.6 um apart end to end, on grids
# at the same four offsets across and half a length along. Between two
# wires of one direction a strip fills 88% of the gap's length where the
# squares fill 62%: with squares alone, run 015's core kept 4 windows on
# Metal2 and 2 on Metal3 under MFil.h (drawn 13.5% and fill 9.3% in the
# worst).
# On Metal2 and Metal3, which stayed under 25% in the middle of the core, the
# strips' grid is laid eight times, 0.2 um apart across the strips: a gap of
# five routing tracks (2.2 um between the wires) leaves a strip 0.3 um of
# play, which steps of 0.8 um hit only one time in three. With four grids
# run 015's core kept one Metal2 window at 24.6%.
STRIP_LENGTH = 4.6
STRIP_PITCH = STRIP_LENGTH + FILL_SPACE
STRIP_OFFSETS = ((0.0, 0.0), (0.8, STRIP_PITCH / 2), (0.8, 0.0), (0.0, STRIP_PITCH / 2))
DENSE_STRIP_OFFSETS = tuple((0.2 * step, STRIP_PITCH / 2 * (step % 2)) for step in range(8))
DENSE_STRIP_LAYERS = {"Metal2", "Metal3"}
VERTICAL = {"Metal2", "Metal4"}

# Inset from the die edge, inside the seal ring, and space to the ring's
# shapes (Seal.b asks 4.9 um of Activ). The northeast keep-out is filled
# like the rest of the core, because without it the 800 um windows at that
# corner fall below the windowed minimums of AFil.g2 and MFil.h.
EDGE_INSET = 45.0
SEAL_SPACE = 5.0

# Tiles of the free-area search
TILE = 250.0
TILE_BORDER = 20.0


def fit_grid(layout, die, frame, pitch, area, blocked, drawn, spaces, threads,
             offsets=((0.0, 0.0),), fill_space=0.0):
    """Boxes of grids from the die's origin that fit the free area.

    The free area is the area less blocked, less each drawn input sized by
    its space. Each grid is moved by one of the offsets, and those after the
    first keep fill_space from the boxes of the grids before them. The free
    area is found tile by tile on several threads, because one boolean over
    the whole die with long wires in it takes many minutes.
    """
    def um(value):
        return int(round(value / layout.dbu))

    grid = db.Layout()
    grid.dbu = layout.dbu
    box_cell = grid.create_cell("box")
    box = db.Box(0, 0, um(frame[0]), um(frame[1]))
    box_cell.shapes(grid.layer(0, 0)).insert(box)
    columns = (die.right - die.left) // um(pitch[0])
    rows = (die.top - die.bottom) // um(pitch[1])
    arrays = []
    for x, y in offsets:
        array = grid.create_cell(f"array_{len(arrays)}")
        array.insert(db.CellInstArray(box_cell.cell_index(),
                                      db.Trans(die.left + um(x), die.bottom + um(y)),
                                      db.Vector(um(pitch[0]), 0), db.Vector(0, um(pitch[1])),
                                      columns, rows))
        arrays.append(array)

    placed = db.Region()
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.tile_border(TILE_BORDER, TILE_BORDER)
    processor.input("area", area)
    processor.input("blocked", blocked)
    free = "area - blocked"
    for number, (shapes, space) in enumerate(zip(drawn, spaces)):
        processor.input(f"drawn{number}", shapes)
        free += f" - drawn{number}.sized({um(space)})"
    script = f"var free = {free}; "
    found = []
    for number, array in enumerate(arrays):
        processor.input(f"grid{number}", array.begin_shapes_rec(grid.layer(0, 0)))
        if found:
            script += f"free = free - {found[-1]}.sized({um(fill_space)}); "
        script += f"var found{number} = grid{number}.inside(free); "
        found.append(f"found{number}")
    processor.output("placed", placed)
    # A box that straddles two tiles is found by both and merged into one.
    script += f"_output(placed, ({' + '.join(found)}).interacting(_tile), false)"
    processor.queue(script)
    processor.execute("fill")
    placed.merge()
    return placed


def add_fill(layout, top, blocks, seal, threads, log):
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    die = top.bbox()
    area = db.Region(die.enlarged(-um(EDGE_INSET), -um(EDGE_INSET))) - seal.sized(um(SEAL_SPACE))

    # Outlines
    # Blocks (macros, pad cells, corners, I/O fillers, bond pads) take no
    # front-end fill, and no metal fill on a layer they draw on. Their GDS
    # boxes are used.
    block_boxes = db.Region()
    cell_boxes = db.Region()
    block_cells = set()
    other_cells = set()
    block_instances = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name in blocks:
            block_boxes.insert(instance.bbox())
            block_cells.add(instance.cell_index)
            block_instances.append(instance)
        elif not name.startswith("VIA_"):
            cell_boxes.insert(instance.bbox())
            other_cells.add(instance.cell_index)
    block_boxes.merge()
    cell_boxes.merge()

    def draws_on(cell_index, layer):
        for datatype in (DRAWN, PIN):
            index = layout.find_layer(layer, datatype)
            if index is not None and not layout.cell(cell_index).begin_shapes_rec(index).at_end():
                return True
        return False

    def blocks_on(layer):
        """Outlines of the blocks that draw on a layer, and the blocks that don't."""
        boxes = db.Region()
        open_cells = set()
        for cell_index in block_cells:
            # A bond pad's stack stays clear on every layer.
            if layout.cell(cell_index).name.startswith(BOND_PAD_PREFIX):
                continue
            if not draws_on(cell_index, layer):
                open_cells.add(cell_index)
        for instance in block_instances:
            if instance.cell_index not in open_cells:
                boxes.insert(instance.bbox())
        boxes.merge()
        return boxes, open_cells
    filled = {}

    # Front end
    openings = db.Region(top.begin_shapes_rec(layout.layer(41, 0)))
    blocked = (block_boxes.sized(um(FRONT_END_MARGIN)) + cell_boxes.sized(um(FRONT_END_MARGIN))
               + openings.sized(um(PAD_MARGIN)))
    frame = db.Box()
    for _, (x0, y0, x1, y1) in FRONT_END_SHAPES:
        frame += db.Box(um(x0), um(y0), um(x1), um(y1))
    frames = fit_grid(layout, die, (frame.width() * dbu, frame.height() * dbu), FRONT_END_PITCH,
                      area, blocked, [], [], threads)
    for fill_layer, (x0, y0, x1, y1) in FRONT_END_SHAPES:
        shapes = db.Region()
        for placed in frames.each():
            corner = placed.bbox().p1
            shapes.insert(db.Box(corner.x + um(x0), corner.y + um(y0), corner.x + um(x1), corner.y + um(y1)))
        filled[fill_layer] = shapes
    log("front-end fill ready")

    # Metals
    for name, layer, side, pitch, space in METALS:
        boxes, open_cells = blocks_on(layer)
        blocked = boxes.sized(um(space))
        skipped = list(block_cells - open_cells)
        log(f"{name}: {len(open_cells)} of {len(block_cells)} block cells draw nothing and are filled over")
        if name == "Metal1":
            blocked += cell_boxes.sized(um(space))
            skipped += list(other_cells)
        drawn = []
        for datatype in (DRAWN, PIN, FILL):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                shapes = top.begin_shapes_rec(index)
                shapes.unselect_cells(skipped)
                drawn.append(shapes)
        coarse = fit_grid(layout, die, (side, side), (pitch, pitch),
                          area, blocked, drawn, [space] * len(drawn), threads)
        if name.startswith("Metal") and name != "Metal1":
            offsets = DENSE_STRIP_OFFSETS if name in DENSE_STRIP_LAYERS else STRIP_OFFSETS
            if name in VERTICAL:
                frame, grid_pitch = (FINE_SIDE, STRIP_LENGTH), (FINE_PITCH, STRIP_PITCH)
            else:
                frame, grid_pitch = (STRIP_LENGTH, FINE_SIDE), (STRIP_PITCH, FINE_PITCH)
                offsets = tuple((y, x) for x, y in offsets)
            coarse += fit_grid(layout, die, frame, grid_pitch,
                               area, blocked, drawn + [coarse], [FINE_SPACE] * len(drawn) + [FILL_SPACE],
                               threads, offsets, FILL_SPACE)
        if name.startswith("Metal"):
            coarse += fit_grid(layout, die, (FINE_SIDE, FINE_SIDE), (FINE_PITCH, FINE_PITCH),
                               area, blocked, drawn + [coarse], [FINE_SPACE] * len(drawn) + [FILL_SPACE],
                               threads, FINE_OFFSETS, FILL_SPACE)
        filled[(layer, FILL)] = coarse
        log(f"{name} fill ready")

    for (layer, datatype), shapes in filled.items():
        top.shapes(layout.layer(layer, datatype)).insert(shapes)
        log(f"fill {layer}/{datatype}: {shapes.count()} shapes, "
            f"{shapes.area() * dbu * dbu / 1e6:.3f} mm2")

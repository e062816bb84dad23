"""Markers of a KLayout report database, in the coordinates of its top cell.

A deck in deep mode reports a marker in the cell where it found it, and the
database's cell list gives each cell's placements in its parents. Each
marker is taken to every placement of its cell in the top cell.
"""
import re
import xml.etree.ElementTree as ET

import klayout.db as db


def read_markers(path, top):
    """[(category, DBox in the top cell's um, text)] of the report at path"""
    root = ET.parse(path).getroot()
    cells = root.find("cells")
    items = root.find("items")
    if cells is None or items is None:
        raise ValueError(f"{path}: no cells or items section")
    parents = {}
    for cell in cells.iter("cell"):
        name = (cell.findtext("name") or "").strip()
        variant = (cell.findtext("variant") or "").strip()
        key = f"{name}:{variant}" if variant else name
        refs = []
        references = cell.find("references")
        if references is not None:
            for ref in references.iter("ref"):
                parent = (ref.findtext("parent") or "").strip()
                trans = db.DCplxTrans.from_s((ref.findtext("trans") or "").strip())
                refs.append((parent, trans))
        parents[key] = refs

    def to_top(key, depth=0):
        if key == top or key.split(":")[0] == top:
            return [db.DCplxTrans()]
        if depth > 50 or key not in parents or not parents[key]:
            raise ValueError(f"{path}: cell {key} has no placement in {top}")
        result = []
        for parent, trans in parents[key]:
            result += [upper * trans for upper in to_top(parent, depth + 1)]
        return result

    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or top).strip()
        text = " ".join(value.text or "" for value in item.iter("value"))
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
        if len(numbers) < 2:
            raise ValueError(f"{path}: an item of {category} without geometry: {text[:80]}")
        box = db.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        for trans in to_top(cell):
            markers.append((category, trans * box, text))
    return markers

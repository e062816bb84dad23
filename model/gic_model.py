#!/usr/bin/env python3
"""Reference model of the gic pixel pipeline: frames and register writes in, defect records out."""

import argparse
import itertools
import os
import sys
from dataclasses import dataclass, field

LINE_WIDTH = 1024
LABELS = 256
LIST_ENTRIES = 256

# Closed labels return in the background at the record port's pace, 14 core
# cycles a record, so about 73 in a line of at least 1,024 cycles. The label
# accounting counts on no fewer than this many a line, and a run whose fate
# depends on the exact closure timing makes the case unchecked.
CLOSURES_PER_LINE = 48

REGISTER_RESET = {
    0x10: 0x003C,
    0x11: 0x0400,
    0x12: 0x0028,
    0x13: 0x00C8,
    0x14: 0x0040,
    0x15: 0x0020,
    0x16: 0x0050,
    0x17: 0x0010,
    0x18: 0x0040,
    0x19: 0x0100,
    0x1A: 0x0000,
}

REGISTER_NAMES = {
    "CORE_TH": 0x10,
    "HALO_E_TH": 0x11,
    "HALO_C_TH": 0x12,
    "BG_LEVEL": 0x13,
    "CURV_TH": 0x14,
    "RATIO_TH": 0x15,
    "CONTRAST_TH": 0x16,
    "SIZE_T1": 0x17,
    "SIZE_T2": 0x18,
    "SIZE_T3": 0x19,
    "PLANE_DELAY": 0x1A,
}


@dataclass(frozen=True)
class Settings:
    core_th: int
    halo_e_th: int
    halo_c_th: int
    bg_level: int
    curv_th: int
    ratio_th: int
    contrast_th: int
    size_t1: int
    size_t2: int
    size_t3: int
    plane_delay: tuple

    @classmethod
    def from_registers(cls, registers):
        value = dict(REGISTER_RESET)
        value.update(registers)
        delay = value[0x1A]
        return cls(
            core_th=value[0x10] & 0xFF,
            halo_e_th=value[0x11] & 0xFFFF,
            halo_c_th=value[0x12] & 0xFF,
            bg_level=value[0x13] & 0xFF,
            curv_th=value[0x14] & 0xFFFF,
            ratio_th=value[0x15] & 0xFF,
            contrast_th=value[0x16] & 0xFF,
            size_t1=value[0x17] & 0xFFFF,
            size_t2=value[0x18] & 0xFFFF,
            size_t3=value[0x19] & 0xFFFF,
            plane_delay=tuple((delay >> (2 * k)) & 3 for k in range(4)),
        )


@dataclass
class PixelMaps:
    """Per processing line: core, halo, in-focus value and depth (None when not valid)."""

    core: list
    halo: list
    inf: list
    depth: list
    energy: list = None
    sharpest: list = None


@dataclass
class Defect:
    frame: int
    core_area: int = 0
    halo_area: int = 0
    x_min: int = LINE_WIDTH
    x_max: int = -1
    y_min: int = 1 << 12
    y_max: int = -1
    depth_sum: int = 0
    depth_cnt: int = 0
    darkest: int = 255


@dataclass
class CaseResult:
    records: list
    drop_count: object
    defects: list
    notes: list = field(default_factory=list)
    dropped_runs: int = 0
    most_labels: int = 0
    most_runs: int = 0
    grade_stale: bool = False


def check_window(window):
    if window not in (3, 5, 7):
        raise ValueError(f"WINDOW_W must be 3, 5 or 7, not {window}")


# Focus measure

def _energy_row_sums(rows, row, bg, window):
    """Modified-Laplacian terms of one plane row, summed over the window's inner columns."""
    half = (window - 1) // 2
    inner = (window - 3) // 2
    width = LINE_WIDTH + 2 * half

    def padded(r):
        if r < 0:
            return [bg] * width
        return [bg] * half + list(rows[r]) + [bg] * half

    above, middle, below = padded(row - 1), padded(row), padded(row + 1)
    doubled = [2 * v for v in middle]
    vertical = [abs(m - a - b) for m, a, b in zip(doubled, above, below)]
    horizontal = [abs(m - a - b) for m, a, b in zip(doubled[1:-1], middle[:-2], middle[2:])]
    laplacian = [v + h for v, h in zip(vertical[1:-1], horizontal)]

    # laplacian[i] belongs to column i + 1 - half
    prefix = [0] + list(itertools.accumulate(laplacian))
    return [prefix[x + half + inner] - prefix[x + half - inner - 1] for x in range(LINE_WIDTH)]


def plane_energy(rows, delay, bg, window, processing_lines):
    """E_k for every processing line of one plane, as lists of 1,024 values."""
    row_sums = {}
    for r in range(-delay - 1, processing_lines - delay + 1):
        row_sums[r] = _energy_row_sums(rows, r, bg, window)
    energy = []
    for y in range(processing_lines):
        centre = y - delay
        energy.append([a + b + c for a, b, c in zip(row_sums[centre - 1], row_sums[centre], row_sums[centre + 1])])
    return energy


def window_energy(window_pixels, window):
    """E of one W-column by 5-row window, straight from the definition (self-test use)."""
    inner = (window - 3) // 2
    half = (window - 1) // 2

    def pixel(r, c):
        return window_pixels[r + 2][c + half]

    total = 0
    for r in range(-1, 2):
        for c in range(-inner, inner + 1):
            total += abs(2 * pixel(r, c) - pixel(r - 1, c) - pixel(r + 1, c))
            total += abs(2 * pixel(r, c) - pixel(r, c - 1) - pixel(r, c + 1))
    return total


def interpolate_depth(energies, sharpest, curv_th):
    """Depth of one pixel from the four plane energies, or None when not valid."""
    if sharpest not in (1, 2):
        return None
    a, b, c = energies[sharpest - 1], energies[sharpest], energies[sharpest + 1]
    curvature = 2 * b - a - c
    if curvature <= curv_th:
        return None
    offset = (32 * abs(c - a)) // curvature
    if c < a:
        offset = -offset
    return 64 * sharpest + offset


def classify_frame(planes, settings, window=3, keep_energy=False):
    """Core, halo, in-focus value and depth of every pixel of processing lines 0..N-3."""
    check_window(window)
    lines = len(planes[0])
    if lines < 3:
        raise ValueError("a frame needs at least three lines")
    processing_lines = lines - 2
    bg = settings.bg_level
    energy = [plane_energy(planes[k], settings.plane_delay[k], bg, window, processing_lines) for k in range(4)]
    blank = [bg] * LINE_WIDTH

    maps = PixelMaps(core=[], halo=[], inf=[], depth=[])
    if keep_energy:
        maps.energy = []
        maps.sharpest = []
    for y in range(processing_lines):
        centres = []
        for k in range(4):
            r = y - settings.plane_delay[k]
            centres.append(planes[k][r] if r >= 0 else blank)
        core_line = [False] * LINE_WIDTH
        halo_line = [False] * LINE_WIDTH
        inf_line = [0] * LINE_WIDTH
        depth_line = [None] * LINE_WIDTH
        sharpest_line = [0] * LINE_WIDTH
        columns = zip(energy[0][y], energy[1][y], energy[2][y], energy[3][y],
                      centres[0], centres[1], centres[2], centres[3])
        for x, (e0, e1, e2, e3, c0, c1, c2, c3) in enumerate(columns):
            best, k = e0, 0
            if e1 > best:
                best, k = e1, 1
            if e2 > best:
                best, k = e2, 2
            if e3 > best:
                best, k = e3, 3
            inf = (c0, c1, c2, c3)[k]
            inf_line[x] = inf
            sharpest_line[x] = k
            if inf < settings.core_th:
                core_line[x] = True
            elif best >= settings.halo_e_th or abs(inf - bg) >= settings.halo_c_th:
                halo_line[x] = True
            else:
                continue
            depth_line[x] = interpolate_depth((e0, e1, e2, e3), k, settings.curv_th)
        maps.core.append(core_line)
        maps.halo.append(halo_line)
        maps.inf.append(inf_line)
        maps.depth.append(depth_line)
        if keep_energy:
            maps.energy.append([(energy[0][y][x], energy[1][y][x], energy[2][y][x], energy[3][y][x]) for x in range(LINE_WIDTH)])
            maps.sharpest.append(sharpest_line)
    return maps


# Connected components

def find_runs(line):
    runs = []
    start = None
    for x, on in enumerate(line):
        if on and start is None:
            start = x
        elif not on and start is not None:
            runs.append((start, x - 1))
            start = None
    if start is not None:
        runs.append((start, LINE_WIDTH - 1))
    return runs


def label_pixels(foreground):
    """Whole-frame 4-connected components by union-find over pixels; returns a label map."""
    parent = {}

    def find(i):
        root = i
        while parent[root] != root:
            root = parent[root]
        while parent[i] != root:
            parent[i], i = root, parent[i]
        return root

    def union(i, j):
        a, b = find(i), find(j)
        if a != b:
            parent[max(a, b)] = min(a, b)

    for y, line in enumerate(foreground):
        for x, on in enumerate(line):
            if not on:
                continue
            i = y * LINE_WIDTH + x
            parent[i] = i
            if x > 0 and line[x - 1]:
                union(i, i - 1)
            if y > 0 and foreground[y - 1][x]:
                union(i, i - LINE_WIDTH)

    labels = {}
    for i in parent:
        labels[i] = find(i)
    return labels


# Label and run-list accounting

class LabelBudget:
    """Streaming label use, kept between an early and a late freeing of closed labels."""

    def __init__(self):
        self.in_use = 0
        self.pending = 0
        self.pending_by_frame = {}
        self.drops = 0
        self.undecided = []
        self.most_labels = 0
        self.most_runs = 0
        self.stale_frames = []
        self.closed = 0

    def drain(self, lines):
        self.pending = max(0, self.pending - CLOSURES_PER_LINE * lines)
        for frame in self.pending_by_frame:
            self.pending_by_frame[frame] = min(self.pending_by_frame[frame], self.pending)

    def close(self, frame, count):
        self.closed += count
        self.in_use -= count
        self.pending += count
        self.pending_by_frame[frame] = self.pending_by_frame.get(frame, 0) + count

    def start_frame(self, frame):
        stale = self.pending_by_frame.pop(frame - 2, 0)
        if stale:
            self.stale_frames.append(frame - 2)

        # Two input lines go by before the first processing line of a frame
        self.drain(2)


def segment_frame(foreground, frame, budget):
    """Run-by-run labelling of one frame as the segmenter sees it; returns the dropped runs."""
    parent = {}

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    dropped = []
    previous = []
    open_roots = set()
    next_id = 0
    for y, line in enumerate(foreground):
        current = []
        seen = set()
        losers = 0
        for start, end in find_runs(line):
            touching = [(ps, pe, node) for ps, pe, node in previous if ps <= end and pe >= start]
            # List entries: previous-line runs not yet passed, then this line's runs
            held_entries = len(current) + sum(1 for _, previous_end, _ in previous if previous_end > end)

            if touching:
                if held_entries >= LIST_ENTRIES:
                    budget.undecided.append(f"line {y}: run {start}..{end} continues with the run list full")
                roots = []
                for _, _, node in touching:
                    root = find(node)
                    if root not in roots:
                        roots.append(root)
                survivor = roots[0]
                for loser in roots[1:]:
                    parent[loser] = survivor
                    open_roots.discard(loser)
                    losers += 1
                current.append((start, end, survivor))
                seen.add(survivor)
                budget.most_runs = max(budget.most_runs, held_entries + 1)
                continue

            held_min = budget.in_use
            held_max = budget.in_use + budget.pending
            if held_min >= LABELS or held_entries >= LIST_ENTRIES:
                dropped.append((y, start, end))
                budget.drops += 1
                continue
            if held_max >= LABELS:
                budget.undecided.append(f"line {y}: run {start}..{end} may or may not find a label")
            node = next_id
            next_id += 1
            parent[node] = node
            open_roots.add(node)
            budget.in_use += 1
            budget.most_labels = max(budget.most_labels, held_max + 1)
            budget.most_runs = max(budget.most_runs, held_entries + 1)
            current.append((start, end, node))
            seen.add(node)

        # End of line: losers freed, labels without a run on this line closed
        budget.in_use -= losers
        seen = {find(node) for node in seen}
        closed = [root for root in open_roots if root not in seen]
        for root in closed:
            open_roots.discard(root)
        budget.drain(1)
        budget.close(frame, len(closed))
        previous = current

    # End of frame: one more end-of-line step with an empty line
    budget.close(frame, len(open_roots))
    return dropped


# Defect fields, grading and records

def measure_defects(maps, labels, frame):
    defects = {}
    for index, root in labels.items():
        y, x = divmod(index, LINE_WIDTH)
        defect = defects.get(root)
        if defect is None:
            defect = defects[root] = Defect(frame=frame)
        if maps.core[y][x]:
            defect.core_area += 1
        else:
            defect.halo_area += 1
        defect.x_min = min(defect.x_min, x)
        defect.x_max = max(defect.x_max, x)
        defect.y_min = min(defect.y_min, y)
        defect.y_max = max(defect.y_max, y)
        depth = maps.depth[y][x]
        if depth is not None:
            defect.depth_sum += depth
            defect.depth_cnt += 1
        defect.darkest = min(defect.darkest, maps.inf[y][x])

    # Saturating combine gives min(limit, total) whatever the order
    for defect in defects.values():
        defect.core_area = min(defect.core_area, 0xFFFF)
        defect.halo_area = min(defect.halo_area, 0xFFFF)
        defect.depth_sum = min(defect.depth_sum, 0xFFFFFF)
        defect.depth_cnt = min(defect.depth_cnt, 0xFFFF)
    return [defects[root] for root in sorted(defects)]


def grade(defect, settings):
    """Record fields of one closed defect: stone, size, depth_mean, contrast."""
    depth_mean = 0 if defect.depth_cnt == 0 else min(255, defect.depth_sum // defect.depth_cnt)
    contrast = max(0, settings.bg_level - defect.darkest)
    stone = defect.halo_area * 16 > settings.ratio_th * defect.core_area and contrast > settings.contrast_th
    if defect.core_area < settings.size_t1:
        size = 0
    elif defect.core_area < settings.size_t2:
        size = 1
    elif defect.core_area < settings.size_t3:
        size = 2
    else:
        size = 3
    return int(stone), size, depth_mean, contrast


def pack_record(stone, size, parity, y_min, y_max, x_min, x_max, core_area, halo_area, depth_mean, darkest):
    fields = (
        (stone, 1, 95), (size, 2, 93), (parity, 1, 92),
        (y_min, 12, 80), (y_max, 12, 68), (x_min, 10, 58), (x_max, 10, 48),
        (core_area, 16, 32), (halo_area, 16, 16), (depth_mean, 8, 8), (darkest, 8, 0),
    )
    word = 0
    for value, width, low in fields:
        if not 0 <= value < (1 << width):
            raise ValueError(f"record field {value} does not fit {width} bits")
        word |= value << low
    return word


def unpack_record(word):
    return {
        "stone": word >> 95 & 1, "size": word >> 93 & 3, "parity": word >> 92 & 1,
        "y_min": word >> 80 & 0xFFF, "y_max": word >> 68 & 0xFFF,
        "x_min": word >> 58 & 0x3FF, "x_max": word >> 48 & 0x3FF,
        "core_area": word >> 32 & 0xFFFF, "halo_area": word >> 16 & 0xFFFF,
        "depth_mean": word >> 8 & 0xFF, "darkest": word & 0xFF,
    }


def record_of(defect, settings):
    stone, size, depth_mean, _ = grade(defect, settings)
    return pack_record(stone, size, defect.frame & 1, defect.y_min, defect.y_max, defect.x_min, defect.x_max,
                       defect.core_area, defect.halo_area, depth_mean, defect.darkest)


# Short lines

def check_lengths(lengths, lines):
    if len(lengths) != lines:
        raise ValueError(f"{len(lengths)} line lengths for a frame of {lines} lines")
    for line, length in enumerate(lengths):
        if not 1 <= length <= LINE_WIDTH:
            raise ValueError(f"line {line}: length {length} is not 1 to {LINE_WIDTH}")


def complete_short_lines(planes, lengths, bg):
    """The frame as the line store holds it: columns n to 1,023 of a line of n pixels at
    BG_LEVEL in every plane."""
    check_lengths(lengths, len(planes[0]))
    completed = []
    for plane in planes:
        rows = []
        for row, length in zip(plane, lengths):
            rows.append(list(row[:length]) + [bg] * (LINE_WIDTH - length))
        completed.append(rows)
    return completed


# Whole case

def run_case(frames, register_groups, window=3, lengths=None):
    """Frames from reset, each a list of four planes of rows; register_groups[k] is written
    before frame k acts (group 0 after reset, group k during frame k-1). lengths[k], when
    given, holds the pixels sent on each line of frame k."""
    check_window(window)
    if len(register_groups) > len(frames):
        raise ValueError("more register groups than frames")
    if lengths is not None and len(lengths) != len(frames):
        raise ValueError(f"line lengths for {len(lengths)} frames, not {len(frames)}")
    live = dict(REGISTER_RESET)
    budget = LabelBudget()
    records = []
    defects = []
    dropped_runs = 0
    for frame, planes in enumerate(frames):
        if frame < len(register_groups):
            for address, data in register_groups[frame]:
                if address in live:
                    live[address] = data & 0xFFFF
        settings = Settings.from_registers(live)
        if frame:
            budget.start_frame(frame)
        if lengths is not None:
            planes = complete_short_lines(planes, lengths[frame], settings.bg_level)

        maps = classify_frame(planes, settings, window)
        foreground = [[c or h for c, h in zip(core, halo)] for core, halo in zip(maps.core, maps.halo)]
        dropped = segment_frame(foreground, frame, budget)
        dropped_runs += len(dropped)
        for y, start, end in dropped:
            for x in range(start, end + 1):
                foreground[y][x] = False

        found = measure_defects(maps, label_pixels(foreground), frame)
        defects.extend(found)
        records.extend(record_of(defect, settings) for defect in found)

    # Frames of the case are followed by idle time, so nothing more goes stale
    notes = list(budget.undecided)
    if budget.stale_frames:
        notes.append(f"records of frames {budget.stale_frames} may be graded with a later set")
    drop_count = None if budget.undecided else min(budget.drops, 0xFFFF)
    return CaseResult(
        records=sorted(records),
        drop_count=drop_count,
        defects=defects,
        notes=notes,
        dropped_runs=dropped_runs,
        most_labels=budget.most_labels,
        most_runs=budget.most_runs,
        grade_stale=bool(budget.stale_frames),
    )


# Case files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.extend(int(token, 16) for token in text.split())
    return words


def read_case(folder):
    """Frames, register groups and info words of one test case folder."""
    info = read_hex(f"{folder}/info.hex")
    lines = info[0]
    frame_count = info[3] if len(info) > 3 else 1
    pixels = read_hex(f"{folder}/frame.hex")
    if len(pixels) != frame_count * lines * LINE_WIDTH:
        raise ValueError(f"{folder}: frame.hex holds {len(pixels)} words, not {frame_count * lines * LINE_WIDTH}")
    frames = []
    for frame in range(frame_count):
        planes = [[], [], [], []]
        for line in range(lines):
            base = (frame * lines + line) * LINE_WIDTH
            words = pixels[base:base + LINE_WIDTH]
            for k in range(4):
                planes[k].append([(word >> (8 * k)) & 0xFF for word in words])
        frames.append(planes)

    groups = [[]]
    for word in read_hex(f"{folder}/regs.hex"):
        if word == 0xFFFFFF:
            groups.append([])
        else:
            groups[-1].append((word >> 16, word & 0xFFFF))
    groups.pop()
    records = read_hex(f"{folder}/records.hex")
    return frames, groups, info, records


def read_lengths(folder, info):
    """Pixels sent on each line, one list a frame, or None when length.hex is absent."""
    path = f"{folder}/length.hex"
    if not os.path.exists(path):
        return None
    lines = info[0]
    frame_count = info[3] if len(info) > 3 else 1
    words = read_hex(path)
    if len(words) != frame_count * lines:
        raise ValueError(f"{folder}: length.hex holds {len(words)} words, not {frame_count * lines}")
    lengths = [words[frame * lines:(frame + 1) * lines] for frame in range(frame_count)]
    for frame_lengths in lengths:
        check_lengths(frame_lengths, lines)
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Recompute the expected records of test case folders.")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--window", type=int)
    args = parser.parse_args()
    failed = False
    for folder in args.folders:
        if not os.path.isfile(os.path.join(folder, "info.hex")):
            print(f"{folder}: not a test case folder")
            failed = True
            continue
        frames, groups, info, expected = read_case(folder)
        window = args.window or (info[5] if len(info) > 5 else 5)
        result = run_case(frames, groups, window, read_lengths(folder, info))
        drops = 0xFFFFFFFF if result.drop_count is None else result.drop_count
        same = result.records == expected and info[1] == len(expected) and info[2] == drops
        print(f"{folder}: {len(result.records)} records, drop count {drops:#x}: {'match' if same else 'MISMATCH'}")
        failed |= not same
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

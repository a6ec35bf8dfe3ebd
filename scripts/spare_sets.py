#!/usr/bin/env python3
"""Spare cell sets for a routed layout: places each set in free row space near the points of a
square grid and writes the edits for the layout tool."""

import argparse
import bisect
import math
import re
import sys

import numpy
from collections import defaultdict

# Cells of one set, in pieces of a row that each start with the tie cell of their inputs, so that
# every tie net stays within a few microns on Metal1 and Metal2. One flip-flop is held in reset;
# the other has its reset pin on a tie-high cell, so that it can serve as a flip-flop without a
# reset or have its reset pin moved to a reset net.
SET_GROUPS = [
    [("lo0", "sg13g2_tielo"), ("nand2", "sg13g2_nand2_1"), ("nor2", "sg13g2_nor2_1")],
    [("lo1", "sg13g2_tielo"), ("a21oi", "sg13g2_a21oi_1"), ("o21ai", "sg13g2_o21ai_1")],
    [("lo2", "sg13g2_tielo"), ("a22oi", "sg13g2_a22oi_1"), ("inv0", "sg13g2_inv_1")],
    [("lo3", "sg13g2_tielo"), ("xor2", "sg13g2_xor2_1"), ("inv1", "sg13g2_inv_1")],
    [("lo4", "sg13g2_tielo"), ("mux2", "sg13g2_mux2_1"), ("buf", "sg13g2_buf_1")],
    [("lo5", "sg13g2_tielo"), ("ff0", "sg13g2_dfrbpq_1")],
    [("lo6", "sg13g2_tielo"), ("hi", "sg13g2_tiehi"), ("ff1", "sg13g2_dfrbpq_1")],
]

TIES = {
    "lo0": ["nand2/A", "nand2/B", "nor2/A", "nor2/B"],
    "lo1": ["a21oi/A1", "a21oi/A2", "a21oi/B1", "o21ai/A1", "o21ai/A2", "o21ai/B1"],
    "lo2": ["a22oi/A1", "a22oi/A2", "a22oi/B1", "a22oi/B2", "inv0/A"],
    "lo3": ["xor2/A", "xor2/B", "inv1/A"],
    "lo4": ["mux2/A0", "mux2/A1", "mux2/S", "buf/A"],
    "lo5": ["ff0/D", "ff0/CLK", "ff0/RESET_B"],
    "lo6": ["ff1/D", "ff1/CLK"],
    "hi": ["ff1/RESET_B"],
}
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
FILLERS = {"sg13g2_fill_1": 1, "sg13g2_fill_2": 2}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        name, site, x, y, orient, count, step = match.groups()
        rows.append({"name": name, "x": int(x), "y": int(y), "orient": orient, "count": int(count),
                     "step": int(step)})
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            cells.append((name, master, int(place.group(2)), int(place.group(3)), place.group(4)))
    wiring = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    blockages = [tuple(int(v) for v in m.groups()) for m in
                 re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    core = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    return units, rows, cells, tuple(int(v) for v in core.groups()), wiring, blockages


def low_metal_shapes(wiring, margin):
    """Boxes of the released wires and vias on Metal1 and Metal2, grown by the margin."""
    boxes = []
    for statement in re.finditer(r"(?:\+ ROUTED|NEW) (\S+)((?: \( [^)]*\)(?: [A-Za-z]\S*)?)+)", wiring):
        layer, rest = statement.groups()
        x = y = None
        for point, via in re.findall(r"\( ([^)]*) \)(?: ([A-Za-z]\S*))?", rest):
            words = point.split()
            if len(words) == 4 and words[0].lstrip("-").isdigit() and x is not None:
                continue
            nx = x if words[0] == "*" else int(words[0])
            ny = y if words[1] == "*" else int(words[1])
            if x is not None and layer in ("Metal1", "Metal2"):
                boxes.append((min(x, nx) - margin, min(y, ny) - margin, max(x, nx) + margin, max(y, ny) + margin))
            x, y = nx, ny
            if via and (via.startswith("Via1") or via.startswith("Via2") or layer in ("Metal1", "Metal2")):
                boxes.append((x - margin, y - margin, x + margin, y + margin))
        if x is not None and layer in ("Metal1", "Metal2"):
            boxes.append((x - margin, y - margin, x + margin, y + margin))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pitch", type=float, default=150.0, help="grid pitch in um")
    parser.add_argument("--region-sets", type=int, default=3,
                        help="sets needed in any square of two pitches inside the core")
    parser.add_argument("--clearance", type=float, default=0.6,
                        help="um between a set and a released wire on Metal1 or Metal2")
    parser.add_argument("--reach", type=float, default=40.0,
                        help="um from its point within which every piece of a set must lie")
    parser.add_argument("--drop", default="", help="file of set numbers to leave out")
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--summary", required=True, help="table of the sets to write")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, rows, cells, die, wiring, blockages = read_def(args.def_file)
    site = rows[0]["step"]
    height = round(sizes["sg13g2_fill_1"][1] * units)

    # Free sites of each row: every site that holds no cell but fill
    row_at = defaultdict(list)
    for row in rows:
        row_at[row["y"]].append(row)
    occupied = defaultdict(list)
    fillers = defaultdict(list)
    for name, master, x, y, orient in cells:
        if master in FILLERS:
            fillers[y].append((x, name, master))
            continue
        width, cell_height = sizes[master]
        top = y + round(cell_height * units)
        for row_y in row_at:
            if y <= row_y < top:
                occupied[row_y].append((x, x + round(width * units)))
    # Released wires on Metal1 and Metal2 over a row count as occupied too, since the tie nets are
    # routed on those layers alone and a released wire across a piece of a set leaves them no way
    # round; so do the placement blockages (the macros' halos)
    row_ys = sorted(row_at)
    for x0, y0, x1, y1 in low_metal_shapes(wiring, round(args.clearance * units)) + blockages:
        for index in range(bisect.bisect_right(row_ys, y0 - height), bisect.bisect_left(row_ys, y1)):
            occupied[row_ys[index]].append((x0, x1))
    runs = []
    for row in rows:
        start, end = row["x"], row["x"] + row["count"] * row["step"]
        busy = sorted(span for span in occupied[row["y"]] if span[1] > start and span[0] < end)
        cursor = start
        for left, right in busy + [(end, end)]:
            first = row["x"] + -(-(cursor - row["x"]) // site) * site
            last = row["x"] + (left - row["x"]) // site * site
            if last > first:
                runs.append([row["y"], first, last, row["orient"]])
            cursor = max(cursor, right)
    std_area = sum(row["count"] * row["step"] * height for row in rows) / units ** 2

    dropped = set()
    if args.drop:
        dropped = {int(word) for word in open(args.drop).read().split()}

    # Grid points in the standard-cell rows
    pitch = round(args.pitch * units)
    xs = range(die[0] + pitch // 2, die[2], pitch)
    ys = range(die[1] + pitch // 2, die[3], pitch)
    # A point over a macro moves to the nearest row within half a pitch, so that the logic around
    # the macros is covered too
    points = []
    for y in ys:
        for x in xs:
            best = None
            for row in rows:
                left, right = row["x"], row["x"] + row["count"] * row["step"]
                px = min(max(x, left), right - 1)
                if max(abs(px - x), abs(row["y"] - y)) <= pitch // 2:
                    distance = math.hypot(px - x, row["y"] - y)
                    if best is None or distance < best[0]:
                        best = (distance, px, row["y"])
            if best:
                points.append(best[1:])
    grid_points = len(points)

    runs_at = defaultdict(list)
    for run in runs:
        runs_at[run[0]].append(run)
    row_ys = sorted(runs_at)

    def place_set(gx, gy):
        taken = []
        placed = []
        near = [y for y in row_ys[bisect.bisect_left(row_ys, gy - reach):bisect.bisect_right(row_ys, gy + reach)]]
        for group in SET_GROUPS:
            width = sum(round(sizes[master][0] * units) for _, master in group)
            best = None
            for run in (run for y in near for run in runs_at[y]):
                y, left, right, orient = run
                if right - left < width or left > gx + reach or right < gx - reach:
                    continue
                x = min(max(gx - width // 2, left), right - width)
                x = left + (x - left) // site * site
                distance = math.hypot(x + width / 2 - gx, y - gy)
                if best is None or distance < best[0]:
                    best = (distance, run, x)
            if best is None or best[0] > reach:
                for run, pieces in reversed(taken):
                    for piece in pieces:
                        runs_at[run[0]].remove(piece)
                    runs_at[run[0]].append(run)
                return None
            _, run, x = best
            y, left, right, orient = run
            runs_at[y].remove(run)
            pieces = []
            if x > left:
                pieces.append([y, left, x, orient])
            if x + width < right:
                pieces.append([y, x + width, right, orient])
            runs_at[y].extend(pieces)
            taken.append((run, pieces))
            for role, master in group:
                placed.append((role, master, x, y, orient))
                x += round(sizes[master][0] * units)
        return placed

    # Sets at the grid points, then extra sets where a square of two pitches inside the core,
    # around a row site, holds fewer sets than a fix of a region needs
    samples = numpy.array([(row["x"] + k * row["step"], row["y"]) for row in rows
                           for k in range(0, row["count"], 20)], dtype=float)
    lower = numpy.array([die[0] + pitch, die[1] + pitch])
    upper = numpy.array([die[2] - pitch, die[3] - pitch])
    squares = numpy.minimum(numpy.maximum(samples, lower), upper)
    # A point whose set does not fit within reach is left empty, and a sample that has had an
    # extra point once gets no other
    reach = round(args.reach * units)
    summary = []
    tried = numpy.zeros(len(samples), dtype=bool)
    while True:
        while len(summary) < len(points):
            number = len(summary)
            gx, gy = points[number]
            summary.append((number, gx, gy, None if number in dropped else place_set(gx, gy)))
        centers = numpy.array([(sum(c[2] for c in placed) / len(placed), sum(c[3] for c in placed) / len(placed))
                               for _, _, _, placed in summary if placed])
        inside = (numpy.abs(squares[:, None, 0] - centers[None, :, 0]) <= pitch) & \
                 (numpy.abs(squares[:, None, 1] - centers[None, :, 1]) <= pitch)
        counts = numpy.where(tried, 1 << 30, inside.sum(axis=1))
        worst = int(numpy.argmin(counts))
        if counts[worst] >= args.region_sets:
            break
        tried |= numpy.hypot(samples[:, 0] - samples[worst][0], samples[:, 1] - samples[worst][1]) < pitch / 8
        points.append((int(samples[worst][0]), int(samples[worst][1])))
    extra = len(points) - grid_points

    edits = []
    for number, gx, gy, placed in summary:
        if not placed:
            continue
        for role, master, x, y, orient in placed:
            edits.append(f"spare_cell spare_{number:03d}_{role} {master} {x} {y} {orient}")
        for tie, pins in TIES.items():
            master = dict((role, m) for role, m, *_ in placed)[tie]
            loads = " ".join(f"spare_{number:03d}_{pin}" for pin in pins)
            edits.append(f"spare_tie spare_{number:03d}_{tie}_net spare_{number:03d}_{tie}/{TIE_PINS[master]} {{{loads}}}")

    # Fill that the sets cover, and single fills for the sites that a double one leaves
    spans = defaultdict(list)
    for number, gx, gy, placed in summary:
        for role, master, x, y, orient in placed or []:
            spans[y].append((x, x + round(sizes[master][0] * units)))
    fill_edits = []
    removed = set()
    for y, row_spans in spans.items():
        for fx, fname, fmaster in fillers[y]:
            fright = fx + FILLERS[fmaster] * site
            if not any(fx < right and fright > left for left, right in row_spans):
                continue
            removed.add(fname)
            fill_edits.append(f"spare_remove {fname}")
            orient = next(row["orient"] for row in row_at[y])
            for leftover in range(fx, fright, site):
                if not any(left <= leftover < right for left, right in row_spans):
                    fill_edits.append(f"spare_cell FILLER_spare_{len(fill_edits)} sg13g2_fill_1 {leftover} {y} {orient}")
    edits = fill_edits + edits

    with open(args.edits, "w") as out:
        out.write("# Generated by scripts/spare_sets.py: spare cell sets, their fill and their tie nets\n")
        out.write("\n".join(edits) + "\n")

    used = [entry for entry in summary if entry[3]]
    per_set = sum(sizes[master][0] * sizes[master][1] for group in SET_GROUPS for _, master in group)
    with open(args.summary, "w") as out:
        out.write("# Generated by scripts/spare_sets.py\n")
        out.write(f"# pitch {args.pitch:g} um, {grid_points} grid points in the rows and {extra} added, {len(used)} sets placed, "
                  f"{len(points) - len(used)} dropped\n")
        out.write(f"# {sum(len(g) for g in SET_GROUPS)} cells and {per_set:.1f} um2 a set, row area {std_area:.0f} um2\n")
        out.write("set point_x_um point_y_um cells\n")
        for number, gx, gy, placed in summary:
            text = "dropped" if not placed else ",".join(f"{role}@{x / units:.2f}:{y / units:.2f}" for role, _, x, y, _ in placed)
            out.write(f"{number:03d} {gx / units:.2f} {gy / units:.2f} {text}\n")
    print(f"spare_sets: {grid_points} grid points and {extra} added, {len(used)} sets, {len(removed)} fill cells replaced")


if __name__ == "__main__":
    main()

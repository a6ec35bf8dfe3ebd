#!/usr/bin/env python3
"""Hold a placed layout (DEF) and the flow settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import defaultdict

PLANNED_MACROS = {
    1: ("R0", ["a0", "a1"]),
    2: ("MX", ["b0", "b1"]),
    3: ("R0", ["a2", "a3"]),
    4: ("MX", ["b2", "b3"]),
    5: ("R0", ["a4", "g0"]),
    6: ("MX", ["b4", "g1"]),
}
CHANNELS = [(1, 2), (3, 4), (5, 6)]
ABUTTED = [(2, 3), (4, 5)]
PIN_SIDES = [
    (r"s_axis_.*|core_clk|core_rst_n", "west"),
    (r"m_axis_.*", "east"),
    (r"apb_.*|tap_.*|por_n|scan_.*", "south"),
]
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
SCAN_CELL = re.compile(r"sg13g2_sdfrbp_\d+")
LOCKUP_CELL = re.compile(r"sg13g2_dllrq_\d+")
CHAINS = 8

# Spare sets: the cells of one set, the share of row sites within reach of a set, and the share of
# squares of two pitches inside the core that hold enough sets for a fix of a region
SPARE_SET = {"inv0": "sg13g2_inv_1", "inv1": "sg13g2_inv_1", "nand2": "sg13g2_nand2_1",
             "nor2": "sg13g2_nor2_1", "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1",
             "a22oi": "sg13g2_a22oi_1", "mux2": "sg13g2_mux2_1", "xor2": "sg13g2_xor2_1",
             "buf": "sg13g2_buf_1", "ff0": "sg13g2_dfrbpq_1", "ff1": "sg13g2_dfrbpq_1",
             "hi": "sg13g2_tiehi", **{f"lo{n}": "sg13g2_tielo" for n in range(7)}}
SPARE_REACH = 150.0
SPARE_WITHIN_REACH = 98.5
SPARE_REGION_SETS = 3
SPARE_REGIONS = 97.5


class Results:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, text):
        state = "PASS" if passed else "FAIL"
        if not passed:
            self.failed += 1
        print(f"{state:9} {name:22} {text}")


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


def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    layout = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout["units"] = units
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(v) / units for v in die.groups())

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    layout["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": ORIENTATIONS.get(place.group(4), place.group(4)) if place else None,
        }
    layout["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    layout["pins"] = pins

    blockages = []
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for statement in match.group(1).split(";"):
            if "PLACEMENT" in statement and "SOFT" not in statement and "PARTIAL" not in statement:
                for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    blockages.append(tuple(int(v) / units for v in box))
    layout["blockages"] = blockages

    nets = {}
    net_layers = defaultdict(set)
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        name = words[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[name] = [(inst, pin) for inst, pin in connections]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            net_layers[layer].add(name)
    layout["nets"] = nets
    layout["net_layers"] = net_layers

    special_layers = set()
    for statement in def_statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)\s+\d+", statement))
        special_layers.update(re.findall(r"\+\s+RECT\s+(\S+)", statement))
        special_layers.update(re.findall(r"\+\s+POLYGON\s+(\S+)", statement))
    layout["special_layers"] = special_layers
    return layout


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def macro_key(name, master):
    if "512x64" in master:
        match = re.search(r"(\d+)\D*u_sram_([ab])", name)
        if match:
            return match.group(2) + match.group(1)
    if "512x32" in master:
        match = re.search(r"u_grid_sram([01])", name)
        if match:
            return "g" + match.group(1)
    return None


def overlaps(first, second, tolerance=1e-6):
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


def check_outline(layout, settings, sizes, results, utilization_tolerance):
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    results.report("outline", abs(width / height - 1.5) < 0.002,
                   f"die {width:.2f} x {height:.2f} um, ratio {width / height:.4f} (3:2)")

    row_boxes = []
    for _site, rx, ry, count_x, count_y, step_x, step_y in layout["rows"]:
        site_width = int(step_x) / layout["units"] if int(count_x) > 1 else 0
        rx, ry = int(rx) / layout["units"], int(ry) / layout["units"]
        row_boxes.append((rx, ry, rx + int(count_x) * site_width, ry + 3.78))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    margins = [core[0] - x0, core[1] - y0, x1 - core[2], y1 - core[3]]
    results.report("core margin", all(5 <= m <= 15 for m in margins),
                   "west/south/east/north " + " ".join(f"{m:.2f}" for m in margins) + " um (about 10)")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    unknown = set()
    for component in layout["components"].values():
        master = component["master"]
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    if unknown:
        results.report("utilization", False, "no LEF size for " + ", ".join(sorted(unknown)))
    else:
        planned = float(settings.get("PLANNED_UTILIZATION", "nan"))
        utilization = 100 * cell_area / core_area
        results.report("utilization", abs(utilization - planned) <= utilization_tolerance,
                       f"{utilization:.1f}% of the core against {planned:.0f}% planned "
                       f"(within {utilization_tolerance:g} points)")
    return core


def check_macros(layout, settings, sizes, core, results):
    macros = {}
    for name, component in layout["components"].items():
        if component["master"].startswith("RM_IHPSG13"):
            width, height = sizes[component["master"]]
            if component["orient"] in ("R90", "R270", "MX90", "MY90"):
                width, height = height, width
            box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
            macros[name] = {"key": macro_key(name, component["master"]), "box": box, **component}

    keys = sorted(m["key"] for m in macros.values() if m["key"])
    expected = sorted(k for _orient, row in PLANNED_MACROS.values() for k in row)
    results.report("macros found", keys == expected and len(macros) == 12,
                   f"{len(macros)} memories, by path {' '.join(keys)}")
    if keys != expected:
        return
    by_key = {m["key"]: m for m in macros.values()}

    legal = True
    problems = []
    for name, macro in macros.items():
        box = macro["box"]
        if macro["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {macro['status']}")
        if any(round(v * 1000) % 5 for v in box[:2]):
            problems.append(f"{name} is off the 5 nm grid")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append(f"{name} leaves the core")
        for other, other_macro in macros.items():
            if other > name and overlaps(box, other_macro["box"]):
                problems.append(f"{name} overlaps {other}")
    legal = not problems
    results.report("macros legal", legal, "fixed, on grid, in the core, no overlap" if legal else "; ".join(problems))

    row_tops = {}
    problems = []
    for row, (orient, keys_in_row) in PLANNED_MACROS.items():
        members = [by_key[k] for k in keys_in_row]
        for macro in members:
            if macro["orient"] != orient:
                problems.append(f"{macro['key']} is {macro['orient']}, planned {orient}")
        if len({round(m["box"][1], 3) for m in members}) != 1:
            problems.append(f"row {row} is not level")
        if members[0]["box"][0] >= members[1]["box"][0]:
            problems.append(f"row {row} has its columns swapped")
        row_tops[row] = (members[0]["box"][1], members[0]["box"][3])
    for row in range(1, 6):
        if row_tops[row][0] <= row_tops[row + 1][0]:
            problems.append(f"row {row} is not above row {row + 1}")
    results.report("macro rows", not problems,
                   "six rows, set A R0 over set B MX, in the planned order" if not problems else "; ".join(problems))

    heights = [row_tops[upper][0] - row_tops[lower][1] for upper, lower in CHANNELS]
    minimum = float(settings.get("MIN_CHANNEL_HEIGHT", "100"))
    results.report("channels", all(h >= minimum for h in heights),
                   "heights " + " ".join(f"{h:.2f}" for h in heights) + f" um (at least {minimum:g})")
    seams = [row_tops[upper][0] - row_tops[lower][1] for upper, lower in ABUTTED]
    planned_seam = float(settings.get("MACRO_SEAM", "4"))
    results.report("back-to-back rows", all(abs(s - planned_seam) <= 0.5 for s in seams),
                   "rows 2 and 3, 4 and 5 with seams of " + " and ".join(f"{s:.2f}" for s in seams)
                   + f" um (planned {planned_seam:g}, no halo)")

    west = [by_key[k]["box"] for k in ("a0", "b0", "a2", "b2", "a4", "b4")]
    east = [by_key[k]["box"] for k in ("a1", "b1", "a3", "b3", "g0", "g1")]
    gap = min(e[0] for e in east) - max(w[2] for w in west)
    planned_gap = float(settings.get("MACRO_COLUMN_GAP", "60"))
    results.report("column gap", planned_gap <= gap <= planned_gap + 1, f"{gap:.2f} um (planned {planned_gap:g})")
    gap_box = (max(w[2] for w in west), core[1], min(e[0] for e in east), core[3])
    intruders = [b for b in layout["blockages"] if overlaps(b, gap_box)]
    results.report("gap kept open", not intruders,
                   "no halo or hard blockage in the gap" if not intruders else f"{len(intruders)} hard blockages in the gap")
    west_column = min(w[0] for w in west) - core[0]
    east_column = core[2] - max(e[2] for e in east)
    results.report("side columns", 400 <= west_column <= 500 and 400 <= east_column <= 520,
                   f"west {west_column:.2f} um, east {east_column:.2f} um, halos included (about 440 and 460)")

    halo = float(settings.get("MACRO_HALO", "10"))
    problems = []
    for key in ("a0", "a1", "b0", "b1", "a2", "a3", "b2", "b3", "a4", "b4", "g0", "g1"):
        box = by_key[key]["box"]
        faces = {}
        if box[1] > core[1] + 0.05 and not any(0 <= box[1] - o["box"][3] <= planned_seam + 0.5 and o["box"][0] <= box[0]
                                                and o["box"][2] >= box[2] for o in macros.values()):
            faces["south"] = (box[0], box[1] - halo, box[2], box[1])
        if box[3] < core[3] - 0.05 and not any(0 <= o["box"][1] - box[3] <= planned_seam + 0.5 and o["box"][0] <= box[0]
                                                and o["box"][2] >= box[2] for o in macros.values()):
            faces["north"] = (box[0], box[3], box[2], box[3] + halo)
        if box[0] < gap_box[0]:
            faces["west"] = (box[0] - halo, box[1], box[0], box[3])
        if box[2] > gap_box[2]:
            faces["east"] = (box[2], box[1], box[2] + halo, box[3])
        for side, strip in faces.items():
            inner = (strip[0] + 0.5, strip[1] + 0.5, strip[2] - 0.5, strip[3] - 0.5)
            covered = [b for b in layout["blockages"] if b[0] <= inner[0] and b[1] <= inner[1]
                       and b[2] >= inner[2] and b[3] >= inner[3]]
            wider = [b for b in covered if (b[2] - b[0] if side in ("west", "east") else b[3] - b[1]) > 1.5 * halo]
            if not covered:
                problems.append(f"{key} {side} has no halo")
            elif wider:
                problems.append(f"{key} {side} halo is over {1.5 * halo:g} um")
    results.report("halos", not problems, f"{halo:g} um where a macro faces logic" if not problems else "; ".join(problems))

    intruders = []
    for name, component in layout["components"].items():
        if component["master"].startswith("RM_IHPSG13") or component["x"] is None:
            continue
        width, height = sizes.get(component["master"], (0, 0))
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for macro in macros.values():
            if overlaps(box, macro["box"]):
                intruders.append(name)
                break
    results.report("cells off macros", not intruders,
                   "no cell on a macro" if not intruders else f"{len(intruders)} cells on macros, such as {intruders[0]}")


def check_pins(layout, results):
    x0, y0, x1, y1 = layout["die"]
    problems = []
    counted = 0
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            problems.append(f"{name} unplaced")
            continue
        for pattern, side in PIN_SIDES:
            if re.fullmatch(pattern, re.sub(r"\\?\[.*", "", name)):
                counted += 1
                at = {"west": abs(pin["x"] - x0) < 1, "east": abs(pin["x"] - x1) < 1,
                      "south": abs(pin["y"] - y0) < 1}[side]
                middle = side == "south" or abs(pin["y"] - (y0 + y1) / 2) < (y1 - y0) / 6
                if not at or not middle:
                    problems.append(f"{name} not on the {side} edge" + ("" if middle else " at mid-height"))
                break
        else:
            problems.append(f"{name} has no planned side")
    results.report("pin sides", not problems,
                   f"{counted} pins: feature input west, vector output east, at mid-height; APB, TAP, scan south"
                   if not problems else "; ".join(problems[:6]) + (" ..." if len(problems) > 6 else ""))


def check_layers(layout, settings, results):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    good = low in order and high in order and order.index(low) <= order.index(high) <= order.index("TopMetal1")
    results.report("routing layers", good, f"signals on {low} to {high} (Metal1 to TopMetal1 allowed)")
    signal_top = sorted(layout["net_layers"].get("TopMetal2", set()))
    supply_top = "TopMetal2" in layout["special_layers"]
    results.report("TopMetal2 empty", not signal_top and not supply_top,
                   "no wire or strap on TopMetal2" if not signal_top and not supply_top
                   else f"{len(signal_top)} nets and {'supply straps' if supply_top else 'no supply'} on TopMetal2")
    supply_pins = {pin["layer"] for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    results.report("supply pins", supply_pins == {"TopMetal1"},
                   f"supply pins on {', '.join(sorted(l for l in supply_pins if l)) or 'no layer'} (TopMetal1)")


def check_settings(settings, results):
    problems = []
    cluster = settings.get("CTS_CLUSTER_SIZE")
    if cluster is None or int(cluster) > 8:
        problems.append(f"CTS_CLUSTER_SIZE {cluster} (at most 8)")
    if "decap" in settings.get("FILL_CELLS", "decap"):
        problems.append("FILL_CELLS holds decap cells or is unset")
    if settings.get("MACRO_PLACE_HALO") != "0 0":
        problems.append(f"MACRO_PLACE_HALO {settings.get('MACRO_PLACE_HALO')} would close the column gap")
    results.report("flow settings", not problems,
                   "clock clusters of 8 at most, fill without decap, halos by the floorplan"
                   if not problems else "; ".join(problems))


# Timing repair after stitching adds buffers and inverter pairs on shift paths. Their polarity is
# checked by the chain description, so here they are only followed.
REPEATER = re.compile(r"sg13g2_(buf|dlygate|inv)")
REPEATER_DEPTH = 32


def check_chains(layout, results):
    components = layout["components"]
    pin_net = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    scan_cells = [n for n, c in components.items() if SCAN_CELL.fullmatch(c["master"])]

    def next_cells(net, depth=0):
        found = []
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master", "")
            if SCAN_CELL.fullmatch(master) and pin == "SCD":
                found.append(inst)
            elif LOCKUP_CELL.fullmatch(master) and pin == "D":
                found.append(inst)
            elif REPEATER.match(master) and pin == "A" and depth < REPEATER_DEPTH:
                output = pin_net.get((inst, "Y" if master.startswith("sg13g2_inv") else "X"))
                if output:
                    found.extend(next_cells(output, depth + 1))
        return found

    def reaches_port(net, port, depth=0):
        if ("PIN", port) in layout["nets"].get(net, []):
            return True
        for inst, pin in layout["nets"].get(net, []):
            master = components.get(inst, {}).get("master", "")
            if REPEATER.match(master) and pin == "A" and depth < REPEATER_DEPTH:
                output = pin_net.get((inst, "Y" if master.startswith("sg13g2_inv") else "X"))
                if output and reaches_port(output, port, depth + 1):
                    return True
        return False

    lengths = []
    problems = []
    for index in range(CHAINS):
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        end = f"scan_out[{index}]"
        if not start:
            problems.append(f"scan_in[{index}] drives nothing")
            continue
        length = 0
        net = start
        seen = set()
        while not reaches_port(net, end):
            following = [c for c in next_cells(net) if c not in seen]
            if len(following) != 1:
                problems.append(f"chain {index} breaks after {length} cells")
                length = None
                break
            cell = following[0]
            seen.add(cell)
            if SCAN_CELL.fullmatch(components[cell]["master"]):
                length += 1
            net = pin_net.get((cell, "Q"))
            if net is None:
                problems.append(f"chain {index}: {cell} drives nothing")
                length = None
                break
        if length is not None:
            lengths.append(length)

    if problems:
        results.report("scan chains", False, "; ".join(problems[:4]))
        return
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1
    results.report("scan chains", len(lengths) == CHAINS and sum(lengths) == len(scan_cells) and spread <= 0.02,
                   f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} cells ({100 * spread:.1f}% apart, "
                   f"at most 2%), {sum(lengths)} of {len(scan_cells)} scan cells")


def check_spares(layout, results):
    sets = defaultdict(dict)
    for name, cell in layout["components"].items():
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if match:
            sets[match.group(1)][match.group(2)] = cell
    if not sets:
        results.report("spare sets", True, "no spare cell in the layout")
        return
    incomplete = [number for number, cells in sets.items()
                  if {role: cell["master"] for role, cell in cells.items()} != SPARE_SET]
    in_chains = [f"spare_{number}_{role}" for number, cells in sets.items() for role, cell in cells.items()
                 if SCAN_CELL.fullmatch(cell["master"])]
    results.report("spare sets", not incomplete and not in_chains,
                   f"{len(sets)} sets of {len(SPARE_SET)} cells, none a scan cell" if not incomplete and not in_chains
                   else f"sets with other cells: {', '.join(sorted(incomplete)[:5])}; scan cells: {', '.join(in_chains[:5])}")

    centers = [(sum(c["x"] for c in cells.values()) / len(cells), sum(c["y"] for c in cells.values()) / len(cells))
               for cells in sets.values()]
    x0, y0, x1, y1 = layout["die"]
    samples = []
    for _site, rx, ry, count_x, _count_y, step_x, _step_y in layout["rows"]:
        for k in range(0, int(count_x), 20):
            samples.append(((int(rx) + k * int(step_x)) / layout["units"], int(ry) / layout["units"]))
    near = [min(math.hypot(x - cx, y - cy) for cx, cy in centers) for x, y in samples]
    within = 100 * sum(d <= SPARE_REACH for d in near) / len(near)
    enough = 0
    for x, y in samples:
        sx = min(max(x, x0 + SPARE_REACH), x1 - SPARE_REACH)
        sy = min(max(y, y0 + SPARE_REACH), y1 - SPARE_REACH)
        count = sum(abs(sx - cx) <= SPARE_REACH and abs(sy - cy) <= SPARE_REACH for cx, cy in centers)
        enough += count >= SPARE_REGION_SETS
    regions = 100 * enough / len(samples)
    results.report("spare spread", within >= SPARE_WITHIN_REACH and regions >= SPARE_REGIONS,
                   f"{within:.1f}% of row sites within {SPARE_REACH:g} um of a set (at least {SPARE_WITHIN_REACH:g}), "
                   f"worst {max(near):.0f} um; {regions:.1f}% of {2 * SPARE_REACH:g} um squares with "
                   f"{SPARE_REGION_SETS} sets or more (at least {SPARE_REGIONS:g})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--utilization-tolerance", type=float, default=2.0)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    layout = read_def(args.def_file)
    settings = read_config(args.config)
    results = Results()

    core = check_outline(layout, settings, sizes, results, args.utilization_tolerance)
    check_macros(layout, settings, sizes, core, results)
    check_pins(layout, results)
    check_layers(layout, settings, results)
    check_settings(settings, results)
    check_chains(layout, results)
    check_spares(layout, results)

    print(f"floorplan check: {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())

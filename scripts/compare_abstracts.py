#!/usr/bin/env python3
"""Compares two abstracts of the block: outline, pins with their shapes, and antenna figures.

Exits 1 when the outline, a pin's name, direction, use or shapes differ. Antenna figures may
differ between layouts and are listed, not judged.

With --interface, abstracts on different outlines are held to the same pin names, directions,
uses and layers, the same edge for each signal pin and the same order along each edge. The
outline, pin positions, supply shapes and antenna figures are listed. An abstract that cannot be
read then exits 2.
"""

import argparse
import re
import sys

EDGES = ("west", "east", "north", "south")
SUPPLY_USES = ("POWER", "GROUND")

# A shape counts as on an edge within half a database unit (1000 to the micron).
EDGE_TOLERANCE = 0.0005


class Unreadable(Exception):
    pass


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise Unreadable(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                if len(words) < 2:
                    raise Unreadable(f"{path}: pin {name}: LAYER without a name")
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                shapes.append((layer, " ".join(words[:-1] if words[-1] == ";" else words)))
        antenna = sorted(
            " ".join(line.split()) for line in pin_body.splitlines() if line.strip().startswith("ANTENNA")
        )
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": sorted(shapes),
            "antenna": antenna,
        }
    if not pins:
        raise Unreadable(f"{path}: no PIN")
    return {
        "name": macro.group(1),
        "size": (size.group(1), size.group(2)),
        "origin": (origin.group(1), origin.group(2)) if origin else None,
        "pins": pins,
        "pin_statements": len(re.findall(r"^\s*PIN\s+\S+", body, re.M)),
    }


# The gate and diffusion areas are what the chip's antenna check takes from the abstract. The
# partial areas and ratios describe the block's own routes to the pin, which move with any layout.
def areas(figures):
    return [figure for figure in figures if figure.split()[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA")]


def values(figures):
    return sorted(" ".join(figure.split()[:2]) for figure in areas(figures))


def compare_same(first, second):
    faults = []
    for key in ("name", "size", "origin"):
        if first[key] != second[key]:
            faults.append(f"{key}: {first[key]} against {second[key]}")

    names = sorted(set(first["pins"]) | set(second["pins"]))
    antenna_changes = []
    for name in names:
        if name not in first["pins"] or name not in second["pins"]:
            faults.append(f"pin {name}: only in {'first' if name in first['pins'] else 'second'}")
            continue
        old, new = first["pins"][name], second["pins"][name]
        for key in ("direction", "use", "shapes"):
            if old[key] != new[key]:
                faults.append(f"pin {name}: {key} differs")
        if old["antenna"] != new["antenna"]:
            antenna_changes.append((name, old["antenna"], new["antenna"]))

    supply = [name for name in names if first["pins"][name]["use"] in ("POWER", "GROUND")] if not faults else []
    print(f"outline {first['size'][0]} x {first['size'][1]} um, {len(names)} pins, "
          f"{len(supply)} supply pins")

    value_changes = 0
    layer_changes = 0
    for name, old, new in antenna_changes:
        if values(old) != values(new):
            value_changes += 1
            print(f"antenna areas of {name}: {', '.join(values(old)) or 'none'} -> {', '.join(values(new)) or 'none'}")
        elif areas(old) != areas(new):
            layer_changes += 1
    print(f"{value_changes} pins with other gate or diffusion areas, {layer_changes} with the same areas "
          f"on another top layer, {len(antenna_changes)} with other antenna figures of any kind")
    for fault in faults:
        print(f"ABSTRACT DIFFERS: {fault}")
    if faults:
        return 1
    print("abstracts agree: outline, pins, directions, uses and shapes")
    return 0


def coordinate(word, path, name):
    try:
        return float(word)
    except ValueError:
        raise Unreadable(f"{path}: pin {name}: {word} is not a coordinate") from None


def bounding_box(shape, path, name):
    words = shape.replace(";", " ").split()
    if len(words) > 2 and words[1] == "MASK":
        words = words[:1] + words[3:]
    numbers = [coordinate(word, path, name) for word in words[1:]]
    if words[0] == "RECT":
        readable = len(numbers) == 4
    else:
        readable = len(numbers) >= 6 and len(numbers) % 2 == 0
    if not readable:
        raise Unreadable(f"{path}: pin {name}: cannot read {shape}")
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def place_on_edge(boxes, outline, path, name):
    left, bottom, right, top = outline
    touching = {}
    for box in boxes:
        x0, y0, x1, y1 = box
        for edge, on_edge in (("west", x0 <= left + EDGE_TOLERANCE), ("east", x1 >= right - EDGE_TOLERANCE),
                              ("north", y1 >= top - EDGE_TOLERANCE), ("south", y0 <= bottom + EDGE_TOLERANCE)):
            if on_edge:
                touching.setdefault(edge, []).append(box)
    if len(touching) != 1:
        raise Unreadable(f"{path}: signal pin {name} lies on {' and '.join(sorted(touching)) or 'no'} edge "
                         f"of the outline")

    (edge, on_edge), = touching.items()
    if edge in ("west", "east"):
        low, high = min(box[1] for box in on_edge), max(box[3] for box in on_edge)
    else:
        low, high = min(box[0] for box in on_edge), max(box[2] for box in on_edge)
    return edge, (low + high) / 2, round(high - low, 4)


def read_interface(path):
    try:
        abstract = read_abstract(path)
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}") from None
    if abstract["pin_statements"] != len(abstract["pins"]):
        raise Unreadable(f"{path}: {abstract['pin_statements']} PIN statements but {len(abstract['pins'])} "
                         f"pins end with their name")

    width, height = (coordinate(word, path, "SIZE") for word in abstract["size"])
    shift = [coordinate(word, path, "ORIGIN") for word in abstract["origin"]] if abstract["origin"] else [0, 0]
    if width <= 0 or height <= 0:
        raise Unreadable(f"{path}: SIZE {width} BY {height}")
    abstract["outline"] = (-shift[0], -shift[1], width - shift[0], height - shift[1])

    for name, pin in abstract["pins"].items():
        for key in ("direction", "use"):
            if pin[key] is None:
                raise Unreadable(f"{path}: pin {name} has no {key.upper()}")
        if not pin["shapes"]:
            raise Unreadable(f"{path}: pin {name} has no shape")
        if any(layer is None for layer, _ in pin["shapes"]):
            raise Unreadable(f"{path}: pin {name} has a shape before any LAYER")
        pin["layers"] = sorted({layer.rstrip(";") for layer, _ in pin["shapes"]})
        boxes = [bounding_box(shape, path, name) for _, shape in pin["shapes"]]
        if pin["use"] not in SUPPLY_USES:
            pin["edge"], pin["position"], pin["width"] = place_on_edge(boxes, abstract["outline"], path, name)
    return abstract


def edge_order(abstract, names):
    pins = abstract["pins"]
    return [name for _, name in sorted((pins[name]["position"], name) for name in names)]


def compare_interface(first, second):
    faults = []
    listed = []
    if first["name"] != second["name"]:
        faults.append(f"macro {first['name']} against {second['name']}")
    origins = [" ".join(abstract["origin"] or ["none"]) for abstract in (first, second)]
    listed.append(f"outline SIZE {' BY '.join(first['size'])} against {' BY '.join(second['size'])}, "
                  f"ORIGIN {origins[0]} against {origins[1]}")

    # Pins
    names = sorted(set(first["pins"]) | set(second["pins"]))
    on_edge = {edge: [] for edge in EDGES}
    supply = []
    other_widths = []
    antenna_changes = []
    area_changes = []
    for name in names:
        if name not in first["pins"] or name not in second["pins"]:
            faults.append(f"pin {name}: only in {'first' if name in first['pins'] else 'second'}")
            continue
        old, new = first["pins"][name], second["pins"][name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                faults.append(f"pin {name}: {key} {old[key]} against {new[key]}")
        if old["layers"] != new["layers"]:
            faults.append(f"pin {name}: layers {' '.join(old['layers'])} against {' '.join(new['layers'])}")
        if old["antenna"] != new["antenna"]:
            antenna_changes.append(name)
            if values(old["antenna"]) != values(new["antenna"]):
                area_changes.append(name)
        if old["use"] in SUPPLY_USES and new["use"] in SUPPLY_USES:
            supply.append(name)
        elif old["use"] in SUPPLY_USES or new["use"] in SUPPLY_USES:
            continue
        elif old["edge"] != new["edge"]:
            faults.append(f"pin {name}: {old['edge']} edge against {new['edge']} edge")
        else:
            on_edge[old["edge"]].append(name)
            if old["width"] != new["width"]:
                other_widths.append(name)

    # Order and offsets along each edge
    for edge in EDGES:
        if not on_edge[edge]:
            continue
        first_order = edge_order(first, on_edge[edge])
        second_order = edge_order(second, on_edge[edge])
        places = [place for place, pair in enumerate(zip(first_order, second_order)) if pair[0] != pair[1]]
        if places:
            faults.append(f"{edge} edge: {len(places)} of {len(first_order)} pins in another order, first at "
                          f"place {places[0] + 1} ({first_order[places[0]]} against {second_order[places[0]]})")
        offsets = [second["pins"][name]["position"] - first["pins"][name]["position"] for name in on_edge[edge]]
        listed.append(f"{edge} edge: {len(offsets)} pins, moved {min(offsets):+.2f} to {max(offsets):+.2f} um "
                      f"along the edge")
    if other_widths:
        listed.append(f"{len(other_widths)} signal pins with another width along the edge, "
                      f"first {other_widths[0]}")

    # Supply pins and antenna figures
    for name in supply:
        old, new = first["pins"][name], second["pins"][name]
        listed.append(f"{name} ({old['use']}): {len(old['shapes'])} shapes against {len(new['shapes'])}, "
                      f"on {' '.join(new['layers'])}")
    listed.append(f"antenna figures: {len(area_changes)} pins with other gate or diffusion areas, "
                  f"{len(antenna_changes)} with other figures of any kind")

    signal = sum(len(pins) for pins in on_edge.values())
    print(f"interface of {first['name']}: {len(names)} pins, {len(supply)} supply pins, {signal} signal pins "
          f"on the same edge in both ({', '.join(f'{edge} {len(on_edge[edge])}' for edge in EDGES)})")
    for line in listed:
        print(f"by design: {line}")
    for fault in faults:
        print(f"INTERFACE DIFFERS: {fault}")
    if faults:
        return 1
    print("interfaces agree: pin names, directions, uses, layers, edges and order along each edge")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--interface", action="store_true",
                        help="compare only what a chip on another outline relies on: pin names, directions, "
                             "uses, layers, edges and order along each edge (exit 2 on an unreadable abstract)")
    arguments = parser.parse_args()

    if not arguments.interface:
        try:
            first = read_abstract(arguments.first)
            second = read_abstract(arguments.second)
        except Unreadable as error:
            raise SystemExit(str(error))
        return compare_same(first, second)

    try:
        first = read_interface(arguments.first)
        second = read_interface(arguments.second)
    except Unreadable as error:
        print(f"ABSTRACT UNREADABLE: {error}")
        return 2
    return compare_interface(first, second)


if __name__ == "__main__":
    sys.exit(main())

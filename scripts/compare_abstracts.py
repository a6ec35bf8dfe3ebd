#!/usr/bin/env python3
"""Compares two abstracts of the block: outline, pins with their shapes, and antenna figures.

Exits 1 when the outline, a pin's name, direction, use or shapes differ. Antenna figures may
differ between layouts and are listed, not judged.
"""

import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size:
        raise SystemExit(f"{path}: no SIZE")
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
        raise SystemExit(f"{path}: no PIN")
    return {
        "name": macro.group(1),
        "size": (size.group(1), size.group(2)),
        "origin": (origin.group(1), origin.group(2)) if origin else None,
        "pins": pins,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    first = read_abstract(arguments.first)
    second = read_abstract(arguments.second)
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
    # The gate and diffusion areas are what the chip's antenna check takes from the abstract. The
    # partial areas and ratios describe the block's own routes to the pin, which move with any layout.
    def areas(figures):
        return [figure for figure in figures if figure.split()[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA")]

    def values(figures):
        return sorted(" ".join(figure.split()[:2]) for figure in areas(figures))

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


if __name__ == "__main__":
    sys.exit(main())

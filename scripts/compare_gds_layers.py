#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of one block, judged against the layers a fix may change."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PASS, FAIL, CANNOT_RUN = 0, 1, 2

# The SRAM macros carry their cell outline on 235/4, which the kit's layer
# properties do not list. The kit's density deck uses that layer in place of
# prBoundary, so it is named as a prBoundary datatype here.
EXTRA_LAYERS = {(235, 4): "prBoundary.boundary"}

# Labels become 2 x 2 dbu boxes that carry their string as this property, so
# that a property-constrained NOT finds every label missing on the other side.
LABEL_PROPERTY = 1


class CannotRun(Exception):
    pass


def read_layer_names(path):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"no layer properties file: {path}")
    names = {}
    for entry in ElementTree.parse(path).iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    names.update(EXTRA_LAYERS)
    return names


def base_name(full_name):
    return full_name.split(".")[0]


def read_gds(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no such file: {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    return layout


def find_top(layout, path, name):
    if name:
        if not layout.has_cell(name):
            raise CannotRun(f"{path}: no cell {name}")
        return layout.cell(name)
    tops = layout.top_cells()
    if len(tops) != 1:
        found = ", ".join(cell.name for cell in tops) or "none"
        raise CannotRun(f"{path}: expected one top cell, found {found}")
    return tops[0]


def layer_numbers(layout, path):
    numbers = set()
    for info in layout.layer_infos():
        if info.layer < 0 or info.datatype < 0:
            raise CannotRun(f"{path}: layer without a GDS number: {info}")
        numbers.add((info.layer, info.datatype))
    return numbers


def shapes_of(layout, top, number):
    index = layout.find_layer(*number)
    if index is None:
        index = layout.layer(*number)
    return top.begin_shapes_rec(index)


def compare_layer(base, base_top, changed, changed_top, number, store):
    """Returns XOR area in dbu2, the bounding box of all differences and the count of unmatched labels."""
    base_shapes = shapes_of(base, base_top, number)
    changed_shapes = shapes_of(changed, changed_top, number)

    # shapes
    difference = db.Region(base_shapes, store) ^ db.Region(changed_shapes, store)
    area = 0
    box = db.Box()
    if not difference.is_empty():
        area = difference.area()
        box = difference.bbox()

    # labels
    base_labels = db.Texts(base_shapes, store).polygons(1, LABEL_PROPERTY)
    changed_labels = db.Texts(changed_shapes, store).polygons(1, LABEL_PROPERTY)
    same = db.Region.SamePropertiesConstraint
    unmatched = base_labels.not_(changed_labels, same) + changed_labels.not_(base_labels, same)
    labels = 0
    if not unmatched.is_empty():
        labels = unmatched.count()
        box += unmatched.bbox()
    return area, box, labels


def format_box(box, dbu):
    if box.empty():
        return "-"
    return "({:.3f}, {:.3f}; {:.3f}, {:.3f})".format(
        box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu
    )


def compare(args):
    started = time.monotonic()
    names = read_layer_names(args.layer_properties)
    by_base = {}
    for number, full_name in names.items():
        by_base.setdefault(base_name(full_name), []).append(number)

    # allowed names
    allowed = set()
    for item in args.allow:
        for name in filter(None, re.split(r"[,\s]+", item)):
            if name not in by_base:
                hint = [known for known in by_base if known.lower() == name.lower()]
                suffix = f" (the kit spells it {hint[0]})" if hint else ""
                raise CannotRun(f"unknown layer name: {name}{suffix}")
            allowed.add(name)

    # layouts
    base = read_gds(args.base)
    changed = read_gds(args.changed)
    if changed.dbu != base.dbu:
        raise CannotRun(f"database units differ: {base.dbu} and {changed.dbu} um")
    base_top = find_top(base, args.base, args.top)
    changed_top = find_top(changed, args.changed, args.top)
    numbers = sorted(layer_numbers(base, args.base) | layer_numbers(changed, args.changed))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in numbers if (layer, datatype) not in names]
    if unnamed:
        raise CannotRun("layers not in the layer properties: " + " ".join(unnamed))

    print(f"base     {args.base} (top {base_top.name})")
    print(f"changed  {args.changed} (top {changed_top.name})")
    print(f"layers   {args.layer_properties}")
    for name in sorted(allowed):
        covered = " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(by_base[name]))
        print(f"allowed  {name}: {covered}")
    if not allowed:
        print("allowed  none")

    # layer by layer
    threads = max(1, min(args.threads, 4))
    store = db.DeepShapeStore()
    store.threads = threads
    rows = []
    for number in numbers:
        area, box, labels = compare_layer(base, base_top, changed, changed_top, number, store)
        if area == 0 and labels == 0:
            continue
        full_name = names[number]
        rows.append((full_name, number, area * base.dbu ** 2, labels, box, base_name(full_name) in allowed))

    # report
    print(f"compared {len(numbers)} layer/datatype pairs in deep mode, {threads} threads")
    if rows:
        print(f"{'layer':<22}{'number':>8}{'XOR um2':>16}{'labels':>8}  {'bbox um':<46}verdict")
    for full_name, number, area, labels, box, ok in rows:
        print(f"{full_name:<22}{f'{number[0]}/{number[1]}':>8}{area:>16.4f}{labels:>8}  "
              f"{format_box(box, base.dbu):<46}{'allowed' if ok else 'NOT ALLOWED'}")

    masks = sorted({base_name(row[0]) for row in rows})
    refused = sorted({base_name(row[0]) for row in rows if not row[5]})
    status = FAIL if refused else PASS
    print(f"masks changed: {', '.join(masks) or 'none'}")
    if refused:
        print(f"not allowed:   {', '.join(refused)}")
    print(f"result: {'PASS' if status == PASS else 'FAIL'}, {len(rows)} of {len(numbers)} "
          f"layer/datatype pairs differ, run time {time.monotonic() - started:.1f} s")
    return status


def main():
    pdk = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="base GDS")
    parser.add_argument("changed", help="changed GDS")
    parser.add_argument("--top", help="top cell (default: the only top cell of each file)")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="kit layer names that may change, for example Metal1 Via1 Metal2")
    parser.add_argument("--layer-properties",
                        default=os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=4, help="at most 4")
    args = parser.parse_args()
    try:
        return compare(args)
    except CannotRun as error:
        print(f"cannot run: {error}", file=sys.stderr)
    except Exception as error:
        print(f"cannot run: {type(error).__name__}: {error}", file=sys.stderr)
    print("result: CANNOT RUN")
    return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())

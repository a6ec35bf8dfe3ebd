#!/usr/bin/env python3
"""Copies a GDS with one standard cell instance moved by one site or swapped for another cell."""

import argparse
import sys

import klayout.db as db

# Placers name instances in GDS property 1 (the DEF component name).
NAME_PROPERTY = 1
SKIPPED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tiel", "sg13g2_tieh", "sg13g2_antenna")


def instance_name(instance):
    return instance.property(NAME_PROPERTY) if instance.has_prop_id() else None


def pick(top, wanted):
    candidates = []
    for instance in top.each_inst():
        cell = instance.cell.name
        name = instance_name(instance)
        if name is None or not cell.startswith("sg13g2_"):
            continue
        if wanted:
            if name == wanted:
                return instance
        elif not cell.startswith(SKIPPED):
            candidates.append((name, instance))
    if wanted or not candidates:
        sys.exit(f"no standard cell instance {wanted or ''} in {top.name}")
    return min(candidates, key=lambda item: item[0])[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="GDS to copy")
    parser.add_argument("output", help="GDS to write")
    parser.add_argument("--instance", help="instance name (default: the first logic cell by name)")
    parser.add_argument("--dx", type=float, default=0.48, help="move in um, one site by default")
    parser.add_argument("--swap", help="cell to put in its place instead of moving it")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    instance = pick(top, args.instance)
    before = f"{instance.cell.name} at {instance.dcplx_trans}"

    if args.swap:
        if not layout.has_cell(args.swap):
            sys.exit(f"no cell {args.swap} in {args.source}")
        instance.cell_index = layout.cell(args.swap).cell_index()
        after = f"{args.swap} at {instance.dcplx_trans}"
    else:
        instance.transform(db.DTrans(args.dx, 0.0))
        after = f"{instance.cell.name} at {instance.dcplx_trans}"

    layout.write(args.output)
    print(f"{instance_name(instance)}: {before} -> {after}")
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()

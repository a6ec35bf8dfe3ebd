#!/usr/bin/env python3
"""Check that every supply tap of the locked limits lies on a pin shape of its net in the abstract."""

import argparse
import re
import sys
import tomllib


def pin_shapes(lef_path):
    shapes = {}
    net = None
    layer = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            net = words[1]
            layer = None
        elif words[0] == "END" and len(words) > 1 and words[1] == net:
            net = None
        elif net and words[0] == "LAYER":
            layer = words[1]
        elif net and layer and words[0] == "RECT":
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            if len(numbers) != 4:
                sys.exit(f"unreadable RECT line: {line.strip()}")
            shapes.setdefault((net, layer), []).append(numbers)
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--limits", default="signoff/cfm.limits.toml")
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"no supply taps in {arguments.limits}")

    shapes = pin_shapes(arguments.lef)
    failures = 0
    for net, taps in sources.items():
        for layer, x, y in taps:
            rects = shapes.get((net, layer), [])
            hit = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)
            print(f"{'ok  ' if hit else 'FAIL'} {net} tap ({x}, {y}) on {layer}: "
                  f"{len(rects)} pin shapes of the net on that layer")
            failures += not hit
    print(f"taps on pins: {sum(len(taps) for taps in sources.values()) - failures} of "
          f"{sum(len(taps) for taps in sources.values())}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Compare the total resistance and capacitance of two SPEF files of one layout."""

import argparse
import sys

UNITS = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def totals(path):
    capacitance = 0.0
    resistance = 0.0
    cap_unit = res_unit = None
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "*C_UNIT":
            cap_unit = float(words[1]) * UNITS[words[2]]
        elif key == "*R_UNIT":
            res_unit = float(words[1]) * UNITS[words[2]]
        elif key == "*D_NET":
            capacitance += float(words[2])
        elif key in ("*CONN", "*CAP", "*END"):
            section = None
        elif key == "*RES":
            section = "res"
        elif section == "res":
            if len(words) != 4:
                sys.exit(f"{path}: unreadable resistor line: {line.strip()}")
            resistance += float(words[3])
    if cap_unit is None or res_unit is None:
        sys.exit(f"{path}: no *C_UNIT or *R_UNIT line")
    return capacitance * cap_unit, resistance * res_unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("reference")
    parser.add_argument("--tolerance", type=float, default=5.0, help="percent")
    arguments = parser.parse_args()

    failed = False
    ours = totals(arguments.spef)
    theirs = totals(arguments.reference)
    for name, unit, scale, value, reference in (
            ("capacitance", "pF", 1e12, ours[0], theirs[0]),
            ("resistance", "kohm", 1e-3, ours[1], theirs[1])):
        difference = 100.0 * (value - reference) / reference
        verdict = "ok  " if abs(difference) <= arguments.tolerance else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} total {name}: {value * scale:.1f} against {reference * scale:.1f} {unit} "
              f"({difference:+.1f}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

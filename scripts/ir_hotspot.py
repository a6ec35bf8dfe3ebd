#!/usr/bin/env python3
"""Where a rail's worst static drop lies in sign-off's IR folder, and what draws current near it."""

import argparse
import csv
import math
import re
import sys


def read_watts(path):
    text = open(path).read()
    match = re.search(r'^set ::so::watts \[list (.*)\]$', text, re.M)
    sources = re.search(r'^set ::so::sources \[list (.*)\]$', text, re.M)
    volts = re.search(r'^set ::so::volts "([0-9.]+)"', text, re.M)
    if not match or not sources or not volts:
        raise SystemExit(f"{path}: no instance power, sources or supply voltage")
    words = re.findall(r'"([^"]*)"', match.group(1))
    watts = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    taps = []
    for box in re.findall(r'\[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]', sources.group(1)):
        x0, y0, x1, y1 = (int(value) / 1000 for value in box)
        taps.append(((x0 + x1) / 2, (y0 + y1) / 2))
    if not taps:
        raise SystemExit(f"{path}: no source boxes")
    return watts, taps, float(volts.group(1))


def read_voltages(path):
    places = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            entry = (float(row["Voltage"]), (float(row["X location"]), float(row["Y location"])))
            name = row["Instance"]
            if name not in places or entry[0] < places[name][0]:
                places[name] = entry
    if not places:
        raise SystemExit(f"{path}: no instance voltages")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_folder")
    parser.add_argument("--radius", type=float, default=150.0, help="um around the worst instance")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    for rail in ("VDD", "VSS"):
        watts, taps, volts = read_watts(f"{args.ir_folder}/{rail}.tcl")
        places = read_voltages(f"{args.ir_folder}/{rail}.voltage.csv")
        if rail == "VDD":
            worst = min(places, key=lambda name: places[name][0])
            drop = volts - places[worst][0]
        else:
            worst = max(places, key=lambda name: places[name][0])
            drop = places[worst][0]
        log = open(f"{args.ir_folder}/{rail}.log").read()
        reported = re.search(r"Worstcase IR drop: ([0-9.eE+-]+) V", log)
        if not reported or abs(float(reported.group(1)) - drop) > 0.005 * float(reported.group(1)) + 1e-6:
            raise SystemExit(f"{rail}: the voltages give {drop * 1000:.2f} mV where the log reports "
                             f"{reported.group(1) if reported else 'no worst drop'}: unfinished or unread results")
        x, y = places[worst][1]
        nearest = min(math.dist((x, y), tap) for tap in taps)
        near = [(watts.get(name, 0.0), name) for name, (_, place) in places.items()
                if math.dist(place, (x, y)) <= args.radius]
        total = sum(watts.values())
        near_power = sum(power for power, _ in near)
        print(f"{rail}: worst drop {drop * 1000:.2f} mV ({100 * drop / volts:.2f}%) at {worst} "
              f"({x:.1f}, {y:.1f}) um, {nearest:.0f} um from the nearest tap")
        print(f"{rail}: {near_power * 1000:.2f} mW of {total * 1000:.1f} mW drawn within {args.radius:.0f} um "
              f"by {len(near)} instances, the largest:")
        for power, name in sorted(near, reverse=True)[:args.top]:
            print(f"    {power * 1000:8.3f} mW  {name}")
        macros = sorted((math.dist(place, (x, y)), name) for name, (_, place) in places.items()
                        if name.endswith("u_macro"))
        print(f"{rail}: nearest memories, by their own lowest node on the rail:")
        for distance, name in macros[:args.top]:
            voltage, (macro_x, macro_y) = places[name]
            print(f"    {distance:6.0f} um  {watts.get(name, 0.0) * 1000:6.2f} mW  node ({macro_x:.1f}, {macro_y:.1f}) "
                  f"at {voltage:.6f} V  {name}")


if __name__ == "__main__":
    sys.exit(main())

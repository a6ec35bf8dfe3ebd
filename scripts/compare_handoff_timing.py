#!/usr/bin/env python3
"""Compare the worst slacks timed from the hand-off views with those of the sign-off report."""

import argparse
import json
import re
import sys
from pathlib import Path

# Sign-off items whose worst slack the timer's worst setup or hold slack covers
CHECKS = {
    "setup": ("setup", "output_setup", "recovery"),
    "hold": ("hold", "output_hold", "removal"),
}
SIDES = {"max": "setup", "min": "hold"}


def handoff_slacks(path):
    """Worst slack and worst path of each side, from one timing log."""
    found = {}
    path_type = None
    start = end = None
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(r"worst slack (max|min) (\S+)$", line.strip())
        if match:
            try:
                found.setdefault(SIDES[match.group(1)], {})["slack"] = float(match.group(2))
            except ValueError:
                pass
            continue
        if line.startswith("Startpoint:"):
            start = line.split(None, 1)[1].split(" (")[0]
        elif line.startswith("Endpoint:"):
            end = line.split(None, 1)[1].split(" (")[0]
        elif line.startswith("Path Type:"):
            path_type = line.split()[-1]
            side = SIDES.get(path_type)
            if side and "end" not in found.get(side, {}):
                found.setdefault(side, {}).update(start=start, end=end)
    return found


def signoff_slacks(report, mode, corner):
    """Worst slack and worst path of each side, from the items of the slack check."""
    items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    found = {}
    for side, checks in CHECKS.items():
        for check in checks:
            item = items.get(f"{check}/{mode}/{corner}")
            if item is None:
                continue
            # A failing item ends with a count of the missing endpoints after a semicolon
            match = re.match(r"(-?[\d.eE+-]+) ns \(at least [^)]*\), (.*) to ([^\s;]+)(?:; .*)?$", item["text"])
            if not match:
                sys.exit(f"unreadable sign-off item {item['name']}: {item['text']}")
            slack = float(match.group(1))
            if side not in found or slack < found[side]["slack"]:
                found[side] = {"slack": slack, "check": check, "start": match.group(2), "end": match.group(3)}
    return found


def same_end(handoff_end, signoff_end):
    return signoff_end == handoff_end or signoff_end.startswith(handoff_end + "/")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", type=Path, required=True, help="folder of cfm_MODE_CORNER_timing.log")
    parser.add_argument("--report", type=Path, required=True, help="sign-off report.json")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=SIGNOFF_CORNER")
    # Less than half of the 50 ps hold uncertainty and under a tenth of the
    # functional setup uncertainty, so a larger gap moves the integrator's margins
    parser.add_argument("--tolerance", type=float, default=0.020, help="ns")
    arguments = parser.parse_args()

    report = json.loads(arguments.report.read_text())
    corners = [entry.split("=", 1) for entry in arguments.corner]

    failures = []
    paths = []
    print(f"{'mode':8} {'corner':16} {'setup hand-off':>14} {'sign-off':>9} {'diff':>8}"
          f" {'hold hand-off':>14} {'sign-off':>9} {'diff':>8}")
    for mode in arguments.modes:
        for name, corner in corners:
            log = arguments.logs / f"cfm_{mode}_{name}_timing.log"
            ours = handoff_slacks(log) if log.is_file() else {}
            theirs = signoff_slacks(report, mode, corner)
            cells = []
            for side in ("setup", "hold"):
                handoff = ours.get(side, {}).get("slack")
                signoff = theirs.get(side, {}).get("slack")
                if handoff is None:
                    failed = log.with_name(log.name + ".failed")
                    reason = f"session failed, see {failed}" if failed.is_file() else f"no slack in {log}"
                    failures.append(f"{mode} {corner} {side}: {reason}")
                if signoff is None:
                    failures.append(f"{mode} {corner} {side}: no sign-off item in {arguments.report}")
                if handoff is None or signoff is None:
                    cells.append(f"{'-' if handoff is None else f'{handoff:.4f}':>14} "
                                 f"{'-' if signoff is None else f'{signoff:.4f}':>9} {'-':>8}")
                    continue
                difference = handoff - signoff
                mark = " "
                if abs(difference) > arguments.tolerance:
                    mark = "!"
                    failures.append(f"{mode} {corner} {side}: hand-off {handoff:.4f} ns against sign-off "
                                    f"{signoff:.4f} ns, {difference * 1000:+.1f} ps")
                cells.append(f"{handoff:14.4f} {signoff:9.4f} {difference * 1000:+6.1f}ps{mark}")
                end = ours[side].get("end")
                if end and not same_end(end, theirs[side]["end"]):
                    paths.append(f"{mode} {corner} {side}: hand-off ends at {end}, "
                                 f"sign-off ({theirs[side]['check']}) at {theirs[side]['end']}")
            print(f"{mode:8} {corner:16} {cells[0]} {cells[1]}")

    if paths:
        print("\nworst paths ending elsewhere than sign-off's:")
        for line in paths:
            print(f"  {line}")
    print(f"\ntolerance {arguments.tolerance * 1000:.0f} ps")
    if failures:
        print("FAIL")
        for line in failures:
            print(f"  {line}")
        sys.exit(1)
    print("PASS: every hand-off slack is within the tolerance of sign-off's")


if __name__ == "__main__":
    main()

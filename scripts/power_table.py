#!/usr/bin/env python3
"""Windows of the power runs, and the split of each run's power into its parts."""

import argparse
import csv
import json
import math
import os
import re
import sys

WORKLOADS = {
    "bist": "BIST",
    "workload": "sustained workload",
    "dense": "dense stimulus",
}

# The five parts add up to the total: each part is its group's internal and switching power, and
# the leakage of every group is one part of its own
PARTS = (
    ("macros", "Macro"),
    ("clock tree", "Clock"),
    ("registers", "Sequential"),
    ("combinational logic", "Combinational"),
    ("leakage", None),
)

# Sign-off's bar for the annotated pins
ANNOTATED_MIN_PERCENT = 95.0

EVENT = re.compile(r"^power window: (beat \d+ taken|s_axis_tready \w+) at ([\d.]+) ns$", re.MULTILINE)


def fail(message):
    sys.exit(f"power_table: {message}")


def failure(arguments, *texts):
    """The first sign of a failed run: the bench's own verdict, or one of the simulator's messages."""
    pattern = "BENCH FAIL" + (f"|{arguments.failed}" if arguments.failed else "")
    found = re.search(pattern, "\n".join(texts), re.MULTILINE)
    return found.group(0) if found else None


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Beat numbers of a window, counted from 1 as the feature port takes them
def beats(arguments):
    def words(name):
        return [line for line in read(os.path.join(arguments.case, name)).splitlines()
                if line and not line.startswith("//")]

    total = int(words("sizes.hex")[0].split()[0], 16)
    lines = words("beats.hex")
    if len(lines) != total:
        fail(f"{arguments.case}: sizes.hex gives {total} beats, beats.hex holds {len(lines)}")
    starts = [index for index, line in enumerate(lines) if (int(line, 16) >> 46) & 1]
    if len(starts) < arguments.first_frame:
        fail(f"{arguments.case}: {len(starts)} frames, no frame {arguments.first_frame}")
    first = starts[arguments.first_frame - 1] + 1
    last = total - arguments.tail
    if last < first:
        fail(f"{arguments.case}: the window from beat {first} to {last} is empty")
    print(first, last)


# Window in ns from the RTL run: the bench's BIST figures, or the rising edges that take the first
# and the last beat, the window ending one period after the last
def window(arguments):
    text = read(arguments.log)
    if not text.rstrip().endswith("BENCH PASS") or failure(arguments, text, read(arguments.err)):
        fail(f"{arguments.log}: the RTL run did not pass")
    if arguments.mode == "bist":
        figures = dict(re.findall(r"^FIGURE (bist_start_ns|bist_end_ns) (\d+)$", text, re.MULTILINE))
        if len(figures) != 2:
            fail(f"{arguments.log}: no BIST figures")
        start, end = float(figures["bist_start_ns"]), float(figures["bist_end_ns"])
    else:
        taken = [float(time) for what, time in EVENT.findall(text) if what.startswith("beat")]
        if len(taken) != 2:
            fail(f"{arguments.log}: expected the times of the first and last beat, found {len(taken)}")
        start, end = math.floor(taken[0]), math.floor(taken[1] + arguments.period)
    if end <= start:
        fail(f"{arguments.log}: empty window {start} to {end} ns")
    print(f"{start:g} {end:g}")


# The gate-level run must follow the RTL run edge for edge up to the window's end
def check(arguments):
    rtl = read(arguments.rtl)
    gate = read(arguments.gate)
    failed = failure(arguments, gate, read(arguments.err))
    if failed:
        fail(f"{arguments.gate}: {failed} in the gate-level run")
    ended = re.search(r"^power window: dump to ([\d.]+) ns$", gate, re.MULTILINE)
    if not ended:
        fail(f"{arguments.gate}: the run ended before the window did")
    end = float(ended.group(1))
    expected = [event for event in EVENT.findall(rtl) if float(event[1]) <= end]
    seen = EVENT.findall(gate)
    if not expected or seen != expected:
        fail(f"{arguments.gate}: events {seen} differ from the RTL run's {expected}")
    print(f"gate-level run follows the RTL run to {end:g} ns: " + ", ".join(f"{what} at {time}" for what, time in seen))


def annotated(log):
    counts = dict(re.findall(r"^(vcd|unannotated)\s+(\d+)$", log, re.MULTILINE))
    if len(counts) != 2:
        fail("the power log holds no activity annotation")
    pins = int(counts["vcd"]) + int(counts["unannotated"])
    return 100.0 * int(counts["vcd"]) / pins if pins else 0.0, pins


def measure(folder):
    groups = json.loads(read(os.path.join(folder, "power.json")))
    total = groups["Total"]["total"]
    if groups["Pad"]["total"] != 0.0:
        fail(f"{folder}: pad power in a block without pads")
    parts = {}
    for part, group in PARTS:
        if group is None:
            parts[part] = sum(groups[name]["leakage"] for name in groups if name != "Total")
        else:
            parts[part] = groups[group]["internal"] + groups[group]["switching"]
    if not math.isclose(sum(parts.values()), total, rel_tol=1e-5):
        fail(f"{folder}: parts add up to {sum(parts.values())} W, the total is {total} W")

    # Memories by set: the table macros sit in the ways, the grid pair in the grid
    text = read(os.path.join(folder, "macros.json")).replace("\\[", "[").replace("\\]", "]")
    macros = json.loads(text)
    tables = sum(macro["total"] for macro in macros if ".g_way[" in macro["name"])
    grid = sum(macro["total"] for macro in macros if ".u_grid" in macro["name"])

    share, pins = annotated(read(os.path.join(folder, "power.log")))
    start, end = (float(value) for value in read(os.path.join(folder, "window.txt")).split())
    return {"total": total, "parts": parts, "annotated": share, "pins": pins, "from": start, "to": end,
            "tables": tables, "grid": grid, "macro_count": len(macros)}


def table(arguments):
    results = {name: measure(os.path.join(arguments.out, name)) for name in arguments.workloads}
    for name, result in results.items():
        if result["annotated"] < ANNOTATED_MIN_PERCENT:
            fail(f"{name}: {result['annotated']:.1f}% of pins annotated, below {ANNOTATED_MIN_PERCENT:g}%")

    rows = [(part, [results[name]["parts"][part] for name in results]) for part, _ in PARTS]
    rows.append(("total", [results[name]["total"] for name in results]))

    # Printed table
    titles = [WORKLOADS.get(name, name) for name in results]
    lines = [f"Power of {arguments.release} at the typical corner (func mode), mW and share of the total", ""]
    lines.append(f"{'part':22s}" + "".join(f"{title:>26s}" for title in titles))
    for part, values in rows:
        cells = [f"{1e3 * value:10.3f} mW {100.0 * value / results[name]['total']:6.1f} %"
                 for value, name in zip(values, results)]
        lines.append(f"{part:22s}" + "".join(f"{cell:>26s}" for cell in cells))
    lines.append("")
    for name, result in results.items():
        lines.append(f"{WORKLOADS.get(name, name)}: {result['from']:g} to {result['to']:g} ns "
                     f"({result['to'] - result['from']:g} ns), {result['annotated']:.1f}% of {result['pins']} pins "
                     f"annotated; tables {1e3 * result['tables']:.3f} mW, grid {1e3 * result['grid']:.3f} mW "
                     f"of {result['macro_count']} macros")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(os.path.join(arguments.out, "power.txt"), "w") as handle:
        handle.write(text)

    # CSV, one row a part and workload
    with open(os.path.join(arguments.out, "power.csv"), "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["release", "workload", "part", "power_mw", "share_pct", "from_ns", "to_ns", "annotated_pct"])
        for part, values in rows:
            for value, (name, result) in zip(values, results.items()):
                writer.writerow([arguments.release, name, part, f"{1e3 * value:.4f}",
                                 f"{100.0 * value / result['total']:.2f}", f"{result['from']:g}", f"{result['to']:g}",
                                 f"{result['annotated']:.2f}"])

    # RST fragment
    rst = [".. list-table::", "   :header-rows: 1", "", "   * - part"]
    rst += [f"     - {title} (mW)" for title in titles]
    for part, values in rows:
        rst.append(f"   * - {part}")
        rst += [f"     - {1e3 * value:.3f} ({100.0 * value / results[name]['total']:.1f}%)"
                for value, name in zip(values, results)]
    with open(os.path.join(arguments.out, "power.rst"), "w") as handle:
        handle.write("\n".join(rst) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("beats", help="first and last beat of a window in a case")
    command.add_argument("--case", required=True, help="case folder")
    command.add_argument("--first-frame", type=int, default=1, help="frame whose first beat opens the window")
    command.add_argument("--tail", type=int, default=0, help="beats after the window")
    command.set_defaults(run=beats)

    command = commands.add_parser("window", help="window in ns from the RTL run's log")
    command.add_argument("--log", required=True)
    command.add_argument("--err", required=True, help="the simulator's own messages")
    command.add_argument("--failed", default="", help="pattern of the simulator's messages of a failed run")
    command.add_argument("--mode", choices=("bist", "beats"), required=True)
    command.add_argument("--period", type=float, default=8.0, help="core_clk period in ns")
    command.set_defaults(run=window)

    command = commands.add_parser("check", help="gate-level run against the RTL run")
    command.add_argument("--rtl", required=True)
    command.add_argument("--gate", required=True)
    command.add_argument("--err", required=True, help="the simulator's own messages of the gate-level run")
    command.add_argument("--failed", default="", help="pattern of the simulator's messages of a failed run")
    command.set_defaults(run=check)

    command = commands.add_parser("table", help="split and table of the workloads in a folder")
    command.add_argument("--out", required=True, help="folder with a subfolder per workload")
    command.add_argument("--release", required=True)
    command.add_argument("workloads", nargs="+")
    command.set_defaults(run=table)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()

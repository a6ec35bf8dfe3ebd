#!/usr/bin/env python3
"""Runs the interface comparison of two abstracts, then on copies of the second with one fault each."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_abstracts import Unreadable, read_interface  # noqa: E402

COMPARE = Path(__file__).resolve().parent / "compare_abstracts.py"


def pin_block(text, name):
    match = re.search(rf"^(\s*)PIN {re.escape(name)}\n.*?^\1END {re.escape(name)}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"no PIN {name} in the abstract")
    return match


def edit_pin(text, name, old, new):
    match = pin_block(text, name)
    block, count = re.subn(old, new, match.group(0), count=1, flags=re.M)
    if count != 1:
        sys.exit(f"pin {name}: nothing to edit for {old}")
    return text[:match.start()] + block + text[match.end():]


def rect_line(text, name):
    return re.search(r"^\s*RECT .*\n", pin_block(text, name).group(0), re.M).group(0)


def by_edge(abstract, edge):
    pins = abstract["pins"]
    names = [name for name, pin in pins.items() if pin.get("edge") == edge]
    return sorted(names, key=lambda name: pins[name]["position"])


def faults(text, abstract):
    pins = abstract["pins"]
    signal = sorted(name for name, pin in pins.items() if "edge" in pin)
    south = by_edge(abstract, "south")
    east = by_edge(abstract, "east")
    inputs = [name for name in signal if pins[name]["direction"] == "INPUT"]
    on_metal3 = [name for name in signal if pins[name]["layers"] == ["Metal3"]]
    left, bottom, right, top = abstract["outline"]
    cases = []

    # Neighbours on the south edge swapped
    first, second = south[0], south[1]
    first_rect, second_rect = rect_line(text, first), rect_line(text, second)
    swapped = edit_pin(text, first, re.escape(first_rect), lambda match: second_rect)
    swapped = edit_pin(swapped, second, re.escape(second_rect), lambda match: first_rect)
    cases.append((f"{first} and {second} swapped on the south edge", swapped, 1,
                  rf"south edge: 2 of {len(south)} pins in another order, first at place 1 \({re.escape(first)} "))

    # East pin moved to the middle of the north edge
    moved = east[0]
    middle = (left + right) / 2
    depth = 0.72
    half = pins[moved]["width"] / 2
    indent = re.match(r"\s*", rect_line(text, moved)).group(0)
    north_rect = f"{indent}RECT  {middle - half:.3f} {top - depth:.3f} {middle + half:.3f} {top:.3f} ;\n"
    cases.append((f"{moved} moved from the east edge to the north edge",
                  edit_pin(text, moved, re.escape(rect_line(text, moved)), lambda match: north_rect), 1,
                  rf"pin {re.escape(moved)}: east edge against north edge"))

    # Direction and layer
    turned = inputs[0]
    cases.append((f"{turned} made an output",
                  edit_pin(text, turned, r"DIRECTION INPUT ;", "DIRECTION OUTPUT ;"), 1,
                  rf"pin {re.escape(turned)}: direction INPUT against OUTPUT"))
    raised = on_metal3[0]
    cases.append((f"{raised} on Metal4 in place of Metal3",
                  edit_pin(text, raised, r"^(\s*)LAYER Metal3 ;", r"\1LAYER Metal4 ;"), 1,
                  rf"pin {re.escape(raised)}: layers Metal3 against Metal4"))

    # Missing pin and unreadable pin
    dropped = inputs[1]
    match = pin_block(text, dropped)
    cases.append((f"{dropped} removed", text[:match.start()] + text[match.end():], 1,
                  rf"pin {re.escape(dropped)}: only in first"))
    bare = on_metal3[1]
    cases.append((f"{bare} without its LAYER", edit_pin(text, bare, r"^\s*LAYER Metal3 ;\n", ""), 2,
                  rf"ABSTRACT UNREADABLE: .*pin {re.escape(bare)} has a shape before any LAYER"))
    return cases


def run(reference, abstract, description, status, pattern):
    print(f"== {description}")
    result = subprocess.run([sys.executable, str(COMPARE), "--interface", str(reference), str(abstract)],
                            capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    differences = re.findall(r"^INTERFACE DIFFERS", result.stdout, re.M)
    found = re.search(rf"^(INTERFACE DIFFERS: )?{pattern}", result.stdout, re.M) if pattern else True
    # Each fault must be reported on its own line and on no other, to avoid passing a case that
    # failed for another reason.
    expected_lines = 1 if status == 1 else 0
    if result.returncode != status or not found or len(differences) != expected_lines:
        print(f"SELFTEST FAIL: {description}: exit {result.returncode} with {len(differences)} difference lines, "
              f"expected exit {status} with {'the line ' + pattern if pattern else 'no difference'}")
        return False
    print(f"-- exit {result.returncode} as expected")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the released block")
    parser.add_argument("abstract", help="abstract held to the reference's interface")
    arguments = parser.parse_args()

    results = [run(arguments.reference, arguments.abstract, "abstract against the reference", 0, None)]
    try:
        abstract = read_interface(arguments.abstract)
    except Unreadable as error:
        print(f"ABSTRACT INTERFACE SELFTEST FAIL: no faults can be made from {error}")
        return 1
    text = Path(arguments.abstract).read_text()
    with tempfile.TemporaryDirectory(prefix="abstract-interface-") as folder:
        for number, (description, faulty, status, pattern) in enumerate(faults(text, abstract), 1):
            copy = Path(folder) / f"fault{number}.lef"
            copy.write_text(faulty)
            results.append(run(arguments.reference, copy, description, status, pattern))

    if all(results):
        print(f"ABSTRACT INTERFACE SELFTEST PASS: {len(results)} cases")
        return 0
    print(f"ABSTRACT INTERFACE SELFTEST FAIL: {results.count(False)} of {len(results)} cases")
    return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold every net of a start layout (DEF) to the same pins and wiring in a later layout."""

import argparse
import re
import sys


def nets(path):
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"compare_nets: no NETS section in {path}")
    return {m.group(1): m.group(0) for m in re.finditer(r"^    - (\S+) .*?;\n", match.group(1), re.S | re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    start = nets(args.start)
    final = nets(args.final)
    if not start:
        sys.exit("compare_nets: the start layout has no net")
    missing = [name for name in start if name not in final]
    changed = [name for name in start if name in final and final[name] != start[name]]
    added = len(final) - len(start) + len(missing)
    for name in (missing + changed)[:20]:
        print(f"{'missing' if name in missing else 'changed'}  {name}")
    print(f"compare_nets: {len(start)} nets of the start layout, {len(changed)} changed, "
          f"{len(missing)} missing; {added} nets added")
    if missing or changed:
        print("NETS CHANGED")
        sys.exit(1)
    print("NETS UNCHANGED")


if __name__ == "__main__":
    main()

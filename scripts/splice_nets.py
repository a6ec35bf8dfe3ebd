#!/usr/bin/env python3
"""Put the wiring of some nets, routed in a scratch layout, into the layout they belong to."""

import argparse
import fnmatch
import os
import re
import sys


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"splice_nets: no {name} section")
    return match


def statements(body):
    return {m.group(1): m.group(0) for m in re.finditer(r"^    - (\S+) .*?;\n", body, re.S | re.M)}


def cut_vias(statement, boxes):
    """The net's wiring less each path that is a Via1 alone inside one of the boxes."""
    head, sep, wiring = statement.partition("\n      + ROUTED ")
    if not sep:
        sys.exit("splice_nets: a net to cut has no wiring")
    paths = wiring.rstrip().removesuffix(";").rstrip().split("\n      NEW ")
    kept = []
    cut = 0
    for path in paths:
        match = re.fullmatch(r"Metal1 \( (-?\d+) (-?\d+) \) (Via1\S*)\s*", path)
        if match and any(x0 <= int(match.group(1)) <= x1 and y0 <= int(match.group(2)) <= y1
                         for x0, y0, x1, y1 in boxes):
            cut += 1
            continue
        kept.append(path.rstrip())
    if cut != len(boxes):
        sys.exit(f"splice_nets: {cut} vias cut for {len(boxes)} lost pins")
    return head + "\n      + ROUTED " + "\n      NEW ".join(kept) + " ;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF that receives the wiring")
    parser.add_argument("routed", help="DEF with the nets routed")
    parser.add_argument("--nets", action="append", default=[], help="net name pattern, * as wildcard")
    parser.add_argument("--plan", help="plan whose 'route NET' lines name nets to take and whose "
                        "'cut NET X0 Y0 X1 Y1' lines name the Via1s to take out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = [line.split() for line in open(args.plan)] if args.plan else []
    routed_names = {words[1] for words in plan if words and words[0] == "route"}
    layout = open(args.layout).read()
    routed = open(args.routed).read()
    if section(layout, "VIAS").group(0) != section(routed, "VIAS").group(0):
        sys.exit("splice_nets: the routed layout has other via definitions")

    nets = section(layout, "NETS")
    ours = statements(nets.group(2))
    theirs = statements(section(routed, "NETS").group(2))
    wanted = [name for name in ours if any(fnmatch.fnmatchcase(name, p) for p in args.nets)
              or name.replace("\\", "") in routed_names]
    if not wanted and not plan:
        sys.exit("splice_nets: no net matches")
    body = nets.group(2)
    for name in wanted:
        if name not in theirs:
            sys.exit(f"splice_nets: {name} is not in the routed layout")
        header = ours[name].split("\n")[0].removesuffix(" ;")
        if theirs[name].split("\n")[0].removesuffix(" ;") != header:
            sys.exit(f"splice_nets: {name} has other pins in the routed layout")
        if "+ ROUTED" not in theirs[name] and header.count(" ( ") > 1:
            sys.exit(f"splice_nets: {name} has no wiring in the routed layout")
        body = body.replace(ours[name], theirs[name], 1)
    boxes = {}
    for words in plan:
        if words and words[0] == "cut":
            boxes.setdefault(words[1], []).append(tuple(int(w) for w in words[2:6]))
    for name, net_boxes in boxes.items():
        statement = next(s for n, s in statements(body).items() if n.replace("\\", "") == name)
        body = body.replace(statement, cut_vias(statement, net_boxes), 1)
    spliced = layout[:nets.start(2)] + body + layout[nets.end(2):]
    open(args.out, "w").write(spliced)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    print(f"splice_nets: wiring of {len(wanted)} nets taken from {os.path.relpath(args.routed, root)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Counts the hold repair's cells in the logic cones that feed the memories' inputs of a routed DEF."""

import argparse
import collections
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
STARTS = re.compile(r"sg13g2_(s?dfr|dfr|dll|dlh|sdf|slgcp|lgcp|tie)\w*|RM_IHPSG13_\w+")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                    connections = True
                if net is not None and connections:
                    text = line
                    if "+" in words:
                        text = line[:line.index(" +")] if " +" in line else ""
                        connections = False
                    nets[net] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                if line.rstrip().endswith(";"):
                    net = None
    if not masters or not nets:
        raise SystemExit(f"{path}: no COMPONENTS or NETS")
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    masters, nets = read_def(args.def_file)

    pins_of = collections.defaultdict(dict)
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of[instance][pin] = net

    def driver(net):
        for instance, pin in nets.get(net, []):
            if pin in OUTPUTS or pin.startswith("A_DOUT"):
                return instance
        return None

    memories = sorted(name for name, master in masters.items() if master.startswith("RM_IHPSG13_1P_"))
    if not memories:
        raise SystemExit(f"{args.def_file}: no memory")
    cones = {}
    every = set()
    for memory in memories:
        cone = set()
        inputs = [net for pin, net in pins_of[memory].items()
                  if not pin.startswith("A_DOUT") and pin not in ("A_CLK", "A_BIST_CLK") and net not in ("VDD", "VSS")]
        while inputs:
            instance = driver(inputs.pop())
            if instance is None or instance in cone or STARTS.fullmatch(masters.get(instance, "")):
                continue
            cone.add(instance)
            inputs += [net for pin, net in pins_of[instance].items() if pin not in OUTPUTS]
        cones[memory] = [name for name in cone if name.startswith("hold")]
        every.update(cones[memory])
    print(f"{'memory':46s} {'hold cells in its input cones':>30s}")
    for memory in memories:
        print(f"{memory:46s} {len(cones[memory]):30d}")
    total = len(every)
    hold_total = sum(1 for name in masters if name.startswith("hold"))
    print(f"hold cells in the memories' input cones: {total} of {hold_total} in the layout")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Check that the hand-off abstract, timing models and netlist name the same signal ports."""

import argparse
import re
import sys


def lef_ports(path):
    ports = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            name = words[1]
            ports[name] = {"direction": None, "use": "SIGNAL"}
        elif name and words[:1] == ["DIRECTION"]:
            ports[name]["direction"] = words[1].lower()
        elif name and words[:1] == ["USE"]:
            ports[name]["use"] = words[1]
        elif name and words[:2] == ["END", name]:
            name = None
    return {port: fields["direction"] for port, fields in ports.items() if fields["use"] == "SIGNAL"}


def liberty_ports(path):
    ports = {}
    pin = None
    for line in open(path):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match and pin:
            ports[pin] = match.group(1)
            pin = None
    return ports


def netlist_ports(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"{path}: no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\b\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              match.group(2)):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cfm")
    arguments = parser.parse_args()

    reference = lef_ports(arguments.lef)
    if not reference:
        sys.exit(f"{arguments.lef}: no signal pins")
    views = [(path, liberty_ports(path)) for path in arguments.lib]
    views.append((arguments.netlist, netlist_ports(arguments.netlist, arguments.top)))

    failed = False
    for path, ports in views:
        missing = sorted(set(reference) - set(ports))
        extra = sorted(set(ports) - set(reference))
        turned = sorted(port for port in set(reference) & set(ports) if ports[port] != reference[port])
        ok = not (missing or extra or turned)
        failed |= not ok
        print(f"{'ok  ' if ok else 'FAIL'} {path}: {len(ports)} ports against {len(reference)} in the abstract"
              + (f"; missing {missing[:5]}" if missing else "") + (f"; extra {extra[:5]}" if extra else "")
              + (f"; other direction {turned[:5]}" if turned else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

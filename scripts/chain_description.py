#!/usr/bin/env python3
"""Trace the scan chains of a stitched DEF, check them and write their description."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

DEFAULT_LEF = os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
)
FIRST_STAGE_NAMES = ["*.stage1", "*.stage1[*", "*.stage1$*", "*.stage1_reg*"]
BALANCE_LIMIT = 0.02


def unescape(name):
    return name.replace("\\", "")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def def_statements(lines, section):
    """Yield the token lists of the statements in one DEF section."""
    inside = False
    statement = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == section:
                inside = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            return
        statement.extend(words)
        if statement[-1] == ";":
            yield statement
            statement = []


class Design:
    def __init__(self, def_path, directions, scan_out):
        self.scan_out = scan_out
        with open(def_path) as handle:
            lines = handle.readlines()
        self.directions = directions
        self.master = {}
        for words in def_statements(lines, "COMPONENTS"):
            self.master[unescape(words[1])] = words[2]
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_net = {}
        self.net_ports = defaultdict(list)
        for words in def_statements(lines, "NETS"):
            net = unescape(words[1])
            position = 2
            while position < len(words) and words[position] == "(":
                owner, pin = unescape(words[position + 1]), words[position + 2]
                position += 4
                if owner == "PIN":
                    self.port_net[unescape(pin)] = net
                    self.net_ports[net].append(unescape(pin))
                    continue
                self.net_of[(owner, pin)] = net
                if self.direction(owner, pin) == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def direction(self, inst, pin):
        return self.directions.get(self.master.get(inst, ""), {}).get(pin, "INPUT")

    def signal_inputs(self, inst):
        pins = self.directions.get(self.master[inst], {})
        return [p for p, d in pins.items() if d == "INPUT" and (inst, p) in self.net_of]

    def is_scan_cell(self, inst):
        pins = self.directions.get(self.master[inst], {})
        return "SCD" in pins and "SCE" in pins

    def is_latch(self, inst):
        return "GATE_N" in self.directions.get(self.master[inst], {})

    def is_buffer(self, inst):
        master = self.master[inst]
        return len(self.signal_inputs(inst)) == 1 and any(
            kind in master for kind in ("buf", "inv", "dlygate")
        )

    def clock_root(self, inst, pin):
        """Clock port of a pin, whether it is inverted, and whether a clock mux lies on the way."""
        inverted = muxed = False
        for _ in range(100):
            net = self.net_of.get((inst, pin))
            if net is None:
                raise ValueError(f"clock pin {inst}/{pin} is unconnected")
            if self.net_ports[net]:
                return self.net_ports[net][0], inverted, muxed
            if net not in self.driver:
                raise ValueError(f"clock net {net} has no driver")
            inst = self.driver[net][0]
            master = self.master[inst]
            if "lgcp" in master:
                pin = "CLK"
            elif "mux2" in master:
                pin = "A1"
                muxed = True
            elif len(self.signal_inputs(inst)) == 1:
                pin = self.signal_inputs(inst)[0]
                if "inv" in master:
                    inverted = not inverted
            else:
                raise ValueError(f"cannot follow clock net {net} through {inst} ({master})")
        raise ValueError(f"clock of {inst} loops")

    def data_source(self, inst, pin):
        """Instance that drives a pin, through buffers, or None for a port."""
        source, _ = self.source(inst, pin)
        return None if source is None or source.startswith("port ") else source

    def source(self, inst, pin):
        """What drives a pin through buffers and inverters (an instance, "port NAME" or None), and whether it is inverted."""
        inverted = False
        for _ in range(40):
            net = self.net_of.get((inst, pin))
            if net is None:
                return None, inverted
            if self.net_ports[net]:
                return "port " + self.net_ports[net][0], inverted
            if net not in self.driver:
                return None, inverted
            inst = self.driver[net][0]
            if not self.is_buffer(inst):
                return inst, inverted
            inverted ^= "inv" in self.master[inst]
            pin = self.signal_inputs(inst)[0]
        return None, inverted

    def next_on_path(self, net):
        """Scan inputs, lockup latches and scan ports reached from a net through buffers."""
        found = []
        pending = [(net, False)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.net_ports[net]:
                if port.startswith(self.scan_out + "["):
                    found.append(("port", port, inverted))
            for inst, pin in self.loads[net]:
                if pin == "SCD" and self.is_scan_cell(inst):
                    found.append(("cell", inst, inverted))
                elif pin == "D" and self.is_latch(inst):
                    found.append(("latch", inst, inverted))
                elif self.is_buffer(inst):
                    for out_pin, direction in self.directions[self.master[inst]].items():
                        out_net = self.net_of.get((inst, out_pin))
                        if direction == "OUTPUT" and out_net:
                            pending.append((out_net, inverted ^ ("inv" in self.master[inst])))
        return found


def trace(design, chains, scan_in, scan_out):
    problems = []
    result = []
    for chain in range(chains):
        in_port = f"{scan_in}[{chain}]"
        out_port = f"{scan_out}[{chain}]"
        entries = []
        net = design.port_net.get(in_port)
        if net is None:
            problems.append(f"chain {chain}: {in_port} is not connected")
            result.append(entries)
            continue
        inverted = False
        for _ in range(len(design.master) + 2):
            reached = design.next_on_path(net)
            if len(reached) != 1:
                names = ", ".join(name for _, name, _ in reached) or "nothing"
                problems.append(f"chain {chain}: after {entries[-1]['name'] if entries else in_port} the path reaches {names}")
                break
            kind, name, flipped = reached[0]
            inverted ^= flipped
            if kind == "port":
                if name != out_port:
                    problems.append(f"chain {chain} ends at {name}, not {out_port}")
                break
            entries.append({"kind": kind, "name": name, "inverted": inverted})
            net = design.net_of.get((name, "Q"))
            if net is None:
                problems.append(f"chain {chain}: {name} has no Q net")
                break
        result.append(entries)
    return result, problems


def check(design, traced, scan_enable):
    problems = []
    seen = set()
    for chain, entries in enumerate(traced):
        cells = [e for e in entries if e["kind"] == "cell"]
        for entry in entries:
            if entry["name"] in seen:
                problems.append(f"{entry['name']} is in more than one chain")
            seen.add(entry["name"])
            if entry["kind"] == "cell":
                entry["domain"], entry["clock_inverted"], entry["muxed"] = design.clock_root(entry["name"], "CLK")
            else:
                entry["domain"], entry["clock_inverted"], entry["muxed"] = design.clock_root(entry["name"], "GATE_N")

        # Segments, and a lockup latch at each change of domain
        segments = []
        for position, entry in enumerate(entries):
            if entry["kind"] == "latch":
                before = entries[position - 1] if position > 0 else None
                after = entries[position + 1] if position + 1 < len(entries) else None
                if before is None or after is None or before["kind"] != "cell" or after["kind"] != "cell":
                    problems.append(f"chain {chain}: lockup latch {entry['name']} is not between two cells")
                elif before["domain"] == after["domain"]:
                    problems.append(f"chain {chain}: lockup latch {entry['name']} sits inside {before['domain']}")
                elif entry["domain"] != before["domain"]:
                    problems.append(f"chain {chain}: lockup latch {entry['name']} is clocked by {entry['domain']}, not by the launching {before['domain']}")
                continue
            if not segments or segments[-1]["domain"] != entry["domain"]:
                if segments and entries[position - 1]["kind"] != "latch":
                    problems.append(f"chain {chain}: no lockup latch before {entry['name']}")
                segments.append({"domain": entry["domain"], "cells": []})
            segments[-1]["cells"].append(entry)
        domains = [s["domain"] for s in segments]
        for domain in set(domains):
            if domains.count(domain) > 1:
                problems.append(f"chain {chain}: {domain} has {domains.count(domain)} segments")

        # Segment ends and the cells that must lead their segment
        for segment in segments:
            last = segment["cells"][-1]["name"]
            if is_first_stage(design, last, segment["domain"]):
                problems.append(f"chain {chain}: segment of {segment['domain']} ends on the synchronizer stage {last}")
            leading = [i for i, e in enumerate(segment["cells"]) if e["muxed"] or e["clock_inverted"]]
            if leading and leading != list(range(len(leading))):
                problems.append(f"chain {chain}: {segment['cells'][leading[-1]]['name']} is not at the head of its segment")
        if any(e["inverted"] for e in entries):
            problems.append(f"chain {chain}: the path inverts the data")
        traced[chain] = {"entries": entries, "segments": segments, "length": len(cells)}

    # Shift enable and the latches' tied reset
    for name in sorted(seen):
        if design.is_scan_cell(name) and design.source(name, "SCE") != ("port " + scan_enable, False):
            problems.append(f"{name}: SCE is not driven by {scan_enable}")
        if design.is_latch(name):
            tie, inverted = design.source(name, "RESET_B")
            if tie is None or tie.startswith("port ") or "tiehi" not in design.master[tie] or inverted:
                problems.append(f"{name}: RESET_B is not tied high")

    missing = [name for name in design.master if design.is_scan_cell(name) and name not in seen]
    if missing:
        problems.append(f"{len(missing)} scan cells are in no chain, such as {missing[0]}")
    lengths = [c["length"] for c in traced]
    if lengths and max(lengths) > 0 and (max(lengths) - min(lengths)) / max(lengths) > BALANCE_LIMIT:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {BALANCE_LIMIT:.0%}")
    return problems


def is_first_stage(design, name, domain):
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in FIRST_STAGE_NAMES):
        return True
    source = design.data_source(name, "D")
    if source is None:
        return False
    if "tie" in design.master[source]:
        return True
    if design.is_scan_cell(source):
        return design.clock_root(source, "CLK")[0] != domain
    return False


def write_rst(path, traced, title="Scan chains"):
    total = sum(c["length"] for c in traced)
    latches = [e for c in traced for e in c["entries"] if e["kind"] == "latch"]
    lengths = [c["length"] for c in traced]
    spread = max(lengths) - min(lengths)
    domains = {}
    for content in traced:
        for segment in content["segments"]:
            domains[segment["domain"]] = domains.get(segment["domain"], 0) + len(segment["cells"])
    leading = [e["name"] for c in traced for e in c["entries"] if e["kind"] == "cell" and (e["muxed"] or e["clock_inverted"])]

    lines = [
        title,
        "=" * len(title),
        "",
        "This file is generated by scripts/chain_description.py from the stitched layout, so it is changed",
        "by running the generator again and never by hand.",
        "",
        f"Every flip-flop of the block is a scan flip-flop, and the {total:,} of them form {len(traced)} chains.",
        "Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. In shift mode (``scan_mode`` and ``scan_en`` high,",
        "all three clocks pulsed together at 40 ns by the tester) a bit shifted in at ``scan_in[i]`` appears",
        "at ``scan_out[i]`` after as many rising edges as the chain has flip-flops. In capture (``scan_en`` low)",
        "the tester pulses one clock domain at a time and holds the other two clocks low for that pattern's",
        "capture, because the crossings between the domains are not timed for hold.",
        "",
        "The chains were stitched by placement after global placement. We order each clock domain's",
        "flip-flops along a space-filling curve over the core, put the domains one after the other",
        "(``tap_tck``, ``apb_pclk``, ``core_clk``) and cut that sequence into chains of equal length.",
        "A chain therefore holds at most one segment of each domain.",
        f"Their lengths differ by {spread} flip-flop{'s' if spread != 1 else ''} ({100.0 * spread / max(lengths):.2f}%).",
        "",
        "Where a chain passes from one domain to the next, a lockup latch (``sg13g2_dllrq_1``, reset tied",
        "high) sits after the last flip-flop of the first domain. It is clocked by that flip-flop's clock and is",
        "open while that clock is low, so it holds the launched bit through the next rising edge and the",
        f"receiving domain may be clocked late by up to half a period. The block has {len(latches)} lockup latches.",
        "",
    ]
    if leading:
        lines += [
            f"The TDO flip-flop (``{leading[0]}``) is clocked through the TDO clock mux, which selects the",
            "uninverted ``tap_tck`` in scan mode. It is the first cell of its ``tap_tck`` segment.",
            "",
        ]
    lines += [
        "No chain and no segment ends on the first stage of a synchronizer, since that stage would then",
        "feed a port or a latch besides its second stage.",
        "",
        ".. list-table:: Flip-flops by clock domain",
        "   :header-rows: 1",
        "",
        "   * - Domain",
        "     - Flip-flops",
    ]
    for domain, count in domains.items():
        lines += [f"   * - ``{domain}``", f"     - {count:,}"]
    lines += [
        "",
        ".. list-table:: Chains",
        "   :header-rows: 1",
        "",
        "   * - Chain",
        "     - Length",
        "     - Lockup latches",
        "     - Segments (domain: flip-flops)",
    ]
    for chain, content in enumerate(traced):
        segments = ", ".join(f"{s['domain']}: {len(s['cells'])}" for s in content["segments"])
        count = sum(1 for e in content["entries"] if e["kind"] == "latch")
        lines += [f"   * - {chain}", f"     - {content['length']}", f"     - {count}", f"     - {segments}"]
    lines.append("")
    for chain, content in enumerate(traced):
        title = f"Chain {chain}"
        lines += [title, "-" * len(title), "",
                  f"Cells in shift order, from ``scan_in[{chain}]`` (position 0) to ``scan_out[{chain}]``.", "", "::", ""]
        position = 0
        for entry in content["entries"]:
            if entry["kind"] == "latch":
                lines.append(f"      -  {entry['domain']:<9} {entry['name']} (lockup latch)")
            else:
                lines.append(f"   {position:5d}  {entry['domain']:<9} {entry['name']}")
                position += 1
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", help="reStructuredText file to write; without it the chains are only checked")
    parser.add_argument("--lef", action="append", help="cell LEF for pin directions (repeatable)")
    parser.add_argument("--title", default="Scan chains", help="title of the description")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    design = Design(args.def_file, read_lef_directions(args.lef or [DEFAULT_LEF]), args.scan_out)
    traced, problems = trace(design, args.chains, args.scan_in, args.scan_out)
    if not problems:
        problems = check(design, traced, args.scan_enable)

    if problems:
        for problem in problems:
            print(f"chain_description: {problem}")
        print(f"chain_description: FAIL ({len(problems)} problems)")
        return 1

    for chain, content in enumerate(traced):
        segments = " ".join(f"{s['domain']}:{len(s['cells'])}" for s in content["segments"])
        print(f"chain {chain}: {content['length']} flip-flops  {segments}")
    lengths = [c["length"] for c in traced]
    print(f"chain_description: PASS, lengths {min(lengths)} to {max(lengths)}")
    if args.out:
        write_rst(args.out, traced, args.title)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Functional ECO patch: the logic of a resynthesized netlist that the routed netlist lacks.

Both netlists are simulated on the same random register, macro and port values, with the scan
inputs held at 0. An endpoint (a register, clock gate or macro input, or an output port) whose
value differs is changed. Its cone is copied from the new netlist back to the nearest nets that
the routed netlist already carries with the same values, and the routed gates that then drive
nothing are removed. The result is a Tcl file of odb edits and a summary.
"""

import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

WORDS = 16384
MASK = (1 << WORDS) - 1

# Registers, latches and clock gates start the cones, macros too
SEQUENTIAL_GROUPS = ("ff", "ff_bank", "latch", "latch_bank", "statetable")
BRACE = re.compile(r"[{}]")


# Text of a Liberty group, from just after its opening brace to its closing one
def group_body(text, start):
    depth = 1
    position = start
    while depth:
        brace = BRACE.search(text, position)
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return text[start:position]


# Liberty cells: pin directions and output functions
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        body = group_body(text, match.end())
        sequential = any(re.search(r"\b%s\s*\(" % group, body) for group in SEQUENTIAL_GROUPS)
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = group_body(body, pin.end())
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        cells[match.group(1)] = {"sequential": sequential, "pins": pins}
    return cells


# Liberty function to a Python expression over integers of WORDS bits
def compile_function(function):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'&*|+^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"(MASK ^ {parse_unary()})"
        elif peek() == "(":
            take()
            value = parse_or()
            assert take() == ")"
        else:
            token = take()
            value = {"0": "0", "1": "MASK"}.get(token, f"v['{token}']")
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    expression = parse_or()
    assert position == len(tokens), function
    return eval(f"lambda v: {expression}", {"MASK": MASK})


# Structural Verilog of one flat module
def verilog_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def read_netlist(path, widths):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    top = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    body = text[top.end():text.index("endmodule", top.end())]
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = verilog_name(name)
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    statement = re.compile(r"(\\\S+\s|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    for match in statement.finditer(body):
        master = verilog_name(match.group(1))
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        name = verilog_name(match.group(2))
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [verilog_name(bit) for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net[1:-1])]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif pin in widths.get(master, {}):
                pins[f"{pin}[0]"] = verilog_name(net)
            else:
                pins[pin] = verilog_name(net)
        instances[name] = (master, pins)
    assert "assign" not in re.sub(r"\\\S+\s", "", body), f"{path}: assign statements are not handled"
    return ports, instances


class Netlist:
    def __init__(self, path, cells, widths, held):
        self.ports, self.instances = read_netlist(path, widths)
        self.cells = cells
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, ("input", None))[0] if cell else (
                    "output" if re.match(r"A_DOUT|B_DOUT", pin) else "input")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        self.held = held

    # Registers, latches, clock gates, macros and ties start a cone
    def is_source(self, name):
        master = self.instances[name][0]
        cell = self.cells.get(master)
        if cell is None or cell["sequential"]:
            return True
        return any(direction == "output" and pin not in cell["compiled"]
                   for pin, (direction, _) in cell["pins"].items())

    # Values of every net from the shared random sources
    def simulate(self, source_value):
        values = {}
        for port, kind in self.ports.items():
            if kind == "input":
                values[port] = self.held[port] if port in self.held else source_value(("port", port))
        order = []
        state = {}

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values or state.get(current) == 2:
                    stack.pop()
                    continue
                if current not in self.driver:
                    values[current] = source_value(("undriven", current))
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                if self.is_source(name):
                    values[current] = source_value(("state", name, pin))
                    stack.pop()
                    continue
                inputs = [net_in for other, net_in in pins.items()
                          if self.cells[master]["pins"].get(other, ("input",))[0] == "input"]
                pending = [net_in for net_in in inputs if net_in not in values]
                if state.get(current) == 1 or not pending:
                    function = self.cells[master]["compiled"][pin]
                    names = {other: values[net_in] for other, net_in in pins.items() if net_in in values}
                    values[current] = function(names) & MASK
                    state[current] = 2
                    stack.pop()
                else:
                    state[current] = 1
                    stack.extend(pending)
        for net in list(self.driver) + list(self.sinks):
            visit(net)
        return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="cell library with functions")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the resynthesized RTL")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output port, * allowed, that the layout rewired (scan)")
    parser.add_argument("--prefix", default="eco_", help="name prefix of added cells and nets")
    parser.add_argument("--edits", required=True, help="Tcl file of odb edits to write")
    parser.add_argument("--summary", required=True, help="text summary to write")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    for name, cell in cells.items():
        cell["compiled"] = {}
        if not cell["sequential"]:
            for pin, (direction, function) in cell["pins"].items():
                if direction == "output" and function:
                    cell["compiled"][pin] = compile_function(function)
    widths = {"RM_IHPSG13_1P_512x64_c2_bm_bist": {}, "RM_IHPSG13_1P_512x32_c2_bm_bist": {}}
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = MASK if int(value) else 0

    routed = Netlist(arguments.routed, cells, widths, held)
    new = Netlist(arguments.new, cells, widths, held)

    generator = random.Random(arguments.seed)
    sources = {}

    # A register's Q_N is the complement of its Q
    def source_value(key):
        if key[0] == "state" and key[2] == "Q_N":
            return MASK ^ source_value(("state", key[1], "Q"))
        if key not in sources:
            sources[key] = generator.getrandbits(WORDS)
        return sources[key]

    routed_values = routed.simulate(source_value)
    new_values = new.simulate(source_value)

    # Nets of the routed netlist by value; the first seen is kept, drivers ahead of buffer copies
    by_value = {}
    for net, value in routed_values.items():
        if net in routed.ports and routed.ports[net] == "output":
            continue
        ones = bin(value).count("1")
        if ones < 64 or ones > WORDS - 64:
            continue
        current = by_value.get(value)
        if current is None:
            by_value[value] = net
        else:
            # Prefer the net nearest the source: one whose driver is not a buffer of the other
            name, _ = routed.driver.get(net, (None, None))
            if name and routed.instances[name][0].startswith(("sg13g2_buf", "sg13g2_dly")):
                continue
            by_value[value] = net

    # Changed endpoints: inputs of sources in the new netlist and output ports
    changed = []
    for name, (master, pins) in sorted(new.instances.items()):
        if not new.is_source(name):
            continue
        if name not in routed.instances:
            print(f"eco_cones: {name} is not in the routed netlist", file=sys.stderr)
            sys.exit(1)
        routed_pins = routed.instances[name][1]
        cell = cells.get(master)
        for pin, net in sorted(pins.items()):
            direction = cell["pins"].get(pin, ("input",))[0] if cell else (
                "output" if re.match(r"A_DOUT|B_DOUT", pin) else "input")
            if direction != "input":
                continue
            if pin not in routed_pins:
                print(f"eco_cones: {name}/{pin} is not in the routed netlist", file=sys.stderr)
                sys.exit(1)
            if new_values[net] != routed_values[routed_pins[pin]]:
                changed.append((name, pin, net))
    for port, kind in sorted(new.ports.items()):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        if kind == "output" and new_values.get(port) != routed_values.get(port):
            changed.append((None, port, port))

    # Copy each changed cone back to nets that the routed netlist already has
    copied = {}
    mapping = {}
    order = []

    def map_net(net):
        if net in mapping:
            return mapping[net]
        value = new_values[net]
        if value in by_value:
            mapping[net] = ("routed", by_value[value])
            return mapping[net]
        name, pin = new.driver[net]
        if new.is_source(name):
            mapping[net] = ("routed", routed.instances[name][1][pin])
            return mapping[net]
        master, pins = new.instances[name]
        if name in copied:
            mapping[net] = ("new", f"{copied[name][0]}_{pin}")
            return mapping[net]
        index = len(copied)
        copied[name] = (f"{arguments.prefix}{index}", master)
        mapping[net] = ("new", f"{copied[name][0]}_{pin}")
        for other, net_in in pins.items():
            if cells[master]["pins"][other][0] == "input":
                map_net(net_in)
        order.append(name)
        return mapping[net]

    rewire = []
    for name, pin, net in changed:
        rewire.append((name, pin, map_net(net)))

    # Routed gates left without a load once the endpoints move
    sinks = {net: list(loads) for net, loads in routed.sinks.items()}
    for name, pin, _ in rewire:
        if name is None:
            continue
        old = routed.instances[name][1][pin]
        sinks[old] = [load for load in sinks[old] if load != (name, pin)]
    for name in order:
        master, pins = new.instances[name]
        for other, net_in in pins.items():
            kind, target = mapping[net_in]
            if cells[master]["pins"][other][0] == "input" and kind == "routed":
                sinks.setdefault(target, []).append((copied[name][0], other))
    for name, pin, (kind, target) in rewire:
        if name is not None and kind == "routed":
            sinks.setdefault(target, []).append((name, pin))
    removed = []
    candidates = [routed.instances[name][1][pin] for name, pin, _ in rewire if name is not None]
    while candidates:
        net = candidates.pop()
        if sinks.get(net) or net in routed.ports or net not in routed.driver:
            continue
        name, _ = routed.driver[net]
        if name in removed or routed.is_source(name):
            continue
        master, pins = routed.instances[name]
        outputs = [net_out for other, net_out in pins.items()
                   if cells[master]["pins"].get(other, ("input",))[0] == "output"]
        if any(sinks.get(net_out) or net_out in routed.ports for net_out in outputs):
            continue
        removed.append(name)
        for other, net_in in pins.items():
            if cells[master]["pins"].get(other, ("input",))[0] == "input":
                sinks[net_in] = [load for load in sinks.get(net_in, []) if load[0] != name]
                candidates.append(net_in)

    # Edits, in names as the database holds them
    def database_name(name):
        if name in routed.ports or name in new.ports:
            return name
        return name.replace("[", "\\[").replace("]", "\\]") if not re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", name) \
            else name

    def net_reference(mapped):
        kind, target = mapped
        return f"[eco_net {{{database_name(target) if kind == 'routed' else target}}}]"

    lines = ["# Generated by scripts/eco_cones.py: cells and nets of the functional change", ""]
    lines.append(f"# {len(changed)} changed endpoints, {len(order)} cells added, {len(removed)} cells removed")
    for name in order:
        new_name, master = copied[name]
        lines.append(f"eco_cell {new_name} {master} ;# {name}")
    for name in order:
        new_name, master = copied[name]
        _, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if cells[master]["pins"][pin][0] == "output":
                if net in mapping:
                    lines.append(f"eco_connect {new_name} {pin} [eco_net {mapping[net][1]}]")
            else:
                lines.append(f"eco_connect {new_name} {pin} {net_reference(mapping[net])}")
    for name, pin, mapped in rewire:
        if name is None:
            print(f"eco_cones: output port {pin} changed; not handled", file=sys.stderr)
            sys.exit(1)
        lines.append(f"eco_connect {{{database_name(name)}}} {pin} {net_reference(mapped)}")
    for name in removed:
        lines.append(f"eco_remove {{{database_name(name)}}}")
    open(arguments.edits, "w").write("\n".join(lines) + "\n")

    summary = [f"changed endpoints: {len(changed)}"]
    summary += [f"  {name}/{pin}" for name, pin, _ in changed]
    masters = defaultdict(int)
    for name in order:
        masters[copied[name][1]] += 1
    summary.append(f"cells added: {len(order)}")
    summary += [f"  {master} {count}" for master, count in sorted(masters.items())]
    summary.append(f"cells removed: {len(removed)}")
    summary += [f"  {name} {routed.instances[name][0]}" for name in removed]
    open(arguments.summary, "w").write("\n".join(summary) + "\n")
    print("\n".join(line for line in summary if not line.startswith("  ")))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Edits that make the fix of the BIST idle cycle on the base's spare cells, in metal only.

The resynthesized netlist gives the fix's cone: a flip-flop with no reset on the BIST engine's
clock that holds u_bist_ctrl.bist_en one edge (bist_en_held), the gates that give the macros'
A_BIST_EN from the register, the copy and scan_mode, and a NAND2 of the core reset and the sweep
that takes the sweep's place in the grid macros' enables. Each cell of the cone goes onto the
nearest unused spare of the same type, and each of its inputs onto the nearest net of the base that
carries that signal and has room for one more load.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.master = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
            name = name.lstrip("\\")
            self.master[name] = master
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                net = net.strip().lstrip("\\").strip()
                if not net:
                    continue
                self.pins[name][pin] = net
                if pin in OUTPUTS or pin.startswith("A_DOUT"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def find(self, prefix):
        names = [name for name in self.master if name.startswith(prefix)]
        if len(names) != 1:
            sys.exit(f"metal_edits: {len(names)} instances named {prefix}*")
        return names[0]

    def tree(self, root):
        """Nets reached from root through buffers and inverters, with their inversion."""
        found = {root: 0}
        queue = [root]
        while queue:
            net = queue.pop()
            for inst, pin in self.loads[net]:
                match = PASSING.fullmatch(self.master[inst])
                if not match:
                    continue
                out = next((n for p, n in self.pins[inst].items() if p in OUTPUTS), None)
                if out and out not in found:
                    found[out] = found[net] ^ (match.group(1) == "inv")
                    queue.append(out)
        return found

    def source(self, net):
        """The net at the root of the buffer and inverter tree that net is in, and the inversion."""
        inverted = 0
        while net in self.driver:
            inst, _ = self.driver[net]
            match = PASSING.fullmatch(self.master[inst])
            if not match:
                break
            inverted ^= match.group(1) == "inv"
            net = self.pins[inst]["A"]
        return net, inverted


def read_layout(path):
    text = open(path).read()
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[name.replace("\\", "")] = (int(x) / 1000, int(y) / 1000)
    layers = {}
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^    - (\S+) (.*?);\n", body, re.S | re.M):
        layers[match.group(1).replace("\\", "")] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", match.group(2)))
    return places, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--new", required=True, help="netlist synthesized from the fixed RTL")
    parser.add_argument("--max-leaf-loads", type=int, default=7,
                        help="loads a net may have before the fix adds one")
    parser.add_argument("--reach", type=float, default=100.0,
                        help="um within which a net of the right polarity is taken before an inverted one")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    base = Netlist(args.base)
    new = Netlist(args.new)
    places, layers = read_layout(args.base_def)
    low = {"Metal1", "Metal2", "Metal3"}
    lines = []
    used = set()

    # The cone as synthesis gives it
    held = new.find("u_bist_ctrl.bist_en_held$")
    state_register = new.find("u_bist_ctrl.bist_en$")
    leaves = {new.pins[state_register]["Q"]: "metal_bist_en_state", new.pins[held]["Q"]: "metal_bist_en_held"}
    cone = []
    queue = [new.driver[new.pins["u_core.u_grid.u_grid_sram0.u_macro"]["A_BIST_EN"]][0]]
    while queue:
        inst = queue.pop(0)
        if inst in cone:
            continue
        cone.append(inst)
        for pin, net in new.pins[inst].items():
            if pin not in OUTPUTS and net not in leaves and net in new.driver:
                source = new.driver[net][0]
                if not new.master[source].startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp")) and source not in cone:
                    queue.append(source)
    sweep_nand = None
    for net in new.pins[new.driver[new.pins["u_core.u_grid.u_grid_sram0.u_macro"]["A_WEN"]][0]].values():
        source = new.driver.get(net, (None,))[0]
        if source and new.master[source].startswith("sg13g2_nand2") and any(
                new.source(n)[0] == "u_core.u_sweep.swept" for n in new.pins[source].values()):
            sweep_nand = source
    if sweep_nand is None or new.master[sweep_nand] != "sg13g2_nand2_1":
        sys.exit("metal_edits: synthesis gives the grid's sweep enable no NAND2 of the sweep")
    lines.append("# cone " + ", ".join(f"{name} ({new.master[name]})" for name in [held] + cone + [sweep_nand]))

    spares = defaultdict(list)
    for name, master in base.master.items():
        if name.startswith("spare_"):
            spares[master].append(name)

    def nearest_spare(master, anchor, role=None):
        names = [n for n in spares[master] if n not in used and (role is None or n.endswith("_" + role))]
        if not names:
            sys.exit(f"metal_edits: no spare {master} left")
        name = min(names, key=lambda n: (math.dist(places[n], anchor), n))
        used.add(name)
        return name

    def carriers(candidates):
        return [net for net in candidates if layers.get(net, set()) <= low
                and len(base.loads[net]) < args.max_leaf_loads + 1]

    def nearest_net(candidates, anchor, what):
        choices = [(math.dist(places[inst], anchor), net) for net in carriers(candidates)
                   for inst, _ in base.loads[net] + [base.driver[net]] if inst in places]
        if not choices:
            sys.exit(f"metal_edits: no net on Metal1 to Metal3 with room for a load carries {what}")
        return min(choices)

    def connect(inst, pin, net):
        lines.append(f"metal_connect {{{inst}}} {pin} {{{net}}}")

    def signal(source, inverted, anchor, what):
        """The nearest base net that carries source, through a spare inverter where that is nearer."""
        tree = base.tree(source)
        direct = nearest_net([n for n, i in tree.items() if i == inverted], anchor, what)
        if direct[0] <= args.reach:
            return direct[1]
        others = [n for n, i in tree.items() if i != inverted]
        opposite = nearest_net(others, anchor, what) if carriers(others) else direct
        if opposite[0] >= direct[0]:
            return direct[1]
        inverter = nearest_spare("sg13g2_inv_1", anchor)
        name = f"metal_{inverter}"
        connect(inverter, "A", opposite[1])
        connect(inverter, "Y", name)
        return name

    # A_BIST_EN from the register, its held copy and scan_mode: the register's output moves to the
    # cone, whose output drives the register's old net; the old net's scan input stays on the register
    register = base.find("u_bist_ctrl.bist_en$")
    anchor = places[register]
    flop = nearest_spare("sg13g2_dfrbpq_1", anchor, "ff1")
    state = base.pins[register]["Q"]
    connect(register, "Q", "metal_bist_en_state")
    connect(flop, "D", "metal_bist_en_state")
    connect(flop, "Q", "metal_bist_en_held")
    for inst, pin in base.loads[state]:
        if pin in ("SCD", "SCE"):
            connect(inst, pin, "metal_bist_en_state")
    mapped = {}
    for inst in cone:
        mapped[inst] = nearest_spare(new.master[inst], places[flop])
    output = cone[0]
    for inst in cone:
        for pin, net in new.pins[inst].items():
            if pin in OUTPUTS:
                connect(mapped[inst], pin, state if inst == output else f"metal_{net.strip('_')}")
            elif net in leaves:
                connect(mapped[inst], pin, leaves[net])
            elif net in new.driver and new.driver[net][0] in mapped:
                connect(mapped[inst], pin, f"metal_{net.strip('_')}")
            else:
                source, inverted = new.source(net)
                connect(mapped[inst], pin, signal(source, inverted, places[mapped[inst]], source))

    # The flip-flop's clock: a leaf of the register's own clock tree with room for one more load,
    # the same clock as synthesis gives it
    clock_root = base.source(base.pins[register]["CLK"])[0]
    if new.source(new.pins[held]["CLK"])[0] != new.source(new.pins[state_register]["CLK"])[0]:
        sys.exit("metal_edits: synthesis clocks bist_en_held apart from bist_en")
    clocks = base.tree(clock_root)
    leaves_of_clock = [net for net in clocks if base.loads[net]
                       and all(base.master[i].startswith(("sg13g2_sdfrbp", "sg13g2_dfrbp")) and p == "CLK"
                               for i, p in base.loads[net])]
    leaf = nearest_net(leaves_of_clock, places[flop], "a leaf of the engine clock")[1]
    connect(flop, "CLK", leaf)

    # The grid's sweep enables: each gate that takes the sweep's swept copy takes the NAND2 of
    # the sweep and the core reset instead
    swept_nets = base.tree("u_core.u_sweep.swept")
    reset_root = base.source(base.pins[base.find("u_core.u_sweep.swept$")]["RESET_B"])
    grid_gates = []
    for macro in ("u_core.u_grid.u_grid_sram0.u_macro", "u_core.u_grid.u_grid_sram1.u_macro"):
        net = base.pins[macro]["A_WEN"]
        seen = set()
        while True:
            inst, _ = base.driver[net]
            inputs = [(p, n) for p, n in base.pins[inst].items() if p not in OUTPUTS]
            taken = [(p, n) for p, n in inputs if swept_nets.get(n) == 0]
            if taken and base.master[inst].startswith("sg13g2_nand2"):
                grid_gates.append((macro, inst, taken[0][0], taken[0][1]))
                break
            if not PASSING.fullmatch(base.master[inst]) or inst in seen:
                sys.exit(f"metal_edits: no gate in {macro}'s A_WEN cone takes the sweep")
            seen.add(inst)
            net = base.pins[inst]["A"]
    for number, (macro, gate, pin, old) in enumerate(grid_gates):
        nand = nearest_spare("sg13g2_nand2_1", places[gate])
        connect(nand, "A", signal("u_core.u_sweep.swept", 1, places[nand], "the sweep"))
        connect(nand, "B", signal(reset_root[0], reset_root[1], places[nand], "the core reset"))
        connect(nand, "Y", f"metal_grid_sweep_{number}")
        connect(gate, pin, f"metal_grid_sweep_{number}")

    with open(args.edits, "w") as out:
        out.write("# Generated by scripts/metal_edits.py: the metal-only fix of the BIST idle cycle\n")
        out.write("\n".join(lines) + "\n")
    with open(args.summary, "w") as out:
        out.write("# Generated by scripts/metal_edits.py\n")
        out.write(f"register {register} at {anchor}\n")
        for name in sorted(used):
            out.write(f"spare {name} {base.master[name]} at {places[name]}\n")
        out.write(f"clock leaf {leaf}, {len(base.loads[leaf])} loads before\n")
        for macro, gate, pin, old in grid_gates:
            out.write(f"grid gate {gate}/{pin} at {places[gate]}, was on {old}\n")
    print(f"metal_edits: {len(used)} spares, clock leaf {leaf} with {len(base.loads[leaf])} loads")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Netlist difference of a functional ECO.

usage: flow/eco1_diff.py BASE_NETLIST NEW_NETLIST PATCH REPORT [NETS]

Both netlists are flat Yosys netlists of the same design, BASE that of the frozen release and
NEW that of the patched sources, synthesized by the same script. Registers are matched by name
without Yosys's type suffix ($_DFF_P_ and the like). A register of NEW is taken into the patch
when BASE lacks it or when its next state differs from BASE's in a random evaluation of both
cones, and the patch then holds the fan-in cone of each such register as NEW builds it, down to
register outputs and ports, or to a named net that BASE has too with the same value (and that
the file NETS lists, one database name a line, when given). PATCH lists the cells, their connections and the inputs to rewire,
one command a line, for flow/eco1.tcl; REPORT gives the counts by unit.
"""
import glob
import gzip
import os
import random
import re
import sys
from collections import Counter

EVALUATIONS = 4096


# cells
def read_libraries():
    """Output pins, sequential flag and output functions of every cell the netlists may use."""
    cells = {}
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    paths = glob.glob(f"{folder}/asap7sc7p5t_*_SS_nldm_*.lib*") + glob.glob(f"{folder}/fakeram7_*.lib")
    if not paths:
        sys.exit(f"eco1_diff: no Liberty files in {folder}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            library = text.read()
        for body in re.split(r"\n\s*cell\s*\(", library)[1:]:
            name = re.match(r'\s*"?(\w+)"?', body).group(1)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            outputs = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', block)
                if direction and direction.group(1) == "output":
                    function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', block.split("timing")[0])
                    outputs[pin.group(2)] = function.group(1) if function else None
            cells[name] = (outputs, sequential or name.startswith("fakeram"))
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, "<liberty>", "eval")


# netlists
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    ports = set()
    for declaration in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", text, re.M):
        ports.add(declaration.group(3))
    cells = {}
    pattern = r"^  (\w+) (\\\S+|\w+)\s+\(\n(.*?)\n  \);"
    for cell in re.finditer(pattern, text, re.M | re.S):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)(?:,|$)", cell.group(3), re.M):
            pins[pin.group(1)] = pin.group(2).strip()
        cells[cell.group(2).lstrip("\\")] = (cell.group(1), pins)
    if not cells:
        sys.exit(f"eco1_diff: no cells in {path}")
    return cells


def register_name(name):
    return re.sub(r"\$_\w+_$", "", name)


def net_name(net):
    return net.lstrip("\\").strip()


class Netlist:
    def __init__(self, path, libraries):
        self.cells = read_netlist(path)
        self.libraries = libraries
        self.driver = {}
        self.loads = {}
        for name, (kind, pins) in self.cells.items():
            if kind not in libraries:
                sys.exit(f"eco1_diff: {name} is a {kind}, which no Liberty file holds")
            outputs = libraries[kind][0]
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.shared = set()
        self.registers = {}
        for name, (kind, pins) in self.cells.items():
            if self.sequential(name) and not kind.startswith(("ICG", "fakeram")):
                self.registers[register_name(name)] = name

    def sequential(self, name):
        return self.libraries[self.cells[name][0]][1]

    def leaf(self, net):
        """The register output, port or constant that a cone stops at, or None inside a cone."""
        if net.startswith(("1'h", "1'b")):
            return ("constant", net[-1])
        if net in self.shared:
            return ("net", net_name(net))
        if net not in self.driver:
            return ("port", net_name(net))
        name, pin = self.driver[net]
        if self.sequential(name):
            return ("output", register_name(name), pin)
        return None

    def cone(self, net, cells):
        """Adds the combinational cells that drive net to cells, in the order they are reached."""
        stack = [net]
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None:
                continue
            name = self.driver[net][0]
            if name in cells:
                continue
            cells[name] = None
            kind, pins = self.cells[name]
            outputs = self.libraries[kind][0]
            stack.extend(net for pin, net in pins.items() if pin not in outputs)

    def evaluate(self, net, leaves, values, width):
        """Value of net as an integer of width random evaluations."""
        if net in values:
            return values[net]
        order = []
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                if leaf[0] == "constant":
                    values[top] = (1 << width) - 1 if leaf[1] == "1" else 0
                else:
                    values[top] = leaves.setdefault(leaf, random.getrandbits(width))
                stack.pop()
                continue
            name, pin = self.driver[top]
            kind, pins = self.cells[name]
            outputs = self.libraries[kind][0]
            missing = [net for input_pin, net in pins.items() if input_pin not in outputs and net not in values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            function = outputs[pin]
            if function is None:
                sys.exit(f"eco1_diff: {kind}/{pin} has no function")
            scope = {input_pin: values[net] for input_pin, net in pins.items() if input_pin not in outputs}
            mask = (1 << width) - 1
            values[top] = eval(compile_function(function), {}, scope) & mask
        return values[net]


def unit(name):
    parts = name.split(".")
    return ".".join(parts[:-1]) or "(top)"


def main():
    base_path, new_path, patch_path, report_path = sys.argv[1:5]
    database_nets = None
    if len(sys.argv) > 5:
        with open(sys.argv[5]) as file:
            database_nets = {line.strip().replace("\\[", "[").replace("\\]", "]") for line in file}
    random.seed(1)
    libraries = read_libraries()
    base = Netlist(base_path, libraries)
    new = Netlist(new_path, libraries)

    # registers whose next state changed
    added = sorted(set(new.registers) - set(base.registers))
    removed = sorted(set(base.registers) - set(new.registers))
    if removed:
        sys.exit(f"eco1_diff: registers of the release are gone: {removed[:10]}")
    leaves = {}
    base_values = {}
    new_values = {}
    changed = []
    restructured = 0
    for register in sorted(set(new.registers) & set(base.registers)):
        new_cell = new.registers[register]
        base_cell = base.registers[register]
        for pin, net in sorted(new.cells[new_cell][1].items()):
            if pin in libraries[new.cells[new_cell][0]][0] or pin == "CLK":
                continue
            base_net = base.cells[base_cell][1].get(pin)
            if base_net is None:
                sys.exit(f"eco1_diff: {base_cell} has no pin {pin}")
            new_cone = {}
            base_cone = {}
            new.cone(net, new_cone)
            base.cone(base_net, base_cone)
            if [new.cells[name][0] for name in new_cone] != [base.cells[name][0] for name in base_cone]:
                restructured += 1
            if new.evaluate(net, leaves, new_values, EVALUATIONS) != base.evaluate(base_net, leaves, base_values, EVALUATIONS):
                changed.append((register, pin))

    # the patch: every cell of the changed and added registers' cones, as NEW builds them
    targets = [(register, pin) for register, pin in changed]
    for register in added:
        kind, pins = new.cells[new.registers[register]]
        targets.extend((register, pin) for pin in pins if pin not in libraries[kind][0] and pin != "CLK")
    # A named net that the release has too, with the same value, stops a cone as well, so that the
    # patch reads the release's logic where it can. Yosys's own names (_123_) never match.
    for name in sorted(new.driver):
        if re.search(r"(^|\.)_\d+_$", net_name(name)) or name not in base.driver or new.leaf(name) is not None:
            continue
        if database_nets is not None and net_name(name) not in database_nets:
            continue
        if new.evaluate(name, leaves, new_values, EVALUATIONS) == base.evaluate(name, leaves, base_values, EVALUATIONS):
            new.shared.add(name)
    cone = {}
    for register, pin in targets:
        new.cone(new.cells[new.registers[register]][1][pin], cone)

    def reference(net):
        leaf = new.leaf(net)
        if leaf is None or (leaf[0] == "output" and leaf[1] in added):
            return f"new {net_name(net)}"
        if leaf[0] == "output":
            return f"output {leaf[1]} {leaf[2]}"
        return f"{leaf[0]} {leaf[1]}"

    # cells of BASE that only the rewired inputs read, which the patch leaves without loads
    dead = set()
    rewired_pins = {(base.registers[register], pin) for register, pin in changed}
    pending = [base.cells[base.registers[register]][1][pin] for register, pin in changed]
    while pending:
        net = pending.pop()
        if base.leaf(net) is not None or net not in base.driver:
            continue
        name = base.driver[net][0]
        kind, pins = base.cells[name]
        outputs = base.libraries[kind][0]
        if name in dead:
            continue
        loads = [load for pin, out in pins.items() if pin in outputs for load in base.loads.get(out, [])]
        if any(load not in rewired_pins and load[0] not in dead for load in loads):
            continue
        dead.add(name)
        pending.extend(net for pin, net in pins.items() if pin not in outputs)

    lines = ["# generated by flow/eco1_diff.py from the release's and the patched sources' netlists"]
    for register in added:
        kind, pins = new.cells[new.registers[register]]
        lines.append(f"register {new.registers[register]} {kind}")
        for pin, net in sorted(pins.items()):
            if pin != "CLK":
                lines.append(f"pin {new.registers[register]} {pin} {reference(net)}")
    for name in sorted(cone):
        kind, pins = new.cells[name]
        lines.append(f"cell {name} {kind}")
        for pin, net in sorted(pins.items()):
            lines.append(f"pin {name} {pin} {reference(net)}")
    for register, pin in changed:
        lines.append(f"rewire {register} {pin} {reference(new.cells[new.registers[register]][1][pin])}")
    with open(patch_path, "w") as file:
        file.write("\n".join(lines) + "\n")

    # report
    base_units = Counter(unit(name) for name in base.cells)
    new_units = Counter(unit(name) for name in new.cells)
    report = [
        f"base netlist {base_path}: {len(base.cells)} cells, {len(base.registers)} registers",
        f"new netlist {new_path}: {len(new.cells)} cells, {len(new.registers)} registers",
        "",
        "units whose cell count changed",
    ]
    for name in sorted(set(base_units) | set(new_units)):
        if base_units[name] != new_units[name]:
            report.append(f"  {name}: {base_units[name]} -> {new_units[name]}")
    report += [
        "",
        f"registers added: {len(added)}",
        *[f"  {name}" for name in added],
        f"register inputs whose next state changed ({EVALUATIONS} random evaluations): {len(changed)}",
        *[f"  {register}/{pin}" for register, pin in changed],
        f"register inputs with another cone structure and the same next state: {restructured - len(changed)}",
        "",
        f"patch: {len(added)} registers, {len(cone)} combinational cells, {len(changed)} inputs rewired",
        f"cells of the base netlist that only the rewired inputs read: {len(dead)}",
        *[f"  {base.cells[name][0]} {name}" for name in sorted(dead)],
        "patch cells by type",
        *[f"  {kind} {count}" for kind, count in Counter(new.cells[name][0] for name in cone).most_common()],
    ]
    with open(report_path, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report[-4 - len(set(new.cells[name][0] for name in cone)):]))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""usage: scripts/netlist_models.py icarus|verilator NETLIST MACRO_MODELS OUT

Writes the cell models for a run of the final netlist into OUT and prints their paths. Fails
if a cell has no model or a scan port is not wired to the chains.
"""
import os
import pathlib
import re
import sys

VT_SUFFIXES = ("R", "L", "SL")
SCAN_PORTS = ["scan_en", "scan_apb_in"] + [f"scan_core_in[{i}]" for i in range(16)]
SCAN_OUTPUTS = ["scan_apb_out"] + [f"scan_core_out[{i}]" for i in range(16)]

# behavioural sequential cells for Verilator, by family
BEHAVIOUR = {
    "DFFHQN": ("QN, D, CLK", "output reg QN;\n  input D, CLK;",
               "always @(posedge CLK) QN <= ~D;"),
    "DFFHQ": ("Q, D, CLK", "output reg Q;\n  input D, CLK;",
              "always @(posedge CLK) Q <= D;"),
    "DFFLQN": ("QN, D, CLK", "output reg QN;\n  input D, CLK;",
               "always @(negedge CLK) QN <= ~D;"),
    "DFFLQ": ("Q, D, CLK", "output reg Q;\n  input D, CLK;",
              "always @(negedge CLK) Q <= D;"),
    "SDFH": ("QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;",
             "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    "SDFL": ("QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;",
             "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    "DHL": ("Q, D, CLK", "output reg Q;\n  input D, CLK;",
            "always_latch if (CLK) Q = D;"),
    "DLL": ("Q, D, CLK", "output reg Q;\n  input D, CLK;",
            "always_latch if (!CLK) Q = D;"),
    "ICG": ("GCLK, ENA, SE, CLK", "output GCLK;\n  input ENA, SE, CLK;\n  reg enable;",
            "always_latch if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;"),
}


def fail(message):
    print(f"netlist_models: {message}", file=sys.stderr)
    sys.exit(1)


def family(master):
    return re.sub(r"x\d.*$", "", master.split("_ASAP7_75t_")[0])


def kit_modules(text):
    modules = {}
    for match in re.finditer(r"^module (\w+)_ASAP7_75t_R \((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        outputs = set(re.findall(r"^\s*output\s+(?:reg\s+)?(\w+)\s*;", match.group(3), re.M))
        modules[match.group(1)] = outputs
    return modules


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module in {path}")
    body = text[header.end():text.rfind("endmodule")]
    ports = {}
    instances = []
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        port = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if port:
            direction, high, low, name = port.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        if statement.startswith("wire "):
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"cannot read the statement '{statement[:80]}' of {path}")
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", instance.group(3))}
        instances.append((instance.group(1), net_name(instance.group(2)), pins))
    return header.group(1), ports, instances, aliases


def check_scan(ports, instances, aliases, outputs_of):
    drivers = dict(aliases)
    loads = {}
    for master, name, pins in instances:
        kind = family(master)
        buffer = kind.startswith("BUF") or kind.startswith("HB")
        for pin, net in pins.items():
            if pin in outputs_of.get(master.split("_ASAP7_75t_")[0], ()):
                drivers[net] = pins.get("A") if buffer else f"{master} {name}.{pin}"
            else:
                loads.setdefault(net, []).append((master, pin, pins))
    for target, source in aliases.items():
        loads.setdefault(source, []).append(("assign", "", {"Y": target}))

    def source_of(net):
        seen = 0
        while net in drivers and seen < 1000:
            net = drivers[net]
            seen += 1
        return net

    problems = []
    for port in SCAN_PORTS:
        if ports.get(port) != "input":
            problems.append(f"{port} is not an input of the netlist")
    for port in SCAN_OUTPUTS:
        if ports.get(port) != "output":
            problems.append(f"{port} is not an output of the netlist")
    if problems:
        return problems, ""

    # shift enable of every scan flop and clock gate
    enables = 0
    for master, name, pins in instances:
        if family(master) in ("SDFH", "SDFL", "ICG"):
            source = source_of(pins.get("SE", ""))
            if source != "scan_en":
                problems.append(f"SE of {name} ({master}) comes from {source or 'nothing'}, not scan_en")
            enables += 1

    # chain inputs through buffers to a scan input
    for port in SCAN_PORTS[1:]:
        frontier = [port]
        reached = False
        while frontier and not reached:
            net = frontier.pop()
            for master, pin, pins in loads.get(net, []):
                if pin == "SI":
                    reached = True
                elif master == "assign" or family(master).startswith(("BUF", "HB")):
                    frontier.append(pins.get("Y", ""))
        if not reached:
            problems.append(f"{port} reaches no scan input")

    # chain outputs driven by a scan flop
    for port in SCAN_OUTPUTS:
        source = source_of(port)
        if not re.match(r"(SDFH|SDFL)\w* .*\.QN$", source):
            problems.append(f"{port} is driven by {source}, not by a scan flop")
    return problems, (f"scan_en reaches the SE pin of {enables} scan flops and clock gates, "
                      f"{len(SCAN_PORTS) - 1} chain inputs reach a scan input, "
                      f"{len(SCAN_OUTPUTS)} chain outputs come from scan flops")


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("icarus", "verilator"):
        fail("usage: netlist_models.py icarus|verilator NETLIST MACRO_MODELS OUT")
    simulator, netlist, macro_models, out = sys.argv[1:]
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
    kit_files = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not os.environ.get("FLOW_HOME") or not kit_files:
        fail(f"no cell models in {kit}")
    if not pathlib.Path(netlist).is_file():
        fail(f"no netlist at {netlist}")
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)

    # kit files, renamed for each threshold voltage
    written = []
    outputs_of = {}
    sequential = {}
    for path in kit_files:
        text = path.read_text()
        modules = kit_modules(text)
        outputs_of.update(modules)
        if "_SEQ_" in path.name:
            sequential.update(modules)
            if simulator == "verilator":
                continue
            # Flop and latch outputs change 10 ps after the clock. In a zero-delay run, data
            # launched on a short clock branch would otherwise reach flops whose branch is still
            # rising, and a shift register across 20 buffer levels loads in one edge.
            text = re.sub(r"^(\tbuf) (\((QN?), int_fwire_IQN?\);)", r"\1 #0.01 \2", text, flags=re.M)
        for suffix in VT_SUFFIXES:
            copy = out / path.name.replace("_RVT_", f"_{suffix}VT_")
            copy.write_text(re.sub(r"^module (\w+)_ASAP7_75t_R ", rf"module \1_ASAP7_75t_{suffix} ", text, flags=re.M))
            written.append(copy)

    # Verilator evaluates the kit's sequential primitives without nonblocking updates, and a
    # shift register of them loads in one edge, so flops, latches and clock gates are written
    # as processes for it. Their start values are then random like those of the RTL.
    if simulator == "verilator":
        lines = []
        for base in sorted(sequential):
            kind = family(base + "_ASAP7_75t_R")
            if kind not in BEHAVIOUR:
                continue
            ports, declarations, body = BEHAVIOUR[kind]
            for suffix in VT_SUFFIXES:
                lines += [f"module {base}_ASAP7_75t_{suffix} ({ports});", f"  {declarations}", f"  {body}", "endmodule", ""]
        copy = out / "asap7sc7p5t_SEQ_behaviour.v"
        copy.write_text("\n".join(lines))
        written.append(copy)
        defined = {f"{base}_ASAP7_75t_{suffix}" for base in outputs_of for suffix in VT_SUFFIXES
                   if base not in sequential or family(base + "_ASAP7_75t_R") in BEHAVIOUR}
    else:
        defined = {f"{base}_ASAP7_75t_{suffix}" for base in outputs_of for suffix in VT_SUFFIXES}

    # every cell of the netlist has a model
    top, ports, instances, aliases = read_netlist(netlist)
    for path in pathlib.Path(macro_models).glob("*.sv"):
        defined.update(re.findall(r"^module (\w+)", path.read_text(), re.M))
    masters = {master for master, _, _ in instances}
    missing = sorted(masters - defined)
    if missing:
        fail(f"no {simulator} model for {', '.join(missing)}")

    problems, summary = check_scan(ports, instances, aliases, outputs_of)
    for problem in problems[:20]:
        print(f"netlist_models: {problem}", file=sys.stderr)
    if problems:
        fail(f"{len(problems)} scan port problems in {netlist}")
    print(f"netlist_models: {top}, {len(instances)} cells of {len(masters)} masters, {summary}", file=sys.stderr)
    print("\n".join(str(path) for path in written))


if __name__ == "__main__":
    main()

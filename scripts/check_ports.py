import json
import os
import re
import subprocess
import sys


def fail(text):
    print(f"FAIL {text}")
    print("check_ports: fail")
    sys.exit(1)


if len(sys.argv) != 6:
    fail("usage: check_ports.py LEF LIBERTY NETLIST SUPPLY_NETLIST DESIGN_JSON")
lef_path, liberty_path, netlist_path, supply_path, design_path = sys.argv[1:]
for path in sys.argv[1:]:
    if not os.path.isfile(path):
        fail(f"input: {path} is missing")


# {name: (direction, msb, lsb)} from single bits; a name without an index is a scalar
def from_bits(bits, label):
    ports = {}
    for bit, direction in bits.items():
        found = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        name, index = (found.group(1), int(found.group(2))) if found else (bit, None)
        ports.setdefault(name, []).append((index, direction))
    result = {}
    for name, members in ports.items():
        directions = {direction for index, direction in members}
        if len(directions) > 1:
            fail(f"{label}: the bits of {name} have directions {sorted(directions)}")
        indices = sorted(index for index, direction in members if index is not None)
        if len(indices) != len(members) and len(members) > 1:
            fail(f"{label}: {name} is a scalar and a bus")
        if not indices:
            result[name] = (directions.pop(), None, None)
            continue
        if indices != list(range(indices[0], indices[-1] + 1)):
            fail(f"{label}: {name} misses bits between {indices[0]} and {indices[-1]}")
        result[name] = (directions.pop(), indices[-1], indices[0])
    return result


def lef_ports(path):
    with open(path) as handle:
        text = handle.read()
    signals, supplies = {}, {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        if not direction:
            fail(f"LEF: {name} has no direction")
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = use.group(1).lower()
        else:
            signals[name] = direction.group(1).lower()
    return from_bits(signals, "LEF"), supplies


def liberty_ports(path):
    with open(path) as handle:
        text = handle.read()
    bits, supplies, types = {}, {}, {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            types[name] = (int(start.group(1)), int(end.group(1)))
    buses = {}
    for name, kind in re.findall(r'bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?', text):
        buses[name] = types.get(kind)
    for name, body in re.findall(r'(?<!_)pin\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            fail(f"Liberty: {name} has no direction")
        bits[name] = direction.group(1)
    for name, body in re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        kind = re.search(r"pg_type\s*:\s*(\w+)", body)
        supplies[name] = {"primary_power": "power", "primary_ground": "ground"}.get(kind.group(1) if kind else "")
    ports = from_bits(bits, "Liberty")
    for name, declared in buses.items():
        if declared is None or name not in ports:
            fail(f"Liberty: bus {name} has no bit range or no pins")
        if ports[name][1:] != declared:
            fail(f"Liberty: bus {name} is declared [{declared[0]}:{declared[1]}] with pins [{ports[name][1]}:{ports[name][2]}]")
    return ports, supplies


def verilog_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        fail(f"netlist {path}: no module {top}")
    header = re.match(r"\s*\((.*?)\);", module.group(1), re.S)
    if not header:
        fail(f"netlist {path}: {top} has no port list")
    order = [name.strip() for name in header.group(1).split(",") if name.strip()]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    if sorted(order) != sorted(ports):
        fail(f"netlist {path}: the port list and the declarations of {top} differ")
    return ports


def rtl_ports(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    top = design["top"]
    library_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    views = [os.path.join(library_dir, f"{macro}.lib") for macro in design.get("macros", [])]
    views.append(os.path.join(library_dir, "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"))
    for path in views:
        if not os.path.isfile(path):
            fail(f"input: {path} is missing")
    lanes = os.environ.get("LANES", "8")
    script = (f"read_liberty -lib {' '.join(views)}; "
              f"read_slang --top {top} -G LANES={lanes} --ignore-assertions {' '.join(design['files'])}; "
              f"portlist {top}")
    # design.json names its files from the project's root, the ECO's patched copy too
    run = subprocess.run(["yosys", "-p", script], capture_output=True, text=True,
                         cwd=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    if run.returncode:
        fail(f"yosys could not read the RTL: {(run.stdout + run.stderr).strip().splitlines()[-1:]}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^(input|output|inout) \[(\d+):(\d+)\] (\S+)$", run.stdout, re.M):
        # yosys gives a scalar as [0:0]
        if msb == lsb == "0":
            ports[name] = (direction, None, None)
        else:
            ports[name] = (direction, int(msb), int(lsb))
    if not ports:
        fail(f"yosys listed no port of {top}")
    return top, ports


def describe(port):
    direction, msb, lsb = port
    return direction if msb is None else f"{direction} [{msb}:{lsb}]"


top, rtl = rtl_ports(design_path)
lef, lef_supplies = lef_ports(lef_path)
liberty, liberty_supplies = liberty_ports(liberty_path)
netlist = verilog_ports(netlist_path, top)
supply_netlist = verilog_ports(supply_path, top)

# the supply netlist has the supplies besides the same signal ports
supply_ports = {name: port for name, port in supply_netlist.items() if name in lef_supplies}
signal_ports = {name: port for name, port in supply_netlist.items() if name not in lef_supplies}

failures = []
views = {"LEF": lef, "Liberty": liberty, "netlist": netlist, "supply netlist": signal_ports}
for label, ports in views.items():
    for name in sorted(set(rtl) | set(ports)):
        if name not in ports:
            failures.append(f"{label} has no port {name}, which the RTL declares {describe(rtl[name])}")
        elif name not in rtl:
            failures.append(f"{label} has a port {name} ({describe(ports[name])}) that the RTL lacks")
        elif label in ("LEF", "Liberty") and ports[name][0] != rtl[name][0]:
            failures.append(f"{label}: {name} is {describe(ports[name])}, the RTL's is {describe(rtl[name])}")
        elif label in ("LEF", "Liberty") and ports[name][1] is not None and rtl[name][1] is not None and \
                sorted(ports[name][1:]) != sorted(rtl[name][1:]):
            failures.append(f"{label}: {name} is {describe(ports[name])}, the RTL's is {describe(rtl[name])}")
        elif label in ("LEF", "Liberty") and (ports[name][1] is None) != (rtl[name][1] is None):
            failures.append(f"{label}: {name} is {describe(ports[name])}, the RTL's is {describe(rtl[name])}")
        elif label not in ("LEF", "Liberty") and ports[name] != rtl[name]:
            failures.append(f"{label}: {name} is {describe(ports[name])}, the RTL's is {describe(rtl[name])}")
if set(liberty_supplies) != set(lef_supplies) or any(liberty_supplies[name] != lef_supplies[name] for name in lef_supplies):
    failures.append(f"supplies: LEF {lef_supplies}, Liberty {liberty_supplies}")
if sorted(supply_ports) != sorted(lef_supplies):
    failures.append(f"supplies: LEF {sorted(lef_supplies)}, supply netlist {sorted(supply_ports)}")

bits = sum(1 if msb is None else abs(msb - lsb) + 1 for direction, msb, lsb in rtl.values())
print(f"RTL top {top}: {len(rtl)} ports, {bits} bits, "
      f"{sum(1 for port in rtl.values() if port[0] == 'input')} inputs and "
      f"{sum(1 for port in rtl.values() if port[0] == 'output')} outputs")
for label, ports in views.items():
    print(f"{label}: {len(ports)} ports")
print(f"supplies: {', '.join(f'{name} {use}' for name, use in sorted(lef_supplies.items()))}")
if failures:
    for line in failures:
        print(f"FAIL {line}")
    print(f"check_ports: {len(failures)} differences")
    sys.exit(1)
print("check_ports: pass")

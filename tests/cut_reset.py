#!/usr/bin/env python3
"""usage: tests/cut_reset.py NETLIST OUT REGISTER

Copies NETLIST to OUT with the synchronous reset of REGISTER's flop cut: the gate input
nearest its D pin that follows a reset net is tied to the level of a released reset.
"""
import re
import sys


def main():
    netlist, out, register = sys.argv[1:]
    text = open(netlist).read()

    # gates by output net
    instances = {}
    driver = {}
    for match in re.finditer(r"\n (\w+) (\\\S+ |\S+) *\(([^;]*)\);", text):
        master, name = match.group(1), match.group(2).strip()
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        instances[name] = (master, pins, match)
        for pin in ("Y", "QN"):
            if pin in pins:
                driver[pins[pin]] = name

    flops = [name for name, (master, _, _) in instances.items()
             if master.startswith("SDF") and register in name]
    if len(flops) != 1:
        sys.exit(f"cut_reset: {len(flops)} flops named after {register} in {netlist}")

    # reset level of a net, through buffers and inverters
    def released_level(net):
        level = 0
        while net in driver:
            if re.match(r"(core|apb)_reset", net):
                return level
            master, pins, _ = instances[driver[net]]
            if master.startswith(("BUF", "HB")):
                net = pins["A"]
            elif master.startswith("INV"):
                net = pins["A"]
                level ^= 1
            else:
                return None
        return None

    # nearest gate input on a reset, within four gates of the D pin
    frontier = [instances[flops[0]][1]["D"]]
    for _ in range(4):
        following = []
        for net in frontier:
            if net not in driver:
                continue
            name = driver[net]
            master, pins, match = instances[name]
            for pin, source in pins.items():
                if pin in ("Y", "QN"):
                    continue
                level = released_level(source)
                if level is not None and not master.startswith(("BUF", "HB", "INV")):
                    statement = match.group(0)
                    cut = re.sub(rf"\.{pin}\(\s*{re.escape(source)}\s*\)", f".{pin}(1'b{level})", statement, count=1)
                    open(out, "w").write(text[:match.start()] + cut + text[match.end():])
                    print(f"cut_reset: {pin} of {name} ({master}) tied to {level} for {flops[0]}")
                    return
                following.append(source)
        frontier = following
    sys.exit(f"cut_reset: no reset within four gates of the D pin of {flops[0]}")


if __name__ == "__main__":
    main()

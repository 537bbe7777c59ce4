import os
import re
import sys
import tomllib

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from feed_points import OFFSETS, PITCH, feed_points  # noqa: E402

# positions in um, as the abstract and the configuration give them
TOLERANCE = 0.0005


def fail(text):
    print(f"FAIL {text}")
    print("check_feed_points: fail")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: check_feed_points.py LEF GDS CONFIGURATION KIT_LYT")
lef_path, gds_path, config_path, kit_lyt = sys.argv[1:]
for path in (lef_path, gds_path, config_path, kit_lyt):
    if not os.path.isfile(path):
        fail(f"input: {path} is missing")

# supply pins of the abstract, one port a feed line
with open(lef_path) as handle:
    lef = handle.read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
if not size:
    fail(f"input: {lef_path} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    name, body = match.groups()
    use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
    if not use or use.group(1) not in ("POWER", "GROUND"):
        continue
    ports = []
    for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in port.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        ports.append(shapes)
    pins[name] = ports
if set(pins) != set(OFFSETS):
    fail(f"supply pins of the abstract are {sorted(pins)}, where {sorted(OFFSETS)} are expected")

# the configuration's feed points, which scripts/feed_points.py gives for this outline
# Included files add up, so the sources may stand in any of them, but only once.
def power_sources(path, seen):
    if path in seen:
        fail(f"{path} includes itself")
    if not os.path.isfile(path):
        fail(f"input: {path} is missing")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = dict(config.get("power", {}).get("sources", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for net, points in power_sources(os.path.join(ROOT, name), seen | {path}).items():
            if net in sources:
                fail(f"power.sources.{net} is given twice in {config_path} and its included files")
            sources[net] = points
    return sources


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sources = power_sources(os.path.abspath(config_path), frozenset())
expected = feed_points(width, height)
for net, points in expected.items():
    listed = sources.get(net)
    if listed is None:
        fail(f"{config_path} has no power.sources.{net}")
    layers = {entry[0] for entry in listed}
    if layers != {"M7"}:
        fail(f"power.sources.{net} lies on {sorted(layers)}, not on M7 alone")
    given = sorted((round(entry[1], 3), round(entry[2], 3)) for entry in listed)
    wanted = sorted((round(x, 3), round(y, 3)) for x, y in points)
    if given != wanted:
        fail(f"power.sources.{net} has {len(given)} points that differ from the {len(wanted)} that "
             f"scripts/feed_points.py {width:g} {height:g} gives")

failures = []
for net, ports in pins.items():
    offset = OFFSETS[net]
    for shapes in ports:
        for layer, left, bottom, right, top in shapes:
            if layer != "M7":
                failures.append(f"{net} pin shape at x {left:g} to {right:g} lies on {layer}, not M7")
        if not shapes:
            failures.append(f"{net} has an empty port")
            continue
        centre = (min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) / 2
        line = round((centre - offset) / PITCH)
        if abs(centre - offset - line * PITCH) > TOLERANCE or not 0 <= offset + line * PITCH < width:
            failures.append(f"{net} port centred at x {centre:.3f} is off the feed grid {offset:g} + {PITCH:g}i")
    for x, y in expected[net]:
        inside = [shape for shapes in ports for shape in shapes if shape[0] == "M7" and
                  shape[1] - TOLERANCE <= x <= shape[3] + TOLERANCE and shape[2] - TOLERANCE <= y <= shape[4] + TOLERANCE]
        if not inside:
            failures.append(f"{net} feed point ({x:g}, {y:g}) meets no {net} pin on M7")
    other = [name for name in pins if name != net][0]
    for x, y in expected[net]:
        for shapes in pins[other]:
            for layer, left, bottom, right, top in shapes:
                if left <= x <= right and bottom <= y <= top:
                    failures.append(f"{net} feed point ({x:g}, {y:g}) lies on a {other} pin")

# the same straps in the routed layout
with open(kit_lyt) as handle:
    layer_map = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", handle.read(), re.S)
m7 = re.search(r"'M7 : (\d+)/(\d+)'", layer_map.group(1)) if layer_map else None
if not m7:
    fail(f"input: {kit_lyt} has no M7 in its lef/def layer map")
layout = db.Layout()
layout.read(gds_path)
if not layout.top_cells():
    fail(f"input: {gds_path} has no cell")
top = max(layout.top_cells(), key=lambda cell: cell.bbox().area())
index = layout.find_layer(int(m7.group(1)), int(m7.group(2)))
metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
metal.merge()
for net, ports in pins.items():
    for shapes in ports:
        for layer, left, bottom, right, top_edge in shapes:
            box = db.Box(round(left / layout.dbu), round(bottom / layout.dbu), round(right / layout.dbu), round(top_edge / layout.dbu))
            if not (db.Region(box) - metal).is_empty():
                failures.append(f"{net} strap at x {left:g} to {right:g}, y {bottom:g} to {top_edge:g} is not on M7 in {gds_path}")

for net, ports in pins.items():
    lines = len(ports)
    straps = sum(len(shapes) for shapes in ports)
    print(f"{net}: {len(expected[net])} feed points on {lines} feed lines at x = {OFFSETS[net]:g} + {PITCH:g}i, "
          f"{straps} straps on M7")
if failures:
    for line in failures:
        print(f"FAIL {line}")
    print(f"check_feed_points: {len(failures)} failures")
    sys.exit(1)
print("check_feed_points: pass")

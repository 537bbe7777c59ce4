#!/bin/sh
# check_feed_points must fail on a missing abstract, on a copy with one VDD feed line's port moved
# 2 um east, and on a copy of the layout with one VSS feed line's M7 straps taken out
set -u
cd "$(dirname "$0")/.."
handoff=${HANDOFF:-build/handoff}
python=${PYTHON_EXE:-python3}
lyt=${FLOW_HOME:-}/platforms/asap7/KLayout/asap7.lyt
test_name=check_feed_points_bad
. tests/common.sh

for path in "$handoff/iseo_dss.lef" "$handoff/iseo_dss.gds"; do
  [ -r "$path" ] || fail "$path is missing"
done

# no abstract
if "$python" scripts/check_feed_points.py "$work/none.lef" "$handoff/iseo_dss.gds" signoff/iseo_dss.toml "$lyt" \
  > "$work/missing.log" 2>&1; then
  fail "passed without an abstract"
fi
expect "^FAIL input: .*none.lef is missing" "$work/missing.log"

# the VDD port of the feed line at x = 37.5, 2 um east
"$python" - "$handoff/iseo_dss.lef" "$work/moved.lef" > "$work/move.log" 2>&1 <<'PY' || fail "could not move the port, see $work/move.log"
import re
import sys
text = open(sys.argv[1]).read()
pin = re.search(r"^  PIN VDD$.*?^  END VDD$", text, re.M | re.S)
ports = re.findall(r"^    PORT$.*?^    END$", pin.group(0), re.M | re.S)
target = [port for port in ports if " 37.228 " in port][0]
moved = re.sub(r"RECT (\S+) (\S+) (\S+) (\S+) ;",
               lambda m: f"RECT {float(m[1]) + 2:.3f} {m[2]} {float(m[3]) + 2:.3f} {m[4]} ;", target)
open(sys.argv[2], "w").write(text.replace(target, moved))
print("moved the VDD port at x 37.5 by 2 um")
PY
if "$python" scripts/check_feed_points.py "$work/moved.lef" "$handoff/iseo_dss.gds" signoff/iseo_dss.toml "$lyt" \
  > "$work/moved.log" 2>&1; then
  fail "passed on the moved port"
fi
expect "^FAIL VDD port centred at x 39.500 is off the feed grid" "$work/moved.log"
expect "^FAIL VDD feed point (37.5, 15) meets no VDD pin on M7" "$work/moved.log"

# the layout without the M7 straps of the VSS feed line at x = 22.5
"$python" - "$handoff/iseo_dss.gds" "$work/stripped.gds" > "$work/strip.log" 2>&1 <<'PY' || fail "could not strip the layout, see $work/strip.log"
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = max(layout.top_cells(), key=lambda cell: cell.bbox().area())
layer = layout.find_layer(70, 0)
window = db.Box(round(21.0 / layout.dbu), 0, round(24.0 / layout.dbu), top.bbox().top)
shapes = [shape for shape in top.shapes(layer).each_overlapping(window)]
for shape in shapes:
    top.shapes(layer).erase(shape)
layout.write(sys.argv[2])
print(f"took {len(shapes)} M7 shapes out of {top.name}")
PY
if "$python" scripts/check_feed_points.py "$handoff/iseo_dss.lef" "$work/stripped.gds" signoff/iseo_dss.toml "$lyt" \
  > "$work/stripped.log" 2>&1; then
  fail "passed on the stripped layout"
fi
expect "^FAIL VSS strap at x 22.228 to 22.772, .* is not on M7 in " "$work/stripped.log"

grep "^FAIL\|^check_feed_points:" "$work/moved.log" | head -n 4
grep "^FAIL\|^check_feed_points:" "$work/stripped.log" | head -n 4
echo "check_feed_points_bad: pass"

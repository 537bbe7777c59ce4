#!/bin/sh
# check_gds_layers must fail on a missing file and on a copy of the final layout with an M8 shape
set -u
cd "$(dirname "$0")/.."
flow_out=${FLOW_OUT:-build/flow}
python=${PYTHON_EXE:-python3}
test_name=check_gds_layers_bad
. tests/common.sh

if [ ! -r "$flow_out/6_final.gds" ]; then
  fail "$flow_out/6_final.gds is missing"
fi

# no layout
if "$python" scripts/check_gds_layers.py "$work/none.gds" > "$work/missing.log" 2>&1; then
  fail "passed without a layout"
fi
expect "^FAIL input: .*none.gds is missing" "$work/missing.log"

# one M8 box, on the kit's layer 80, in the top cell of a copy
"$python" - "$flow_out/6_final.gds" "$work/damaged.gds" > "$work/damage.log" 2>&1 <<'PY' || fail "could not damage the layout, see $work/damage.log"
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = max(layout.top_cells(), key=lambda cell: cell.bbox().area())
top.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[2])
print(f"added an M8 box to {top.name}")
PY

if "$python" scripts/check_gds_layers.py "$work/damaged.gds" > "$work/damaged.log" 2>&1; then
  fail "passed on the damaged layout"
fi
expect "^FAIL M8 (80/0): 1 shapes in " "$work/damaged.log"
expect "^check_gds_layers: 1 layers drawn above M7" "$work/damaged.log"

grep "^FAIL\|^check_gds_layers:" "$work/damaged.log"
echo "check_gds_layers_bad: pass"

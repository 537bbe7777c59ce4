#!/bin/sh
# layout_digest must fail on a missing layout, give the same digest for a GDS written again with
# new header dates, and a digest that no longer matches for a DEF with one cell moved and for a
# GDS with one shape moved
set -u
cd "$(dirname "$0")/.."
flow_out=${FLOW_OUT:-build/flow}
python=${PYTHON_EXE:-python3}
test_name=layout_digest_bad
. tests/common.sh

# name, def, gds
run_digest() {
  "$python" scripts/layout_digest.py "$2" "$3" "$work/$1.txt" > "$work/$1.log" 2>&1 || \
    fail "no digest of the $1 layout, see $work/$1.log"
}

# first two words of each line of the named digest that differ from the reference
changed() {
  diff "$work/reference.txt" "$work/$1.txt" | grep "^> " | sed 's/^> //' | cut -d' ' -f1,2
}

for file in 6_final.def 6_final.gds; do
  if [ ! -r "$flow_out/$file" ]; then
    fail "$flow_out/$file is missing"
  fi
done

# no layout
if "$python" scripts/layout_digest.py "$flow_out/6_final.def" "$work/none.gds" "$work/missing.txt" > "$work/missing.log" 2>&1; then
  fail "passed without a layout"
fi
expect "^FAIL input: .*none.gds is missing" "$work/missing.log"
if [ -e "$work/missing.txt" ]; then
  fail "wrote a digest without a layout"
fi

run_digest reference "$flow_out/6_final.def" "$flow_out/6_final.gds"

# the same layout written again, and a copy with one box of the top cell's M2 moved by 10 database units
"$python" - "$flow_out/6_final.gds" "$work/rewritten.gds" "$work/shape_moved.gds" > "$work/damage_gds.log" 2>&1 <<'PY' || fail "could not write the layouts, see $work/damage_gds.log"
import sys
import time
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
time.sleep(2)
layout.write(sys.argv[2])
top = max(layout.top_cells(), key=lambda cell: cell.bbox().area())
shapes = top.shapes(layout.layer(30, 0))
shape = next(shape for shape in shapes.each() if shape.is_box())
print(f"moved {shape.box} in {top.name}")
shape.box = shape.box.moved(10, 0)
layout.write(sys.argv[3])
PY
cat "$work/damage_gds.log"
if cmp -s "$flow_out/6_final.gds" "$work/rewritten.gds"; then
  fail "the GDS written again is byte-identical, so it does not test the header dates"
fi
run_digest rewritten "$flow_out/6_final.def" "$work/rewritten.gds"
cmp -s "$work/reference.txt" "$work/rewritten.txt" || fail "the GDS written again changed the digest"

run_digest shape_moved "$flow_out/6_final.def" "$work/shape_moved.gds"
if cmp -s "$work/reference.txt" "$work/shape_moved.txt"; then
  fail "a moved shape left the digest unchanged"
fi
[ "$(changed shape_moved)" = "layer 30/0" ] || fail "a moved M2 shape changed other lines: $(changed shape_moved)"

# the first cell that is not fill or a tap moved by one site
awk '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && !done && $2 !~ /^(FILLER|TAP|PHY)/ && /PLACED \( / {
    for (i = 1; i <= NF; i++) if ($i == "PLACED") { $(i + 2) += 54; break }
    $0 = "    " $0
    print "moved " $2 > "/dev/stderr"
    done = 1
  }
  { print }
' "$flow_out/6_final.def" > "$work/cell_moved.def" 2> "$work/damage_def.log" || fail "could not move a cell"
cat "$work/damage_def.log"
expect "^moved " "$work/damage_def.log"
run_digest cell_moved "$work/cell_moved.def" "$flow_out/6_final.gds"
if cmp -s "$work/reference.txt" "$work/cell_moved.txt"; then
  fail "a moved cell left the digest unchanged"
fi
[ "$(changed cell_moved)" = "cells $(sed -n 2p "$work/reference.txt" | cut -d' ' -f2)" ] || \
  fail "a moved cell changed other lines: $(changed cell_moved)"

diff "$work/reference.txt" "$work/cell_moved.txt"
echo "layout_digest_bad: pass"

#!/bin/sh
# check_floorplan must fail on a missing database and on a damaged copy of the placed one
set -u
cd "$(dirname "$0")/.."
flow_out=${FLOW_OUT:-build/flow}
test_name=check_floorplan_bad
. tests/common.sh

if [ ! -r "$flow_out/4_place.odb" ]; then
  fail "$flow_out/4_place.odb is missing"
fi

# no database
if PLACED_DB="$work/none.odb" openroad -no_init -exit scripts/check_floorplan.tcl > "$work/missing.log" 2>&1; then
  fail "passed without a database"
fi
expect "^FAIL input: .*none.odb is missing" "$work/missing.log"

# a tag bank moved 5 um east, an output buffer macro turned to R0, one flop's SE taken off scan_en
# and the die widened by 1 um
cat > "$work/damage.tcl" <<EOF
read_db $flow_out/4_place.odb
set block [ord::get_db_block]
set bank ""
set output ""
set flop ""
foreach inst [\$block getInsts] {
  set master [[\$inst getMaster] getName]
  if {\$bank eq "" && \$master eq "fakeram7_256x32"} {
    set bank \$inst
  } elseif {\$output eq "" && \$master eq "fakeram7_64x256" && [regexp -nocase {data.*out} [\$inst getName]]} {
    set output \$inst
  } elseif {\$flop eq "" && [string match SDFH* \$master]} {
    set flop \$inst
  }
}
lassign [\$bank getLocation] x y
\$bank setPlacementStatus PLACED
\$bank setLocation [expr {\$x + 5000}] \$y
\$bank setPlacementStatus FIRM
\$output setPlacementStatus PLACED
\$output setOrient R0
\$output setPlacementStatus FIRM
set enable [\$flop findITerm SE]
set data [[\$flop findITerm D] getNet]
\$enable disconnect
\$enable connect \$data
set die [\$block getDieArea]
\$block setDieArea [odb::Rect wide_die [\$die xMin] [\$die yMin] [expr {[\$die xMax] + 1000}] [\$die yMax]]
puts "damaged [\$bank getName], [\$output getName], [\$flop getName], die"
write_db $work/damaged.odb
EOF
openroad -no_init -exit "$work/damage.tcl" > "$work/damage.log" 2>&1 || fail "could not damage the database, see $work/damage.log"

if PLACED_DB="$work/damaged.odb" openroad -no_init -exit scripts/check_floorplan.tcl > "$work/damaged.log" 2>&1; then
  fail "passed on the damaged database"
fi
expect "^FAIL tag_store: " "$work/damaged.log"
expect "^FAIL output_buffer: .* is R0 with pins west" "$work/damaged.log"
expect "^FAIL scan: .* has SE off scan_en" "$work/damaged.log"
expect "^FAIL outline: die is 253.882 x 169.290 um" "$work/damaged.log"
expect "^check_floorplan: [0-9]* violations" "$work/damaged.log"

# the same damage, judged as a routed database the way the ECO level is
if PLACED_DB="$work/damaged.odb" FLOORPLAN_ROUTED=1 openroad -no_init -exit scripts/check_floorplan.tcl > "$work/routed.log" 2>&1; then
  fail "passed on the damaged database judged as routed"
fi
expect "^FAIL tag_store: " "$work/routed.log"
expect "^FAIL scan: .* has SE off scan_en" "$work/routed.log"
expect "^FAIL outline: die is 253.882 x 169.290 um" "$work/routed.log"

grep "^FAIL\|^check_floorplan:" "$work/damaged.log"
echo "check_floorplan_bad: pass"

#!/bin/sh
# clock_tree_report must fail on a missing database and on a copy of the tree with one register
# taken off its leaf and hung on the clock port's net
set -u
cd "$(dirname "$0")/.."
flow_out=${FLOW_OUT:-build/flow}
database=${CLOCK_TREE_DB:-$flow_out/6_final.odb}
test_name=clock_tree_report_bad
. tests/common.sh

if [ ! -r "$database" ]; then
  fail "$database is missing"
fi

# no database
if CLOCK_TREE_DB="$work/none.odb" CLOCK_TREE_REPORT="$work/missing.txt" \
  openroad -no_init -exit scripts/clock_tree_report.tcl > "$work/missing.log" 2>&1; then
  fail "passed without a database"
fi
expect "^FAIL input: .*none.odb is missing" "$work/missing.log"

# one core register clocked straight from the port skips the whole tree
cat > "$work/damage.tcl" <<EOF2
read_db $database
set block [ord::get_db_block]
set root [[\$block findBTerm core_clk] getNet]
foreach inst [\$block getInsts] {
  if {[string match SDFH* [[\$inst getMaster] getName]] && [string match u_data.* [\$inst getName]]} {
    set clock [\$inst findITerm CLK]
    \$clock disconnect
    \$clock connect \$root
    puts "moved [\$inst getName] to [\$root getName]"
    break
  }
}
foreach net [\$block getNets] {
  if {[\$net getSigType] eq "CLOCK" && [\$net getWire] ne "NULL"} {
    odb::dbWire_destroy [\$net getWire]
  }
}
write_db $work/damaged.odb
EOF2
openroad -no_init -exit "$work/damage.tcl" > "$work/damage.log" 2>&1 || fail "could not damage the database, see $work/damage.log"

if CLOCK_TREE_DB="$work/damaged.odb" CLOCK_TREE_REPORT="$work/damaged.txt" \
  openroad -no_init -exit scripts/clock_tree_report.tcl > "$work/damaged.log" 2>&1; then
  fail "passed on the damaged database"
fi
expect "^clock core_clk .* fail$" "$work/damaged.log"
expect "^clock_tree_report: [0-9]* clocks over a limit" "$work/damaged.log"

grep "^clock \|^clock_tree_report:" "$work/damaged.log"
echo "clock_tree_report_bad: pass"

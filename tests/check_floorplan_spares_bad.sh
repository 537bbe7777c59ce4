#!/bin/sh
# the spare rules of check_floorplan must fail on damaged copies of a database with spares
set -u
cd "$(dirname "$0")/.."
placed=${PLACED_DB:-}
floorplan=${FLOORPLAN_DB:-${FLOW_OUT:-build/flow}/2_floorplan.odb}
routed=${FLOORPLAN_ROUTED:-1}
spares=${FLOORPLAN_SPARES:-flow/spares.tcl}
work=build/tests/check_floorplan_spares_bad
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "check_floorplan_spares_bad: $1"
  exit 1
}

expect() {
  grep -q "$1" "$2" || fail "no line matching '$1' in $2"
}

check() {
  PLACED_DB="$1" FLOORPLAN_DB="$floorplan" FLOORPLAN_ROUTED="$routed" FLOORPLAN_SPARES="$spares" \
    openroad -no_init -exit scripts/check_floorplan.tcl > "$2" 2>&1
}

if [ -z "$placed" ] || [ ! -r "$placed" ]; then
  fail "PLACED_DB must name a database with spares, got '$placed'"
fi
for path in "$floorplan" "$spares"; do
  [ -r "$path" ] || fail "$path is missing"
done

# the first island of the table removed, its cells destroyed
cat > "$work/island.tcl" <<EOF
source $spares
read_db $placed
set block [ord::get_db_block]
set island [lindex \$spare_islands 0 0]
set removed 0
foreach inst [\$block getInsts] {
  if {[string match spare_\${island}_* [\$inst getName]]} {
    \$inst setDoNotTouch 0
    odb::dbInst_destroy \$inst
    incr removed
  }
}
if {!\$removed} {
  puts "island \$island has no cells"
  exit 1
}
puts "removed \$removed cells of island \$island"
set channel [open $work/island.txt w]
puts \$channel \$island
close \$channel
write_db $work/island.odb
EOF
openroad -no_init -exit "$work/island.tcl" > "$work/island_damage.log" 2>&1 || fail "could not remove an island, see $work/island_damage.log"
island=$(cat "$work/island.txt")

if check "$work/island.odb" "$work/island.log"; then
  fail "passed with island $island removed"
fi
expect "^FAIL spare_set: island $island has none of its [0-9]* spares" "$work/island.log"
expect "^check_floorplan: [0-9]* violations" "$work/island.log"

# one input of the first spare gate left floating
cat > "$work/floating.tcl" <<EOF
read_db $placed
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  set master [[\$inst getMaster] getName]
  if {![string match spare_* [\$inst getName]] || [regexp {^(SDF|TIEHI|TIELO)} \$master]} {
    continue
  }
  foreach iterm [\$inst getITerms] {
    if {[\$iterm isInputSignal] && [\$iterm getNet] ne "NULL"} {
      \$inst setDoNotTouch 0
      \$iterm disconnect
      \$inst setDoNotTouch 1
      set pin [\$inst getName]/[[\$iterm getMTerm] getName]
      puts "disconnected \$pin"
      set channel [open $work/floating.txt w]
      puts \$channel \$pin
      close \$channel
      write_db $work/floating.odb
      exit 0
    }
  }
}
puts "no spare gate with a connected input"
exit 1
EOF
openroad -no_init -exit "$work/floating.tcl" > "$work/floating_damage.log" 2>&1 || fail "could not float a spare input, see $work/floating_damage.log"
pin=$(cat "$work/floating.txt")

if check "$work/floating.odb" "$work/floating.log"; then
  fail "passed with $pin floating"
fi
expect "^FAIL spare_tie: $pin is floating" "$work/floating.log"
expect "^check_floorplan: [0-9]* violations" "$work/floating.log"

grep "^FAIL spare\|^check_floorplan: spare\|violations" "$work/island.log" "$work/floating.log"
echo "check_floorplan_spares_bad: pass"

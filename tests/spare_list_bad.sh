#!/bin/sh
# spare_list must fail on a missing database, on a database without spares, on a spare named
# outside the island table and on a list of used spares that is missing, lacks fix_spares or names
# no spare, and list the spares of a copy with three added by hand, once more with one marked used
set -u
cd "$(dirname "$0")/.."
flow_out=${FLOW_OUT:-build/flow}
database=${SPARE_DB:-$flow_out/6_final.odb}
chains=${SPARE_CHAINS:-$flow_out/reports/scan_chains.txt}
test_name=spare_list_bad
. tests/common.sh

# name, expected line, then the environment of the run
run_bad() {
  name=$1
  pattern=$2
  shift 2
  if env "$@" SPARE_LIST="$work/$name.txt" openroad -no_init -exit scripts/spare_list.tcl > "$work/$name.log" 2>&1; then
    fail "passed on the $name case"
  fi
  expect "$pattern" "$work/$name.log"
  if [ -e "$work/$name.txt" ]; then
    fail "wrote a list in the $name case"
  fi
  grep "^FAIL" "$work/$name.log"
}

for file in "$database" "$chains"; do
  if [ ! -r "$file" ]; then
    fail "$file is missing"
  fi
done

run_bad missing "^FAIL input: .*none.odb is missing" SPARE_DB="$work/none.odb" SPARE_CHAINS="$chains"
run_bad none "^FAIL spares: .* holds no instance named spare_" SPARE_DB="$database" SPARE_CHAINS="$chains"

# a copy with two spare flops on the first flop's clock net, the first of them on its chain, and
# a NAND2; a second copy also has a spare of an island that the table lacks
cat > "$work/spares.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
set flop ""
foreach inst [\$block getInsts] {
  set clock [\$inst findITerm CLK]
  if {\$clock ne "NULL" && [\$clock getNet] ne "NULL" && [[\$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    set flop \$inst
    break
  }
}
if {\$flop eq ""} {
  puts "no SDFHx1 flop with a clock"
  exit 1
}
lassign [\$flop getLocation] x y
proc add {name master x y net} {
  set inst [odb::dbInst_create \$::block [\$::db findMaster \$master] \$name]
  \$inst setLocation \$x \$y
  \$inst setPlacementStatus PLACED
  if {\$net ne ""} {
    [\$inst findITerm CLK] connect \$net
  }
}
set net [[\$flop findITerm CLK] getNet]
add spare_lane0_upper_flop_1 SDFHx1_ASAP7_75t_L \$x \$y \$net
add spare_lane0_upper_flop_2 SDFHx1_ASAP7_75t_L [expr {\$x + 540}] \$y \$net
add spare_apb_west_nand2_1 NAND2x1_ASAP7_75t_L 10800 10800 ""
puts "clock [\$net getName]"
write_db $work/spares.odb
add spare_harvest_nand2_1 NAND2x1_ASAP7_75t_L 21600 10800 ""
write_db $work/misnamed.odb
EOF
openroad -no_init -exit "$work/spares.tcl" > "$work/spares.log" 2>&1 || fail "could not add the spares, see $work/spares.log"
clock=$(sed -n 's/^clock //p' "$work/spares.log")
awk 'NR == 1 { print; print "0 spare_lane0_upper_flop_1"; next } { print }' "$chains" > "$work/scan_chains.txt"
chain=$(sed -n '1s/^chain \([^ ]*\) .*/\1/p' "$chains" | sed 's/[][]/\\&/g')

run_bad misnamed "^FAIL names: spare_harvest_nand2_1 is not spare_<island>_<kind>_<n>" SPARE_DB="$work/misnamed.odb" SPARE_CHAINS="$work/scan_chains.txt"

SPARE_DB="$work/spares.odb" SPARE_CHAINS="$work/scan_chains.txt" SPARE_LIST="$work/list.txt" \
  openroad -no_init -exit scripts/spare_list.tcl > "$work/list.log" 2>&1 || fail "no list of the spares, see $work/list.log"
cat "$work/list.txt"
expect "^instance  *island  *master  *x_um  *y_um  *orient  *clock_leaf  *chain$" "$work/list.txt"
[ "$(wc -l < "$work/list.txt")" -eq 4 ] || fail "the list has not three rows"
expect "^spare_lane0_upper_flop_1  *lane0_upper  *SDFHx1_ASAP7_75t_L .* $clock  *$chain$" "$work/list.txt"
expect "^spare_lane0_upper_flop_2  *lane0_upper .* $clock  *none$" "$work/list.txt"
expect "^spare_apb_west_nand2_1  *apb_west  *NAND2x1_ASAP7_75t_L  *10.800  *10.800 .* -  *-$" "$work/list.txt"
expect "^spare_list: 3 spares in 2 islands, 2 flops, 1 of them on a chain" "$work/list.log"

# lists of used spares
echo "set fix_connections {}" > "$work/unlisted.tcl"
echo "set fix_spares {spare_apb_west_nand2_1 spare_apb_west_nand2_7}" > "$work/unknown.tcl"
echo "set fix_spares {spare_apb_west_nand2_1}" > "$work/used.tcl"
run_bad used_missing "^FAIL input: .*none.tcl is missing" SPARE_DB="$work/spares.odb" SPARE_CHAINS="$work/scan_chains.txt" \
  SPARE_USED="$work/none.tcl"
run_bad unlisted "^FAIL input: .*unlisted.tcl gives no list fix_spares" SPARE_DB="$work/spares.odb" \
  SPARE_CHAINS="$work/scan_chains.txt" SPARE_USED="$work/unlisted.tcl"
run_bad unknown "^FAIL used: spare_apb_west_nand2_7 of .*unknown.tcl is no spare of .*spares.odb" SPARE_DB="$work/spares.odb" \
  SPARE_CHAINS="$work/scan_chains.txt" SPARE_USED="$work/unknown.tcl"

SPARE_DB="$work/spares.odb" SPARE_CHAINS="$work/scan_chains.txt" SPARE_LIST="$work/used.txt" SPARE_USED="$work/used.tcl" \
  openroad -no_init -exit scripts/spare_list.tcl > "$work/used.log" 2>&1 || fail "no list with used spares, see $work/used.log"
cat "$work/used.txt"
expect "^instance  *island  *master  *x_um  *y_um  *orient  *clock_leaf  *chain  *used$" "$work/used.txt"
expect "^spare_lane0_upper_flop_1  *lane0_upper .* $chain  *no$" "$work/used.txt"
expect "^spare_lane0_upper_flop_2  *lane0_upper .* none  *no$" "$work/used.txt"
expect "^spare_apb_west_nand2_1  *apb_west .* -  *-  *yes$" "$work/used.txt"
expect "^island  *spares  *used  *left$" "$work/used.txt"
expect "^lane0_upper  *2  *0  *2$" "$work/used.txt"
expect "^apb_west  *1  *1  *0$" "$work/used.txt"
[ "$(wc -l < "$work/used.txt")" -eq 8 ] || fail "the list with used spares has not three rows and two islands"
expect "^spare_list: 1 used as .*used.tcl names them (apb_west), 2 left" "$work/used.log"
echo "spare_list_bad: pass"

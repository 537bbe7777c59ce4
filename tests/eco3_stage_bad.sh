#!/bin/sh
# The release 1.3 stage must stop, and write no database, on a fix table that names a spare of
# another island (FLW-1302), on a connection to a pin that is neither a named spare's nor a load
# of a start gate (FLW-1307), on a start database whose untouched wires meet pins away from their
# access points (FLW-1311, with exactly the damaged nets), and on a route of the fix's nets that
# cannot end clean (FLW-1331 in the scratch session, reported by the stage as FLW-1312). The
# damaged databases come from tests/eco3_stage_damage.tcl; the route case takes 10 to 20 minutes.
set -u
cd "$(dirname "$0")/.."
start=${ECO_START_DB:-build/eco2/flow/6_final.odb}
threads=${THREADS:-8}
test_name=eco3_stage_bad
. tests/common.sh

[ -r "$start" ] || fail "$start is missing"
[ -r flow/eco3_fix.tcl ] || fail "flow/eco3_fix.tcl is missing"

# case name, start database, fix table; the stage's output goes to the case's own folder
stage() {
  mkdir -p "$work/$1"
  FLOW_OUT="$work/$1" ECO_START_DB="$2" ECO3_FIX="$3" THREADS="$threads" \
    openroad -exit -no_init -threads "$threads" flow/eco3.tcl > "$work/$1.log" 2>&1
}

# the stage must fail with the code given and leave no database
stopped() {
  if stage "$1" "$2" "$3"; then
    fail "the stage passed on the $1 case, see $work/$1.log"
  fi
  expect "^\[ERROR FLW-$4\]" "$work/$1.log"
  [ ! -e "$work/$1/5_4_eco.odb" ] || fail "the $1 case wrote $work/$1/5_4_eco.odb"
  echo "eco3_stage_bad: $1 stopped with FLW-$4"
}

damage() {
  DAMAGE="$1" DAMAGE_START="$start" DAMAGE_OUT="$work/$1.odb" \
    openroad -exit -no_init tests/eco3_stage_damage.tcl > "$work/$1_damage.log" 2>&1 || \
    fail "no $1 damage, see $work/$1_damage.log"
}

# the route case runs beside the others
damage ring
{ ( stopped ring "$work/ring.odb" flow/eco3_fix.tcl 1312 ) > "$work/ring.result" 2>&1; echo $? >> "$work/ring.result"; } &
ring=$!

# a spare of apb_east in place of one of apb_west
sed 's/spare_apb_west_nand2_0/spare_apb_east_nand2_0/g' flow/eco3_fix.tcl > "$work/other_island.tcl"
stopped other_island "$start" "$work/other_island.tcl" 1302
expect "FLW-1302\] eco3: spare_apb_east_nand2_0 is no spare of the apb_west island" "$work/other_island.log"

# a connection onto a pin of the read multiplexer that no start gate drives
{ cat flow/eco3_fix.tcl; echo "lappend fix_connections u_regs._642_ C1 busy_fix_read"; } > "$work/no_start_gate.tcl"
stopped no_start_gate "$start" "$work/no_start_gate.tcl" 1307
expect "FLW-1307\] eco3: u_regs._642_/C1 is neither on a named spare nor a load of a start gate" "$work/no_start_gate.log"

# the access points of a master used once removed; the stop names the damaged nets and no other
damage access
stopped access "$work/access.odb" flow/eco3_fix.tcl 1311
named=$(sed -n 's/^\[ERROR FLW-1311\] eco3: [0-9]* untouched nets meet a pin away from its access points: //p' "$work/access.log" \
  | tr ' ' '\n' | sort)
damaged=$(sort "$work/access.odb.nets")
[ -n "$damaged" ] || fail "the access damage named no nets"
[ "$named" = "$damaged" ] || fail "FLW-1311 named '$(echo $named)', the damage touched '$(echo $damaged)'"

wait $ring
sed '$d' "$work/ring.result"
[ "$(tail -n 1 "$work/ring.result")" = 0 ] || fail "the ring case did not stop as it should"
expect "FLW-1312\] eco3: scratch route failed (\[ERROR FLW-1331\] eco3 route: detailed route left [1-9][0-9]* drc markers" \
  "$work/ring.log"
expect "^violation type: Short" "$work/ring/reports/eco3_drc.rpt"
echo "eco3_stage_bad: 4 bad inputs stopped the stage"

#!/bin/sh
# scan_shift must fail on a missing database, a missing chain list and a chain list without the
# apb section, and on a copy of the database with two core chains crossed and one flop cut out
set -u
cd "$(dirname "$0")/.."
flow_out=${FLOW_OUT:-build/flow}
database=${SCAN_DB:-$flow_out/4_scan.odb}
chain_list=${SCAN_CHAINS:-$flow_out/reports/scan_chains.txt}
test_name=scan_shift_bad
. tests/common.sh

# name, database, chain list, then the lines expected in the log and the report
run_bad() {
  name=$1
  shift
  if SCAN_SHIFT_WORK="$work/$name" SCAN_SHIFT_REPORT="$work/$name.txt" \
    scripts/scan_shift.sh "$1" "$2" > "$work/$name.log" 2>&1; then
    fail "passed on the $name case"
  fi
  shift 2
  for pattern in "$@"; do
    expect "$pattern" "$work/$name.log"
    expect "$pattern" "$work/$name.txt"
    grep "$pattern" "$work/$name.log"
  done
}

if [ ! -r "$database" ] || [ ! -r "$chain_list" ]; then
  fail "$database or $chain_list is missing"
fi

run_bad no_database "$work/none.odb" "$chain_list" "^FAIL input: .*none.odb is missing"
run_bad no_chain_list "$database" "$work/none.txt" "^FAIL input: .*none.txt is missing"

sed '/^chain scan_apb_in /,$d' "$chain_list" > "$work/no_apb.txt"
run_bad no_section "$database" "$work/no_apb.txt" "^FAIL chain_list: no section for scan_apb_in" \
  "^FAIL chain_list: .* is on no chain"

# Flops 100 of chains 1 and 2 trade scan inputs, so each chain's output carries the other's
# pattern after its own length. Flop 201 of chain 3 takes the scan input of flop 200, which
# leaves chain 3 one flop short.
cat > "$work/damage.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
set flops {}
set channel [open $chain_list r]
while {[gets \$channel line] >= 0} {
  if {[regexp {^chain (\S+) } \$line -> port]} {
    set chain \$port
  } elseif {[regexp {^([0-9]+) (\S+)\$} \$line -> position name]} {
    dict set flops "\$chain \$position" [\$block findInst \$name]
  }
}
close \$channel

proc scan_input {key} {
  set inst [dict get \$::flops \$key]
  return [\$inst findITerm SI]
}

set first [scan_input {scan_core_in[1] 100}]
set second [scan_input {scan_core_in[2] 100}]
set first_net [\$first getNet]
set second_net [\$second getNet]
\$first disconnect
\$second disconnect
\$first connect \$second_net
\$second connect \$first_net

set skipped_net [[scan_input {scan_core_in[3] 200}] getNet]
set cut [scan_input {scan_core_in[3] 201}]
\$cut disconnect
\$cut connect \$skipped_net
puts "damaged chains 1, 2 and 3"
write_db $work/damaged.odb
EOF
openroad -no_init -exit "$work/damage.tcl" > "$work/damage.log" 2>&1 || fail "could not damage the database, see $work/damage.log"
grep -q "^damaged chains" "$work/damage.log" || fail "could not damage the database, see $work/damage.log"

listed=$(awk '$1 == "chain" && $2 == "scan_core_in[3]" { print $5 }' "$chain_list")
run_bad damaged "$work/damaged.odb" "$chain_list" \
  "^chain scan_core_in\[1\] .* measured none fail$" \
  "^chain scan_core_in\[2\] .* measured none fail$" \
  "^chain scan_core_in\[3\] .* length $listed .* measured $((listed - 1)) .* fail$" \
  "^chain scan_core_in\[4\] .* pass$" \
  "^scan_shift: fail$"

echo "scan_shift_bad: pass"

#!/bin/sh
# vt_share must fail on a missing database, on a loosened limit, and on a copy with two in five
# standard cells swapped to SLVT, at the specified limit and at a tightened one
set -u
cd "$(dirname "$0")/.."
flow_out=${FLOW_OUT:-build/flow}
database=${VT_SHARE_DB:-$flow_out/6_final.odb}
test_name=vt_share_bad
. tests/common.sh

# name, expected line, then the environment of the run
run_bad() {
  name=$1
  pattern=$2
  shift 2
  if env "$@" VT_SHARE_REPORT="$work/$name.txt" openroad -no_init -exit scripts/vt_share.tcl > "$work/$name.log" 2>&1; then
    fail "passed on the $name case"
  fi
  expect "$pattern" "$work/$name.log"
  expect "$pattern" "$work/$name.txt"
  grep "$pattern" "$work/$name.log"
}

if [ ! -r "$database" ]; then
  fail "$database is missing"
fi

run_bad missing "FAIL input: .*none.odb is missing" VT_SHARE_DB="$work/none.odb"
run_bad loosened "FAIL input: VT_SHARE_LIMIT_PCT is 36" VT_SHARE_DB="$database" VT_SHARE_LIMIT_PCT=36

# every standard cell whose index is 0 or 1 modulo 5 becomes its SLVT twin
cat > "$work/swap.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [\$block getInsts] {
  set name [[\$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)\$} \$name _ASAP7_75t_SL twin] || [regexp {^(TAPCELL|FILLER|DECAP)} \$name]} {
    continue
  }
  if {\$index % 5 < 2} {
    set master [\$db findMaster \$twin]
    if {\$master eq "NULL" || ![\$inst swapMaster \$master]} {
      puts "no swap of [\$inst getName] to \$twin"
      exit 1
    }
    incr swapped
  }
  incr index
}
puts "swapped \$swapped of \$index cells"
write_db $work/swapped.odb
EOF
openroad -no_init -exit "$work/swap.tcl" > "$work/swap.log" 2>&1 || fail "could not swap the cells, see $work/swap.log"
grep "^swapped" "$work/swap.log"
run_bad swapped " limit_pct 35.00 fail$" VT_SHARE_DB="$work/swapped.odb"
run_bad tightened " limit_pct 20.00 fail$" VT_SHARE_DB="$work/swapped.odb" VT_SHARE_LIMIT_PCT=20

echo "vt_share_bad: pass"

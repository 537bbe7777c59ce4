#!/bin/sh
# check_ports must fail on a missing Liberty view, on a copy of the abstract without one pin, and
# on a copy of the netlist with an output declared as an input
set -u
cd "$(dirname "$0")/.."
handoff=${HANDOFF:-build/handoff}
python=${PYTHON_EXE:-python3}
test_name=check_ports_bad
. tests/common.sh

lef=$handoff/iseo_dss.lef
lib=$handoff/lib/iseo_dss_SS.lib
netlist=$handoff/iseo_dss.v
supply=$handoff/iseo_dss_pg.v
for path in "$lef" "$lib" "$netlist" "$supply"; do
  [ -r "$path" ] || fail "$path is missing"
done

# no Liberty view
if "$python" scripts/check_ports.py "$lef" "$work/none.lib" "$netlist" "$supply" design.json > "$work/missing.log" 2>&1; then
  fail "passed without a Liberty view"
fi
expect "^FAIL input: .*none.lib is missing" "$work/missing.log"

# the abstract without scan_apb_out
sed '/^  PIN scan_apb_out$/,/^  END scan_apb_out$/d' "$lef" > "$work/short.lef"
grep -q "PIN scan_apb_out" "$work/short.lef" && fail "could not take scan_apb_out out of the abstract"
if "$python" scripts/check_ports.py "$work/short.lef" "$lib" "$netlist" "$supply" design.json > "$work/short.log" 2>&1; then
  fail "passed on the abstract without scan_apb_out"
fi
expect "^FAIL LEF has no port scan_apb_out, which the RTL declares output" "$work/short.log"

# the netlist with rdreq_valid as an input
sed 's/^\( *\)output rdreq_valid;/\1input rdreq_valid;/' "$netlist" > "$work/turned.v"
grep -q "input rdreq_valid;" "$work/turned.v" || fail "could not turn rdreq_valid in the netlist"
if "$python" scripts/check_ports.py "$lef" "$lib" "$work/turned.v" "$supply" design.json > "$work/turned.log" 2>&1; then
  fail "passed on the netlist with rdreq_valid as an input"
fi
expect "^FAIL netlist: rdreq_valid is input, the RTL's is output" "$work/turned.log"

grep "^FAIL\|^check_ports:" "$work/short.log" "$work/turned.log"
echo "check_ports_bad: pass"

#!/bin/sh
# xcheck must fail without cell models, and on an RTL copy whose stream port leaves
# port_valid unknown after the reset
set -u
cd "$(dirname "$0")/.."
work=build/tests/xcheck_bad
rm -rf "$work"
mkdir -p "$work/rtl"
failures=0

if FLOW_HOME=$work/no_kit bash scripts/xcheck.sh > "$work/no_kit.log" 2>&1; then
  echo "xcheck_bad: a run without cell models passed"
  failures=$((failures + 1))
fi

sed "s/port_valid   <= 1'b1;/port_valid   <= 1'bx;/" rtl/iseo_stream_port.sv > "$work/rtl/iseo_stream_port.sv"
if cmp -s rtl/iseo_stream_port.sv "$work/rtl/iseo_stream_port.sv"; then
  echo "xcheck_bad: the damaged copy equals the RTL"
  exit 1
fi
if bash scripts/xcheck.sh "$work/rtl" > "$work/unknown.log" 2>&1; then
  echo "xcheck_bad: an unknown rec_tvalid after reset passed"
  failures=$((failures + 1))
fi
if ! grep -q "XCHECK ERROR" "$work/unknown.log"; then
  echo "xcheck_bad: no XCHECK ERROR line for the unknown output"
  failures=$((failures + 1))
fi

if [ "$failures" -gt 0 ]; then
  echo "xcheck_bad: fail"
  exit 1
fi
echo "xcheck_bad: pass"

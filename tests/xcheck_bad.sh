#!/bin/sh
# xcheck must fail without cell models, and on an RTL copy whose stream port leaves
# port_valid unknown after the reset. With NETLIST set it must fail on copies of that
# netlist instead: one with a scan flop's SE input cut from scan_en, and one with the
# synchronous reset of the pending START flag cut, which leaves the round control unknown.
set -u
cd "$(dirname "$0")/.."
work=${TESTS_OUT:-build/tests}/xcheck_bad${NETLIST:+_netlist}
rm -rf "$work"
mkdir -p "$work/rtl"
failures=0

if FLOW_HOME=$work/no_kit XCHECK_OUT=$work/no_kit bash scripts/xcheck.sh > "$work/no_kit.log" 2>&1; then
  echo "xcheck_bad: a run without cell models passed"
  failures=$((failures + 1))
fi

if [ -n "${NETLIST:-}" ]; then
  sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" "$NETLIST" > "$work/scan.v"
  if cmp -s "$NETLIST" "$work/scan.v"; then
    echo "xcheck_bad: the netlist copy with a cut SE input equals the netlist"
    exit 1
  fi
  if NETLIST=$work/scan.v XCHECK_OUT=$work/scan bash scripts/xcheck.sh > "$work/scan.log" 2>&1; then
    echo "xcheck_bad: a scan flop with its SE input off scan_en passed"
    failures=$((failures + 1))
  fi
  if ! grep -q "netlist_models: SE of .* not scan_en" "$work/scan.log"; then
    echo "xcheck_bad: no line for the SE input off scan_en"
    failures=$((failures + 1))
  fi

  if ! python3 tests/cut_reset.py "$NETLIST" "$work/reset.v" u_regs.start_pending; then
    echo "xcheck_bad: the reset of start_pending could not be cut"
    exit 1
  fi
  if NETLIST=$work/reset.v XCHECK_OUT=$work/reset bash scripts/xcheck.sh > "$work/reset.log" 2>&1; then
    echo "xcheck_bad: start_pending without its reset passed"
    failures=$((failures + 1))
  fi
  if ! grep -q "XCHECK ERROR rdreq_valid or rec_tvalid unknown" "$work/reset.log"; then
    echo "xcheck_bad: no XCHECK ERROR line for an unknown valid output"
    failures=$((failures + 1))
  fi
else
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
fi

if [ "$failures" -gt 0 ]; then
  echo "xcheck_bad: fail"
  exit 1
fi
echo "xcheck_bad: pass"

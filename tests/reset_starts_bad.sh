#!/bin/sh
# reset_starts must fail without cell models, and on an RTL copy whose assertions run
# before the first reset. With NETLIST set it must fail on a copy of that netlist instead,
# in which the stream port's valid flag has lost its synchronous reset, so that no abort
# record follows the core reset.
set -u
cd "$(dirname "$0")/.."
work=${TESTS_OUT:-build/tests}/reset_starts_bad${NETLIST:+_netlist}
rm -rf "$work"
mkdir -p "$work/rtl"
failures=0

if FLOW_HOME=$work/no_kit STARTS_OUT=$work/no_kit bash scripts/reset_starts.sh 1 > "$work/no_kit.log" 2>&1; then
  echo "reset_starts_bad: a run without cell models passed"
  failures=$((failures + 1))
fi

if [ -n "${NETLIST:-}" ]; then
  if ! python3 tests/cut_reset.py "$NETLIST" "$work/reset.v" u_stream.port_valid; then
    echo "reset_starts_bad: the reset of the stream port's port_valid could not be cut"
    exit 1
  fi
  # every start state fails and runs into the bench's watchdog, so ten are enough
  if NETLIST=$work/reset.v STARTS_OUT=$work/reset bash scripts/reset_starts.sh 10 > "$work/reset.log" 2>&1; then
    echo "reset_starts_bad: port_valid without its reset passed"
    failures=$((failures + 1))
  fi
  if ! grep -q "STARTS ERROR seed .*BENCH ERROR abort record not presented" "$work/reset.log"; then
    echo "reset_starts_bad: no STARTS ERROR line for the missing abort record"
    failures=$((failures + 1))
  fi
else
  for name in iseo_staging.sv iseo_output_buffer.sv iseo_stream_port.sv; do
    sed "s/disable iff (reset || !reset_seen)/disable iff (reset)/" "rtl/$name" > "$work/rtl/$name"
    if cmp -s "rtl/$name" "$work/rtl/$name"; then
      echo "reset_starts_bad: the damaged copy of $name equals the RTL"
      exit 1
    fi
  done
  if STARTS_OUT=$work/early bash scripts/reset_starts.sh 60 "$work/rtl" > "$work/early.log" 2>&1; then
    echo "reset_starts_bad: assertions active from the random start state passed"
    failures=$((failures + 1))
  fi
  if ! grep -q "STARTS ERROR seed .*Assertion failed" "$work/early.log"; then
    echo "reset_starts_bad: no STARTS ERROR line for a failed assertion"
    failures=$((failures + 1))
  fi
fi

if [ "$failures" -gt 0 ]; then
  echo "reset_starts_bad: fail"
  exit 1
fi
echo "reset_starts_bad: pass"

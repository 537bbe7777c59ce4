#!/bin/sh
# reset_starts must fail without cell models, and on an RTL copy whose assertions run
# before the first reset
set -u
cd "$(dirname "$0")/.."
work=build/tests/reset_starts_bad
rm -rf "$work"
mkdir -p "$work/rtl"
failures=0

if FLOW_HOME=$work/no_kit STARTS_OUT=$work/no_kit bash scripts/reset_starts.sh 1 > "$work/no_kit.log" 2>&1; then
  echo "reset_starts_bad: a run without cell models passed"
  failures=$((failures + 1))
fi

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

if [ "$failures" -gt 0 ]; then
  echo "reset_starts_bad: fail"
  exit 1
fi
echo "reset_starts_bad: pass"

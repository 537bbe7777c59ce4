#!/bin/sh
# count_cells must fail on a missing input and on a count above the planned one
set -u
cd "$(dirname "$0")/.."
work=${TESTS_OUT:-build/tests}/count_cells_bad
mkdir -p "$work"
netlist=${COUNT_NETLIST:-build/flow/1_synth.v}
failures=0

if COUNT_INPUT=$work/missing.v tclsh scripts/count_cells.tcl > "$work/missing.log" 2>&1; then
  echo "count_cells_bad: a missing input passed"
  failures=$((failures + 1))
fi

if [ ! -s "$netlist" ]; then
  echo "count_cells_bad: no netlist at $netlist"
  exit 1
fi
if COUNT_INPUT=$netlist COUNT_PLANNED=1000 tclsh scripts/count_cells.tcl > "$work/over.log" 2>&1; then
  echo "count_cells_bad: a count far above the plan passed"
  failures=$((failures + 1))
fi
if ! grep -q "^count_cells: fail" "$work/over.log"; then
  echo "count_cells_bad: no failure line for a count above the plan"
  failures=$((failures + 1))
fi

if [ "$failures" -gt 0 ]; then
  echo "count_cells_bad: fail"
  exit 1
fi
echo "count_cells_bad: pass"

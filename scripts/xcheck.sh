#!/bin/sh
# usage: scripts/xcheck.sh [directory of files that replace the RTL files of the same name]
# DESIGN_JSON names another design file, whose folder holds its tb/, and XCHECK_OUT another work folder
set -eu
cd "$(dirname "$0")/.."

out=${XCHECK_OUT:-build/xcheck}
replace=${1:-}
sources=$(dirname "${DESIGN_JSON:-design.json}")
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

if [ ! -f "$cells" ]; then
  echo "XCHECK FAIL: no cell models at $cells"
  exit 1
fi

files=$(sh scripts/rtl_files.sh "$replace")

# Concurrent assertions are left to the Verilator runs, since Icarus does not take them.
# The warnings on the timing paths of the kit's cell file are filtered out.
if ! iverilog -g2012 -gno-assertions -s iseo_dss_xcheck_tb -o "$out/xcheck.vvp" $files "$sources"/tb/models/*.sv "$cells" \
     "$sources/tb/iseo_dss_xcheck_tb.sv" > "$out/build.log" 2>&1; then
  grep -v "sorry:" "$out/build.log" || true
  echo "XCHECK FAIL: iverilog could not build the check"
  exit 1
fi

if ! timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1; then
  tail -20 "$out/run.log"
  echo "XCHECK FAIL: the simulation did not finish"
  exit 1
fi

grep "XCHECK" "$out/run.log"
if grep -q "XCHECK ERROR" "$out/run.log" || ! grep -q "^XCHECK PASS$" "$out/run.log"; then
  exit 1
fi

#!/bin/sh
# usage: scripts/xcheck.sh [directory of files that replace the RTL files of the same name]
# DESIGN_JSON names another design file, whose folder holds its tb/, XCHECK_OUT another work
# folder, and NETLIST a final netlist that replaces the RTL
set -eu
cd "$(dirname "$0")/.."

out=${XCHECK_OUT:-build/xcheck}
replace=${1:-}
sources=$(dirname "${DESIGN_JSON:-design.json}")
mkdir -p "$out"
files=$(sh scripts/rtl_files.sh "$replace")

# cell models
if [ -n "${NETLIST:-}" ]; then
  rm -rf "$out/cells"
  if ! cells=$(python3 scripts/netlist_models.py icarus "$files" "$sources/tb/models" "$out/cells"); then
    echo "XCHECK FAIL: the netlist $files lacks a cell model or has a scan port off the chains"
    exit 1
  fi
  plusargs=+stitched_chains
else
  cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  plusargs=
  if [ ! -f "$cells" ]; then
    echo "XCHECK FAIL: no cell models at $cells"
    exit 1
  fi
fi

# Concurrent assertions are left to the Verilator runs, since Icarus does not take them.
# The warnings on the timing paths of the kit's cell file are filtered out.
if ! timeout 900 iverilog -g2012 -gno-assertions -s iseo_dss_xcheck_tb -o "$out/xcheck.vvp" $files "$sources"/tb/models/*.sv $cells \
     "$sources/tb/iseo_dss_xcheck_tb.sv" > "$out/build.log" 2>&1; then
  grep -v "sorry:" "$out/build.log" || true
  echo "XCHECK FAIL: iverilog could not build the check"
  exit 1
fi

if ! timeout 600 vvp -n "$out/xcheck.vvp" $plusargs > "$out/run.log" 2>&1; then
  tail -20 "$out/run.log"
  echo "XCHECK FAIL: the simulation did not finish"
  exit 1
fi

grep "XCHECK" "$out/run.log"
if grep -q "XCHECK ERROR" "$out/run.log" || ! grep -q "^XCHECK PASS$" "$out/run.log"; then
  exit 1
fi

#!/bin/sh
# usage: scripts/reset_starts.sh [number of start states] [directory of files that replace the RTL files of the same name]
# DESIGN_JSON names another design file, whose folder holds its tb/models, STARTS_OUT another work
# folder, and NETLIST a final netlist that replaces the RTL
set -eu
cd "$(dirname "$0")/.."

starts=${1:-60}
replace=${2:-}
out=${STARTS_OUT:-build/reset_starts}
case $starts in
  '' | *[!0-9]* | 0)
    echo "STARTS FAIL: the number of start states must be a positive integer"
    exit 1
    ;;
esac
rm -rf "$out"
mkdir -p "$out/runs"

design=${DESIGN_JSON:-design.json}
bench=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
files=$(sh scripts/rtl_files.sh "$replace")

# cell models
if [ -n "${NETLIST:-}" ]; then
  if ! cells=$(python3 scripts/netlist_models.py verilator "$files" "$(dirname "$design")/tb/models" "$out/cells"); then
    echo "STARTS FAIL: the netlist $files lacks a cell model or has a scan port off the chains"
    exit 1
  fi
else
  cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  if [ ! -f "$cells" ]; then
    echo "STARTS FAIL: no cell models at $cells"
    exit 1
  fi
fi

# The bench's largest generated file takes about nine minutes to compile at -O1, so the
# model is built at -O0; the runs are short enough that the slower model does not matter.
if ! timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     --x-initial unique --x-assign unique --output-split-cfuncs 1000 -j "${THREADS:-4}" -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
     --Mdir "$out/obj" --top-module iseo_dss_tb -o bench \
     $cells "$(dirname "$design")"/tb/models/*.sv $files $bench > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "STARTS FAIL: verilator could not build the bench"
  exit 1
fi

# each start state fills every register and memory from its own seed
failed=0
for seed in $(seq 1 "$starts"); do
  log=$out/runs/$seed.log
  timeout 120 "$out/obj/bench" +test=power_core +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || true
  if ! grep -q "^BENCH PASS$" "$log" || grep -q "BENCH FAIL\|BENCH ERROR\|%Error" "$log"; then
    echo "STARTS ERROR seed $seed: $(grep -m 1 "BENCH FAIL\|BENCH ERROR\|%Error" "$log" || echo "no verdict")"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "STARTS FAIL: $failed of $starts start states"
  exit 1
fi
if [ -n "${NETLIST:-}" ]; then
  echo "STARTS PASS: $starts start states of $files, judged by the bench alone since the RTL's assertions are not in a netlist"
else
  echo "STARTS PASS: $starts start states"
fi

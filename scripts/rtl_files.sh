#!/bin/sh
# usage: scripts/rtl_files.sh [directory of files that replace the RTL files of the same name]
# DESIGN_JSON names another design file, such as the ECO's patched copy, and NETLIST a final
# netlist that replaces the RTL
set -eu
cd "$(dirname "$0")/.."

replace=${1:-}
design=${DESIGN_JSON:-design.json}
if [ -n "${NETLIST:-}" ]; then
  list=$NETLIST
else
  list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
fi
for file in $list; do
  name=$(basename "$file")
  if [ -n "$replace" ] && [ -f "$replace/$name" ]; then
    file="$replace/$name"
  fi
  echo "$file"
done

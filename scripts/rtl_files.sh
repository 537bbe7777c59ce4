#!/bin/sh
# usage: scripts/rtl_files.sh [directory of files that replace the RTL files of the same name]
set -eu
cd "$(dirname "$0")/.."

replace=${1:-}
for file in $(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); do
  name=$(basename "$file")
  if [ -n "$replace" ] && [ -f "$replace/$name" ]; then
    file="$replace/$name"
  fi
  echo "$file"
done

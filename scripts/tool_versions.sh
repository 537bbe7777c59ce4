#!/bin/sh
# usage: scripts/tool_versions.sh file
set -u
cd "$(dirname "$0")/.."
out=${1:-build/tool_versions.txt}
python=${PYTHON_EXE:-python3}
mkdir -p "$(dirname "$out")"
rm -f "$out" "$out.partial"

# first line of each tool's version text; a tool that does not answer fails the list
version() {
  name=$1
  shift
  if ! text=$("$@" 2>&1) || [ -z "$text" ]; then
    echo "tool_versions: $name gave no version ($*)"
    exit 1
  fi
  printf '%-16s %s\n' "$name" "$(printf '%s\n' "$text" | sed -n 1p)" >> "$out.partial"
}

version yosys yosys -V
version openroad openroad -version
version klayout klayout -v
version signoff signoff --version
version verilator verilator --version
version iverilog iverilog -V
version python "$python" --version
version klayout-python "$python" -c 'import klayout; print(klayout.__version__)'
version make make --version

mv "$out.partial" "$out"
cat "$out"

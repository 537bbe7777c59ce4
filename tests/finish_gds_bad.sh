#!/bin/sh
# finish_gds must stop, and write no GDS, when the layer file names a LEF file that is missing or
# names none, since KLayout would only warn and leave the file's vias out of the wires; with the
# platform's layer file it must write a GDS whose layout digest equals that of the flow's GDS
set -u
cd "$(dirname "$0")/.."
flow_out=${FLOW_OUT:-build/flow}
platform=${PLATFORM_OUT:-build/platform}
python=${PYTHON_EXE:-python3}
test_name=finish_gds_bad
. tests/common.sh

tech=$platform/klayout/asap7_7m.lyt
for path in "$tech" "$flow_out/6_final.def" "$flow_out/6_final.gds"; do
  [ -r "$path" ] || fail "$path is missing"
done
kit_gds=$(ls "$FLOW_HOME"/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds) || fail "no kit layouts under FLOW_HOME"

# name, layer file
finish() {
  "$python" flow/finish_gds.py --tech "$2" --def "$flow_out/6_final.def" --top iseo_dss --empty 'fakeram7_.*' \
    --output "$work/$1.gds" $kit_gds > "$work/$1.log" 2>&1
}

# the platform's layer file
finish good "$tech" || fail "no GDS with the platform's layer file, see $work/good.log"
"$python" scripts/layout_digest.py "$flow_out/6_final.def" "$flow_out/6_final.gds" "$work/flow.txt" > "$work/flow_digest.log" 2>&1 || \
  fail "no digest of the flow's GDS, see $work/flow_digest.log"
"$python" scripts/layout_digest.py "$flow_out/6_final.def" "$work/good.gds" "$work/good.txt" > "$work/good_digest.log" 2>&1 || \
  fail "no digest of the rewritten GDS, see $work/good_digest.log"
cmp -s "$work/flow.txt" "$work/good.txt" || fail "the rewritten GDS differs from the flow's: diff $work/flow.txt $work/good.txt"

# the technology LEF named at a path where there is none
sed 's#<lef-files>[^<]*asap7_tech_7m.lef</lef-files>#<lef-files>'"$PWD/$work"'/none.lef</lef-files>#' "$tech" > "$work/missing.lyt"
grep -q "none.lef" "$work/missing.lyt" || fail "could not rename the technology LEF in a copy of $tech"
if finish missing "$work/missing.lyt"; then
  fail "passed with a missing LEF file"
fi
expect "^finish_gds: .*missing.lyt names no LEF file or names missing ones: .*none.lef$" "$work/missing.log"
[ ! -e "$work/missing.gds" ] || fail "wrote a GDS with a missing LEF file"

# no LEF file at all
sed 's#<lef-files>[^<]*</lef-files>##g' "$tech" > "$work/none.lyt"
if finish none "$work/none.lyt"; then
  fail "passed with no LEF file"
fi
expect "^finish_gds: .*none.lyt names no LEF file" "$work/none.log"
[ ! -e "$work/none.gds" ] || fail "wrote a GDS with no LEF file"
echo "finish_gds_bad: stopped on a missing LEF file and on none, and rewrote the flow's GDS"

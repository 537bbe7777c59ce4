#!/bin/sh
# check_abstract must fail on a missing Liberty view, on the fast view as write_timing_model
# wrote it, and on the fast view with its late library read for the early one too
set -u
cd "$(dirname "$0")/.."
handoff=${HANDOFF:-build/handoff}
handoff_work=${HANDOFF_WORK:-build/handoff_work}
export THREADS=${THREADS:-4}
test_name=check_abstract_bad
. tests/common.sh

late=$handoff/lib/iseo_dss_FF.lib
early=$handoff/lib/iseo_dss_FF_min.lib
raw=$handoff_work/abstract_FF.raw.lib
for path in "$late" "$early" "$raw"; do
  [ -r "$path" ] || fail "$path is missing"
done

run() {
  name=$1
  shift
  env HANDOFF="$handoff" ABSTRACT_CORNER=FF ABSTRACT_WORK="$work/$name" ABSTRACT_ARRIVAL="$handoff_work/arrival_func_FF.txt" \
    ABSTRACT_REPORT="$work/$name.txt" "$@" sta -no_init -no_splash -exit scripts/check_abstract.tcl > "$work/$name.log" 2>&1
}

# no Liberty view
if run missing ABSTRACT_LIB="$work/none.lib"; then
  fail "passed without a Liberty view"
fi
expect "^FAIL input: .*none.lib is missing" "$work/missing.log"

# Before its moves the view has the latest clock to output for hold too, and no derates.
# rec_tvalid has the largest spread between its latest and earliest arrival.
if run raw ABSTRACT_LIB="$raw" ABSTRACT_MIN_LIB="$raw"; then
  fail "passed on the view as written"
fi
grep "^FAIL" "$work/raw.log" | head -n 1 | grep -q "^FAIL rec_tvalid: hold slack" ||
  fail "the worst port of the view as written is not the hold of rec_tvalid"
expect "^FAIL .*: setup slack" "$work/raw.log"

# the late library for hold fails the outputs' hold only
if run late ABSTRACT_MIN_LIB="$late"; then
  fail "passed with the late library for hold"
fi
grep "^FAIL" "$work/late.log" | head -n 1 | grep -q "^FAIL rec_tvalid: hold slack" ||
  fail "the worst port with the late library for hold is not the hold of rec_tvalid"
if grep "^FAIL" "$work/late.log" | grep -v "^FAIL [a-z_]*\(\[[0-9]*\]\)\?: hold slack" | grep -q .; then
  fail "the late library for hold fails more than hold"
fi

grep "^FAIL\|worst difference\|^check_abstract:" "$work/raw.log" "$work/late.log" | head -n 12
echo "check_abstract_bad: pass"

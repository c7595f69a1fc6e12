#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# compare.sh
# Layout comparison on altered copies of the base DEF
# -----------------------------------------------------------------------------
#
# Usage: tests/metal_change/compare.sh BASE_DEF OUT
#
# The base against itself, with no net listed as touched, must pass. A copy
# with one spare moved one site and one clock wire moved one track must fail
# on both, the clock net as a clock net and as a net not listed as touched.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON:-python3}

fail() {
    echo "compare cases: $1"
    echo "COMPARE CASES FAIL"
    exit 1
}

[ $# -eq 2 ] || fail "usage: tests/metal_change/compare.sh BASE_DEF OUT"
base=$1
out=$2
[ -f "$base" ] || fail "missing $base"
rm -rf "$out" && mkdir -p "$out"
: > "$out/no_nets.txt"

# Runs the comparison on a case and returns its exit code
compare() {
    local name=$1 change=$2
    local status=0
    "$python" "$root/scripts/compare_layout.py" --base "$base" --change "$change" \
        --nets "$out/no_nets.txt" --report "$out/$name.rpt" > "$out/$name.log" 2>&1 || status=$?
    return $status
}

compare identical "$base"
status=$?
[ $status -eq 0 ] && grep -qx PASS "$out/identical.rpt" \
    || { cat "$out/identical.log"; fail "case identical: exit $status, expected a pass"; }
echo "case identical: exit 0, $(grep '^clocks' "$out/identical.rpt"), as expected"

note=$("$python" "$root/tests/cases/base_copies.py" def-spare-clock "$base" "$out/moved.def") \
    || fail "cannot make moved.def"
echo "$note"
spare=$(echo "$note" | sed -nE 's/.*spare (\S+) from.*/\1/p')
clock=$(echo "$note" | sed -nE 's/.*clock net (\S+) wire.*/\1/p')
[ -n "$spare" ] && [ -n "$clock" ] || fail "cannot read the moved spare and clock net from '$note'"

compare moved "$out/moved.def"
status=$?
grep '^FAIL' "$out/moved.rpt"
if [ $status -eq 1 ] \
    && grep -q "^FAIL line differs before the nets: - $spare " "$out/moved.rpt" \
    && grep -qF "FAIL clock net $clock differs from the base" "$out/moved.rpt" \
    && grep -qF "FAIL net $clock changed but is not listed as touched" "$out/moved.rpt"; then
    echo "case moved: exit 1, the moved spare and the shifted clock wire are found, as expected"
else
    fail "case moved: exit $status, expected failures on $spare and on clock net $clock"
fi

rm -f "$out/moved.def"
echo "COMPARE CASES PASS"

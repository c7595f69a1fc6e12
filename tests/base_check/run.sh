#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Base check on altered copies of the base
# -----------------------------------------------------------------------------
#
# Usage: tests/base_check/run.sh BUILD OUT
#
# The digests of BUILD's own final layouts are recorded in OUT first, and
# BUILD must pass against them. Each case is then a build folder under OUT
# whose layouts link to those of BUILD, with one of them replaced by an
# altered copy or taken away. The check must fail on a moved cell in the
# top's DEF or GDS, on a missing DEF and on a table without digests, and
# must pass a GDS whose dates alone differ.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON:-python3}

fail() {
    echo "base-check cases: $1"
    echo "BASE CASES FAIL"
    exit 1
}

[ $# -eq 2 ] || fail "usage: tests/base_check/run.sh BUILD OUT"
build=$(realpath "$1") || fail "no build folder $1"
out=$2
layouts="orc_top/eco/final.odb orc_cal/eco/final.odb orc_top/eco/final.def orc_cal/eco/final.def
         orc_top/eco/final.gds orc_cal/eco/final.gds"
for layout in $layouts; do
    [ -f "$build/$layout" ] || fail "missing $build/$layout"
done

# A case folder linked to the build, with one layout replaced or removed
prepare() {
    local case_dir=$out/$1
    rm -rf "$case_dir"
    mkdir -p "$case_dir/orc_top/eco" "$case_dir/orc_cal/eco"
    for layout in $layouts; do
        ln -s "$build/$layout" "$case_dir/$layout"
    done
}

# Runs the check on a case and compares its exit code and failed rows
check() {
    local name=$1 expect_status=$2 expect_failed=$3
    local case_dir=$out/$name
    local status=0
    "$python" "$root/scripts/base_check.py" --digests "${4:-$digests}" --build "$case_dir" \
        --report "$case_dir/report.txt" > "$case_dir/check.log" 2>&1 || status=$?
    local failed
    failed=$(grep '^FAIL ' "$case_dir/report.txt" 2>/dev/null | awk '{print $2}' | tr '\n' ' ' | sed 's/ $//')
    if [ "$status" -eq "$expect_status" ] && [ "$failed" = "$expect_failed" ]; then
        echo "case $name: exit $status, failed rows: ${failed:-none}, as expected"
    else
        cat "$case_dir/check.log"
        fail "case $name: exit $status with failed rows '${failed}', expected exit $expect_status with '${expect_failed}'"
    fi
}

# Digests of the build itself
mkdir -p "$out"
digests=$out/digests.tsv
rm -f "$digests"
"$python" "$root/scripts/base_check.py" --build "$build" --record "$digests" > "$out/record.log" 2>&1 \
    || { cat "$out/record.log"; fail "cannot record the digests of $build"; }
echo "recorded: $(tail -n +2 "$digests" | wc -l) digests of $build"

prepare base
check base 0 ""

prepare def_moved
rm "$out/def_moved/orc_top/eco/final.def"
"$python" "$root/tests/cases/base_copies.py" def-moved "$build/orc_top/eco/final.def" \
    "$out/def_moved/orc_top/eco/final.def" || fail "cannot make def_moved"
check def_moved 1 "orc_top/eco/final.def"

prepare gds_moved
rm "$out/gds_moved/orc_top/eco/final.gds"
"$python" "$root/tests/cases/base_copies.py" gds-moved "$build/orc_top/eco/final.gds" \
    "$out/gds_moved/orc_top/eco/final.gds" || fail "cannot make gds_moved"
check gds_moved 1 "orc_top/eco/final.gds"

prepare gds_restamped
rm "$out/gds_restamped/orc_cal/eco/final.gds"
"$python" "$root/tests/cases/base_copies.py" gds-restamped "$build/orc_cal/eco/final.gds" \
    "$out/gds_restamped/orc_cal/eco/final.gds" || fail "cannot make gds_restamped"
check gds_restamped 0 ""

prepare def_missing
rm "$out/def_missing/orc_cal/eco/final.def"
check def_missing 1 "orc_cal/eco/final.def"

# A table that holds no digest can't pass
prepare no_digests
head -1 "$digests" > "$out/no_digests/digests.tsv"
check no_digests 1 "" "$out/no_digests/digests.tsv"
grep -q 'no digests' "$out/no_digests/check.log" || fail "case no_digests: no message on the empty table"

# Copies of the large layouts are not kept
rm -f "$out"/*/orc_top/eco/final.def "$out"/*/orc_top/eco/final.gds "$out"/*/orc_cal/eco/final.gds
echo "BASE CASES PASS"

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Base check on altered copies of the base
# -----------------------------------------------------------------------------
#
# Usage: tests/base_check/run.sh BUILD OUT
#
# Each case is a build folder under OUT whose layouts link to those of BUILD,
# with one of them replaced by an altered copy or taken away. The check must
# fail on a moved cell in the top's DEF or GDS and on a missing DEF, and must
# pass a GDS whose dates alone differ.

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
    "$python" "$root/scripts/base_check.py" --digests "$root/eco/r13_base.tsv" --build "$case_dir" \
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

prepare def_moved
rm "$out/def_moved/orc_top/eco/final.def"
"$python" "$root/tests/cases/r13_base_copies.py" def-moved "$build/orc_top/eco/final.def" \
    "$out/def_moved/orc_top/eco/final.def" || fail "cannot make def_moved"
check def_moved 1 "orc_top/eco/final.def"

prepare gds_moved
rm "$out/gds_moved/orc_top/eco/final.gds"
"$python" "$root/tests/cases/r13_base_copies.py" gds-moved "$build/orc_top/eco/final.gds" \
    "$out/gds_moved/orc_top/eco/final.gds" || fail "cannot make gds_moved"
check gds_moved 1 "orc_top/eco/final.gds"

prepare gds_restamped
rm "$out/gds_restamped/orc_cal/eco/final.gds"
"$python" "$root/tests/cases/r13_base_copies.py" gds-restamped "$build/orc_cal/eco/final.gds" \
    "$out/gds_restamped/orc_cal/eco/final.gds" || fail "cannot make gds_restamped"
check gds_restamped 0 ""

prepare def_missing
rm "$out/def_missing/orc_cal/eco/final.def"
check def_missing 1 "orc_cal/eco/final.def"

# Copies of the large layouts are not kept
rm -f "$out"/*/orc_top/eco/final.def "$out"/*/orc_top/eco/final.gds "$out"/*/orc_cal/eco/final.gds
echo "BASE CASES PASS"

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Spare checks run on bad copies of the placed levels
# -----------------------------------------------------------------------------
#
# Usage: tests/spares/run.sh TOP_FOLDER CAL_FOLDER
#
#   TOP_FOLDER  build folder of orc_top, with 3_place.def, 3_place.v and the
#               spare map and chain report in reports/
#   CAL_FOLDER  the same for orc_cal
#   LEFS        the kit's LEF files and the partition's view
#   SIM_GATES   simulator command, as the make include sets it
#   OUT         output folder, default build/spare_cases

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "SPARE CASES FAIL"
    exit 1
}

[ $# -eq 2 ] || fail "usage: tests/spares/run.sh TOP_FOLDER CAL_FOLDER"
top=$1
cal=$2
out=${OUT:-build/spare_cases}
[ -n "${LEFS:-}" ] || fail "LEFS must list the LEF files"
for folder in "$top" "$cal"; do
    for file in 3_place.def 3_place.v reports/spare_map.tsv reports/scan_chains.rpt; do
        [ -f "$folder/$file" ] || fail "no $folder/$file"
    done
done
rm -rf "$out"
mkdir -p "$out"
started=$SECONDS
failed=0

# A case passes when its check fails on the bad copy and prints the expected
# line, which the same check on the unchanged levels does not print. The
# lines are read from the check's own logs.
judge() {
    local name=$1 check=$2 status=$3 expected=$4 result=FAIL
    local reference=$out/${check}_reference case_log=$out/${check}_$name
    if ! grep -Eq "^(check_floorplan:|SCAN|IDDQ) (PASS|FAIL)" "$reference.log"; then
        expected="no verdict in $reference.log"
    elif [ "$status" -ne 0 ] && grep -rFq "$expected" "$case_log".* && ! grep -rFq "$expected" "$reference".*; then
        result=pass
    fi
    [ "$result" = pass ] || failed=$((failed + 1))
    printf "%-16s %-10s %-5s %s\n" "$name" "$check" "$result" "$expected"
}

generate() {
    python3 tests/cases/spare_faults.py "$@" >> "$out/generate.log" 2>&1 || {
        tail -5 "$out/generate.log"
        fail "no bad copy for $1"
    }
}

floorplan() {
    local name=$1 design=$2 spares=$3
    # shellcheck disable=SC2086
    python3 scripts/check_floorplan.py --spares-only --top-def "$top/3_place.def" --cal-def "$design" \
        --top-spares "$top/reports/spare_map.tsv" --cal-spares "$spares" --lef $LEFS > "$out/$name.log" 2>&1
}

# Bad copies: a partition group removed, a tie pin left open, a tie over its
# fanout, a function flop off its chain, and an open spare input at the top
for case in group_removed input_open tie_overloaded flop_off_chain; do
    generate "$case" --def "$cal/3_place.def" --spares "$cal/reports/spare_map.tsv" --out "$out/$case"
done
generate flop_off_chain --netlist "$cal/3_place.v" --out "$out/flop_off_chain"
generate input_open --netlist "$top/3_place.v" --out "$out/input_open"
sed 's/^/  /' "$out/generate.log"

# IDDQ state check, both runs side by side
OUT=$out/iddq_reference.sim tests/iddq/run.sh "$top/3_place.v" "$cal/3_place.v" > "$out/iddq_reference.log" 2>&1 &
reference_job=$!
OUT=$out/iddq_input_open.sim TOP_CHAIN_REPORT=$top/reports/scan_chains.rpt TOP_SPARE_MAP=$top/reports/spare_map.tsv \
    tests/iddq/run.sh "$out/input_open/3_place.v" "$cal/3_place.v" > "$out/iddq_input_open.log" 2>&1 &
case_job=$!
wait "$reference_job"
wait "$case_job"
iddq_status=$?

# Floorplan check
floorplan floorplan_reference "$cal/3_place.def" "$cal/reports/spare_map.tsv"
for case in group_removed input_open tie_overloaded flop_off_chain; do
    floorplan "floorplan_$case" "$out/$case/3_place.def" "$out/$case/spare_map.tsv"
    eval "status_$case=$?"
done

# Scan-shift test
OUT=$out/scan_reference.sim tests/scan/run.sh "$top/3_place.v" "$cal/3_place.v" > "$out/scan_reference.log" 2>&1
OUT=$out/scan_flop_off_chain.sim CAL_CHAIN_REPORT=$cal/reports/scan_chains.rpt \
    CAL_SPARE_MAP=$cal/reports/spare_map.tsv \
    tests/scan/run.sh "$top/3_place.v" "$out/flop_off_chain/3_place.v" > "$out/scan_flop_off_chain.log" 2>&1
scan_status=$?

# Verdicts
flop=$(sed -n 's/^spare_faults: flop_off_chain: \(.*\) taken off its chain$/\1/p' "$out/generate.log" | head -1)
echo ""
printf "%-16s %-10s %-5s %s\n" case check result "expected line"
judge group_removed floorplan "$status_group_removed" \
    "FAIL orc_cal: 12 spare groups, the specification places 13"
judge input_open floorplan "$status_input_open" "FAIL orc_cal: 1 spare inputs float, such as spare_g00_nand0/A"
judge tie_overloaded floorplan "$status_tie_overloaded" "FAIL orc_cal: spare_g00_tielo0 drives 9 pins, over 8"
judge flop_off_chain floorplan "$status_flop_off_chain" "FAIL orc_cal: 1 scan flops are on no chain, such as $flop"
judge flop_off_chain scan "$scan_status" "off every chain: orc_cal $flop"
judge input_open iddq "$iddq_status" "unknown spare input, scan_en 0: spare_g00_nand0/A = z"

echo ""
echo "run time $((SECONDS - started)) s"
if [ "$failed" -eq 0 ]; then
    echo "SPARE CASES PASS"
    exit 0
fi
echo "SPARE CASES FAIL: $failed of 6 cases did not fail as expected"
exit 1

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Boundary checks run on bad copies of the top netlist
# -----------------------------------------------------------------------------
#
# Usage: tests/boundary/run.sh clamps|iso|iddq|scan TOP_NETLIST CAL_NETLIST
#
#   TOP_NETLIST  placed or routed orc_top netlist, with the chain report and
#                spare map in reports/ beside it or one folder above
#   CAL_NETLIST  orc_cal netlist of the same stage
#   SIM_GATES    simulator command, as the make include sets it
#   OUT          output folder, default build/boundary_cases
#
# A case passes when its check fails on the bad copy and prints the expected
# line, which the same check on the unchanged netlists does not print. The
# copies are made by tests/cases/boundary_faults.py.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "BOUNDARY CASES FAIL"
    exit 1
}

usage="usage: tests/boundary/run.sh clamps|iso|iddq|scan TOP_NETLIST CAL_NETLIST"
[ $# -eq 3 ] || fail "$usage"
check=$1
top=$2
cal=$3
case "$check" in
    clamps|iso|iddq|scan) ;;
    *) fail "$usage" ;;
esac
out=$(realpath -m "${OUT:-build/boundary_cases}")/$check
folder=$(dirname "$top")
[ -f "$folder/reports/scan_chains.rpt" ] || folder=$(dirname "$folder")
report=$folder/reports/scan_chains.rpt
spares=$folder/reports/spare_map.tsv
[ -f "$(dirname "$top")/spare_map.tsv" ] && spares=$(dirname "$top")/spare_map.tsv
for file in "$top" "$cal" "$report" "$spares"; do
    [ -f "$file" ] || fail "no $file"
done
rm -rf "$out"
mkdir -p "$out"
started=$SECONDS
failed=0
cases=0

# ---- Cases ------------------------------------------------------------------

# Case, expected line
case "$check" in
    clamps) runs=(
        "hold_flop_scan|enable flop u_iso.pass_late"
        "isolation_flop_scan|miss: u_iso.iso_open u_iso.iso_open"
        "pass_from_port|enable differs from the specified enable at pmu_cal_iso=0 test_mode=0"
        "owed_ignored|u_iso.rst_request=1 u_iso.reset_owed=1"
        "wrapper_cell|u_iso.g_clamp[40].u_clamp.case_extra: sg13g2_buf_1 in the wrapper"
        "extra_load|u_cal/wb_valid: reaches 2 loads") ;;
    iso) runs=(
        "reset_late|partition reset 1 half a cycle before the rail falls, 4 cycles after pmu_cal_iso rose"
        "isolation_flop_chained|clamp open after test_mode fell, clocks stopped"
        "clamp_bypassed|unknown at u_iso.g_clamp[40].u_clamp.u_cell/X from u_cal/bus_rdata[3]"
        "extra_load|unknown at case_extra_buffer/X from u_cal/wb_valid") ;;
    iddq) runs=(
        "isolation_flop_chained|clamp open after test_mode fell"
        "hold_enable_cut|unknown net, scan_en 0: case_cut_enable") ;;
    scan) runs=(
        "isolation_flop_chained|is on the chain but must stay a plain flop") ;;
esac

# One run of the check on a top netlist, its log in OUT/NAME.log
run_check() {
    local name=$1 netlist=$2 chains=$3
    case "$check" in
        clamps)
            python3 scripts/check_clamps.py "$netlist" --upf upf/orc_top.upf > "$out/$name.log" 2>&1 ;;
        iso)
            OUT=$out/$name.sim tests/iso/run.sh "$netlist" > "$out/$name.log" 2>&1 ;;
        iddq)
            OUT=$out/$name.sim TOP_CHAIN_REPORT=$chains TOP_SPARE_MAP=$spares \
                tests/iddq/run.sh "$netlist" "$cal" > "$out/$name.log" 2>&1 ;;
        scan)
            OUT=$out/$name.sim TOP_CHAIN_REPORT=$chains TOP_SPARE_MAP=$spares \
                tests/scan/run.sh "$netlist" "$cal" > "$out/$name.log" 2>&1 ;;
    esac
}

# Bad copies first, then the reference and each case, two at a time
for entry in "${runs[@]}"; do
    name=${entry%%|*}
    python3 tests/cases/boundary_faults.py "$name" --netlist "$top" --report "$report" --spares "$spares" \
        --out "$out/$name" >> "$out/generate.log" 2>&1 || { tail -5 "$out/generate.log"; fail "no bad copy for $name"; }
done
sed 's/^/  /' "$out/generate.log"

declare -A status=()
run_check reference "$top" "$report" &
jobs_running=("reference:$!")
for entry in "${runs[@]}"; do
    name=${entry%%|*}
    chains=$report
    [ -f "$out/$name/scan_chains.rpt" ] && chains=$out/$name/scan_chains.rpt
    run_check "$name" "$out/$name/$(basename "$top")" "$chains" &
    jobs_running+=("$name:$!")
    if [ ${#jobs_running[@]} -ge 2 ]; then
        for job in "${jobs_running[@]}"; do
            wait "${job#*:}"
            status[${job%%:*}]=$?
        done
        jobs_running=()
    fi
done
for job in "${jobs_running[@]}"; do
    wait "${job#*:}"
    status[${job%%:*}]=$?
done

# ---- Verdicts ---------------------------------------------------------------

verdict_line='^(CLAMPS|ISO|IDDQ|SCAN) (PASS|FAIL)'
echo ""
echo "reference: $(grep -E "$verdict_line" "$out/reference.log" | tail -1)"
grep -Eq "$verdict_line" "$out/reference.log" || fail "no verdict in $out/reference.log"
printf "%-24s %-7s %-5s %s\n" case check result "expected line"
for entry in "${runs[@]}"; do
    name=${entry%%|*}
    expected=${entry#*|}
    cases=$((cases + 1))
    result=FAIL
    if [ "${status[$name]}" -ne 0 ] && grep -rFq -- "$expected" "$out/$name.log" "$out/$name.sim" 2>/dev/null \
        && ! grep -rFq -- "$expected" "$out/reference.log" "$out/reference.sim" 2>/dev/null; then
        result=pass
    fi
    [ "$result" = pass ] || failed=$((failed + 1))
    printf "%-24s %-7s %-5s %s\n" "$name" "$check" "$result" "$expected"
done

echo ""
echo "run time $((SECONDS - started)) s"
if [ "$failed" -eq 0 ]; then
    echo "BOUNDARY CASES PASS"
    exit 0
fi
echo "BOUNDARY CASES FAIL: $failed of $cases cases did not fail as expected"
exit 1

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Memory reset check run on bad copies of the top netlist
# -----------------------------------------------------------------------------
#
# Usage: tests/memreset/run.sh TOP_NETLIST
#
#   TOP_NETLIST  synthesized or final orc_top netlist
#   OUT          output folder, default build/mem_reset_cases
#
# A case passes when the check fails on the bad copy and prints the expected
# line, which the same check on the unchanged netlist does not print. The
# copies are made by tests/cases/mem_reset_faults.py; the missing case names
# a file that is never written.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "MEM RESET CASES FAIL"
    exit 1
}

[ $# -eq 1 ] || fail "usage: tests/memreset/run.sh TOP_NETLIST"
top=$1
[ -f "$top" ] || fail "no $top"
out=$(realpath -m "${OUT:-build/mem_reset_cases}")
rm -rf "$out"
mkdir -p "$out"
started=$SECONDS
failed=0
cases=0

# ---- Cases ------------------------------------------------------------------

# Case, expected line
runs=(
    "core_reset|FAIL u_cmp.thr_ce (1 flop) has the core reset"
    "enable_function|does not give the memory reset's function"
    "macro_dropped|FAIL 7 always-on macros found, not 8"
    "unparsed|check_mem_reset: unparsed netlist"
    "missing|check_mem_reset: missing")

for entry in "${runs[@]}"; do
    name=${entry%%|*}
    [ "$name" = missing ] && continue
    python3 tests/cases/mem_reset_faults.py "$name" --netlist "$top" --out "$out/$name" >> "$out/generate.log" 2>&1 \
        || { tail -5 "$out/generate.log"; fail "no bad copy for $name"; }
done
sed 's/^/  /' "$out/generate.log"

declare -A status=()
python3 scripts/check_mem_reset.py "$top" > "$out/reference.log" 2>&1
status[reference]=$?
for entry in "${runs[@]}"; do
    name=${entry%%|*}
    python3 scripts/check_mem_reset.py "$out/$name/$(basename "$top")" > "$out/$name.log" 2>&1
    status[$name]=$?
done

# ---- Verdicts ---------------------------------------------------------------

echo ""
echo "reference: $(grep -E '^MEM RESET (PASS|FAIL)' "$out/reference.log" | tail -1)"
grep -Eq '^MEM RESET (PASS|FAIL)' "$out/reference.log" || fail "no verdict in $out/reference.log"
printf "%-16s %-6s %-5s %s\n" case exit result "expected line"
for entry in "${runs[@]}"; do
    name=${entry%%|*}
    expected=${entry#*|}
    cases=$((cases + 1))
    result=FAIL
    if [ "${status[$name]}" -eq 1 ] && grep -Fq -- "$expected" "$out/$name.log" \
        && ! grep -Fq -- "$expected" "$out/reference.log"; then
        result=pass
    fi
    [ "$result" = pass ] || failed=$((failed + 1))
    printf "%-16s %-6s %-5s %s\n" "$name" "${status[$name]}" "$result" "$expected"
done

echo ""
echo "run time $((SECONDS - started)) s"
if [ "$failed" -eq 0 ]; then
    echo "MEM RESET CASES PASS"
    exit 0
fi
echo "MEM RESET CASES FAIL: $failed of $cases cases did not fail as expected"
exit 1

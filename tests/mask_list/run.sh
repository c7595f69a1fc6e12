#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Mask list on altered copies of the base GDS
# -----------------------------------------------------------------------------
#
# Usage: tests/mask_list/run.sh BASE_GDS OUT
#
#   LYP     the kit's layer properties
#   PYTHON  interpreter with KLayout's module, default python3
#
# The base against itself must list no layer. A copy with wiring changed on
# Metal2, Via2 and Metal3 must pass with those layers listed. A copy with one
# cell moved must fail on the layers below Metal1, and a copy that also adds
# a TopMetal2 strap must fail on TopMetal2.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON:-python3}

fail() {
    echo "mask-list cases: $1"
    echo "MASK CASES FAIL"
    exit 1
}

[ $# -eq 2 ] || fail "usage: tests/mask_list/run.sh BASE_GDS OUT"
base=$1
out=$2
[ -f "$base" ] || fail "missing $base"
[ -f "${LYP:-}" ] || fail "LYP must name the kit's layer properties"
mkdir -p "$out"

# Runs the mask list on a case, then checks its exit code and the layers
# that it lists
check() {
    local name=$1 change=$2 expect_status=$3 expect_layers=$4
    local status=0
    "$python" "$root/scripts/mask_list.py" --base "$base" --change "$change" --lyp "$LYP" \
        --out "$out/$name" > "$out/$name.log" 2>&1 || status=$?
    local layers
    layers=$(tail -n +2 "$out/$name/mask_list.tsv" 2>/dev/null | awk -F'\t' '{print $1 ($6 == "no" ? "!" : "")}' \
        | tr '\n' ' ' | sed 's/ $//')
    if [ "$status" -eq "$expect_status" ] && [ "$layers" = "$expect_layers" ]; then
        echo "case $name: exit $status, layers: ${layers:-none}, as expected"
        grep '^time:' "$out/$name/mask_list.txt"
    else
        cat "$out/$name.log"
        fail "case $name: exit $status with layers '${layers}', expected exit $expect_status with '${expect_layers}'"
    fi
}

check identical "$base" 0 ""

"$python" "$root/tests/cases/base_copies.py" gds-rewired "$base" "$out/rewired.gds" \
    || fail "cannot make rewired.gds"
check rewired "$out/rewired.gds" 0 "Metal2.drawing Via2.drawing Metal3.drawing"

# Layers marked ! may not differ
"$python" "$root/tests/cases/base_copies.py" gds-moved "$base" "$out/moved.gds" \
    || fail "cannot make moved.gds"
check moved "$out/moved.gds" 1 \
    "Activ.drawing! GatPoly.drawing! Cont.drawing! Metal1.drawing Metal1.pin Metal1.text pSD.drawing! NWell.drawing!"

"$python" "$root/tests/cases/base_copies.py" gds-topmetal2 "$base" "$out/topmetal2.gds" \
    || fail "cannot make topmetal2.gds"
check topmetal2 "$out/topmetal2.gds" 1 "Metal2.drawing Via2.drawing Metal3.drawing TopMetal2.drawing!"

rm -f "$out"/*.gds
echo "MASK CASES PASS"

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Proof of a site fetch mutation against the released RTL
# -----------------------------------------------------------------------------
#
# Usage: tests/mutant13/run.sh PATCH proved|refuted
#
#   OUT     output folder, default build/mutant13
#   LIMIT   seconds for each solver run, default 600
#   FRAMES  cycles searched for a fitted site or a difference, default 120

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "MUTANT13 FAIL"
    exit 1
}

[ $# -eq 2 ] || fail "usage: tests/mutant13/run.sh PATCH proved|refuted"
patch_file=$1
expect=$2
case "$expect" in
    proved|refuted) ;;
    *) fail "usage: tests/mutant13/run.sh PATCH proved|refuted" ;;
esac
[ -f "$patch_file" ] || fail "missing patch $patch_file"
for tool in yosys yosys-abc patch python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

name=$(basename "$patch_file" .patch)
out=$(realpath -m "${OUT:-build/mutant13}")/$name
limit=${LIMIT:-600}
frames=${FRAMES:-120}
rm -rf "$out"
mkdir -p "$out/src"

# ---- Mutated copy -----------------------------------------------------------

# Only the site fetch may change, because the miter takes nothing else from
# the copy.
cp -r rtl "$out/rtl"
patch -p1 --no-backup-if-mismatch -d "$out" -i "$root/$patch_file" > "$out/patch.log" 2>&1 \
    || fail "$patch_file does not apply (see $out/patch.log)"
changed=$(diff -rq rtl "$out/rtl" | sed -e "s|.* and $out/rtl/||" -e 's| differ$||')
[ "$changed" = "orc_fit_fetch.sv" ] \
    || fail "$patch_file must change rtl/orc_fit_fetch.sv alone, it changes: ${changed:-nothing}"
sed 's/^module orc_fit_fetch\b/module orc_fit_fetch_mutated/' "$out/rtl/orc_fit_fetch.sv" \
    > "$out/src/orc_fit_fetch_mutated.sv"
grep -q '^module orc_fit_fetch_mutated\b' "$out/src/orc_fit_fetch_mutated.sv" \
    || fail "the mutated site fetch could not be renamed"
for file in orc_pkg orc_clock_gate orc_fit_fetch orc_fit_scan orc_fit_root orc_fit_solve orc_fit_lane; do
    cp "rtl/$file.sv" "$out/src/"
done
cp tests/mutant13/fit_claim_miter.sv "$out/src/"

# ---- Models -----------------------------------------------------------------

# One AIGER model for each set of assertions. The clock gates are read as
# enables, the asynchronous resets as synchronous ones, registers without a
# reset start from free values and the assumptions become constraints.
model() {
    local define=$1
    cat > "$out/$define.ys" <<YS
read_slang -D $define --top fit_claim_miter orc_pkg.sv orc_clock_gate.sv orc_fit_fetch.sv orc_fit_fetch_mutated.sv orc_fit_scan.sv orc_fit_root.sv orc_fit_solve.sv orc_fit_lane.sv fit_claim_miter.sv
hierarchy -check -top fit_claim_miter
proc
flatten
memory -nomap
memory_map
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
formalff -assume
opt_clean
setundef -undriven -anyseq
opt -full
techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
select -assert-none t:\$dlatch t:\$dff t:\$adff t:\$aldff t:\$sr
write_aiger -I -B -zinit -map ../$define.aim ../$define.aig
YS
    (cd "$out/src" && yosys -ql "../$define.log" "../$define.ys" > /dev/null 2>&1) \
        || fail "$name: the $define model could not be built (see $out/$define.log)"
}

# Bad-state outputs of an AIGER file, and whether each is the constant 0
bad_outputs() {
    python3 - "$1" <<'PY'
import sys
with open(sys.argv[1], "rb") as aiger:
    words = aiger.readline().split()
    fields = [int(word) for word in words[1:]] + [0] * 8
    inputs, latches, outputs, ands, bad = fields[1:6]
    if latches or ands:
        print(f"{bad} bad outputs, {latches} latches and {ands} gates left")
        sys.exit(0)
    lines = [aiger.readline().strip() for _ in range(outputs + bad)]
    left = sum(1 for line in lines[outputs:] if line != b"0")
    print(f"{bad} bad outputs, {left} not constant 0")
PY
}

# ---- Proof ------------------------------------------------------------------

# Signal correspondence proves the register pairs and every assertion
# together by induction, under the constraints, and merges what it proves.
# A proof leaves no latch, no gate and every bad output at 0.
model PROVE
start=$SECONDS
timeout "$limit" yosys-abc -c "read_aiger $out/PROVE.aig; strash; scorr -c -m; write_aiger $out/PROVE_reduced.aig" \
    > "$out/prove.log" 2>&1
code=$?
[ $code -eq 124 ] && fail "$name: the proof timed out after $limit s"
[ $code -eq 0 ] && [ -f "$out/PROVE_reduced.aig" ] || fail "$name: the proof did not run (see $out/prove.log)"
reduced=$(bad_outputs "$out/PROVE_reduced.aig")
echo "$name: proof in $((SECONDS - start)) s: $reduced"
case "$reduced" in
    *", 0 not constant 0") proved=yes ;;
    *) proved=no ;;
esac

# ---- Searches ---------------------------------------------------------------

# A bounded search that must fail its one assertion
search() {
    local define=$1
    local what=$2
    model "$define"
    local start=$SECONDS
    timeout "$limit" yosys-abc -c "read_aiger $out/$define.aig; fold; bmc3 -F $frames" > "$out/$define.bmc.log" 2>&1
    local code=$?
    [ $code -eq 124 ] && fail "$name: the $define search timed out after $limit s"
    local found
    found=$(grep -o 'was asserted in frame [0-9]*' "$out/$define.bmc.log" | head -1)
    [ -n "$found" ] || fail "$name: the $define search found nothing in $frames cycles (see $out/$define.bmc.log)"
    echo "$name: $what in cycle ${found##* } ($define search, $((SECONDS - start)) s)"
}

if [ "$expect" = proved ]; then
    [ $proved = yes ] || fail "$name: not proved"

    # The assumptions must leave the released lane a fitted site
    search REACH "the released lane offers a site to the divider"
    echo "$name: outputs equal in every cycle, proved"
else
    [ $proved = no ] || fail "$name: proved, but a difference was expected"
    search SEARCH "the control outputs differ"
    echo "$name: refuted, the control outputs differ"
fi
echo "MUTANT13 PASS"

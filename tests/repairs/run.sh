#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Repaired modules against their text before the repairs
# -----------------------------------------------------------------------------
#
# Usage: tests/repairs/run.sh registers|fetch|reset PATCH|none proved|refuted [PROPERTY]
#
#   registers  orc_apb_regs against its text of REPAIR_BASE
#   fetch      orc_fit_fetch against its text of REPAIR_BASE
#   reset      the core's reset synchronizer with its memory reset, against
#              its text of REPAIR_BASE
#   PATCH      a patch on rtl/ that the proof is run on, or none
#   proved     every property must be proved and every witness reached
#   refuted    PROPERTY must be disproved
#
#   REPAIR_BASE  commit before the repairs, default 9afdd2a
#   OUT          output folder, default build/repairs
#   LIMIT        seconds for each solver run, default 300
#   FRAMES       steps searched for the trace of a refutation, default 30
#
# Each check holds the current module and its earlier text, renamed, on the
# same free inputs, with the properties of tests/repairs/CHECK_check.sv. The
# clocks and resets are free inputs on the proof's own step, so a reset may
# fall between two clock edges. registers and fetch start from any one state
# of both copies; reset starts with its reset input low. Signal
# correspondence merges the registers that it proves equal in both copies,
# property directed reachability then decides every property, and it must
# reach every witness (reach_*). A refutation is a bounded search for a trace
# that breaks the property named, with no other assertion assumed.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "REPAIR PROOF FAIL"
    exit 1
}

usage="usage: tests/repairs/run.sh registers|fetch|reset PATCH|none proved|refuted [PROPERTY]"
[ $# -ge 3 ] || fail "$usage"
check=$1
patch_file=$2
expect=$3
property=${4:-}
case "$check" in
    registers) module=orc_apb_regs; extra="orc_apb_pkg" ;;
    fetch)     module=orc_fit_fetch; extra="" ;;
    reset)     module=orc_reset_sync; extra="orc_test_mux" ;;
    *) fail "$usage" ;;
esac
case "$expect" in
    proved) ;;
    refuted) [ -n "$property" ] || fail "$usage" ;;
    *) fail "$usage" ;;
esac
[ "$patch_file" = none ] || [ -f "$patch_file" ] || fail "missing patch $patch_file"
for tool in yosys yosys-abc git patch python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

base=${REPAIR_BASE:-9afdd2a}
name=$check-$( [ "$patch_file" = none ] && echo current || basename "$patch_file" .patch )
out=$(realpath -m "${OUT:-build/repairs}")/$name
limit=${LIMIT:-300}
frames=${FRAMES:-30}
rm -rf "$out"
mkdir -p "$out"

# ---- Copies of the RTL ------------------------------------------------------

cp -r rtl "$out/rtl"
if [ "$patch_file" != none ]; then
    patch -p1 --no-backup-if-mismatch -d "$out" -i "$root/$patch_file" > "$out/patch.log" 2>&1 \
        || fail "$patch_file does not apply (see $out/patch.log)"
fi
git rev-parse --verify --quiet "$base^{commit}" > /dev/null || fail "commit $base is not in this clone's history"
git show "$base:rtl/$module.sv" > "$out/earlier.sv" 2> "$out/git.log" \
    || fail "rtl/$module.sv could not be read at $base (see $out/git.log)"
sed -i "s/^module $module\b/module ${module}_before/" "$out/earlier.sv"
[ "$(grep -c "^module ${module}_before\b" "$out/earlier.sv")" = 1 ] || fail "$name: the earlier $module could not be renamed"

sources=()
for file in $extra orc_clock_gate $module; do
    sources+=("$out/rtl/$file.sv")
done
sources+=("$out/earlier.sv" "$root/tests/repairs/${check}_check.sv")

# ---- Models -----------------------------------------------------------------

# Kit cells come from their Liberty functions and the clock gate from the
# fold proofs' sampled latch. Every register, latch and clock becomes logic on
# the proof's own step, so clk is a free input with edges in any order. For
# registers and fetch the earlier copy then shows the current copy's
# register values in the first step, so both start from any one state.
cells=${PDK_ROOT:+$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
[ -n "$cells" ] && [ -f "$cells" ] || fail "missing the kit's typical Liberty (PDK_ROOT)"
start=$SECONDS
cat > "$out/miter.ys" <<YS
read_liberty -ignore_miss_func $cells
read_verilog -formal $root/tests/fold/clock_gate.v $root/tests/repairs/step_history.v
read_slang --top ${check}_check ${sources[*]}
hierarchy -check -top ${check}_check
proc
flatten
chformal -remove t:\$assert t:\$check %u n:u_new.* n:u_old.* %u %i
memory -nomap
memory_map
opt_clean
select -assert-none t:\$dlatch t:\$adlatch t:\$sr
write_rtlil $out/state.il
clk2fflogic
opt_clean
write_rtlil $out/logic.il
YS
timeout "$limit" yosys -ql "$out/miter.log" "$out/miter.ys" > /dev/null 2>&1
code=$?
[ $code -eq 124 ] && fail "$name: the miter was not built within $limit s"
[ $code -eq 0 ] || fail "$name: the miter could not be built (see $out/miter.log)"
if [ "$check" = reset ]; then
    cp "$out/logic.il" "$out/paired.il"
else
    python3 tests/fold/pair_copies.py "$out/state.il" "$out/logic.il" "$out/paired.il" \
        --top "${check}_check" --leader u_new --follower u_old --own > "$out/pair.log" 2>&1 \
        || { cat "$out/pair.log"; fail "$name: the copies could not be paired"; }
    sed "s/^/$name: /" "$out/pair.log"
fi
echo "$name: miter in $((SECONDS - start)) s"

# One AIGER model, of the properties or of the witnesses. The names of the
# assertions are listed before optimization, which removes those it proves
# constant.
model() {
    local tag=$1
    local drop=$2
    cat > "$out/$tag.ys" <<YS
read_rtlil $out/paired.il
hierarchy -top ${check}_check
chformal -assert -remove $drop
opt_clean
tee -q -o $out/$tag.names select -list t:\$assert
select -assert-none t:\$assume
formalff -setundef -ff2anyinit -hierarchy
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
write_aiger -I -B -zinit -ywmap $out/$tag.ywmap $out/$tag.aig
YS
    timeout "$limit" yosys -ql "$out/$tag.log" "$out/$tag.ys" > /dev/null 2>&1
    local code=$?
    [ $code -eq 124 ] && fail "$name: the $tag model was not built within $limit s"
    [ $code -eq 0 ] || fail "$name: the $tag model could not be built (see $out/$tag.log)"
}

# Verdict of each assertion of a model from the solver's log
verdicts() {
    python3 - "$out/$1.names" "$out/$1.ywmap" "$2" "$3" <<'PY'
import json
import re
import sys

listed, mapping, log, passed = sys.argv[1:5]
before = [line.split("/", 1)[1] for line in open(listed).read().split() if "/" in line]
names = [entry[0].lstrip("\\") for entry in json.load(open(mapping))["asserts"]]
if not before or set(names) - set(before):
    sys.exit(1)
text = open(log).read()
verdict = {}
for number, frame in re.findall(r"Output\s+(\d+)\s+(?:of miter \S+\s+)?was asserted in frame\s+(\d+)", text):
    verdict[int(number)] = f"fails in step {frame}"
for number in re.findall(r"Proved output\s+(\d+)", text):
    verdict.setdefault(int(number), passed)
summary = re.search(r"Properties:\s+All = (\d+)\.", text)
if len(names) > 1 and (not summary or int(summary.group(1)) != len(names)):
    sys.exit(1)
if len(names) == 1 and re.search(r"^Property proved\.", text, re.M):
    verdict.setdefault(0, passed)
for name in before:
    if name not in names:
        print(f"{name}: constant")
for index, name in enumerate(names):
    print(f"{name}: {verdict.get(index, 'undecided')}")
PY
}

# One solver run on a model, which must end without a crash or a time-out
solve() {
    local tag=$1
    local log=$2
    local commands=$3
    timeout "$limit" yosys-abc -c "read_aiger $out/$tag.aig; fold; strash; scleanup; $commands" > "$log" 2>&1
    local code=$?
    [ $code -eq 124 ] && fail "$name: $commands on the $tag model timed out after $limit s"
    [ $code -eq 0 ] || fail "$name: $commands on the $tag model ended with exit $code (see $log)"
}

# ---- Refutation -------------------------------------------------------------

# A bad copy must give a trace that breaks PROPERTY, found with no other
# assertion assumed
if [ "$expect" = refuted ]; then
    model refute "${check}_check/* ${check}_check/$property %d"
    [ "$(grep -c "/$property\$" "$out/refute.names")" = 1 ] || fail "$name: no property $property"
    start=$SECONDS
    solve refute "$out/refute.log" "bmc3 -F $frames"
    result=$(verdicts refute "$out/refute.log" holds) || fail "$name: the log of the refutation could not be read"
    echo "$name: $result ($((SECONDS - start)) s)"
    case "$result" in
        *": fails in step "*) ;;
        *) fail "$name: $property was not disproved in $frames steps" ;;
    esac
    echo "$name: $property disproved, as expected"
    echo "REPAIR PROOF PASS"
    exit 0
fi

# ---- Proof ------------------------------------------------------------------

model properties "${check}_check/reach_*"
start=$SECONDS
solve properties "$out/properties.log" "&get -n; &scorr; &put; pdr -a"
verdicts properties "$out/properties.log" proved > "$out/properties.txt" \
    || fail "$name: the log of the properties could not be read"
sed "s/^/$name: /; s/: constant\$/: proved (constant after optimization)/" "$out/properties.txt"
echo "$name: properties decided in $((SECONDS - start)) s"
failed=$(grep -v -e ': proved$' -e ': constant$' "$out/properties.txt")

# ---- Witnesses --------------------------------------------------------------

missed=""
model witnesses "${check}_check/* ${check}_check/reach_* %d"
solve witnesses "$out/witnesses.log" "pdr -a"
verdicts witnesses "$out/witnesses.log" holds > "$out/witnesses.txt" \
    || fail "$name: the log of the witnesses could not be read"
[ -s "$out/witnesses.txt" ] || fail "$name: no witness in the model"
while read -r line; do
    case "$line" in
        *": fails in step "*) echo "$name: witness ${line/fails in/reached in}" ;;
        *) echo "$name: witness ${line%%:*} not reached"; missed=yes ;;
    esac
done < "$out/witnesses.txt"

[ -z "$failed" ] || fail "$name: not every property was proved"
[ -z "$missed" ] || fail "$name: not every witness was reached"
echo "$name: every property proved and every witness reached"
echo "REPAIR PROOF PASS"

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Proof of a mutant against the RTL
# -----------------------------------------------------------------------------
#
# Usage: tests/survivors/run.sh top|cal|solve PATCH proved|refuted|reached [NAME ...]
#
#   top|cal   the level whose ports are compared, orc_top or orc_cal
#   solve     the fit lane solve, for witnesses alone
#   PATCH     the mutant, a patch on rtl/
#   proved    every comparison and lemma holds in every step, every witness
#             is reached
#   refuted   a comparison found to differ or a lemma broken
#   reached   every witness is reached by a bounded search
#   NAME      a lemma (lemma_*) or witness (reach_*) of the miter to keep
#
#   OUT       output folder, default build/survivors
#   LIMIT     seconds for each tool run, default 600
#   BOXES     units of the top taken out of both copies as shared boxes,
#             separated by commas, for example orc_cal,orc_frontend, and the
#             front end's weighted sums
#   FUNCTION  1 to hold test_mode and scan_en low
#   FRAMES    steps of the bounded search for witnesses, default 200

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "SURVIVOR FAIL"
    exit 1
}

usage="usage: tests/survivors/run.sh top|cal|solve PATCH proved|refuted|reached [NAME ...]"
[ $# -ge 3 ] || fail "$usage"
level=$1
patch_file=$2
expect=$3
shift 3
named="$*"
case "$level" in
    top) top=top_miter ;;
    cal) top=cal_miter ;;
    solve) top=solve_miter ;;
    *) fail "$usage" ;;
esac
case "$expect" in
    proved|refuted) [ "$level" != solve ] || fail "$usage" ;;
    reached) [ "$level" = solve ] && [ -n "$named" ] || fail "$usage" ;;
    *) fail "$usage" ;;
esac
[ -f "$patch_file" ] || fail "missing patch $patch_file"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT must point at the process kits"
for tool in yosys yosys-abc patch python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

name=$(basename "$patch_file" .patch)
out=$(realpath -m "${OUT:-build/survivors}")/$name
limit=${LIMIT:-600}
frames=${FRAMES:-200}
boxes_named=$(tr ',' ' ' <<< "${BOXES:-}")
function_only=${FUNCTION:-0}
rm -rf "$out"
mkdir -p "$out"

# ---- Released and mutated RTL -----------------------------------------------

# The mutated copy's modules and packages get the prefix mut_, wherever they
# stand, so that both are read into one design.
cp -r rtl "$out/rtl"
mkdir -p "$out/copy"
cp -r rtl "$out/copy/rtl"
patch -p1 --no-backup-if-mismatch -d "$out/copy" -i "$root/$patch_file" > "$out/patch.log" 2>&1 \
    || fail "$patch_file does not apply (see $out/patch.log)"
changed=$(diff -rq rtl "$out/copy/rtl" | sed -e "s|.* and $out/copy/rtl/||" -e 's| differ$||' | tr '\n' ' ')
[ -n "$changed" ] || fail "$patch_file changes nothing"
echo "$name: mutated $changed"
mv "$out/copy/rtl" "$out/mut"
python3 - "$out/mut" <<'PY' || fail "$name: the mutated modules could not be renamed"
import re
import sys
from pathlib import Path

files = sorted(Path(sys.argv[1]).glob("*.sv"))
units = set()
for path in files:
    units |= set(re.findall(r"^\s*(?:module|package)\s+(\w+)", path.read_text(), re.M))
pattern = re.compile(r"\b(" + "|".join(sorted(units)) + r")\b")
for path in files:
    path.write_text(pattern.sub(r"mut_\1", path.read_text()))
if "orc_top" not in units:
    sys.exit(1)
PY

sources() {
    local folder=$1
    local line
    while read -r line; do
        line=${line%%//*}
        line=${line//[[:space:]]/}
        [ -n "$line" ] && echo "$folder/$(basename "$line")"
    done < "$folder/files.f"
}
released=$(sources "$out/rtl" | tr '\n' ' ')
mutated=$(sources "$out/mut" | tr '\n' ' ')
[ -n "$released" ] && [ -n "$mutated" ] || fail "$name: no sources in a files.f"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$cells" ] || fail "missing $cells"
macros=()
for size in 512x64 256x64 256x32 512x32; do
    macro=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
    [ -f "$macro" ] || fail "missing $macro"
    macros+=("$macro")
done

# Units outside the mutant can stand as boxes at the top, shared by the two
# copies with their inputs compared like an SRAM's. The SRAMs inside a boxed
# unit leave with it.
options=""
boxes=""
defines=""
srams=24
if [ "$level" = solve ]; then
    srams=0
elif [ "$level" = cal ]; then
    srams=8
fi
partition=yes
compare=yes
movelog=yes
frontend=yes
for unit in $boxes_named; do
    [ "$level" = top ] || fail "$name: boxes are for the top alone"
    case "$unit" in
        orc_frontend|orc_cal) held=4 ;;
        orc_compare) held=3 ;;
        orc_movelog) held=1 ;;
        orc_apb|orc_planner|orc_frontend_sums) held=0 ;;
        *) fail "$name: $unit is not a unit of the top that can be boxed" ;;
    esac
    grep -q "^+++ b/rtl/$unit.sv" "$patch_file" && fail "$name: $unit holds the mutant and can't be boxed"
    [ "$unit" = orc_cal ] && partition=no
    [ "$unit" = orc_compare ] && compare=no
    [ "$unit" = orc_movelog ] && movelog=no
    [ "$unit" = orc_frontend ] && frontend=no
    options="$options --blackboxed-module $unit --blackboxed-module mut_$unit"
    boxes="$boxes --box $unit"
    srams=$((srams - 2 * held))
done
[ "$level" = top ] && [ $partition = yes ] && defines="$defines -D WITH_PARTITION"
[ "$level" = top ] && [ $compare = yes ] && defines="$defines -D WITH_COMPARE"
[ "$level" = top ] && [ $movelog = yes ] && defines="$defines -D WITH_MOVELOG"
[ "$level" = top ] && [ $frontend = yes ] && defines="$defines -D WITH_FRONTEND"
[ "$function_only" = 1 ] && defines="$defines -D FUNCTION_ONLY"

# ---- Miter ------------------------------------------------------------------

# Kit cells come from their Liberty functions, the clock gate from the fold
# proofs' sampled-latch model and the SRAMs as boxes. Every register, latch
# and clock becomes logic on the proof's own step, so the clocks are free
# inputs with edges in any order. The design's own assertions are dropped.
# Lemmas and witnesses other than those named are dropped too.
keep=""
for item in $named; do
    case "$item" in
        lemma_*|reach_*) ;;
        *) fail "$name: $item is neither a lemma nor a witness" ;;
    esac
    keep="$keep n:$item${keep:+ %u}"
done
# The mutated module must stand in the miter, not inside a box
present=""
for file in $changed; do
    present="$present
select -assert-min 1 a:src=*/mut/$file:*"
done
start=$SECONDS

# The solve's witnesses are searched on one clock, with the clock gates read
# as enables and the asynchronous resets as synchronous ones, which is
# enough for a trace. The clock port is then tied low, so that a clock
# gate's latch passes its enable as in the low phase before each edge.
if [ "$level" = solve ]; then
    solve_files=""
    for folder in "$out/rtl" "$out/mut"; do
        for file in orc_pkg orc_clock_gate orc_fit_root orc_fit_solve; do
            solve_files="$solve_files $folder/$file.sv"
        done
    done
    cat > "$out/miter.ys" <<YS
read_slang --top $top $solve_files $root/tests/survivors/$top.sv
hierarchy -check -top $top
$present
proc
flatten
chformal -remove t:\$assert t:\$check %u n:u_orig* n:u_mut* %u %i
chformal -remove t:\$assert t:\$check %u n:reach_* %i${keep:+$keep %d}
memory -nomap
memory_map
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
async2sync
formalff -setundef -clk2ff -ff2anyinit -hierarchy
delete -port $top/clk
setundef -undriven -zero w:clk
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
write_aiger -I -B -zinit -ywmap $out/miter.ywmap $out/miter.aig
YS
    timeout "$limit" yosys -ql "$out/miter.log" "$out/miter.ys" > /dev/null 2>&1
    code=$?
    [ $code -eq 124 ] && fail "$name: the model was not built within $limit s"
    [ $code -eq 0 ] || fail "$name: the model could not be built (see $out/miter.log)"
    echo "$name: model in $((SECONDS - start)) s"
fi

# Every register, latch and clock becomes logic on the proof's own step, so
# the clocks are free inputs with edges in any order, and the clock gate is
# the fold proofs' sampled latch. An asynchronous reset acts at its level and
# holds the register through an edge in the step after it, as a clock edge
# met by a reset does in the hardware.
[ "$level" = solve ] || {
cat > "$out/miter.ys" <<YS
read_liberty -ignore_miss_func $cells
read_liberty -lib ${macros[*]}
read_verilog -formal $root/tests/fold/clock_gate.v $root/tests/survivors/first_step.v
read_slang $defines $options --top $top $released $mutated $root/tests/survivors/$top.sv
hierarchy -check -top $top
$present
proc
flatten
chformal -remove t:\$assert t:\$check %u n:u_orig* n:u_mut* %u %i
chformal -remove t:\$assert t:\$check %u n:reach_* n:lemma_* %u %i${keep:+$keep %d}
memory -nomap
memory_map
opt_clean
select -assert-none t:\$dlatch t:\$adlatch t:\$sr
select -assert-count $srams t:RM_IHPSG13_*
write_rtlil $out/state.il
clk2fflogic
opt_clean
write_rtlil $out/logic.il
YS
timeout "$limit" yosys -ql "$out/miter.log" "$out/miter.ys" > /dev/null 2>&1
code=$?
[ $code -eq 124 ] && fail "$name: the miter was not built within $limit s"
[ $code -eq 0 ] || fail "$name: the miter could not be built (see $out/miter.log)"

python3 tests/survivors/share_state.py "$out/state.il" "$out/logic.il" "$out/shared.il" \
    --top "$top" --leader u_orig --follower u_mut --prefix mut_ $boxes > "$out/share.log" 2>&1 \
    || { cat "$out/share.log"; fail "$name: the copies could not share their start and boxes"; }
sed "s/^/$name: /" "$out/share.log"

cat > "$out/model.ys" <<YS
read_rtlil $out/shared.il
hierarchy -top $top
cutpoint -blackbox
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
write_aiger -I -B -zinit -ywmap $out/miter.ywmap $out/miter.aig
YS
timeout "$limit" yosys -ql "$out/model.log" "$out/model.ys" > /dev/null 2>&1
code=$?
[ $code -eq 124 ] && fail "$name: the model was not written within $limit s"
[ $code -eq 0 ] || fail "$name: the model could not be written (see $out/model.log)"
echo "$name: miter and model in $((SECONDS - start)) s"
}

# ---- Witnesses alone ----------------------------------------------------------

# A bounded search on the unmerged model for each witness alone
if [ "$expect" = reached ]; then
    for witness in $named; do
        index=$(python3 - "$out/miter.ywmap" "$witness" <<'PY'
import json
import sys

names = [entry[0].lstrip("\\") for entry in json.load(open(sys.argv[1]))["asserts"]]
print(names.index(sys.argv[2]) if sys.argv[2] in names else "")
PY
)
        [ -n "$index" ] || fail "$name: no witness $witness in the model"
        start=$SECONDS
        timeout "$limit" yosys-abc -c "read_aiger $out/miter.aig; cone -O $index -R 1; strash; bmc3 -F $frames" \
            > "$out/$witness.log" 2>&1
        code=$?
        [ $code -eq 124 ] && fail "$name: the search for $witness timed out after $limit s"
        [ $code -eq 0 ] || fail "$name: the search for $witness did not run (see $out/$witness.log)"
        step=$(grep -o 'was asserted in frame *[0-9]*' "$out/$witness.log" | head -1 | grep -o '[0-9]*$')
        [ -n "$step" ] || fail "$name: the witness $witness was not reached in $frames steps"
        echo "$name: witness $witness reached in step $step ($((SECONDS - start)) s)"
    done
    echo "SURVIVOR PASS"
    exit 0
fi

# ---- Refutation -------------------------------------------------------------

# A bad copy must make some output or box input differ, or break a lemma
# that the proof rests on. The comparisons and lemmas are joined into one,
# which property directed reachability refutes with a trace.
if [ "$expect" = refuted ]; then
    grep -q '^reach_' <<< "$(tr ' ' '\n' <<< "$named")" && fail "$name: a refutation keeps no witness"
    start=$SECONDS
    timeout "$limit" yosys-abc -c "read_aiger $out/miter.aig; strash; orpos; pdr" > "$out/refute.log" 2>&1
    code=$?
    [ $code -eq 124 ] && fail "$name: the refutation timed out after $limit s"
    [ $code -eq 0 ] || fail "$name: the refutation did not run (see $out/refute.log)"
    step=$(grep -o 'was asserted in frame *[0-9]*' "$out/refute.log" | head -1 | grep -o '[0-9]*$')
    [ -n "$step" ] || fail "$name: no output differs and every lemma holds, but the bad copy was expected to show"
    echo "$name: an output differs or a lemma breaks in step $step ($((SECONDS - start)) s)"
    echo "$name: refuted, as expected"
    echo "SURVIVOR PASS"
    exit 0
fi

# ---- Proof ------------------------------------------------------------------

# Signal correspondence merges what it proves equal by induction, first the
# copies' equal registers and then the lemmas' implications among them, and
# property directed reachability decides each output that is left: a
# comparison must be proved and a witness reached. The lemmas compare wide
# words, which takes more than the solver's default of 1,000 conflicts a
# node.
start=$SECONDS
timeout "$limit" yosys-abc -c "read_aiger $out/miter.aig; &get -n; &scorr; &put; scorr -C 100000; print_stats; pdr -a" \
    > "$out/proof.log" 2>&1
code=$?
[ $code -eq 124 ] && fail "$name: the proof timed out after $limit s"
[ $code -eq 0 ] || fail "$name: the proof did not run (see $out/proof.log)"

python3 - "$out/miter.ywmap" "$out/proof.log" > "$out/verdicts.txt" <<'PY' \
    || fail "$name: the log of the proof could not be read"
import json
import re
import sys

mapping, log = sys.argv[1:3]
names = []
for entry in json.load(open(mapping))["asserts"]:
    label = entry[0].lstrip("\\")
    label = re.sub(r"^(\w+)_bit\[(\d+)\]\.same$", r"\1[\2]", label)
    names.append(re.sub(r"^(\w+)_same$", r"\1", label))
text = open(log).read()
verdict = {}
for number, frame in re.findall(r"Output\s+(\d+)\s+(?:of miter \S+\s+)?was asserted in frame\s+(\d+)", text):
    verdict[int(number)] = f"differs in step {frame}"
for number in re.findall(r"Proved output\s+(\d+)", text):
    verdict.setdefault(int(number), "equal")
summary = re.search(r"Properties:\s+All = (\d+)\. Proved = (\d+)\. Disproved = (\d+)\. Undecided = (\d+)\.", text)
if not summary or int(summary.group(1)) != len(names):
    sys.exit(1)
for index, name in enumerate(names):
    print(f"{name}: {verdict.get(index, 'undecided')}")
PY
echo "$name: proof in $((SECONDS - start)) s"

reached=$(grep '^reach_' "$out/verdicts.txt")
compared=$(grep -v '^reach_' "$out/verdicts.txt")
[ -n "$compared" ] || fail "$name: the verdicts hold no comparison"
count=$(echo "$compared" | wc -l)
found=$(echo "$compared" | grep ': differs in step ')
undecided=$(echo "$compared" | grep ': undecided$')

[ -z "$found" ] || { echo "$found" | sed "s/^/$name: /"; fail "$name: the mutant shows at the ports"; }
[ -z "$undecided" ] || fail "$name: undecided: $(echo "$undecided" | cut -d: -f1 | tr '\n' ' ')"
lemmas=$(echo "$compared" | grep -c '^lemma_')
echo "$name: $((count - lemmas)) comparisons (every output, and every box input the box reads) equal in every step"
[ "$lemmas" -eq 0 ] || echo "$name: $lemmas lemmas hold in every step"
for witness in $(tr ' ' '\n' <<< "$named" | grep '^reach_'); do
    result=$(grep "^$witness: " <<< "$reached")
    case "$result" in
        *": differs in step "*) echo "$name: witness $witness reached in step ${result##* }" ;;
        *) fail "$name: the witness $witness was not reached (${result#*: })" ;;
    esac
done
echo "$name: the mutant changes no output, proved"
echo "SURVIVOR PASS"

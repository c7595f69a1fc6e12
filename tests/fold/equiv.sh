#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equiv.sh
# Folded RTL against the Release 1.3 copy
# -----------------------------------------------------------------------------
#
# Usage: tests/fold/equiv.sh COPY PATCH|none equal|differs [OUTPUT]
#
#   COPY     the Release 1.3 copy's rtl folder, compared with rtl/
#   PATCH    a patch on rtl/ that the check is run on, or none
#   equal    every output must be proved equal and the witness reached
#   differs  OUTPUT, and no other, must be found to differ
#
#   OUT      output folder, default build/fold/proofs
#   LIMIT    seconds for each tool run, default 600
#   EARLIER  COMMIT:rtl/FILE items separated by commas, each file of rtl/
#            taken at its text of that commit before the patch is applied
#   PLAIN_MEMORY_RESET
#            1 to read the core's memory reset as the core reset itself
#            (MEMORY_RESET of u_core_rst_sync set to 0 before the patch)

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "FOLD EQUIV FAIL"
    exit 1
}

usage="usage: tests/fold/equiv.sh COPY PATCH|none equal|differs [OUTPUT]"
[ $# -ge 3 ] || fail "$usage"
copy=$1
patch_file=$2
expect=$3
what=${4:-}
case "$expect" in
    equal) ;;
    differs) [ -n "$what" ] || fail "$usage" ;;
    *) fail "$usage" ;;
esac
[ -f "$copy/files.f" ] || fail "missing $copy/files.f (make r13-copy builds it)"
[ "$patch_file" = none ] || [ -f "$patch_file" ] || fail "missing patch $patch_file"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT must point at the process kits"
for tool in yosys yosys-abc git patch python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

name=equiv-$( [ "$patch_file" = none ] && echo folded || basename "$patch_file" .patch )
out=$(realpath -m "${OUT:-build/fold/proofs}")/$name
limit=${LIMIT:-600}
rm -rf "$out"
mkdir -p "$out"

# ---- Copies of the RTL ------------------------------------------------------

# Both tops are read in one design, so the copy's modules and packages get
# the prefix r13_. Every name that the copy declares is renamed wherever it
# stands, and no other.
cp -r rtl "$out/rtl"
earlier=${EARLIER:-}
for item in ${earlier//,/ }; do
    commit=${item%%:*}
    file=${item#*:}
    [[ "$item" == *:rtl/* ]] && [ -f "$out/$file" ] || fail "EARLIER item $item is no COMMIT:rtl/FILE of rtl/"
    git show "$item" > "$out/$file" 2> "$out/git.log" || fail "$file could not be read at $commit (see $out/git.log)"
    echo "$name: $file taken at its text of $commit"
done
if [ "${PLAIN_MEMORY_RESET:-0}" = 1 ]; then
    python3 - "$out/rtl/orc_top.sv" <<'PY' || fail "$name: MEMORY_RESET of u_core_rst_sync could not be set to 0"
import re
import sys

text, count = re.subn(r"(\.MEMORY_RESET\s*\()1'b1(\))", r"\g<1>1'b0\2", open(sys.argv[1]).read())
if count != 1:
    sys.exit(1)
open(sys.argv[1], "w").write(text)
PY
    echo "$name: the memory reset read as the core reset (MEMORY_RESET 0 in rtl/orc_top.sv)"
fi
if [ "$patch_file" != none ]; then
    patch -p1 --no-backup-if-mismatch -d "$out" -i "$root/$patch_file" > "$out/patch.log" 2>&1 \
        || fail "$patch_file does not apply (see $out/patch.log)"
fi
cp -r "$copy" "$out/r13"
python3 - "$out/r13" <<'PY' || fail "$name: the copy's modules could not be renamed"
import re
import sys
from pathlib import Path

files = sorted(Path(sys.argv[1]).glob("*.sv"))
units = set()
for path in files:
    units |= set(re.findall(r"^\s*(?:module|package)\s+(\w+)", path.read_text(), re.M))
pattern = re.compile(r"\b(" + "|".join(sorted(units)) + r")\b")
for path in files:
    path.write_text(pattern.sub(r"r13_\1", path.read_text()))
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
folded=$(sources "$out/rtl" | tr '\n' ' ')
released=$(sources "$out/r13" | tr '\n' ' ')
[ -n "$folded" ] && [ -n "$released" ] || fail "$name: no sources in a files.f"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$cells" ] || fail "missing $cells"
macros=()
for size in 512x64 256x64 256x32 512x32; do
    macro=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
    [ -f "$macro" ] || fail "missing $macro"
    macros+=("$macro")
done

# ---- Miter ------------------------------------------------------------------

# Kit cells are read from their Liberty functions, the clock gate from the
# proof's own model and the SRAMs as boxes. Every register, latch and clock,
# derived ones included, becomes logic on the proof's step, so the clocks
# are free inputs with edges in any order. The design's own assertions are
# dropped.
start=$SECONDS
cat > "$out/miter.ys" <<YS
read_liberty -ignore_miss_func $cells
read_liberty -lib ${macros[*]}
read_verilog -formal $root/tests/fold/clock_gate.v
read_slang --top fold_miter $folded $released $root/tests/fold/fold_miter.sv
hierarchy -check -top fold_miter
proc
flatten
chformal -remove t:\$assert t:\$check %u n:u_fold.* n:u_r13.* %u %i
memory -nomap
memory_map
opt_clean
select -assert-none t:\$dlatch t:\$adlatch t:\$sr
select -assert-count 24 t:RM_IHPSG13_*
write_rtlil $out/state.il
clk2fflogic
opt_clean
write_rtlil $out/logic.il
YS
timeout "$limit" yosys -ql "$out/miter.log" "$out/miter.ys" > /dev/null 2>&1
code=$?
[ $code -eq 124 ] && fail "$name: the miter was not built within $limit s"
[ $code -eq 0 ] || fail "$name: the miter could not be built (see $out/miter.log)"

# The copy starts from the folded top's state, and its SRAMs are the folded
# top's, whose inputs it must match.
python3 tests/fold/pair_copies.py "$out/state.il" "$out/logic.il" "$out/paired.il" \
    --top fold_miter --leader u_fold --follower u_r13 > "$out/pair.log" 2>&1 \
    || { cat "$out/pair.log"; fail "$name: the copies could not be paired"; }
sed "s/^/$name: /" "$out/pair.log"

cat > "$out/model.ys" <<YS
read_rtlil $out/paired.il
hierarchy -top fold_miter
select -assert-count 12 t:RM_IHPSG13_*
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

# ---- Proof ------------------------------------------------------------------

# Signal correspondence merges what it proves equal by induction, and
# property directed reachability then decides every output that is left,
# each on its own.
start=$SECONDS
timeout "$limit" yosys-abc -c "read_aiger $out/miter.aig; &get -n; &scorr; &put; print_stats; pdr -a" \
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
    verdict[int(number)] = f"differs in cycle {frame}"
for number in re.findall(r"Proved output\s+(\d+)", text):
    verdict.setdefault(int(number), "equal")
summary = re.search(r"Properties:\s+All = (\d+)\. Proved = (\d+)\. Disproved = (\d+)\. Undecided = (\d+)\.", text)
if not summary or int(summary.group(1)) != len(names) or int(summary.group(4)) != 0:
    sys.exit(1)
for index, name in enumerate(names):
    print(f"{name}: {verdict.get(index, 'undecided')}")
PY
echo "$name: proof in $((SECONDS - start)) s"

witness=$(grep '^reach_revision_differs: ' "$out/verdicts.txt")
compared=$(grep -v '^reach_revision_differs: ' "$out/verdicts.txt")
[ -n "$witness" ] && [ -n "$compared" ] || fail "$name: the verdicts lack the witness or the outputs"
grep -q ': undecided$' "$out/verdicts.txt" && fail "$name: undecided: $(grep ': undecided$' "$out/verdicts.txt" | cut -d: -f1 | tr '\n' ' ')"
count=$(echo "$compared" | wc -l)
found=$(echo "$compared" | grep -v ': equal$')
[ -z "$found" ] || echo "$found" | sed "s/^/$name: /"

if [ "$expect" = differs ]; then
    [ -n "$found" ] || fail "$name: every output is equal, but $what was expected to differ"
    [ "$(echo "$found" | cut -d: -f1)" = "$what" ] \
        || fail "$name: expected a difference at $what alone, found: $(echo "$found" | cut -d: -f1 | tr '\n' ' ')"
    echo "$name: the difference at $what is found, and no other, as expected"
    echo "FOLD EQUIV PASS"
    exit 0
fi

[ -z "$found" ] || fail "$name: the folded RTL differs from the Release 1.3 copy outside REVISION"
echo "$name: $count comparisons (every output, and every SRAM input) hold in every cycle"
case "$witness" in
    *": differs in cycle "*) echo "$name: witness: REVISION of an ID answer ${witness#*: }" ;;
    *) fail "$name: the witness, REVISION of an ID answer differing, was not reached" ;;
esac
echo "$name: the folded RTL equals the Release 1.3 copy outside REVISION of an ID answer"
echo "FOLD EQUIV PASS"

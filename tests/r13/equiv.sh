#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equiv.sh
# Proof that the change alters only bit 18 and REVISION
# -----------------------------------------------------------------------------
#
# Usage: tests/r13/equiv.sh RTL PATCH|none equal|differs [WHAT]
#
#   RTL      the change's rtl folder, compared with the repository's rtl
#   PATCH    a patch on that folder that the check is run on, or none
#   equal    every part of the check must pass
#   differs  the check must fail, first on WHAT (a file or an output)
#
#   OUT      output folder, default build/r13/proofs
#   LIMIT    seconds for each solver run, default 600
#   FRAMES   cycles searched for a difference, default 30
#
# The check has four parts.
#
# 1. Text. Every file of the rtl folder is the released text, except
#    orc_movelog, orc_compare, orc_top and orc_revision.
# 2. Text. orc_compare without its output thr_write and the assign that
#    drives it, and orc_top without the wire thr_write and its two
#    connections, are their released texts.
# 3. Proof. The changed orc_movelog against the released one, from one
#    start state and for every input, the table writes free: every output is
#    equal in every cycle, except m_move_tdata[18] while m_move_tlast is 1.
# 4. Proof. orc_apb_bridge, the only holder of orc_revision, in two copies
#    whose revisions are free and independent: every output is equal in
#    every cycle, except prdata[7:0] while the bridge answers a read of ID.
#
# Together these show that the change's top computes what the released top
# computes, outside bit 18 of a status word and REVISION in an ID read.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "R13 EQUIV FAIL"
    exit 1
}

usage="usage: tests/r13/equiv.sh RTL PATCH|none equal|differs [WHAT]"
[ $# -ge 3 ] || fail "$usage"
rtl=$1
patch_file=$2
expect=$3
what=${4:-}
case "$expect" in
    equal) ;;
    differs) [ -n "$what" ] || fail "$usage" ;;
    *) fail "$usage" ;;
esac
[ -f "$rtl/files.f" ] || fail "missing $rtl/files.f"
[ "$patch_file" = none ] || [ -f "$patch_file" ] || fail "missing patch $patch_file"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT must point at the process kits"
for tool in yosys yosys-abc patch python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

name=equiv-$( [ "$patch_file" = none ] && echo changed || basename "$patch_file" .patch )
out=$(realpath -m "${OUT:-build/r13/proofs}")/$name
limit=${LIMIT:-600}
frames=${FRAMES:-30}
rm -rf "$out"
mkdir -p "$out/src"

# A difference found ends the check: it passes when one was expected there
differs() {
    local where=$1
    local message=$2
    echo "$name: $message"
    [ "$expect" = differs ] || fail "$name: the change alters more than bit 18 and REVISION"
    [ "$where" = "$what" ] || fail "$name: expected the first difference at $what, found it at $where"
    echo "$name: the difference at $what is found, as expected"
    echo "R13 EQUIV PASS"
    exit 0
}

# ---- Copy of the RTL --------------------------------------------------------

cp -r "$rtl" "$out/rtl"
if [ "$patch_file" != none ]; then
    patch -p1 -d "$out" -i "$root/$patch_file" > "$out/patch.log" 2>&1 \
        || fail "$patch_file does not apply (see $out/patch.log)"
fi
changed=$out/rtl

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macro=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
[ -f "$cells" ] || fail "missing $cells"
[ -f "$macro" ] || fail "missing $macro"

# ---- Text -------------------------------------------------------------------

released_files=$(cd rtl && ls | sort)
changed_files=$(cd "$changed" && ls | sort)
[ "$released_files" = "$changed_files" ] \
    || differs files.f "text: the rtl folder holds other files than the released one"
count=0
for file in $released_files; do
    case "$file" in
        orc_movelog.sv|orc_compare.sv|orc_top.sv|orc_revision.sv) continue ;;
    esac
    cmp -s "rtl/$file" "$changed/$file" || differs "$file" "text: $file differs from its released text"
    count=$((count + 1))
done
echo "$name: text: $count files are their released texts"

python3 - "$changed" rtl <<'PY' > "$out/text.log"
import re
import sys

changed, released = sys.argv[1:3]
edits = {
    "orc_compare.sv": [
        (r"^[ \t]*output[ \t]+logic[ \t]+thr_write,[ \t]*\n", "the output thr_write"),
        (r"^[ \t]*assign[ \t]+thr_write[ \t]*=[ \t]*thr_we[ \t]*;[ \t]*\n\n?", "the assign of thr_write"),
    ],
    "orc_top.sv": [
        (r"^[ \t]*logic[ \t]+thr_write;[ \t]*\n", "the wire thr_write"),
        (r"^[ \t]*\.thr_write[ \t]*\(thr_write\),[ \t]*\n", "a connection of thr_write"),
        (r"^[ \t]*\.thr_write[ \t]*\(thr_write\),[ \t]*\n", "a connection of thr_write"),
    ],
}
for file, steps in edits.items():
    text = open(f"{changed}/{file}").read()
    for pattern, what in steps:
        text, count = re.subn(pattern, "", text, count=1, flags=re.M)
        if count != 1:
            print(f"{file} {what} not found")
            sys.exit(1)
    if "thr_write" in text or text != open(f"{released}/{file}").read():
        print(f"{file} differs from its released text beyond thr_write")
        sys.exit(1)
    print(f"{file} is its released text with thr_write added")
PY
text_status=$?
sed "s/^/$name: text: /" "$out/text.log"
if [ $text_status -ne 0 ]; then
    file=$(tail -1 "$out/text.log" | cut -d' ' -f1)
    differs "$file" "text: $file is not its released text with thr_write added"
fi

# ---- Proofs -----------------------------------------------------------------

# A miter is proved by signal correspondence under its constraints, which
# must leave every bad output at 0. Otherwise a bounded search names the
# first output that differs, and a run with neither fails.
build() {
    local miter=$1
    local sources=$2
    local cut=$3
    local define=${4:-PROVE}
    cat > "$out/$miter.ys" <<YS
read_liberty -lib $macro
read_liberty -lib $cells
read_slang -D $define --top r13_${miter}_miter --blackboxed-module orc_revision $sources $root/tests/r13/${miter}_miter.sv
hierarchy -check -top r13_${miter}_miter
proc
flatten
$cut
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
write_aiger -I -B -zinit -ywmap $out/$miter.ywmap $out/$miter.aig
YS
    yosys -ql "$out/$miter.log" "$out/$miter.ys" > /dev/null 2>&1 \
        || fail "$name: the $miter miter could not be built (see $out/$miter.log)"
}

prove() {
    local miter=$1
    local start=$SECONDS
    timeout "$limit" yosys-abc -c "read_aiger $out/$miter.aig; strash; scorr -c -m; write_aiger $out/${miter}_reduced.aig" \
        > "$out/$miter.scorr.log" 2>&1
    local code=$?
    [ $code -eq 124 ] && fail "$name: the $miter proof timed out after $limit s"
    [ $code -eq 0 ] && [ -f "$out/${miter}_reduced.aig" ] \
        || fail "$name: the $miter proof did not run (see $out/$miter.scorr.log)"
    local left
    left=$(python3 - "$out/${miter}_reduced.aig" <<'PY'
import sys
with open(sys.argv[1], "rb") as aiger:
    fields = [int(word) for word in aiger.readline().split()[1:]] + [0] * 8
    outputs, bad = fields[3], fields[5]
    lines = [aiger.readline().strip() for _ in range(outputs + bad)]
print(sum(1 for line in lines[outputs:] if line != b"0"), bad)
PY
)
    local bad=${left#* }
    left=${left% *}
    if [ "$left" = 0 ] && [ "$bad" -gt 0 ]; then
        echo "$name: $miter: $bad comparisons hold in every cycle, proved in $((SECONDS - start)) s"
        return
    fi

    start=$SECONDS
    timeout "$limit" yosys-abc -c "read_aiger $out/$miter.aig; fold; strash; scleanup; bmc3 -F $frames" \
        > "$out/$miter.bmc.log" 2>&1
    code=$?
    [ $code -eq 124 ] && fail "$name: the $miter search timed out after $limit s"
    local found
    found=$(grep -o 'Output [0-9]* of miter \S* was asserted in frame [0-9]*' "$out/$miter.bmc.log" | head -1)
    [ -n "$found" ] || fail "$name: $miter: $left outputs not proved and no difference in $frames cycles"
    local index=${found#Output }
    index=${index%% *}
    local output
    output=$(python3 - "$out/$miter.ywmap" "$index" <<'PY'
import json
import sys

names = [entry[0].lstrip("\\") for entry in json.load(open(sys.argv[1]))["asserts"]]
label = names[int(sys.argv[2])]
print(label.rsplit(".same", 1)[0].replace("_same", "").replace("prdata_bit", "prdata"))
PY
)
    differs "$output" "$miter: $output differs in cycle ${found##* } ($((SECONDS - start)) s)"
}

# The miter's witness, a difference in the field left out, must be found by
# a bounded search, so that the start assumptions are seen to leave it
witness() {
    local miter=$1
    local start=$SECONDS
    timeout "$limit" yosys-abc -c "read_aiger $out/$miter.aig; fold; strash; scleanup; bmc3 -F $frames" \
        > "$out/$miter.bmc.log" 2>&1
    [ $? -eq 124 ] && fail "$name: the $miter witness search timed out after $limit s"
    local found
    found=$(grep -o 'was asserted in frame [0-9]*' "$out/$miter.bmc.log" | head -1)
    [ -n "$found" ] || fail "$name: $miter: the witness was not reached in $frames cycles"
    echo "$name: $miter: the field left out differs in cycle ${found##* } ($((SECONDS - start)) s)"
}

sources=""
for file in orc_sram_512x32 orc_clock_gate orc_movelog_queue orc_movelog; do
    sources="$sources $changed/$file.sv"
done
sed 's/^module orc_movelog\b/module orc_movelog_released/' rtl/orc_movelog.sv > "$out/src/orc_movelog_released.sv"
grep -q '^module orc_movelog_released\b' "$out/src/orc_movelog_released.sv" \
    || fail "$name: the released orc_movelog could not be renamed"
movelog_sources="$sources $out/src/orc_movelog_released.sv"
movelog_cut="select -assert-count 2 t:RM_IHPSG13_*
delete r13_movelog_miter/u_changed.u_log.u_mem
cutpoint -blackbox
cd r13_movelog_miter
connect -set u_changed.u_log.macro_dout u_released.u_log.macro_dout
cd
select -assert-count 4 r13_movelog_miter/u_*.u_queue.tag_room r13_movelog_miter/u_*.u_queue.row_room
delete r13_movelog_miter/u_*.u_queue.tag_room r13_movelog_miter/u_*.u_queue.row_room"
build movelog "$movelog_sources" "$movelog_cut"
prove movelog

sources=""
for file in orc_pkg orc_apb_pkg orc_sync orc_revision orc_apb_bridge; do
    sources="$sources $changed/$file.sv"
done
bridge_cut="select -assert-count 2 t:orc_revision
cutpoint -blackbox"
build bridge "$sources" "$bridge_cut"
prove bridge

[ "$expect" = equal ] || fail "$name: no difference found, but one was expected at $what"

# ---- Witnesses --------------------------------------------------------------

build movelog "$movelog_sources" "$movelog_cut" REACH
witness movelog
build bridge "$sources" "$bridge_cut" REACH
witness bridge

[ "$expect" = equal ] || fail "$name: no difference found, but one was expected at $what"
echo "$name: the change alters only bit 18 of a status word and REVISION in an ID read"
echo "R13 EQUIV PASS"

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Proofs of THRESHOLDS_CHANGED and the sequencer's rule
# -----------------------------------------------------------------------------
#
# Usage: tests/fold/run.sh flag|rule RTL PATCH|none proved|refuted [PROPERTY]
#
#   flag       orc_movelog alone, its bit 18 against a count of table writes
#   rule       the top, its threshold reads against status words not yet taken
#   RTL        the rtl folder to prove, the repository's in make
#   PATCH      a patch on that folder that the proof is run on, or none
#   proved     every property must be proved and every witness reached
#   refuted    PROPERTY must be disproved
#
#   OUT        output folder, default build/fold/proofs
#   LIMIT      seconds for each solver run, default 600
#   FRAMES     cycles searched for a trace or a witness, default 100
#   DEPTH      frames of the k-induction steps, default 4
#   WORDS_OPEN the rule's count of status words, default 13

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "PROOF FAIL"
    exit 1
}

usage="usage: tests/fold/run.sh flag|rule RTL PATCH|none proved|refuted [PROPERTY]"
[ $# -ge 4 ] || fail "$usage"
check=$1
rtl=$2
patch_file=$3
expect=$4
property=${5:-}
case "$check" in
    flag) top=flag_check ;;
    rule) top=rule_check ;;
    *) fail "$usage" ;;
esac
case "$expect" in
    proved) ;;
    refuted) [ -n "$property" ] || fail "$usage" ;;
    *) fail "$usage" ;;
esac
[ -f "$rtl/files.f" ] || fail "missing $rtl/files.f"
[ "$patch_file" = none ] || [ -f "$patch_file" ] || fail "missing patch $patch_file"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT must point at the process kits"
for tool in yosys yosys-abc patch python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

words_open=${WORDS_OPEN:-13}
name=$check-$( [ "$patch_file" = none ] && echo changed || basename "$patch_file" .patch )
[ "$words_open" = 13 ] || name=$name-$words_open
out=$(realpath -m "${OUT:-build/fold/proofs}")/$name
limit=${LIMIT:-600}
frames=${FRAMES:-100}
depth=${DEPTH:-4}
rm -rf "$out"
mkdir -p "$out"

# ---- Copy of the RTL --------------------------------------------------------

cp -r "$rtl" "$out/rtl"
if [ "$patch_file" != none ]; then
    patch -p1 -d "$out" -i "$root/$patch_file" > "$out/patch.log" 2>&1 \
        || fail "$patch_file does not apply (see $out/patch.log)"
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macros=()
for size in 512x64 256x64 256x32 512x32; do
    macro=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
    [ -f "$macro" ] || fail "missing $macro"
    macros+=("$macro")
done
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$cells" ] || fail "missing $cells"

# ---- Models -----------------------------------------------------------------

# The flag is checked on the writer alone, with every input free. The
# queue's room checks are dropped there, because records need not keep to
# the hold and the flag does not read the queue's count.
if [ "$check" = flag ]; then
    sources=()
    for file in orc_sram_512x32 orc_clock_gate orc_movelog_queue orc_movelog; do
        sources+=("$out/rtl/$file.sv")
    done
    read_design="read_slang -D \$DEFINE --top $top ${sources[*]} $root/tests/fold/flag_check.sv"
    cut_design=$(cat <<'YS'
select -assert-count 1 t:RM_IHPSG13_*
cutpoint -blackbox
select -assert-count 2 flag_check/u_mlw.u_queue.row_room flag_check/u_mlw.u_queue.tag_room
delete flag_check/u_mlw.u_queue.row_room flag_check/u_mlw.u_queue.tag_room
YS
)
fi

# The rule is checked on the whole top. The register file, the partition
# and its boundary are black boxes, so that what they drive into the core is
# free in every cycle, and so are the SRAM macros and the memory enable's
# multiplexer, which drives only the loss log's enable. The planner's plan data
# are free, and so are the head row's columns still to send, which only
# decide when the row leaves the queue. Each cut widens what the core can
# do, so a proof holds for the RTL as written. Scan is off.
if [ "$check" = rule ]; then
    sources=()
    while read -r line; do
        line=${line%%//*}
        line=${line//[[:space:]]/}
        [ -n "$line" ] && sources+=("$out/$line")
    done < "$out/rtl/files.f"
    [ ${#sources[@]} -gt 0 ] || fail "no sources in $out/rtl/files.f"
    read_design="read_slang -D \$DEFINE -G WORDS_OPEN=$words_open --top $top"
    for module in orc_apb orc_cal orc_cal_iso orc_test_mux; do
        read_design="$read_design --blackboxed-module $module"
    done
    read_design="$read_design ${sources[*]} $root/tests/fold/rule_check.sv"
    free="u_top.pr_loss u_top.pr_src_col u_top.pr_move_kind u_top.pr_src u_top.pr_dst u_top.pr_unfilled"
    free="$free u_top.pr_row u_top.pr_frame u_top.pr_error u_top.pr_no_ref"
    free="$free u_top.u_mlw.moves_left u_top.u_mlw.losses_left"
    cut_design="select -assert-none t:sg13g2_*
select -assert-count 8 t:RM_IHPSG13_*
select -assert-count 4 t:orc_apb t:orc_cal t:orc_cal_iso t:orc_test_mux
cutpoint -blackbox"
    for wire in $free; do
        cut_design="$cut_design
select -assert-count 1 w:$wire
cutpoint w:$wire"
    done
fi

# The properties are proved in stages. Each stage keeps its own assertions,
# and reads those proved in earlier stages as assumptions, which holds
# because they hold in every reachable state. A stage runs property directed
# reachability on all of its assertions, or k-induction (a bounded search
# for the base and an induction step) on its single one.
if [ "$check" = flag ]; then
    stages=("pdr window_exact reset_clear take_counted take_once held_kept held_next")
    witnesses="reach_take_once reach_held_next"
else
    queue=u_top.u_mlw.u_queue
    stages=("pdr $queue.tag_room $queue.row_room tag_bound row_bound u_top.u_cmp.record_order end_in_frame start_after_end"
            "pdr tag_pointers row_pointers"
            "ind queue_rows"
            "ind words_counted"
            "pdr read_ends_bound live_frame_on take_has_frame"
            "pdr judged_live judged_loads"
            "pdr read_frame_open read_words_open")
    witnesses="reach_words_open reach_judged"
fi

# One AIGER model for a set of assertions. The clock gates are read as
# enables, the asynchronous resets act at their level, registers without a
# reset start from free values and the assumptions become constraints.
model() {
    local tag=$1
    local define=$2
    local lemmas=$3
    local keep=$4
    local select=""
    local count=0
    local item
    for item in $lemmas; do
        select="$select $top/$item"
        count=$((count + 1))
    done
    local assume=""
    [ $count -gt 0 ] && assume="select -assert-count $count$select
chformal -assert2assume$select"
    select=""
    count=0
    for item in $keep; do
        select="$select $top/$item"
        count=$((count + 1))
    done
    cat > "$out/$tag.ys" <<YS
read_liberty -lib ${macros[*]}
read_liberty -lib $cells
${read_design//\$DEFINE/$define}
hierarchy -check -top $top
proc
flatten
$cut_design
$assume
select -assert-count $count$select
select -set keep$select
chformal -assert -remove t:\$assert t:\$check @keep %d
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
write_aiger -I -B -zinit -ywmap $out/$tag.ywmap $out/$tag.aig
YS
    yosys -ql "$out/$tag.log" "$out/$tag.ys" > /dev/null 2>&1 \
        || fail "$name: the $tag model could not be built (see $out/$tag.log)"
}

# Verdict of each assertion of a model from the solver's log
verdicts() {
    python3 - "$1" "$2" <<'PY'
import json
import re
import sys

mapping, log = sys.argv[1:3]
names = [entry[0].lstrip("\\") for entry in json.load(open(mapping))["asserts"]]
text = open(log).read()
verdict = {}
for number, frame in re.findall(r"Output (\d+) (?:of miter \S+ )?was asserted in frame\s+(\d+)", text):
    verdict[int(number)] = f"disproved in cycle {frame}"
for number in re.findall(r"Proved output (\d+)", text):
    verdict.setdefault(int(number), "proved")
summary = re.search(r"Properties:\s+All = (\d+)\. Proved = (\d+)\.", text)
if summary and int(summary.group(1)) == len(names) == int(summary.group(2)):
    verdict = {index: "proved" for index in range(len(names))}
if len(names) == 1 and re.search(r"^Property proved\.", text, re.M):
    verdict = {0: "proved"}
for index, name in enumerate(names):
    print(f"{name}: {verdict.get(index, 'undecided')}")
PY
}

# A bounded search, which passes when it disproves the model's assertion
search() {
    local tag=$1
    local cycles=${2:-$frames}
    timeout "$limit" yosys-abc -c "read_aiger $out/$tag.aig; fold; strash; scleanup; bmc3 -F $cycles" \
        > "$out/$tag.bmc.log" 2>&1
    [ $? -eq 124 ] && fail "$name: the $tag search timed out after $limit s"
    verdicts "$out/$tag.ywmap" "$out/$tag.bmc.log" || fail "$name: the log of $tag could not be read"
}

# ---- Refutation -------------------------------------------------------------

# A bad copy must give a trace that breaks PROPERTY, found with no other
# assertion assumed.
if [ "$expect" = refuted ]; then
    model REFUTE PROVE "" "$property"
    start=$SECONDS
    result=$(search REFUTE)
    echo "$name: $result ($((SECONDS - start)) s)"
    case "$result" in
        *": disproved in cycle "*) ;;
        *) fail "$name: $property was not disproved in $frames cycles" ;;
    esac
    echo "$name: $property disproved, as expected"
    echo "PROOF PASS"
    exit 0
fi

# ---- Proof ------------------------------------------------------------------

proved=""
stage=0
for entry in "${stages[@]}"; do
    stage=$((stage + 1))
    engine=${entry%% *}
    keep=${entry#* }
    tag=STAGE$stage
    model "$tag" PROVE "$proved" "$keep"
    start=$SECONDS
    if [ "$engine" = pdr ]; then
        timeout "$limit" yosys-abc -c "read_aiger $out/$tag.aig; fold; strash; scleanup; pdr -a" \
            > "$out/$tag.pdr.log" 2>&1
        [ $? -eq 124 ] && fail "$name: stage $stage timed out after $limit s"
        verdicts "$out/$tag.ywmap" "$out/$tag.pdr.log" > "$out/$tag.txt" \
            || fail "$name: the log of stage $stage could not be read"
    else
        base=$(search "$tag" "$depth")
        timeout "$limit" yosys-abc -c "read_aiger $out/$tag.aig; fold; strash; scleanup; ind -F $depth" \
            > "$out/$tag.ind.log" 2>&1
        [ $? -eq 124 ] && fail "$name: stage $stage timed out after $limit s"
        case "$base" in
            *": undecided")
                if grep -q "^No output asserted in $depth frames" "$out/$tag.bmc.log" \
                    && grep -q "Networks are equivalent" "$out/$tag.ind.log"; then
                    echo "$keep: proved" > "$out/$tag.txt"
                else
                    echo "$keep: undecided" > "$out/$tag.txt"
                fi ;;
            *) echo "$base" > "$out/$tag.txt" ;;
        esac
    fi
    sed "s/^/$name: stage $stage ($engine, $((SECONDS - start)) s): /" "$out/$tag.txt"
    grep -v ': proved$' "$out/$tag.txt" > /dev/null && fail "$name: not every property of stage $stage was proved"
    proved="$proved $keep"
done

# ---- Witnesses --------------------------------------------------------------

# Each witness is a case that the properties speak of, which a bounded
# search must reach, so that the assumptions are seen to leave it.
for witness in $witnesses; do
    model "$witness" REACH "" "$witness"
    start=$SECONDS
    result=$(search "$witness")
    echo "$name: ${result/disproved in/reached in} ($((SECONDS - start)) s)"
    case "$result" in
        *": disproved in cycle "*) ;;
        *) fail "$name: $witness was not reached in $frames cycles" ;;
    esac
done
echo "$name: every property proved"
echo "PROOF PASS"

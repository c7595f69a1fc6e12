#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Proofs of rules the bench cannot reach
# -----------------------------------------------------------------------------
#
# Usage: tests/blind/run.sh loss|refit|good|settled PATCH|none proved|refuted [PROPERTY]
#
#   loss       LOSS_COUNT in the move and loss-log writer, from any state
#   refit      REFIT_CYCLES in the core register file, from any state
#   good       the sequencer's rule after good frames, on the top
#   settled    the partition's write-backs for each refit, which the
#              sequencer's rule after a refit or an abort rests on
#   PATCH      a patch on rtl/ that the proof is run on, or none
#   proved     every property must be proved and every witness reached
#   refuted    PROPERTY must be disproved
#
#   OUT        output folder, default build/blind
#   LIMIT      seconds for each solver run, default 600
#   FRAMES     cycles searched for a trace or a witness, default 100

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "BLIND FAIL"
    exit 1
}

usage="usage: tests/blind/run.sh loss|refit|good|settled PATCH|none proved|refuted [PROPERTY]"
[ $# -ge 3 ] || fail "$usage"
check=$1
patch_file=$2
expect=$3
property=${4:-}
case "$check" in
    loss) top=loss_check ;;
    refit) top=refit_check ;;
    good) top=good_check ;;
    settled) top=settled_check ;;
    *) fail "$usage" ;;
esac
case "$expect" in
    proved) ;;
    refuted) [ -n "$property" ] || fail "$usage" ;;
    *) fail "$usage" ;;
esac
[ "$patch_file" = none ] || [ -f "$patch_file" ] || fail "missing patch $patch_file"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT must point at the process kits"
for tool in yosys yosys-abc patch python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

name=$check-$( [ "$patch_file" = none ] && echo rtl || basename "$patch_file" .patch )
out=$(realpath -m "${OUT:-build/blind}")/$name
limit=${LIMIT:-600}
frames=${FRAMES:-100}
rm -rf "$out"
mkdir -p "$out"

# ---- Copy of the RTL --------------------------------------------------------

cp -r rtl "$out/rtl"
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

# ---- Checks -----------------------------------------------------------------

# The counters are checked on their unit alone, with every input and the
# whole start state free, so each property holds in every state. The loss
# log is cut out as a box.
#
# The rule after good frames is checked on the top as the fold proofs check
# the 13-word rule, with the register file, the partition and its boundary
# as boxes, so that what they drive into the core is free in every cycle,
# the SRAM macros cut out, the planner's plan data free, and so are the head
# row's columns still to send. The core reset is asserted in the first
# cycle. The properties are proved in stages, each reading those of earlier
# stages as assumptions, and the first stages are those of the 13-word rule.
sources=""
read_options=""
cut=""
boxes=0
stages=()
case "$check" in
    loss)
        for unit in orc_sram_512x32 orc_clock_gate orc_movelog_queue orc_movelog; do
            sources="$sources $out/rtl/$unit.sv"
        done
        boxes=1
        file=counter_check.sv
        stages=("pdr loss_reset loss_held loss_counted loss_kept loss_cleared") ;;
    refit)
        for unit in orc_apb_pkg orc_clock_gate orc_apb_regs; do
            sources="$sources $out/rtl/$unit.sv"
        done
        file=counter_check.sv
        stages=("pdr refit_reset count_held count_counted count_kept count_restarted cycles_latched cycles_kept") ;;
    good)
        [ -f "$out/rtl/files.f" ] || fail "missing $out/rtl/files.f"
        while read -r line; do
            line=${line%%//*}
            line=${line//[[:space:]]/}
            [ -n "$line" ] && sources="$sources $out/$line"
        done < "$out/rtl/files.f"
        for module in orc_apb orc_cal orc_cal_iso orc_test_mux; do
            read_options="$read_options --blackboxed-module $module"
        done
        boxes=8
        file=good_check.sv
        queue=u_top.u_mlw.u_queue
        cut="select -assert-none t:sg13g2_*
select -assert-count 4 t:orc_apb t:orc_cal t:orc_cal_iso t:orc_test_mux"
        for wire in u_top.pr_loss u_top.pr_src_col u_top.pr_move_kind u_top.pr_src u_top.pr_dst u_top.pr_unfilled \
                    u_top.pr_row u_top.pr_frame u_top.pr_error u_top.pr_no_ref u_top.u_mlw.moves_left \
                    u_top.u_mlw.losses_left; do
            cut="$cut
select -assert-count 1 w:$wire
cutpoint w:$wire"
        done
        stages=("pdr $queue.tag_room $queue.row_room tag_bound row_bound u_top.u_cmp.record_order end_in_frame start_after_end"
                "pdr tag_pointers row_pointers"
                "ind queue_rows"
                "ind words_counted"
                "pdr read_ends_bound live_frame_on take_has_frame"
                "pdr good_rows"
                "pdr held_rows"
                "pdr good_taken") ;;
    settled)
        for unit in orc_pkg orc_sram_512x64 orc_clock_gate orc_cal_hist orc_fit_fetch orc_fit_scan orc_fit_root \
                    orc_fit_divide orc_fit_solve orc_fit_lane orc_cal; do
            sources="$sources $out/rtl/$unit.sv"
        done
        boxes=4
        file=settled_check.sv
        stages=("pdr site_bound scan_one solve_one divide_one claim_one fetch_one fetch_claimed quiet_after_reset"
                "ind sites_counted"
                "pdr no_more") ;;
esac

# One AIGER model for a set of assertions. The clock gates are read as
# enables, the asynchronous resets act at their level, registers without a
# reset start from free values, and the design's own assertions are dropped.
# Once every register takes the proof's one clock, the clock port is tied
# low, so that a clock gate's latch passes its enable as in the low phase
# before each edge instead of a free value.
model() {
    local tag=$1
    local define=$2
    local lemmas=$3
    local keep=$4
    local assumed=""
    local kept=""
    local found=""
    local item
    for item in $lemmas; do
        assumed="$assumed n:$item${assumed:+ %u}"
    done
    for item in $keep; do
        kept="$kept n:$item${kept:+ %u}"
        found="$found
select -assert-count 1 t:\$assert t:\$check %u n:$item %i"
    done
    cat > "$out/$tag.ys" <<YS
read_liberty -lib ${macros[*]}
read_liberty -lib $cells
read_slang -D $define $read_options --top $top $sources $root/tests/blind/$file
hierarchy -check -top $top
proc
flatten
select -assert-count $boxes t:RM_IHPSG13_*
$cut
cutpoint -blackbox
chformal -assert -remove t:\$assert t:\$check %u n:u_* n:*.u_* %u %i n:u_top.u_mlw.u_queue.* n:u_top.u_cmp.record_order %u %d
${assumed:+chformal -assert2assume t:\$assert t:\$check %u$assumed %i}
$found
${kept:+chformal -assert -remove t:\$assert t:\$check %u$kept %d}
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
for number, frame in re.findall(r"Output\s+(\d+)\s+(?:of miter \S+\s+)?was asserted in frame\s+(\d+)", text):
    verdict[int(number)] = f"disproved in cycle {frame}"
for number in re.findall(r"Proved output\s+(\d+)", text):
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
# assertion assumed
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
    echo "BLIND PASS"
    exit 0
fi

# ---- Proof ------------------------------------------------------------------

# A stage runs property directed reachability on all of its assertions, or
# k-induction (a bounded search for the base and an induction step) on its
# single one. Every stage's properties are listed with their verdicts.
depth=${DEPTH:-4}
proved=""
stage=0
status=0
for entry in "${stages[@]}"; do
    stage=$((stage + 1))
    engine=${entry%% *}
    keep=${entry#* }
    tag=STAGE$stage
    if [ $status -ne 0 ]; then
        for item in $keep; do
            echo "$name: stage $stage: $item: not run, an earlier stage failed"
        done
        continue
    fi
    model "$tag" PROVE "$proved" "$keep"
    start=$SECONDS
    if [ "$engine" = pdr ]; then
        timeout "$limit" yosys-abc -c "read_aiger $out/$tag.aig; fold; strash; scleanup; pdr -a" > "$out/$tag.pdr.log" 2>&1
        [ $? -eq 124 ] && echo "Reached the time limit." >> "$out/$tag.pdr.log"
        verdicts "$out/$tag.ywmap" "$out/$tag.pdr.log" > "$out/$tag.txt" \
            || fail "$name: the log of stage $stage could not be read"
    else
        base=$(search "$tag" "$depth")
        timeout "$limit" yosys-abc -c "read_aiger $out/$tag.aig; fold; strash; scleanup; ind -F $depth" \
            > "$out/$tag.ind.log" 2>&1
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
    [ -s "$out/$tag.txt" ] || fail "$name: stage $stage holds no property"
    grep -v ': proved$' "$out/$tag.txt" > /dev/null && status=1
    proved="$proved $keep"
done
[ $status -eq 0 ] || fail "$name: not every property was proved"

# ---- Witnesses --------------------------------------------------------------

# Each witness is a case that the properties speak of, which a bounded search
# must reach, so that the assumptions are seen to leave it.
model REACH REACH "" ""
for witness in $(python3 -c "import json,sys; print(' '.join(e[0].lstrip(chr(92)) for e in json.load(open(sys.argv[1]))['asserts'] if e[0].lstrip(chr(92)).startswith('reach_')))" "$out/REACH.ywmap"); do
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
echo "BLIND PASS"

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Registered power controls against the earlier RTL
# -----------------------------------------------------------------------------
#
# Usage: tests/isoproof/run.sh PATCH|none proved|CHECK[,CHECK...]
#
#   PATCH        a patch on rtl/ that the checks are run on, or none
#   proved       the text check and every relation must pass, every witness
#                be reached
#   CHECK        each named check must fail: text, or a relation of
#                tests/isoproof/iso_miter.sv
#
#   BASE         commit of the earlier RTL, default 303635d
#   REPAIR_BASE  commit before the repairs, default 9afdd2a
#   REPAIRED     last commit of the repairs, default fc77c0c
#   OUT          output folder, default build/isoproof
#   LIMIT        seconds for each tool run, default 300
#   DEPTH        cycles of the induction step, default 4
#   FRAMES       cycles searched for a trace or a witness, default 20
#
# Two checks relate the RTL to that of BASE, from which it differs in the
# registered power controls, and in the repairs made after REPAIR_BASE.
#
# text       At REPAIR_BASE every file of rtl/ other than orc_cal_iso.sv is
#            its BASE text. Every file of the checked rtl/ other than
#            orc_cal_iso.sv is its REPAIR_BASE text, but for the files that
#            the repairs changed, which are their REPAIRED text, and the
#            folders hold the same files. make repair-proofs and make
#            fold-proofs relate the repaired files to REPAIR_BASE.
# relations  orc_cal_iso against its BASE text in one miter, all copies on
#            the same free inputs, with the core reset asserted in the first
#            cycle and free after it. A third copy is the current text with
#            the partition reset still owed (reset_owed) held at 0. A
#            register keeps last cycle's pmu_cal_iso, pmu_cal_rst_n and
#            test_mode. Each relation is decided on its own by property
#            directed reachability, and all of them together are proved in
#            every cycle by k-induction, a bounded search of FRAMES cycles
#            from the first for the base and an induction step of DEPTH
#            cycles. The kit's AND and multiplexer cells are read from their
#            Liberty functions, and the clock gate as its enable condition.
#
# The relations, in the miter's own names. Those of the earlier text and of
# the registered controls compare the copy with no reset owed to BASE:
#
#   earlier_*        the BASE copy's clamp enable is ~pmu_cal_iso & on_flag &
#                    pmu_cal_rst_n in function mode and ~pmu_cal_iso in test
#                    mode; its clamps, cal_ready and clock gate follow that
#                    enable, its holds the enable one cycle late
#   registered_pass  the new enable is the same expression with pmu_cal_iso
#                    and pmu_cal_rst_n of the previous cycle in function mode,
#                    and ~pmu_cal_iso in test mode
#   clamps, ready,   the 74 clamped outputs, cal_ready and the partition clock
#   clock            gate's condition follow the new enable in every cycle
#   holds            the 121 held inputs follow it one cycle late
#   flag             cal_on is unchanged in every cycle
#   reset_function   cal_rst_n is unchanged in every function-mode cycle but
#                    the first two after test mode
#   reset_after_test in those two cycles cal_rst_n is low, because the
#                    partition reset synchronizer now takes nothing in test
#                    mode, where the earlier text could release it there
#   pass_is_request  in function mode the new enable is on_flag and the
#                    registered reset request, the synchronizer's input
#   reset_follows    so in function mode cal_rst_n is that enable two cycles
#                    late, taken only while test mode is low
#   reset_test       in test mode cal_rst_n is rst_n_port through a hold
#                    that follows the new enable one cycle late
#   test_equal       every output is unchanged in a test-mode cycle that
#                    follows a test-mode cycle
#   test_clamps      the clamps and cal_on are unchanged in every test-mode
#                    cycle
#
# Those of the reset owed compare the current text with that copy:
#
#   new_clamps, new_ready, new_clock, new_holds, new_flag
#                    the current text's clamps, cal_ready and clock follow
#                    its own enable, its holds that enable one cycle late,
#                    and cal_on is unchanged
#   owed_pass,       with no reset owed, the enable and the partition reset
#   owed_sync        synchronizer's input are those of the copy
#   owed_after_open  a reset is owed only in the two cycles after the
#                    function-mode term iso_open & on_flag & rst_request
#                    fell, when it was high three cycles before, so never in
#                    a power-up release nor when the clamps reopen after a
#                    close of three cycles or more
#   owed_closed      while a reset is owed, the synchronizer's input and the
#                    function-mode enable are low
#   reopen_after_reset  after a close in function mode while cal_rst_n was
#                    high, the clamps stay closed until cal_rst_n is seen low
#   reset_follows_pass  in function mode cal_rst_n is the current enable two
#                    cycles late, taken only while test mode is low, so it is
#                    released two cycles after every reopening
#   new_test_equal   every output equals the copy's in a test-mode cycle that
#                    follows a test-mode cycle
#
# No cycle after the core reset is left out. In the reset cycle the flag and
# the registers are clear, so last cycle's inputs, which the miter does not
# know there, decide nothing. Five witnesses must be reached by a bounded
# search: the clamp enables of BASE and the copy apart in function mode, the
# partition reset released, the two partition resets apart after test mode,
# and the current text's enable and partition reset each apart from the
# copy's in function mode.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "ISO PROOF FAIL"
    exit 1
}

usage="usage: tests/isoproof/run.sh PATCH|none proved|CHECK[,CHECK...]"
[ $# -eq 2 ] || fail "$usage"
patch_file=$1
expect=$2
[ "$patch_file" = none ] || [ -f "$patch_file" ] || fail "missing patch $patch_file"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT must point at the process kits"
for tool in yosys yosys-abc git patch python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

base=${BASE:-303635d}
repair_base=${REPAIR_BASE:-9afdd2a}
repaired=${REPAIRED:-fc77c0c}
name=$( [ "$patch_file" = none ] && echo registered || basename "$patch_file" .patch )
out=$(realpath -m "${OUT:-build/isoproof}")/$name
limit=${LIMIT:-300}
depth=${DEPTH:-4}
frames=${FRAMES:-20}
rm -rf "$out"
mkdir -p "$out"
declare -A verdict=()
started=$SECONDS

# ---- Copies of the RTL ------------------------------------------------------

cp -r rtl "$out/rtl"
if [ "$patch_file" != none ]; then
    patch -p1 --no-backup-if-mismatch -d "$out" -i "$root/$patch_file" > "$out/patch.log" 2>&1 \
        || fail "$patch_file does not apply (see $out/patch.log)"
fi
for commit in "$base" "$repair_base" "$repaired"; do
    git rev-parse --verify --quiet "$commit^{commit}" > /dev/null \
        || fail "commit $commit is not in this clone's history"
done
for commit in "$base" "$repair_base" "$repaired"; do
    mkdir -p "$out/$commit"
    git archive "$commit" rtl | tar -x -C "$out/$commit" || fail "the RTL of $commit could not be read"
done
mapfile -t repair_files < <(git diff --name-only "$repair_base" "$repaired" -- rtl | sed 's|^rtl/||' | sort)
[ ${#repair_files[@]} -gt 0 ] || fail "no file of rtl/ differs between $repair_base and $repaired"

# ---- Text -------------------------------------------------------------------

# Differences of an rtl folder from that of a commit, orc_cal_iso.sv and the
# files named after them left out
differences() {
    local folder=$1 commit=$2
    shift 2
    local file
    for file in $( (cd "$folder" && ls) ; (cd "$out/$commit/rtl" && ls) ); do
        [[ " orc_cal_iso.sv $* " == *" $file "* ]] && continue
        if [ ! -f "$folder/$file" ]; then
            echo "$file is missing"
        elif [ ! -f "$out/$commit/rtl/$file" ]; then
            echo "$file is not in $commit"
        elif ! cmp -s "$folder/$file" "$out/$commit/rtl/$file"; then
            echo "$file differs from $commit"
        fi
    done | sort -u
}

mapfile -t repaired_other < <(printf '%s\n' "${repair_files[@]}" | grep -v '^orc_cal_iso.sv$')
changed=()
mapfile -t -O 0 history < <(differences "$out/$repair_base/rtl" "$base")
for item in "${history[@]}"; do
    changed+=("at $repair_base $item")
done
mapfile -t current < <(differences "$out/rtl" "$repair_base" "${repaired_other[@]}")
changed+=("${current[@]}")
for file in "${repaired_other[@]}"; do
    if [ ! -f "$out/rtl/$file" ]; then
        changed+=("$file is missing")
    elif ! cmp -s "$out/rtl/$file" "$out/$repaired/rtl/$file"; then
        changed+=("$file differs from $repaired")
    fi
done
mapfile -t changed < <(printf '%s\n' "${changed[@]}" | sed '/^$/d')
if [ ${#changed[@]} -eq 0 ]; then
    verdict[text]=pass
    echo "$name: text: the $(($(ls "$out/rtl" | wc -l) - 1)) files of rtl/ other than orc_cal_iso.sv are their" \
         "$base text, but for the ${#repaired_other[@]} that the repairs changed, which are their $repaired text"
else
    verdict[text]=fail
    echo "$name: text: ${changed[*]}"
fi

# ---- Miter ------------------------------------------------------------------

sed 's/^module orc_cal_iso\b/module orc_cal_iso_before/' "$out/$base/rtl/orc_cal_iso.sv" > "$out/orc_cal_iso_before.sv"
[ "$(grep -c '^module orc_cal_iso_before\b' "$out/orc_cal_iso_before.sv")" = 1 ] \
    || fail "$name: the earlier orc_cal_iso could not be renamed"

# The copy with no reset owed: both assignments of reset_owed, its clear and
# its next value, give 0
python3 - "$out/rtl/orc_cal_iso.sv" "$out/orc_cal_iso_tied.sv" <<'PY' \
    || fail "$name: the copy with reset_owed held at 0 could not be written"
import re
import sys

text = open(sys.argv[1]).read()
text, renamed = re.subn(r"^module orc_cal_iso\b", "module orc_cal_iso_tied", text, flags=re.M)
text, held = re.subn(r"\breset_owed(\s*)<=[^;]*;", r"reset_owed\1<= 1'b0;", text)
if renamed != 1 or held != 2:
    sys.exit(1)
open(sys.argv[2], "w").write(text)
PY

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$cells" ] || fail "missing $cells"
sources=()
for file in orc_clamp orc_test_mux orc_sync orc_clock_gate orc_cal_iso; do
    sources+=("$out/rtl/$file.sv")
done
sources+=("$out/orc_cal_iso_before.sv" "$out/orc_cal_iso_tied.sv" "$root/tests/isoproof/iso_miter.sv")

# One AIGER model, of the relations or of the witnesses. Asynchronous clears
# act at their level, registers without a reset start free and the reset
# assumption becomes a constraint. The names of the assertions are listed
# before optimization, which removes those it proves constant.
model() {
    local tag=$1
    local drop=$2
    cat > "$out/$tag.ys" <<YS
read_liberty -ignore_miss_func $cells
read_verilog -overwrite $root/tests/isoproof/clock_gate.v
read_slang --top iso_miter ${sources[*]}
hierarchy -check -top iso_miter
proc
flatten
select -assert-none t:sg13g2_*
chformal -assert -remove $drop
opt_clean
async2sync
tee -q -o $out/$tag.names select -list t:\$assert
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
    timeout "$limit" yosys -ql "$out/$tag.log" "$out/$tag.ys" > /dev/null 2>&1
    local code=$?
    [ $code -eq 124 ] && fail "$name: the $tag model was not built within $limit s"
    [ $code -eq 0 ] || fail "$name: the $tag model could not be built (see $out/$tag.log)"
}

# Verdict of each assertion of a model from property directed reachability,
# which decides each on its own
verdicts() {
    python3 - "$out/$1.names" "$out/$1.ywmap" "$2" <<'PY'
import json
import re
import sys

listed, mapping, log = sys.argv[1:4]
before = [line.split("/", 1)[1] for line in open(listed).read().split() if "/" in line]
names = [entry[0].lstrip("\\") for entry in json.load(open(mapping))["asserts"]]
if not before or set(names) - set(before):
    sys.exit(1)
text = open(log).read()
summary = re.search(r"Properties:\s+All = (\d+)\.", text)
if not summary or int(summary.group(1)) != len(names):
    sys.exit(1)
verdict = {}
for number, frame in re.findall(r"Output\s+(\d+)\s+was asserted in frame\s+(\d+)", text):
    verdict[int(number)] = f"fails in cycle {frame}"
for number in re.findall(r"Proved output\s+(\d+)", text):
    verdict.setdefault(int(number), "holds")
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

# ---- Relations --------------------------------------------------------------

# Each relation is decided on its own, and in a proof all of them together
# by k-induction as well.
model relations "iso_miter/reach_*"
start=$SECONDS
solve relations "$out/relations.log" "pdr -a"
verdicts relations "$out/relations.log" > "$out/relations.txt" \
    || fail "$name: the log of the relations could not be read"
if ! grep -q -v -e ': holds$' -e ': constant$' "$out/relations.txt"; then
    solve relations "$out/base.log" "bmc3 -F $frames"
    solve relations "$out/step.log" "orpos; ind -F $depth"
    grep -q "^No output asserted in $frames frames" "$out/base.log" \
        || fail "$name: the relations hold, but the base of the induction fails or is undecided (see $out/base.log)"
    grep -q "Networks are equivalent" "$out/step.log" \
        || fail "$name: the relations hold, but the induction step of $depth cycles is undecided (see $out/step.log)"
    echo "$name: relations proved in $((SECONDS - start)) s, each by reachability, and together by k-induction" \
         "(base $frames cycles, step $depth)"
else
    echo "$name: relations decided in $((SECONDS - start)) s"
fi
while read -r line; do
    relation=${line%%:*}
    result=${line#*: }
    case "$result" in
        holds)    verdict[$relation]=pass; shown=proved ;;
        constant) verdict[$relation]=pass; shown="proved (constant after optimization)" ;;
        *)        verdict[$relation]=fail; shown=$result ;;
    esac
    echo "$name: $relation: $shown"
done < "$out/relations.txt"

# ---- Witnesses --------------------------------------------------------------

if [ "$expect" = proved ]; then
    model witnesses "iso_miter/* iso_miter/reach_* %d"
    solve witnesses "$out/witnesses.log" "pdr -a"
    verdicts witnesses "$out/witnesses.log" > "$out/witnesses.txt" \
        || fail "$name: the log of the witnesses could not be read"
    [ "$(wc -l < "$out/witnesses.txt")" -eq 5 ] || verdict[witnesses]=fail
    while read -r line; do
        case "$line" in
            *": fails in cycle "*) echo "$name: witness ${line/fails in/reached in}" ;;
            *) echo "$name: witness ${line%%:*} not reached"; verdict[witnesses]=fail ;;
        esac
    done < "$out/witnesses.txt"
fi

# ---- Verdict ----------------------------------------------------------------

wrong=()
if [ "$expect" = proved ]; then
    for check in "${!verdict[@]}"; do
        [ "${verdict[$check]}" = pass ] || wrong+=("$check failed")
    done
else
    IFS=, read -r -a listed <<< "$expect"
    for check in "${listed[@]}"; do
        case "${verdict[$check]:-}" in
            fail) ;;
            pass) wrong+=("$check passed, a failure was expected") ;;
            *)    wrong+=("$check is no check of this run") ;;
        esac
    done
fi
echo "$name: $((SECONDS - started)) s in all"
if [ ${#wrong[@]} -gt 0 ]; then
    for item in "${wrong[@]}"; do
        echo "$name: $item"
    done
    fail "$name: not as expected"
fi
if [ "$expect" = proved ]; then
    echo "$name: the RTL is that of $base but for orc_cal_iso and the repairs, and orc_cal_iso's relations to its" \
         "$base text and to itself with no reset owed all hold"
else
    echo "$name: $expect failed as expected"
fi
echo "ISO PROOF PASS"

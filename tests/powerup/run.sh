#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Proofs on the partition's clamped outputs while its reset is low
# -----------------------------------------------------------------------------
#
# Usage: tests/powerup/run.sh PATCH|none proved|CHECK[,CHECK...]
#
#   PATCH    a patch on the RTL that the checks are run on, or none
#   proved   every check runs and must pass
#   CHECK    only the text check and the named checks run, and exactly the
#            named ones must fail: text, values or a clamped group below
#
#   OUT      output folder, default build/powerup
#   BASE     release whose orc_top text the gate is added to, default eb051f0
#   LIMIT    seconds for each tool run, default 600
#
# orc_top gates the partition's clamped write-back valid with the partition
# reset (wb_valid = wb_valid_clamped & cal_rst_n). The text check takes the
# gate out of orc_top.sv (its wire, its comment and its assign, and the
# clamp's output renamed back to wb_valid), the wire thr_write of
# THRESHOLDS_CHANGED with its two connections, and the core's memory reset
# (its wire, its five connections and the reset synchronizers' parameter and
# output, their connections aligned again), which must give the released
# text exactly. make repair-proofs and make fold-proofs cover the memory
# reset.
#
# The proofs read the whole top's RTL, partition included. Kit cells are read
# from their Liberty functions, and every asynchronous clear acts at its
# level, as in the hardware (async2sync). A register loads only while its
# clock gates are open, and an SRAM acts only while it is clocked with its
# enable high. SRAM read data and the registers on pclk are free in every
# cycle, which covers any order of the pclk and clk edges.
#
# values  With cal_rst_n = 0, in every state and for every input, each clamped
#         output carries the value that the partition's reset forces: 0, or
#         for the clear status the clamps' pass signal, since the reset starts
#         a histogram clear. For the write-back valid this shows that the gate
#         changes no value in the hardware.
#
# group   One dependence proof for each group of clamped outputs in the table
#         below. In function mode (test_mode and scan_en low), in a clk cycle
#         in which cal_rst_n is low and was low in the cycle before, two copies
#         of the top that differ only in the group's partition outputs, in
#         both cycles, give the same next value to every register of both
#         levels, the same inputs to every SRAM that acts and the same output
#         ports. The registers and ports in the table's last column are left
#         out of that comparison.
#
# In function mode the clamps' enable is the partition-on flag and the
# registered reset request while no partition reset is owed, because the
# isolation flop is open whenever the flag is set, and cal_rst_n is that
# enable two cycles late (make iso-proof, relations pass_is_request,
# owed_pass and reset_follows_pass). The partition's first clock edge ends
# the first cycle with the clamps open, so cal_rst_n is low in that cycle and
# in the cycle before whenever the clamps were closed for the three cycles
# before they open. That holds at the first opening after a core reset, in
# any order of the three power controls, and after every close that began
# while cal_rst_n was high, since the clamps then stay closed until cal_rst_n
# has been low (reopen_after_reset). A simulation whose
# partition flops start at random, and never see their clear, shows its start
# values on the clamped outputs only in that cycle.
#
# Left out
#
# - The scan outputs drive the scan_out[15:12] ports through their clamps,
#   and their proof shows that they reach nothing else. The tester reads these
#   ports only in shift. Their values are not proved, because the RTL ties
#   the partition's scan outputs low and its chains are stitched after
#   synthesis.
# - The clear status and HIST_FRAMES are taken into the response read data
#   (u_apb.u_core.xfer_rdata) when a STATUS or HIST_FRAMES read completes in
#   that cycle, and into nothing else. In the hardware the values proof
#   fixes what such a read returns, the partition's reset state. A simulation
#   from random partition flops returns their start values there.
# - Test mode, and a cycle whose cal_rst_n was high in the cycle before (the
#   partition reset falling during a transfer). The values proof covers the
#   hardware in that cycle, and a simulator applies the clear on its falling
#   edge, so simulation and hardware agree there.
# - A reopening of the clamps less than three cycles after they closed, when
#   the close began in the two cycles after an opening, before cal_rst_n was
#   released, as when pmu_cal_iso or pmu_cal_rst_n is pulsed for one or two
#   cycles there. cal_rst_n can then be high in the cycle of the reopening.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "POWERUP FAIL"
    exit 1
}

# ---- Clamped groups ---------------------------------------------------------

# Group, width, value forced by the partition's reset, left out of the
# dependence proof
groups=(
    "scan_out        4   -           scan_out"
    "bus_ack         1   0           -"
    "bus_rdata       32  0           -"
    "wb_valid        1   0           -"
    "wb_site         10  0           -"
    "wb_threshold    16  0           -"
    "wb_fail         1   0           -"
    "st_clearing     1   u_iso.pass  u_apb.u_core.xfer_rdata"
    "st_hist_frames  8   0           u_apb.u_core.xfer_rdata"
)
names=(text values)
clamps=0
for row in "${groups[@]}"; do
    read -r group width _ <<< "$row"
    names+=("$group")
    clamps=$((clamps + width))
done

usage="usage: tests/powerup/run.sh PATCH|none proved|CHECK[,CHECK...] (checks: ${names[*]})"
[ $# -eq 2 ] || fail "$usage"
patch_file=$1
expect=$2
declare -A refuted=()
if [ "$expect" != proved ]; then
    IFS=, read -r -a listed <<< "$expect"
    for check in "${listed[@]}"; do
        [[ " ${names[*]} " == *" $check "* ]] || fail "$usage"
        refuted[$check]=1
    done
fi
[ "$patch_file" = none ] || [ -f "$patch_file" ] || fail "missing patch $patch_file"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT must point at the process kits"
for tool in yosys git patch python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# A case runs the text check and its named checks, a full run every check
runs() {
    [ "$expect" = proved ] || [ -n "${refuted[$1]:-}" ] || [ "$1" = text ]
}

name=$( [ "$patch_file" = none ] && echo released || basename "$patch_file" .patch )
out=$(realpath -m "${OUT:-build/powerup}")/$name
base=${BASE:-eb051f0}
limit=${LIMIT:-600}
rm -rf "$out"
mkdir -p "$out/miters"
declare -A verdict=()

# ---- Copy of the RTL --------------------------------------------------------

cp -r rtl "$out/rtl"
if [ "$patch_file" != none ]; then
    patch -p1 -d "$out" -i "$(realpath "$patch_file")" > "$out/patch.log" 2>&1 \
        || fail "$patch_file does not apply (see $out/patch.log)"
fi
git show "$base:rtl/orc_top.sv" > "$out/orc_top_released.sv" 2> "$out/git.log" \
    || fail "the released orc_top of $base could not be read (see $out/git.log)"

# ---- Text -------------------------------------------------------------------

python3 - "$out/rtl/orc_top.sv" "$out/orc_top_released.sv" "$out/orc_top_ungated.sv" <<'PY'
import re
import sys

current, released, written = sys.argv[1:4]
text = open(current).read()
counts = []

# The wire, the comment above the assign and the assign itself
text, count = re.subn(r"^[ \t]*logic[ \t]+wb_valid_clamped;[ \t]*\n", "", text, flags=re.M)
counts.append(("the wire wb_valid_clamped", count, 1))
text, count = re.subn(r"(?:^[ \t]*//[^\n]*\n)*^[ \t]*assign[ \t]+wb_valid[ \t]*=[ \t]*wb_valid_clamped"
                      r"[ \t]*&[ \t]*cal_rst_n[ \t]*;[ \t]*\n\n?", "", text, flags=re.M)
counts.append(("the gate's assign", count, 1))
text, count = re.subn(r"\(wb_valid_clamped\)", "(wb_valid)", text)
counts.append(("the clamp output wb_valid_clamped", count, 1))

# The wire of THRESHOLDS_CHANGED's table writes and its two connections
text, count = re.subn(r"^[ \t]*logic[ \t]+thr_write;[ \t]*\n", "", text, flags=re.M)
counts.append(("the wire thr_write", count, 1))
text, count = re.subn(r"^[ \t]*\.thr_write[ \t]*\(thr_write\),[ \t]*\n", "", text, flags=re.M)
counts.append(("the connections of thr_write", count, 2))

# The memory reset: its wire, its five connections, the synchronizers'
# parameter and outputs, the loss log's memory enable, and their
# connections aligned again
text, count = re.subn(r"^[ \t]*logic[ \t]+core_mem_rst_n;[ \t]*\n", "", text, flags=re.M)
counts.append(("the wire core_mem_rst_n", count, 1))
text, count = re.subn(r"^[ \t]*\.rst_mem_n[ \t]*\(core_mem_rst_n\),[ \t]*\n", "", text, flags=re.M)
counts.append(("the connections of core_mem_rst_n", count, 5))
text, count = re.subn(r"orc_reset_sync[ \t]*#\(\s*\.MEMORY_RESET[ \t]*\(1'b1\)\s*\)[ \t]*u_core_rst_sync",
                      "orc_reset_sync u_core_rst_sync", text)
counts.append(("the memory reset of u_core_rst_sync", count, 1))
text, count = re.subn(r",[ \t]*\n[ \t]*\.rst_n_mem_out[ \t]*\([^)]*\)", "", text)
counts.append(("the connections of rst_n_mem_out", count, 2))
text, count = re.subn(r"^[ \t]*logic[ \t]+core_mem_enable;[ \t]*\n", "", text, flags=re.M)
counts.append(("the wire core_mem_enable", count, 1))
text, count = re.subn(r"^[ \t]*\.mem_enable[ \t]*\(core_mem_enable\),[ \t]*\n", "", text, flags=re.M)
counts.append(("the connection of core_mem_enable", count, 1))
text, count = re.subn(r",[ \t]*\n[ \t]*\.mem_enable_out[ \t]*\([^)]*\)", "", text)
counts.append(("the connections of mem_enable_out", count, 2))


def aligned(found):
    lines = found.group(2).split("\n")
    ports = [re.match(r"([ \t]*)\.(\w+)[ \t]*(\(.*)$", line) for line in lines]
    width = max((len(port.group(2)) for port in ports if port), default=0)
    lines = [f"{port.group(1)}.{port.group(2):<{width}} {port.group(3)}" if port else line
             for line, port in zip(lines, ports)]
    return found.group(1) + "\n".join(lines) + found.group(3)


text, count = re.subn(r"(orc_reset_sync \w+ \(\n)(.*?)(\n[ \t]*\);)", aligned, text, flags=re.S)
counts.append(("the reset synchronizers", count, 2))

wrong = [f"{what} found {count} times, not {expected}" for what, count, expected in counts if count != expected]
if "wb_valid_clamped" in text:
    wrong.append("wb_valid_clamped is still read after the gate was taken out")
if "thr_write" in text:
    wrong.append("thr_write is still read after its wire was taken out")
for name in ("core_mem_rst_n", "rst_mem_n", "rst_n_mem_out", "MEMORY_RESET", "mem_enable"):
    if name in text:
        wrong.append(f"{name} is still read after the memory reset was taken out")
open(written, "w").write(text)
if wrong:
    print("text: " + "; ".join(wrong))
    sys.exit(1)
if text != open(released).read():
    print("text: orc_top differs from its released text beyond the gate, thr_write and the memory reset")
    sys.exit(1)
print("text: without the gate, thr_write and the memory reset, orc_top is its released text")
PY
if [ $? -eq 0 ]; then verdict[text]=pass; else verdict[text]=fail; fi

# ---- Netlist ----------------------------------------------------------------

proofs=()
for check in "${names[@]}"; do
    [ "$check" != text ] && runs "$check" && proofs+=("$check")
done

if [ ${#proofs[@]} -gt 0 ]; then
    kit=$PDK_ROOT/ihp-sg13g2/libs.ref
    cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    [ -f "$cells" ] || fail "missing $cells"
    macros=()
    for size in 512x64 256x64 256x32 512x32; do
        macro=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
        [ -f "$macro" ] || fail "missing $macro"
        macros+=("$macro")
    done
    sources=()
    while read -r line; do
        line=${line%%//*}
        line=${line//[[:space:]]/}
        [ -n "$line" ] && sources+=("$out/$line")
    done < "$out/rtl/files.f"
    [ ${#sources[@]} -gt 0 ] || fail "no sources in $out/rtl/files.f"

    # The clock-gate cell has no Liberty function; it is read as a box. The
    # clamps become boxes of their own, which the miters model.
    cat > "$out/boxes.v" <<'V'
(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule

(* blackbox *)
module powerup_clamp (input A, input B, output X);
endmodule
V

    {
        echo "read_liberty -ignore_miss_func $cells"
        echo "read_liberty -lib ${macros[*]}"
        echo "read_verilog -lib $out/boxes.v"
        echo "read_slang --top orc_top ${sources[*]}"
        echo "hierarchy -check -top orc_top"
        echo "proc"
        echo "select -assert-count $clamps t:sg13g2_and2_1 n:u_iso.g_clamp* %i"
        echo "chtype -set powerup_clamp t:sg13g2_and2_1 n:u_iso.g_clamp* %i"
        echo "flatten"
        echo "memory_collect"
        echo "memory_map"
        echo "async2sync"
        echo "dffunmap"
        echo "opt_clean"
        echo "select -assert-none t:\$dlatch t:\$adff t:\$aldff t:\$dffsr t:\$sr t:\$dffe"
        echo "select -assert-none t:sg13g2_* t:sg13g2_slgcp_1 %d"
        echo "select -assert-count $clamps t:powerup_clamp"
        echo "write_json $out/design.json"
    } > "$out/netlist.ys"
    start=$SECONDS
    timeout "$limit" yosys -ql "$out/netlist.log" "$out/netlist.ys" > /dev/null 2>&1
    code=$?
    [ $code -eq 124 ] && fail "$name: the netlist was not written within $limit s"
    [ $code -eq 0 ] || fail "$name: the netlist could not be written (see $out/netlist.log)"

    # ---- Miters -------------------------------------------------------------

    arguments=(--clamp powerup_clamp --clamped u_iso.clamp_out
               --condition cal_rst_n --function test_mode --function scan_en
               --step-clock clk --steps 2)
    [ "$expect" = proved ] && arguments+=(--complete)
    for row in "${groups[@]}"; do
        read -r group width value skip <<< "$row"
        if runs values && [ "$value" != - ]; then
            arguments+=(--expect "u_iso.$group=$value")
        fi
        if runs "$group"; then
            arguments+=(--group "u_iso.$group$([ "$skip" = - ] || echo ":$skip")")
        fi
    done
    timeout "$limit" python3 tests/powerup/dependence.py "$out/design.json" "$out/miters" \
        "${arguments[@]}" > "$out/miters.log" 2>&1
    code=$?
    sed 's/^/  /' "$out/miters.log"
    [ $code -eq 0 ] || fail "$name: the miters could not be built"

    # ---- Proofs -------------------------------------------------------------

    {
        for check in "${proofs[@]}"; do
            steps=2
            hold="-set cal_rst_n 0 -set test_mode 0 -set scan_en 0"
            if [ "$check" = values ]; then
                steps=1
                hold="-set cal_rst_n 0"
            fi
            show=$(paste -sd, "$out/miters/$check.list")
            echo "design -reset"
            echo "read_json $out/miters/$check.json"
            echo "hierarchy -top miter"
            echo "tee -q -o $out/miters/$check.sat sat -seq $steps -prove-skip $((steps - 1))" \
                 "$hold -prove trigger 0 ${show:+-show $show}"
        done
    } > "$out/proofs.ys"
    timeout "$limit" yosys -ql "$out/proofs.log" "$out/proofs.ys" > /dev/null 2>&1
    code=$?
    [ $code -eq 124 ] && fail "$name: the proofs did not finish within $limit s"
    [ $code -eq 0 ] || fail "$name: the proofs could not run (see $out/proofs.log)"
    echo "$name: netlist, miters and proofs in $((SECONDS - start)) s"

    for check in "${proofs[@]}"; do
        report=$out/miters/$check.sat
        steps=$([ "$check" = values ] && echo 1 || echo 2)
        if grep -q "SAT proof finished - no model found: SUCCESS" "$report"; then
            verdict[$check]=pass
            echo "$check: proved"
        elif grep -q "SAT proof finished - model found: FAIL" "$report"; then
            verdict[$check]=fail
            found=$(awk -v step="$steps" '$1 == step && $2 ~ /^\\differs\./ && $3 != 0 {
                        sub(/^\\differs\./, "", $2); printf " %s", $2 }' "$report")
            [ -n "$found" ] || fail "$check: refuted, but the report names no signal (see $report)"
            if [ "$check" = values ]; then
                echo "$check: refuted, not at the reset value:$found"
            else
                echo "$check: refuted, taken into:$found"
            fi
        else
            fail "$check: no verdict (see $report)"
        fi
    done
fi

# ---- Verdict ----------------------------------------------------------------

wrong=()
for check in "${names[@]}"; do
    [ -n "${verdict[$check]:-}" ] || continue
    if [ -n "${refuted[$check]:-}" ]; then
        [ "${verdict[$check]}" = fail ] || wrong+=("$check passed, a failure was expected")
    else
        [ "${verdict[$check]}" = pass ] || wrong+=("$check failed")
    fi
done
for check in "${!refuted[@]}"; do
    [ -n "${verdict[$check]:-}" ] || wrong+=("$check did not run")
done
if [ ${#wrong[@]} -gt 0 ]; then
    for item in "${wrong[@]}"; do
        echo "$name: $item"
    done
    fail "$name: not as expected"
fi
if [ "$expect" = proved ]; then
    echo "$name: every check passed; the write-back gate changes no value in the hardware"
else
    echo "$name: $expect failed as expected, every other check that ran passed"
fi
echo "POWERUP PASS"

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Proof that the write-back gate of orc_top changes no value in the hardware
# -----------------------------------------------------------------------------
#
# Usage: tests/powerup/run.sh PATCH|none proved|refuted|changed
#
#   PATCH    a patch on the RTL that the check is run on, or none
#   proved   the check must pass
#   refuted  the text check must pass and the proof must find a state
#   changed  the text check must find orc_top changed beyond the gate
#
#   OUT      output folder, default build/powerup
#   BASE     release whose orc_top text the gate is added to, default eb051f0
#   LIMIT    seconds for the proof, default 600
#
# orc_top gates the partition's clamped write-back valid with the partition
# reset (wb_valid = wb_valid_clamped & cal_rst_n). The check has two parts.
#
# 1. Text. Taking the gate out of orc_top.sv (its wire, its comment and its
#    assign, and the clamp's output renamed back to wb_valid) must give the
#    released text exactly. So the release reads wb_valid_clamped wherever
#    this RTL reads wb_valid, and nothing else in orc_top differs.
# 2. Proof. In every state of the whole top, partition included, and for
#    every input, cal_rst_n = 0 implies wb_valid_clamped = 0, so that
#    wb_valid equals wb_valid_clamped. Every register starts from a free
#    value, and every asynchronous clear or load acts at its level, as in
#    the hardware (async2sync). The kit's cells are read from their Liberty
#    functions; the SRAM macros and the clock-gate cells, whose outputs then
#    stay free, are taken out.
#
# Together these show that the top computes, in every state that the
# hardware can hold, what the released top computes.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "POWERUP FAIL"
    exit 1
}

[ $# -eq 2 ] || fail "usage: tests/powerup/run.sh PATCH|none proved|refuted|changed"
patch_file=$1
expect=$2
case "$expect" in
    proved|refuted|changed) ;;
    *) fail "usage: tests/powerup/run.sh PATCH|none proved|refuted|changed" ;;
esac
[ "$patch_file" = none ] || [ -f "$patch_file" ] || fail "missing patch $patch_file"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT must point at the process kits"
for tool in yosys git patch python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

name=$( [ "$patch_file" = none ] && echo released || basename "$patch_file" .patch )
out=$(realpath -m "${OUT:-build/powerup}")/$name
base=${BASE:-eb051f0}
limit=${LIMIT:-600}
rm -rf "$out"
mkdir -p "$out"

# ---- Copy of the RTL --------------------------------------------------------

cp -r rtl "$out/rtl"
if [ "$patch_file" != none ]; then
    patch -p1 -d "$out" -i "$root/$patch_file" > "$out/patch.log" 2>&1 \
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
counts.append(("the wire wb_valid_clamped", count))
text, count = re.subn(r"(?:^[ \t]*//[^\n]*\n)*^[ \t]*assign[ \t]+wb_valid[ \t]*=[ \t]*wb_valid_clamped"
                      r"[ \t]*&[ \t]*cal_rst_n[ \t]*;[ \t]*\n\n?", "", text, flags=re.M)
counts.append(("the gate's assign", count))
text, count = re.subn(r"\(wb_valid_clamped\)", "(wb_valid)", text)
counts.append(("the clamp output wb_valid_clamped", count))

wrong = [f"{what} found {count} times" for what, count in counts if count != 1]
if "wb_valid_clamped" in text:
    wrong.append("wb_valid_clamped is still read after the gate was taken out")
open(written, "w").write(text)
if wrong:
    print("text: " + "; ".join(wrong))
    sys.exit(1)
if text != open(released).read():
    print("text: orc_top differs from its released text beyond the gate")
    sys.exit(1)
print("text: without the gate, orc_top is its released text")
PY
text_status=$?
if [ "$expect" = changed ]; then
    [ $text_status -ne 0 ] || fail "$name: the text check passed, but a change beyond the gate was expected"
    echo "$name: the text check finds orc_top changed beyond the gate, as expected"
    echo "POWERUP PASS"
    exit 0
fi
[ $text_status -eq 0 ] || fail "$name: orc_top is not its released text with the gate added (see $out/orc_top_ungated.sv)"

# ---- Proof ------------------------------------------------------------------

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

# The clock-gate cell has no Liberty function; it is read as a box.
cat > "$out/gate_box.v" <<'V'
(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
V

cat > "$out/proof.ys" <<YS
read_liberty -ignore_miss_func $cells
read_liberty -lib ${macros[*]}
read_verilog -lib $out/gate_box.v
read_slang --top orc_top ${sources[*]}
hierarchy -check -top orc_top
proc
flatten
memory
opt_clean
async2sync
opt_clean
delete t:RM_IHPSG13_* t:sg13g2_slgcp_1
select -assert-none t:RM_IHPSG13_* t:sg13g2_* t:\$dlatch t:\$adff t:\$aldff t:\$dffsr t:\$sr
select -assert-count 1 w:wb_valid_clamped
select -assert-count 1 w:cal_rst_n
setattr -unset init w:*
sat -seq 1 -set-def-inputs -set cal_rst_n 0 -prove wb_valid_clamped 0 -show cal_rst_n,wb_valid_clamped,u_iso.pass,u_cal.wb_valid
YS
start=$SECONDS
timeout "$limit" yosys -ql "$out/proof.log" "$out/proof.ys" > /dev/null 2>&1
code=$?
[ $code -eq 124 ] && fail "$name: the proof timed out after $limit s"
if grep -q "SAT proof finished - no model found: SUCCESS" "$out/proof.log"; then
    proved=yes
elif grep -q "SAT proof finished - model found: FAIL" "$out/proof.log"; then
    proved=no
else
    fail "$name: the proof did not run to a verdict (see $out/proof.log)"
fi
echo "$name: proof in $((SECONDS - start)) s: $([ $proved = yes ] && echo "no state gives wb_valid_clamped = 1 with cal_rst_n = 0" || echo "a state gives wb_valid_clamped = 1 with cal_rst_n = 0")"

if [ "$expect" = proved ]; then
    [ $proved = yes ] || fail "$name: not proved"
    echo "$name: the gate changes no value in any state of the hardware, proved"
else
    [ $proved = no ] || fail "$name: proved, but a state was expected"
    echo "$name: refuted, as expected"
fi
echo "POWERUP PASS"

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Four-state reset simulation of the RTL or a netlist
# -----------------------------------------------------------------------------
#
# Usage: tests/reset4/run.sh rtl
#        tests/reset4/run.sh netlist TOP_NETLIST CAL_NETLIST
#
#   SIM_GATES  simulator command for four-state runs with the kit's cells
#              and no specify blocks, as the make include sets it
#   OUT        output folder, default build/reset4
#   REVISION   REVISION that an ID read returns, default 16 (0x10)

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "RESET4 FAIL"
    exit 1
}

view=${1:-}
out=${OUT:-build/reset4}
case "$view" in
    rtl)     [ $# -eq 1 ] || fail "usage: tests/reset4/run.sh rtl" ;;
    netlist) [ $# -eq 3 ] || fail "usage: tests/reset4/run.sh netlist TOP_NETLIST CAL_NETLIST" ;;
    *)       fail "usage: tests/reset4/run.sh rtl | netlist TOP_NETLIST CAL_NETLIST" ;;
esac
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT must point at the process kits"
[ -n "${SIM_GATES:-}" ] || fail "SIM_GATES must name the simulator command (see tools/)"
read -r -a simulator <<< "$SIM_GATES"
command -v "${simulator[0]}" > /dev/null || fail "simulator ${simulator[0]} not found"
mkdir -p "$out"

# Sources: kit models read in place, then the design
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
list=$out/$view.f
{
    echo "$cells/sg13g2_stdcell.v"
    echo "$cells/sg13g2_udp.v"
    for macro in 512x64 256x64 256x32 512x32; do
        echo "$srams/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
    done
    echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    if [ "$view" = rtl ]; then
        grep -v -e '^\s*//' -e '^\s*$' rtl/files.f
    else
        echo "$2"
        echo "$3"
    fi
    echo "tests/reset4/orc_reset4_tb.sv"
} > "$list"
for file in $(cat "$list"); do
    [ -f "$file" ] || fail "missing source $file"
done

# Run
log=$out/$view.log
revision=${REVISION:-16}
[[ "$revision" =~ ^[0-9]+$ ]] || fail "REVISION must be a decimal number"
"${simulator[@]}" -DFUNCTIONAL -DRESET4_REVISION="$revision" -f "$list" --top orc_reset4_tb > "$log" 2>&1
status=$?

grep -E '^control outputs' "$log"
grep -m 20 'RESET4 FAIL at' "$log"
verdict=$(grep -E '^RESET4 (PASS|FAIL)' "$log" | tail -1)
echo "$view: ${verdict:-no verdict (simulator exit $status)}"
if [ "$status" -eq 0 ] && [ "$verdict" = "RESET4 PASS" ]; then
    exit 0
fi
[ "$status" -eq 0 ] || { grep -m 5 -A1 '^ERROR' "$log"; echo "$view: RESET4 FAIL, simulator exit $status"; }
[ -n "$verdict" ] || tail -20 "$log"
exit 1

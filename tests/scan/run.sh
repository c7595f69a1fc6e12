#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Scan shift simulation of both gate-level netlists
# -----------------------------------------------------------------------------
#
# Usage: tests/scan/run.sh TOP_NETLIST CAL_NETLIST
#
#   TOP_NETLIST       placed or routed orc_top netlist, u_cal a black box
#   CAL_NETLIST       orc_cal netlist of the same stage
#   SIM_GATES         simulator command for four-state gate-level runs without
#                     specify blocks, as the make include sets it
#   TOP_CHAIN_REPORT  chain report of the top level, by default
#                     reports/scan_chains.rpt beside TOP_NETLIST
#   CAL_CHAIN_REPORT  the same for the partition
#   TOP_SPARE_MAP     spare map of the top level, by default spare_map.tsv
#                     beside TOP_NETLIST, else reports/spare_map.tsv beside it
#   CAL_SPARE_MAP     the same for the partition
#   OUT               output folder, default build/scansim

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "SCAN FAIL"
    exit 1
}

spare_map() {
    local folder
    folder=$(dirname "$1")
    if [ -f "$folder/spare_map.tsv" ]; then
        echo "$folder/spare_map.tsv"
    else
        echo "$folder/reports/spare_map.tsv"
    fi
}

[ $# -eq 2 ] || fail "usage: tests/scan/run.sh TOP_NETLIST CAL_NETLIST"
top=$1
cal=$2
out=${OUT:-build/scansim}
top_report=${TOP_CHAIN_REPORT:-$(dirname "$top")/reports/scan_chains.rpt}
cal_report=${CAL_CHAIN_REPORT:-$(dirname "$cal")/reports/scan_chains.rpt}
top_spares=${TOP_SPARE_MAP:-$(spare_map "$top")}
cal_spares=${CAL_SPARE_MAP:-$(spare_map "$cal")}

[ -f "$top" ] || fail "no netlist $top"
[ -f "$cal" ] || fail "no netlist $cal"
[ -f "$top_spares" ] || fail "no spare map $top_spares"
[ -f "$cal_spares" ] || fail "no spare map $cal_spares"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT must point at the process kits"
[ -n "${SIM_GATES:-}" ] || fail "SIM_GATES must name the simulator command (see tools/)"
read -r -a simulator <<< "$SIM_GATES"
command -v "${simulator[0]}" > /dev/null || fail "simulator ${simulator[0]} not found"
mkdir -p "$out"
started=$SECONDS

# Chains traced through both netlists
python3 tests/scan/chains.py "$top" "$cal" "$out/orc_scan_chains.sv" \
    --top-report "$top_report" --partition-report "$cal_report" \
    --top-spares "$top_spares" --partition-spares "$cal_spares" > "$out/chains.log" 2>&1
status=$?
grep -E "fault|off every chain|off the chains" "$out/chains.log" | awk "!seen[\$0]++" | head -40
[ "$status" -eq 0 ] || { tail -20 "$out/chains.log"; fail "no chains traced from $top and $cal"; }

# Sources: kit models read in place, both netlists, the chains
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
{
    echo "$cells/sg13g2_stdcell.v"
    echo "$cells/sg13g2_udp.v"
    for macro in 512x64 256x64 256x32 512x32; do
        echo "$srams/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
    done
    echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$top"
    echo "$cal"
    echo "$out/orc_scan_chains.sv"
    echo "tests/scan/orc_scan_tb.sv"
} > "$out/files.f"
for file in $(cat "$out/files.f"); do
    [ -f "$file" ] || fail "missing source $file"
done

# Run
log=$out/orc_scan_tb.log
"${simulator[@]}" -DFUNCTIONAL -f "$out/files.f" --top orc_scan_tb > "$log" 2>&1
status=$?

sed -n '/^chain  *clock/,/^SCAN /p' "$log"
echo "run time $((SECONDS - started)) s"
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -1)
if [ "$status" -eq 0 ] && [ "$verdict" = "SCAN PASS" ]; then
    exit 0
fi
if [ -z "$verdict" ]; then
    tail -20 "$log"
    fail "no verdict in $log (simulator exit $status)"
fi
exit 1

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# IDDQ measurement states of both gate-level netlists
# -----------------------------------------------------------------------------
#
# Usage: tests/iddq/run.sh TOP_NETLIST CAL_NETLIST
#
#   TOP_NETLIST       placed or routed orc_top netlist, u_cal a black box
#   CAL_NETLIST       orc_cal netlist of the same stage
#   SIM_GATES         simulator command for four-state gate-level runs without
#                     specify blocks, as the make include sets it
#   TOP_CHAIN_REPORT  chain report of the top level, by default
#                     reports/scan_chains.rpt beside TOP_NETLIST or one
#                     folder above it
#   CAL_CHAIN_REPORT  the same for the partition
#   TOP_SPARE_MAP     spare map of the top level, by default spare_map.tsv
#                     beside TOP_NETLIST, else reports/spare_map.tsv beside it
#   CAL_SPARE_MAP     the same for the partition
#   SEED              seed of the patterns, default 1
#   OUT               output folder, default build/iddq

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "IDDQ FAIL"
    exit 1
}

chain_report() {
    local folder
    folder=$(dirname "$1")
    if [ -f "$folder/reports/scan_chains.rpt" ]; then
        echo "$folder/reports/scan_chains.rpt"
    else
        echo "$(dirname "$folder")/reports/scan_chains.rpt"
    fi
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

[ $# -eq 2 ] || fail "usage: tests/iddq/run.sh TOP_NETLIST CAL_NETLIST"
top=$1
cal=$2
out=${OUT:-build/iddq}
seed=${SEED:-1}
top_report=${TOP_CHAIN_REPORT:-$(chain_report "$top")}
cal_report=${CAL_CHAIN_REPORT:-$(chain_report "$cal")}
top_spares=${TOP_SPARE_MAP:-$(spare_map "$top")}
cal_spares=${CAL_SPARE_MAP:-$(spare_map "$cal")}

[ -f "$top" ] || fail "no netlist $top"
[ -f "$cal" ] || fail "no netlist $cal"
[ -f "$top_report" ] || fail "no chain report $top_report"
[ -f "$cal_report" ] || fail "no chain report $cal_report"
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
grep -E "fault|off every chain" "$out/chains.log" | awk "!seen[\$0]++" | head -20
[ "$status" -eq 0 ] || { tail -20 "$out/chains.log"; fail "no chains traced from $top and $cal"; }

# Nets of both netlists
python3 tests/iddq/nets.py "$top" "$cal" "$out/orc_iddq_nets.sv" \
    --top-spares "$top_spares" --partition-spares "$cal_spares" || fail "no net lists from $top and $cal"

# Sources: kit models read in place, the top netlist, the partition, the
# generated lists. With the rail down the partition is the isolation test's
# stand-in, whose outputs are unknown.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for rail in up down; do
    [ "$rail" = up ] && partition=$cal || partition=tests/iso/orc_cal_standin.sv
    {
        echo "$cells/sg13g2_stdcell.v"
        echo "$cells/sg13g2_udp.v"
        for macro in 512x64 256x64 256x32 512x32; do
            echo "$srams/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
        done
        echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$top"
        echo "$partition"
        echo "$out/orc_scan_chains.sv"
        echo "$out/orc_iddq_nets.sv"
        echo "tests/iddq/orc_iddq_tb.sv"
    } > "$out/rail_$rail.f"
    for file in $(cat "$out/rail_$rail.f"); do
        [ -f "$file" ] || fail "missing source $file"
    done
done

# Both rail states
"${simulator[@]}" -DFUNCTIONAL -f "$out/rail_up.f" --top orc_iddq_tb --seed "$seed" \
    > "$out/rail_up.log" 2>&1
up_status=$?
"${simulator[@]}" -DFUNCTIONAL -DIDDQ_RAIL_DOWN -f "$out/rail_down.f" --top orc_iddq_tb --seed "$seed" \
    > "$out/rail_down.log" 2>&1
down_status=$?

# Verdicts
result=0
for rail in up down; do
    log=$out/rail_$rail.log
    [ "$rail" = up ] && status=$up_status || status=$down_status
    echo ""
    echo "VDD_CAL $rail, seed $seed"
    sed -n '/^part  /,/^IDDQ /p' "$log"
    grep -m 20 -E '^(unknown (net|spare input)|net changed|partition input not|open input pin|chain [0-9]+: |(clamp|hold) open after|partition reset released)' "$log"
    verdict=$(grep -E '^IDDQ (PASS|FAIL)' "$log" | tail -1)
    if [ -z "$verdict" ]; then
        tail -20 "$log"
        echo "no verdict in $log (simulator exit $status)"
        result=1
    elif [ "$status" -ne 0 ] || [ "$verdict" != "IDDQ PASS" ]; then
        result=1
    fi
done

echo ""
echo "run time $((SECONDS - started)) s"
if [ "$result" -eq 0 ]; then
    echo "IDDQ PASS"
else
    echo "IDDQ FAIL"
fi
exit "$result"

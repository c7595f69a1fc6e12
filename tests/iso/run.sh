#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Isolation simulation of a gate-level orc_top netlist
# -----------------------------------------------------------------------------
#
# Usage: tests/iso/run.sh NETLIST
#
#   NETLIST    synthesized or final orc_top netlist, u_cal a black box
#   SIM_GATES  simulator command for four-state gate-level runs without
#              specify blocks, as the make include sets it
#   OUT        output folder, default build/iso
#   REVISION   REVISION that an ID read returns, default 16 (0x10)

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "ISO FAIL"
    exit 1
}

[ $# -eq 1 ] || fail "usage: tests/iso/run.sh NETLIST"
netlist=$1
out=${OUT:-build/iso}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT must point at the process kits"
[ -n "${SIM_GATES:-}" ] || fail "SIM_GATES must name the simulator command (see tools/)"
read -r -a simulator <<< "$SIM_GATES"
command -v "${simulator[0]}" > /dev/null || fail "simulator ${simulator[0]} not found"
mkdir -p "$out"

# Probes of every clamp output
python3 tests/iso/probes.py "$netlist" "$out/orc_iso_probes.sv" || fail "no probes from $netlist"

# Sources: kit models read in place, the netlist, the partition stand-in
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
{
    echo "$cells/sg13g2_stdcell.v"
    echo "$cells/sg13g2_udp.v"
    for macro in 512x64 256x64 256x32 512x32; do
        echo "$srams/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
    done
    echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$netlist"
    echo "tests/iso/orc_cal_standin.sv"
    echo "$out/orc_iso_probes.sv"
    echo "tests/iso/orc_iso_tb.sv"
} > "$out/files.f"
for file in $(cat "$out/files.f"); do
    [ -f "$file" ] || fail "missing source $file"
done

# Run
log=$out/orc_iso_tb.log
revision=${REVISION:-16}
[[ "$revision" =~ ^[0-9]+$ ]] || fail "REVISION must be a decimal number"
"${simulator[@]}" -DFUNCTIONAL -DISO_REVISION="$revision" -f "$out/files.f" --top orc_iso_tb > "$log" 2>&1
status=$?

sed -n '/^part /,$p' "$log"
grep -m 20 'ISO FAIL at' "$log"
verdict=$(grep -E '^ISO (PASS|FAIL|NOT COMPLETE)' "$log" | tail -1)
if [ "$status" -eq 0 ] && [ "$verdict" = "ISO PASS" ]; then
    exit 0
fi
if [ -z "$verdict" ]; then
    tail -20 "$log"
    fail "no verdict in $log (simulator exit $status)"
fi
exit 1

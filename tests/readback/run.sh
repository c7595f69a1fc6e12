#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Read-back of the top's hand-off LEF and Liberty
# -----------------------------------------------------------------------------
#
# Usage: tests/readback/run.sh LEF LIB_DIR OUT_DIR
#
#   LEF          abstract of the top (orc_top.lef)
#   LIB_DIR      hand-off folder holding orc_top_CORNER.lib and the undriven SDC
#                copies in sdc_CORNER/, for the corners slow, typ and fast
#   OUT_DIR      output folder
#   PNR          layout tool command, as the make include sets it (PNR_RUN)
#   BLOCK        routed top folder holding eco/final.odb, eco/final.v and the
#                SPEF, default build/orc_top
#   FINAL_DIR    folder of the routed top's final files, default BLOCK/eco, or
#                the folder of a metal change
#   SPEF         SPEF of the routed top, %s standing for the corner, by default
#                FINAL_DIR/final_%s.spef
#   CAL_VIEWS    partition views the top was routed with, default build/orc_cal/abstract
#   BLOCK_TIMER  layout (the routed database in the layout tool, default) or sta
#                (the final netlist and SPEF in OpenSTA)
#   TOLERANCE    largest difference allowed on a port figure in ns, default 0.010
#   THREADS      threads a session, at most 4

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "$1"
    echo "READBACK FAIL"
    exit 1
}

[ $# -eq 3 ] || fail "usage: tests/readback/run.sh LEF LIB_DIR OUT_DIR"
lef=$1
lib_dir=$2
out=$3
block=${BLOCK:-build/orc_top}
final=${FINAL_DIR:-$block/eco}
cal_views=${CAL_VIEWS:-build/orc_cal/abstract}
block_timer=${BLOCK_TIMER:-layout}
tolerance=${TOLERANCE:-0.010}
threads=${THREADS:-4}
[ "$threads" -le 4 ] || threads=4
corners="slow typ fast"

# ---- Inputs -----------------------------------------------------------------

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT must point at the process kits"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME must point at the OpenROAD flow"
[ -n "${SIGNOFF_HOME:-}" ] || fail "SIGNOFF_HOME must name the sign-off folder, whose arrival helper the SDC sources"
[ -n "${PNR:-}" ] || fail "PNR must name the layout tool command (see tools/)"
read -r -a layout_tool <<< "$PNR"
for tool in "${layout_tool[0]}" sta python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
case $block_timer in
    layout) database=$final/final.odb ;;
    sta)    database=$final/final.v ;;
    *)      fail "BLOCK_TIMER must be layout or sta, not $block_timer" ;;
esac

SPEF=${SPEF:-$final/final_%s.spef}
needed=("$lef" "$database")
for corner in $corners; do
    needed+=("$lib_dir/orc_top_$corner.lib" "$lib_dir/sdc_$corner/orc_top.sdc" "$cal_views/orc_cal_$corner.lib")
    needed+=("$(printf "$SPEF" "$corner")")
done
for file in "${needed[@]}"; do
    [ -f "$file" ] || fail "missing input $file"
done
mkdir -p "$out"
export THREADS=$threads

# A session passes only with its closing line and no error or unmatched constraint
session_fault() {
    local log=$1 marker=$2
    grep -q "^readback: $marker" "$log" || { echo "no '$marker' line in $log"; return 0; }
    grep -m 1 -iE "^(\[)?error|not found|matches nothing|does nothing|no such" "$log" && return 0
    return 1
}

# ---- Placement --------------------------------------------------------------

verdict=0
place_log=$out/place.log
OUT_DIR=$out LEF=$lef STAGE=tests/readback/place.tcl "${layout_tool[@]}" flow/lib/stage.tcl \
    < /dev/null > "$place_log" 2>&1
status=$?
if [ "$status" -ne 0 ] || session_fault "$place_log" "u_top"; then
    tail -8 "$place_log"
    echo "placement: failed, see $place_log"
    verdict=1
else
    grep -E "^readback: " "$place_log"
fi

# ---- Timing by corner -------------------------------------------------------

for corner in $corners; do
    tables=$out/$corner
    mkdir -p "$tables"
    spef=$(printf "$SPEF" "$corner")
    export CORNER=$corner SDC_DIR=$lib_dir/sdc_$corner
    echo "$corner: block timed from $database with $spef"

    block_log=$tables/block.log
    if [ "$block_timer" = layout ]; then
        SIDE=block LIB_DIR=$lib_dir DATABASE=$database CAL_VIEWS=$cal_views SPEF=$spef \
            PORT_TABLE=$tables/block.tsv STAGE=tests/readback/timing.tcl \
            "${layout_tool[@]}" flow/lib/stage.tcl < /dev/null > "$block_log" 2>&1
    else
        SIDE=block LIB_DIR=$lib_dir NETLIST=$database CAL_VIEWS=$cal_views SPEF=$spef \
            PORT_TABLE=$tables/block.tsv STAGE=tests/readback/timing.tcl \
            sta -no_init -exit flow/lib/stage.tcl < /dev/null > "$block_log" 2>&1
    fi
    status=$?
    if [ "$status" -ne 0 ] || session_fault "$block_log" "block $corner"; then
        tail -10 "$block_log"
        echo "$corner: block timing failed, see $block_log"
        verdict=1
        continue
    fi
    unannotated=$(sed -n 's/^Found \([0-9]*\) unannotated drivers.*/\1/p' "$block_log")
    open_outputs=$(sed -n 's/^readback: \([0-9]*\) open outputs$/\1/p' "$block_log")
    if [ -z "$unannotated" ] || [ -z "$open_outputs" ] || [ "$unannotated" != "$open_outputs" ] \
        || ! grep -q "^Found 0 partially unannotated drivers" "$block_log"; then
        echo "$corner: the SPEF leaves drivers unannotated (${unannotated:-?} against ${open_outputs:-?} open outputs), see $block_log"
        verdict=1
        continue
    fi

    wrapper_log=$tables/wrapper.log
    SIDE=wrapper LIB_DIR=$lib_dir PORT_TABLE=$tables/wrapper.tsv STAGE=tests/readback/timing.tcl \
        sta -no_init -exit flow/lib/stage.tcl < /dev/null > "$wrapper_log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] || session_fault "$wrapper_log" "wrapper $corner"; then
        tail -10 "$wrapper_log"
        echo "$corner: wrapper timing failed, see $wrapper_log"
        verdict=1
        continue
    fi

    python3 tests/readback/compare.py --corner "$corner" --block "$tables/block.tsv" \
        --wrapper "$tables/wrapper.tsv" --liberty "$lib_dir/orc_top_$corner.lib" --lef "$lef" \
        --tolerance "$tolerance" --report "$tables/compare.rpt" || verdict=1
done

if [ "$verdict" -eq 0 ]; then
    echo "READBACK PASS"
    exit 0
fi
echo "READBACK FAIL"
exit 1

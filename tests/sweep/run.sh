#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# One bench run on a bad copy of the bench
# -----------------------------------------------------------------------------
#
# Usage: tests/sweep/run.sh PATCH RUN MESSAGE [MESSAGE ...]
#
#   PATCH    a patch on tb/orc_tb.sv
#   RUN      the bench run, such as resets
#   MESSAGE  text that the run must print
#
#   PERIOD   core period in ns, default 8.0. It is given ahead of the design
#            file's, and the bench reads the first.
#   OUT      output folder, default build/sweep_cases
#
# The copy holds what tests/run_bench.sh reads, with PATCH applied, and is
# built and run by that script. The case passes only when the run fails and
# prints every MESSAGE.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

patch=$1
run=$2
shift 2
period=${PERIOD:-8.0}
name=$(basename "$patch" .patch)
copy=${OUT:-build/sweep_cases}/$name

# Copy and patch
rm -rf "$copy"
mkdir -p "$copy/tests"
cp -r rtl tb model designs "$copy/"
cp -r tests/run_bench.sh tests/cases "$copy/tests/"
patch -s -p1 -d "$copy" < "$patch"

# Run
status=0
(cd "$copy" && tests/run_bench.sh "$run +period_ns=$period") > "$copy/run.log" 2>&1 || status=$?
cat "$copy/run.log"
log=$copy/build/bench/test_${run}_period_ns_${period}.log
if [ $status -eq 0 ] || [ ! -f "$log" ]; then
    echo "$name: expected the $run run to fail at $period ns (exit $status)"
    exit 1
fi
missing=0
for message in "$@"; do
    if ! grep -q -F "$message" "$log"; then
        echo "$name: missing: $message"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    exit 1
fi
echo "$name: the $run run fails at $period ns, as expected"

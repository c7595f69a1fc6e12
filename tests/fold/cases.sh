#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# cases.sh
# Fold comparison on one bad copy
# -----------------------------------------------------------------------------
#
# Usage: tests/fold/cases.sh OUT RELEASE COPY_CASES BENCH_CHANGES STEP_CHANGES PATCH MESSAGE...
#
# The bench, model and cases are copied to OUT, the patch is applied there,
# and the comparison, with the bench's listed changes and those since the
# folded bench, must fail with every message given.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON:-python3}

fail() {
    echo "fold-compare-cases: $1"
    exit 1
}

[ $# -ge 7 ] || fail "usage: tests/fold/cases.sh OUT RELEASE COPY_CASES BENCH_CHANGES STEP_CHANGES PATCH MESSAGE..."
out=$1
release=$2
copy_cases=$3
bench_changes=$4
step_changes=$5
patch_file=$6
shift 6
[ -f "$patch_file" ] || fail "missing $patch_file"
[ -f "$bench_changes" ] || fail "missing $bench_changes"
[ -f "$step_changes" ] || fail "missing $step_changes"
name=$(basename "$patch_file" .patch)
tree=$out/$name

# Copy of the folded files, with the bad change
rm -rf "$tree"
mkdir -p "$tree/tests"
cp -r "$root/tb" "$root/model" "$tree/"
cp -r "$root/tests/cases" "$tree/tests/"
rm -rf "$tree/model/__pycache__"
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$tree" < "$patch_file" > "$tree.patch.log" 2>&1 \
    || { cat "$tree.patch.log"; fail "$name does not apply to the folded files"; }

# The comparison must fail, with each message
status=0
"$python" "$root/tests/fold/compare.py" --release "$release" --copy-cases "$copy_cases" --tree "$tree" \
    --bench-changes "$bench_changes" --step-changes "$step_changes" > "$tree.log" 2>&1 || status=$?
grep '^FAIL ' "$tree.log"
[ "$status" -eq 1 ] || { cat "$tree.log"; fail "$name: exit $status, expected 1"; }
for message in "$@"; do
    grep -qF -- "$message" "$tree.log" || fail "$name: no line '$message'"
done
echo "fold-compare-cases: $name fails as expected"

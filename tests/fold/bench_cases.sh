#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bench_cases.sh
# Bench comparison on one bad copy
# -----------------------------------------------------------------------------
#
# Usage: tests/fold/bench_cases.sh OUT HISTORY REFERENCE PATCH MESSAGE...
#
# The bench, model and cases are copied to OUT and the patch (or none) is
# applied there. The comparison reads the list of the copy, and must fail
# with every message given and with no other failure. HISTORY is the clone
# that holds the reference: "." for this one, or "shallow" for a clone of
# depth one made in OUT.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON:-python3}
list=tests/cases/bench_compare_expected.patch

fail() {
    echo "bench-compare-cases: $1"
    exit 1
}

[ $# -ge 5 ] || fail "usage: tests/fold/bench_cases.sh OUT HISTORY REFERENCE PATCH MESSAGE..."
out=$1
history=$2
reference=$3
patch_file=$4
shift 4
if [ "$patch_file" = none ]; then
    name=history_$([ "$history" = shallow ] && echo shallow || echo clone)_$reference
else
    [ -f "$patch_file" ] || fail "missing $patch_file"
    name=$(basename "$patch_file" .patch)
fi
tree=$out/$name

# Copy of the files, with the bad change
rm -rf "$tree"
mkdir -p "$tree/tests"
cp -r "$root/tb" "$root/model" "$tree/"
cp -r "$root/tests/cases" "$tree/tests/"
rm -rf "$tree/model/__pycache__"
if [ "$patch_file" != none ]; then
    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$tree" < "$patch_file" > "$tree.patch.log" 2>&1 \
        || { cat "$tree.patch.log"; fail "$name does not apply"; }
fi

# A clone without the reference in its history
if [ "$history" = . ]; then
    history=$root
elif [ "$history" = shallow ]; then
    history=$out/$name.clone
    rm -rf "$history"
    git clone --quiet --depth 1 "file://$root" "$history" || fail "$name: no shallow clone of $root"
fi

# The comparison must fail, with each message and no other
status=0
"$python" "$root/tests/fold/bench_compare.py" --reference "$reference" --list "$tree/$list" --tree "$tree" \
    --repository "$history" --package "$root/rtl/orc_pkg.sv" > "$tree.log" 2>&1 || status=$?
grep '^FAIL ' "$tree.log"
[ "$status" -eq 1 ] || { cat "$tree.log"; fail "$name: exit $status, expected 1"; }
for message in "$@"; do
    grep -qF -- "$message" "$tree.log" || fail "$name: no line '$message'"
done
while read -r line; do
    known=0
    for message in "$@"; do
        case "$line" in *"$message"*) known=1 ;; esac
    done
    [ $known -eq 1 ] || fail "$name: a failure not expected: $line"
done < <(grep '^FAIL ' "$tree.log")
echo "bench-compare-cases: $name fails as expected"

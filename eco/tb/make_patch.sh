#!/bin/bash
# ============================================================================
# make_patch.sh
# Test patch from a frozen and an edited tree
# ============================================================================
# Usage: make_patch.sh FROZEN EDITED PATCH, each tree holding tb/, tests/
# and scripts/test_record_case.sh. Dates are left out of the file headers.

set -uo pipefail
[ $# -eq 3 ] || { echo "usage: make_patch.sh FROZEN EDITED PATCH"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r "$1" "$work/a" && cp -r "$2" "$work/b" || exit 1
(cd "$work" && diff -ruN a b) | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/; /^diff -ruN /d' > "$3"
status=${PIPESTATUS[0]}
[ "$status" -le 1 ] || { echo "make_patch.sh: diff failed with exit $status"; exit 1; }
grep -c '^+++ ' "$3"

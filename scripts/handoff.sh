#!/bin/bash
# ============================================================================
# handoff.sh
# One variant's hand-off folder: the slice's and the top's views
# ============================================================================
# Usage: handoff.sh OUT SLICE_DIR TOP_DIR TOP_VIEWS_DIR TOP_GDS
# Every file must exist; the folder is written anew with a manifest of
# checksums and the commit it was built from.

set -euo pipefail
out=$1 slice=$2 top=$3 top_views=$4 top_gds=$5

copy() {
  if [ ! -s "$1" ]; then
    echo "handoff: missing $1" >&2
    exit 1
  fi
  cp "$1" "$2"
}

rm -rf "$out"
mkdir -p "$out/qar_slice" "$out/qar_top"

copy "$slice/final.gds"               "$out/qar_slice/qar_slice.gds"
copy "$slice/views/qar_slice.lef"     "$out/qar_slice/qar_slice.lef"
for corner in ss tt ff; do
  copy "$slice/views/qar_slice_$corner.lib" "$out/qar_slice/qar_slice_$corner.lib"
done
copy "$slice/final.v"                 "$out/qar_slice/qar_slice.v"
copy "$slice/eco.spef"                "$out/qar_slice/qar_slice.spef"
copy constraints/qar_slice_func.sdc   "$out/qar_slice/qar_slice_func.sdc"
copy constraints/qar_slice_shift.sdc  "$out/qar_slice/qar_slice_shift.sdc"

copy "$top_gds"                       "$out/qar_top/qar_top.gds"
copy "$top_views/qar_top.lef"         "$out/qar_top/qar_top.lef"
for corner in ss tt ff; do
  copy "$top_views/qar_top_$corner.lib" "$out/qar_top/qar_top_$corner.lib"
done
copy "$top/final.v"                   "$out/qar_top/qar_top.v"
copy "$top/patch.spef"                "$out/qar_top/qar_top.spef"
copy constraints/qar_top_func.sdc     "$out/qar_top/qar_top_func.sdc"
copy constraints/qar_top_shift.sdc    "$out/qar_top/qar_top_shift.sdc"

commit=$(git rev-parse HEAD 2>/dev/null || echo "not a git checkout")
dirty=$(git status --porcelain 2>/dev/null | grep -v '^??' | head -1 || true)
{
  echo "# Hand-off views, written by scripts/handoff.sh (make handoff)"
  echo "# commit $commit${dirty:+ with uncommitted changes}"
  (cd "$out" && sha256sum qar_slice/* qar_top/*)
} > "$out/MANIFEST"
echo "handoff: $(grep -c '  ' "$out/MANIFEST") files in $out"

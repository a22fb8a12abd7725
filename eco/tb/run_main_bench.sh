#!/bin/bash
# ============================================================================
# run_main_bench.sh
# Build and run the top bench on one tree
# ============================================================================
# Usage: run_main_bench.sh TREE OUT [TEST...]
# TREE holds rtl/ and tb/ (a patched copy or the repository), OUT is the
# output folder. Without TEST every run of design.json is made. Each run is
# judged by its exit, its one verdict line and its time limit.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
limit=1200

fail() {
  echo "BENCH FAIL: run_main_bench.sh: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: run_main_bench.sh TREE OUT [TEST...]"
tree=$(cd "$1" && pwd) || fail "missing tree $1"
out=$2
shift 2

for tool in verilator jq timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------

list=$(jq -er '.files[], .bench.files[]' "$root/design.json") || fail "cannot read design.json"
mapfile -t files <<< "$list"
sources=()
for file in "${files[@]}"; do sources+=("$tree/$file"); done
sources+=("$root/sim/fakeregfile_128x64.v" "$cells")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

if [ $# -eq 0 ]; then
  list=$(jq -er '.bench.plusargs[]' "$root/design.json") || fail "cannot read the runs of design.json"
  mapfile -t runs <<< "$list"
else
  runs=()
  for test in "$@"; do runs+=("+test=$test"); done
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The bench's own width warnings are reported in the log, not fatal
mkdir -p "$out"
rm -rf "$out/obj"
timeout "$limit" verilator --binary --timing --build-jobs 1 \
  --timescale 1ps/1ps -Wno-SPECIFYIGN -Wno-fatal \
  --top-module qar_tb -Mdir "$out/obj" -o qar_tb \
  "${sources[@]}" > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 30 "$out/build.log"
  fail "verilator build failed with exit $status, log in $out/build.log"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
for run in "${runs[@]}"; do
  name=${run#+test=}
  start=$SECONDS
  timeout "$limit" "$out/obj/qar_tb" "$run" +verilator+quiet > "$out/$name.log" 2>&1
  status=$?
  verdicts=$(grep -cE '^BENCH (PASS|FAIL)' "$out/$name.log")
  if [ $status -eq 0 ] && [ "$verdicts" -eq 1 ] && grep -qx 'BENCH PASS' "$out/$name.log"; then
    echo "run $name: pass ($((SECONDS - start)) s)"
  else
    echo "run $name: FAIL, exit $status, $verdicts verdicts ($((SECONDS - start)) s), log in $out/$name.log"
    grep -m 3 -A 3 '^BENCH FAIL' "$out/$name.log"
    failed=1
  fi
  grep '^COVER_REPLACE' "$out/$name.log"
done
exit $failed

#!/bin/bash
# ============================================================================
# test_record_case.sh
# Build and run one directed record case bench
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
limit=300

fail() {
  echo "BENCH FAIL: test_record_case.sh: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

[ $# -eq 1 ] || fail "usage: test_record_case.sh c6|c7"
case "$1" in
  c6|c7) name=$1 ;;
  *) fail "unknown case '$1', expected c6 or c7" ;;
esac

top=qar_${name}_tb
out=$root/build/test_$name

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in verilator jq timeout make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
driver=$root/tests/cases/qar_case_driver.sv
bench=$root/tests/cases/$top.sv

list=$(jq -er '.files[]' "$root/design.json") || fail "cannot read the file list of design.json"
mapfile -t rtl <<< "$list"

sources=()
for file in "${rtl[@]}"; do
  sources+=("$root/$file")
done
sources+=("$root/sim/fakeregfile_128x64.v" "$cells" "$driver" "$bench")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The cell library carries specify blocks and its own timescale, which the
# project sources lack, so both warnings are waived for this build alone.
rm -rf "$out/obj"
mkdir -p "$out"
timeout "$limit" verilator --binary --timing --build-jobs 1 \
  --timescale 1ps/1ps -Wno-SPECIFYIGN \
  --top-module "$top" -Mdir "$out/obj" -o "$top" \
  "${sources[@]}" > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 30 "$out/build.log"
  fail "verilator build failed with exit $status, log in build/test_$name/build.log"
fi
[ -x "$out/obj/$top" ] || fail "no executable after the build"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout "$limit" "$out/obj/$top" +verilator+quiet > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
[ $status -eq 0 ] || fail "simulation exited with $status"

verdicts=$(grep -cE '^BENCH (PASS|FAIL)' "$out/sim.log")
[ "$verdicts" -eq 1 ] || fail "the bench printed $verdicts verdicts"
grep -qx 'BENCH PASS' "$out/sim.log" || exit 1
exit 0

#!/bin/bash
# ============================================================================
# test_record_case.sh
# Build and run one directed record case bench
# ============================================================================
# Usage: test_record_case.sh CASE, CASE one of c6, c7 and r3_1 to r3_9
# (no r3_8), the directed cases of the design review rows R3-1 to R3-9,
# pend_nomatch (events that leave a PEND reject claim) and reset_leg_ready
# (no registration taken in a core reset).
# CASE_RTL names another folder that stands in for rtl/ (a bad input), and
# CASE_OUT another output folder.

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

cases="c6 c7 r3_1 r3_2 r3_3 r3_4 r3_5 r3_6 r3_7 r3_9 pend_nomatch reset_leg_ready"
[ $# -eq 1 ] || fail "usage: test_record_case.sh CASE, CASE one of: $cases"
case " $cases " in
  *" $1 "*) name=$1 ;;
  *) fail "unknown case '$1', expected one of: $cases" ;;
esac

top=qar_${name}_tb
out=${CASE_OUT:-$root/build/test_$name}
rtl_dir=${CASE_RTL:-$root/rtl}
[ -d "$rtl_dir" ] || fail "missing RTL folder $rtl_dir"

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
  case "$file" in
    rtl/*) sources+=("$rtl_dir/${file#rtl/}") ;;
    *) sources+=("$root/$file") ;;
  esac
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
  fail "verilator build failed with exit $status, log in $out/build.log"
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

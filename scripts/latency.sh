#!/bin/bash
# ============================================================================
# latency.sh
# Event-to-update latency check of the RTL
# ============================================================================
# Usage: latency.sh [LIMIT]

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
seconds=120

fail() {
  echo "LATENCY FAIL: latency.sh: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Limit
# ----------------------------------------------------------------------------

[ $# -le 1 ] || fail "usage: latency.sh [LIMIT]"
limit=${1:-12}
[[ $limit =~ ^[0-9]+$ ]] || fail "limit '$limit' is not a whole number of cycles"

top=qar_latency_tb
out=$root/build/sim_checks/latency_$limit

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in verilator jq timeout make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

list=$(jq -er '.files[]' "$root/design.json") || fail "cannot read the file list of design.json"
mapfile -t rtl <<< "$list"

sources=()
for file in "${rtl[@]}"; do
  sources+=("$root/$file")
done
sources+=("$root/sim/fakeregfile_128x64.v" "$cells" "$root/tests/cases/qar_case_driver.sv"
          "$root/tb/latency/$top.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The cell library brings the clock gate's model with specify blocks, which
# Verilator ignores.
rm -rf "$out"
mkdir -p "$out"
timeout "$seconds" verilator --binary --timing --build-jobs 4 \
  --timescale 1ps/1ps -Wno-SPECIFYIGN \
  --top-module "$top" -Mdir "$out/obj" -o "$top" \
  "${sources[@]}" > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 30 "$out/build.log"
  fail "verilator build failed with exit $status, log in build/sim_checks/latency_$limit/build.log"
fi
[ -x "$out/obj/$top" ] || fail "no executable after the build"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout "$seconds" "$out/obj/$top" +verilator+quiet "+limit=$limit" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"

verdicts=$(grep -cE '^LATENCY (PASS|FAIL):' "$out/sim.log")
[ "$verdicts" -eq 1 ] || fail "the bench printed $verdicts verdicts (exit $status)"
[ $status -eq 0 ] || exit 1
grep -q '^LATENCY PASS:' "$out/sim.log" || exit 1
exit 0

#!/bin/bash
# ============================================================================
# xcheck.sh
# Four-state reset check of the synthesized top
# ============================================================================
# Usage: xcheck.sh good|bad

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
seconds=120
synth_seconds=600

fail() {
  echo "XCHECK FAIL: xcheck.sh: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

[ $# -eq 1 ] || fail "usage: xcheck.sh good|bad"
case "$1" in
  good|bad) mode=$1 ;;
  *) fail "unknown case '$1', expected good or bad" ;;
esac

top=qar_xcheck_tb
out=$root/build/sim_checks/xcheck_$mode

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in iverilog vvp timeout sed make sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=(
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$root/sim/fakeregfile_128x64.v"
)
top_netlist=$root/build/qar_top/synth.v
slice_netlist=$root/build/qar_slice/synth.v
benches=("$root/tests/cases/qar_case_driver.sv" "$root/tb/xcheck/$top.sv")

for file in "${models[@]}" "$top_netlist" "$slice_netlist" "${benches[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Top without the reset of pos_valid
# ----------------------------------------------------------------------------

# The copy is synthesized with the top's own settings, and synthesis is
# redone only when the content of its inputs changes.
if [ "$mode" = bad ]; then
  rm -rf "$out/rtl"
  mkdir -p "$out/rtl"
  cp "$root"/rtl/*.sv "$out/rtl/"
  sed -i "/^      pos_out_valid    <= 1'b0;\$/d" "$out/rtl/qar_top.sv"
  removed=$(diff "$root/rtl/qar_top.sv" "$out/rtl/qar_top.sv" | grep -c '^<')
  [ "$removed" -eq 1 ] || fail "the reset of pos_out_valid was not found in rtl/qar_top.sv"

  setting() {
    make -s -C "$root" --no-print-directory \
      --eval="value-%: ; @echo '\$(\$*)'" --eval="path-%: ; @echo \$(abspath \$(\$*))" "$1"
  }
  dont_use=$(setting value-TOP_DONT_USE) || fail "cannot read TOP_DONT_USE from the make files"
  sdc=$(setting path-TOP_SDC)
  slice_lef=$(setting path-TOP_SLICE_LEF)
  slice_lib=$(setting path-TOP_SLICE_LIB)
  [ -n "$dont_use" ] || fail "TOP_DONT_USE is empty"
  echo "$dont_use" > "$out/dont_use.txt"

  inputs=("$out"/rtl/*.sv "$root/flow/top/config.mk" "$sdc" "$slice_lef" "$slice_lib" "$out/dont_use.txt")
  "$root/flow/update_hash.sh" "$out/hash/synth" "${inputs[@]}" || fail "cannot hash the synthesis inputs"

  if [ ! -f "$out/synth.v" ] || [ "$out/hash/synth" -nt "$out/synth.v" ]; then
    echo "xcheck.sh: synthesizing the top copy, log in build/sim_checks/xcheck_bad/synth.log"
    rm -rf "$out/orfs" "$out/synth.v"
    timeout "$synth_seconds" make -C "$FLOW_HOME" --no-print-directory \
      DESIGN_CONFIG="$root/flow/top/config.mk" WORK_HOME="$out/orfs" \
      TOP_RTL="$(echo "$out"/rtl/*.sv)" TOP_SDC="$sdc" \
      TOP_SLICE_LEF="$slice_lef" TOP_SLICE_LIB="$slice_lib" \
      DONT_USE_CELLS="$dont_use" NUM_CORES=4 \
      "$out/orfs/results/asap7/qar_top/base/1_2_yosys.v" > "$out/synth.log" 2>&1
    status=$?
    [ $status -eq 0 ] || fail "synthesis of the top copy failed with exit $status"
    cp "$out/orfs/results/asap7/qar_top/base/1_2_yosys.v" "$out/synth.v" || fail "no netlist after synthesis"
  fi
  top_netlist=$out/synth.v
fi

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Icarus 13 refuses the RTL (a variable index into a packed array in
# qar_seq_check), so the check runs on the synthesized netlists. The kit has
# Verilog models of the R cells alone, and the L and SL cells, which have the
# same functions, are mapped onto them.
echo "xcheck.sh: top netlist ${top_netlist#"$root"/}, slice netlist ${slice_netlist#"$root"/}"
for level in top slice; do
  netlist=${level}_netlist
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "${!netlist}" > "$out/$level.v" \
    || fail "cannot copy the $level netlist"
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

timeout "$seconds" iverilog -g2012 -s "$top" -o "$out/$top.vvp" \
  "${benches[@]}" "$out/top.v" "$out/slice.v" "${models[@]}" \
  > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 30 "$out/build.log"
  fail "iverilog failed with exit $status, log in build/sim_checks/xcheck_$mode/build.log"
fi

timeout "$seconds" vvp -n "$out/$top.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"

verdicts=$(grep -cE '^XCHECK (PASS|FAIL):' "$out/sim.log")
[ "$verdicts" -eq 1 ] || fail "the bench printed $verdicts verdicts (exit $status)"
[ $status -eq 0 ] || exit 1
grep -q '^XCHECK PASS:' "$out/sim.log" || exit 1
exit 0

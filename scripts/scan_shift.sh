#!/bin/bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of every chain of a netlist
# ============================================================================
# Usage: scan_shift.sh slice|top [--OPTION VALUE]...

set -uo pipefail
export LC_ALL=C

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
shift || true

fail() {
  echo "FAIL: scan_shift ${level:-?}: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

case $level in
  slice)
    netlist=$root/build/qar_slice/final.v
    listing=$root/build/qar_slice/reports/scan_chains.rpt
    simulator=icarus
    chains=8
    bench=qar_scan_slice_tb
    ;;
  top)
    netlist=$root/build/qar_top/final.v
    listing=$root/build/qar_top/reports/scan_chains.rpt
    simulator=verilator
    chains=12
    bench=qar_scan_top_tb
    ;;
  *)
    level=""
    fail "usage: scan_shift.sh slice|top [options]"
    ;;
esac
slice_netlist=$root/build/qar_slice/final.v
slice_listing=$root/build/qar_slice/reports/scan_chains.rpt
out=$root/build/scan_shift/$level
max_length=""
threads=4

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "option $1 needs a value"
  case $1 in
    --netlist)       netlist=$2 ;;
    --slice-netlist) slice_netlist=$2 ;;
    --listing)       listing=$2 ;;
    --slice-listing) slice_listing=$2 ;;
    --out)           out=$2 ;;
    --simulator)     simulator=$2 ;;
    --max-length)    max_length=$2 ;;
    --threads)       threads=$2 ;;
    *)               fail "unknown option $1" ;;
  esac
  shift 2
done

case $simulator in
  icarus|verilator) ;;
  *) fail "unknown simulator $simulator" ;;
esac
[[ $threads =~ ^[1-4]$ ]] || fail "--threads must lie in 1 to 4, not $threads"
if [ -n "$max_length" ] && ! [[ $max_length =~ ^[1-9][0-9]*$ ]]; then
  fail "--max-length must be a positive integer, not $max_length"
fi

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

tools=(timeout awk sed sort comm diff iverilog vvp)
if [ "$simulator" = verilator ]; then
  tools+=(verilator make)
fi
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

source "$root/scripts/cell_models.sh" || fail "cannot read scripts/cell_models.sh"

netlists=("$netlist")
listings=("$listing")
if [ "$level" = top ]; then
  netlists+=("$slice_netlist")
  listings+=("$slice_listing")
fi
for file in "${kit_logic[@]}" "$kit_empty" "$kit_sequential" "$cells" "$macro" \
            "${netlists[@]}" "${listings[@]}" \
            "$root/tb/scan/qar_scan_cell_tb.sv" "$root/tb/scan/qar_scan_shifter.sv" \
            "$root/tb/scan/$bench.sv"; do
  [ -s "$file" ] || fail "missing or empty file $file"
done

mkdir -p "$out" || fail "cannot create $out"
rm -rf "$out/cells" "$out/obj"
rm -f "$out"/*.log "$out"/*.txt "$out"/*.rpt "$out/sim.vvp"
start=$SECONDS

# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

# The kit ships models of the R flavor only. The L and SL cells share their
# functions, so their models are the R models renamed.
library=("${kit_logic[@]}" "$kit_empty" "$cells")
mkdir -p "$out/cells"
for flavor in L SL; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" "${kit_logic[@]}" "$kit_empty" \
    > "$out/cells/logic_$flavor.v" || fail "cannot write the $flavor logic models"
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" "$cells" \
    > "$out/cells/sequential_$flavor.v" || fail "cannot write the $flavor sequential models"
  library+=("$out/cells/logic_$flavor.v" "$out/cells/sequential_$flavor.v")
done

check_cell_models "$out"

# ----------------------------------------------------------------------------
# Netlist contents
# ----------------------------------------------------------------------------

# Instances as "type name", one a line, from the netlists as written by
# OpenROAD and Yosys
instances() {
  awk '
    /^[ \t]*(module|input|output|inout|wire|assign|endmodule|reg|supply0|supply1)[ \t(]/ { next }
    match($0, /^[ \t]*[A-Za-z_][A-Za-z0-9_$]*[ \t]+(\\[^ \t]+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\(/) {
      text = substr($0, RSTART, RLENGTH)
      sub(/^[ \t]+/, "", text)
      sub(/[ \t]*\($/, "", text)
      split(text, field, /[ \t]+/)
      print field[1], field[2]
    }' "$1"
}

# The lists are named by level, since both levels' netlists may be final.v
instances "$netlist" > "$out/instances_level.txt"
if [ "$level" = top ]; then
  instances "$slice_netlist" > "$out/instances_slice.txt"
fi
top_instances=$out/instances_level.txt
[ -s "$top_instances" ] || fail "no cell instance found in $netlist"

# Every cell type needs a model
awk '{ print $1 }' "$out"/instances_*.txt | sort -u > "$out/cell_types.txt"
grep -hoE '^[ \t]*(module|primitive)[ \t]+[A-Za-z_][A-Za-z0-9_$]*' \
  "${library[@]}" "$macro" "${netlists[@]}" | awk '{ print $2 }' | sort -u > "$out/models.txt"
missing=$(comm -23 "$out/cell_types.txt" "$out/models.txt" | tr '\n' ' ')
[ -z "$missing" ] || fail "no model for: $missing"

# Scan flops
# Every SDFH belongs on a chain. At the top each slice instance brings the
# slice's own, and each end flop of chains 0 to 7 adds one.
count_scan() {
  awk '$1 ~ /^SDFH/ { n++ } END { print n + 0 }' "$1"
}
scan_flops=$(count_scan "$top_instances")
slices=0
end_flops=0
if [ "$level" = top ]; then
  slice_instances=$out/instances_slice.txt
  slices=$(awk '$1 == "qar_slice" { n++ } END { print n + 0 }' "$top_instances")
  end_flops=$(awk '$2 ~ /^\\?scan_end_[0-9]+$/ && $1 !~ /^SDFH/ { n++ } END { print n + 0 }' "$top_instances")
  slice_flops=$(count_scan "$slice_instances")
  [ "$slices" -ge 1 ] || fail "no qar_slice instance in $netlist"
  [ "$slice_flops" -ge 1 ] || fail "no SDFH flop in $slice_netlist"
  [ "$end_flops" -eq 8 ] || fail "$end_flops end flops scan_end_0 .. scan_end_7 in $netlist, expected 8"
  total_flops=$((scan_flops + slices * slice_flops + end_flops))
else
  total_flops=$scan_flops
fi
[ "$total_flops" -ge 1 ] || fail "no SDFH flop in $netlist"
echo "netlist: $scan_flops SDFH flops of its own, $slices slices, $end_flops end flops, $total_flops flops for the chains"

# The search bound comes from the netlist, not from the listing, and allows
# chains twice as long as an even split
if [ -z "$max_length" ]; then
  max_length=$((2 * ((total_flops + chains - 1) / chains) + 64))
fi

# ----------------------------------------------------------------------------
# Listings
# ----------------------------------------------------------------------------

# Numeric rows "chain flops end first / last" of the flow's chain report.
# Returns "chain flops" per row and fails on any other row but the title.
read_listing() {
  awk -v file="$1" '
    NR == 1 && $1 == "chain" { next }
    NF == 0 { next }
    $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ { print $1, $2; next }
    $1 ~ /^[0-9]+$/ && $0 ~ /slices/ { print $1, "slices"; next }
    { printf "unparsed %s: %s\n", file, $0; exit 1 }' "$1"
}

declare -A expected
if [ "$level" = slice ]; then
  rows=$(read_listing "$listing") || fail "$(read_listing "$listing" | tail -n 1)"
  while read -r chain flops; do
    [ "$flops" != slices ] || fail "the slice listing gives chain $chain through slices"
    [ -z "${expected[$chain]:-}" ] || fail "chain $chain appears twice in $listing"
    expected[$chain]=$flops
  done <<< "$rows"
else
  declare -A slice_expected
  rows=$(read_listing "$slice_listing") || fail "$(read_listing "$slice_listing" | tail -n 1)"
  while read -r chain flops; do
    slice_expected[$chain]=$flops
  done <<< "$rows"
  rows=$(read_listing "$listing") || fail "$(read_listing "$listing" | tail -n 1)"
  while read -r chain flops; do
    [ -z "${expected[$chain]:-}" ] || fail "chain $chain appears twice in $listing"
    if [ "$chain" -lt 8 ]; then
      [ -n "${slice_expected[$chain]:-}" ] || fail "chain $chain is missing from $slice_listing"
      expected[$chain]=$((slices * slice_expected[$chain] + 1))
    else
      [ "$flops" != slices ] || fail "the top listing gives its own chain $chain through slices"
      expected[$chain]=$flops
    fi
  done <<< "$rows"
fi
for ((chain = 0; chain < chains; chain++)); do
  [ -n "${expected[$chain]:-}" ] || fail "chain $chain is missing from $listing"
done
[ "${#expected[@]}" -eq "$chains" ] || fail "$listing has ${#expected[@]} chains, expected $chains"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The bench comes first, so that its timescale also covers the netlists,
# which carry none.
sources=("$root/tb/scan/qar_scan_shifter.sv" "$root/tb/scan/$bench.sv" "${netlists[@]}"
         "$macro" "${library[@]}")
plusargs=("+max_length=$max_length")

if [ "$simulator" = icarus ]; then
  timeout 600 iverilog -g2012 -s "$bench" -o "$out/sim.vvp" "${sources[@]}" \
    > "$out/build.log" 2>&1 \
    || fail "iverilog failed with exit $?, log in $out/build.log"
  timeout 2400 vvp -n "$out/sim.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1
  status=$?
  [ $status -eq 0 ] || fail "the simulation exited with $status, log in $out/sim.log"
  results=("$out/sim.log")
else
  # Verilator has no unknown value. Each run starts every flop and latch
  # from its own random state instead, and the two runs must agree, so that
  # an output that still depends on the start after the flush is caught.
  timeout 1800 verilator --binary --timing -j "$threads" --build-jobs "$threads" \
    --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
    --inline-mult 1 --top-module "$bench" -Mdir "$out/obj" -o sim "${sources[@]}" \
    > "$out/build.log" 2>&1 \
    || fail "verilator failed with exit $?, log in $out/build.log"
  [ -x "$out/obj/sim" ] || fail "no simulation executable in $out/obj"
  pids=()
  for seed in 1 2; do
    timeout 1200 "$out/obj/sim" "${plusargs[@]}" +verilator+rand+reset+2 "+verilator+seed+$seed" \
      > "$out/sim_seed$seed.log" 2>&1 &
    pids+=($!)
  done
  for index in 0 1; do
    wait "${pids[$index]}"
    status=$?
    if [ $status -ne 0 ]; then
      kill "${pids[@]}" 2> /dev/null
      fail "the simulation with seed $((index + 1)) exited with $status, log in $out/sim_seed$((index + 1)).log"
    fi
  done
  results=("$out/sim_seed1.log" "$out/sim_seed2.log")
fi

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

for log in "${results[@]}"; do
  grep -q '^scan shift done:' "$log" || fail "the bench did not finish, log in $log"
  problem=$(grep -m1 '^error' "$log")
  [ -z "$problem" ] || fail "$problem ($(grep -c '^error' "$log") errors, log in $log)"
  lines=$(grep -c '^chain [0-9]* length' "$log")
  [ "$lines" -eq "$chains" ] || fail "the bench reported $lines chains, expected $chains"
done
if [ "${#results[@]}" -eq 2 ]; then
  if ! diff <(grep '^chain' "${results[0]}") <(grep '^chain' "${results[1]}") > "$out/seed_diff.log"; then
    fail "the two starting states give different chains (unknown value at scan_out), see $out/seed_diff.log"
  fi
fi

report=$out/chains.rpt
printf "%-6s %-9s %-9s %-10s %s\n" chain measured listing inverting "bits compared" > "$report"
measured_total=0
problems=()
while read -r _ chain _ length _ inverting _ compared _ mismatches; do
  printf "%-6s %-9s %-9s %-10s %s\n" "$chain" "$length" "${expected[$chain]}" "$inverting" "$compared" >> "$report"
  measured_total=$((measured_total + length))
  if [ "$length" -ne "${expected[$chain]}" ]; then
    problems+=("chain $chain measures $length flops where the listing gives ${expected[$chain]}")
  fi
done < <(grep '^chain [0-9]* length' "${results[0]}")
cat "$report"

if [ "$measured_total" -ne "$total_flops" ]; then
  problems+=("the chains hold $measured_total flops where the netlist has $total_flops")
fi
if [ "${#problems[@]}" -gt 0 ]; then
  printf '%s\n' "${problems[@]}" > "$out/problems.txt"
  fail "${problems[0]} (${#problems[@]} problems, listed in $out/problems.txt)"
fi

echo "scan_shift $level: passed, $chains chains, $measured_total flops, $simulator, $((SECONDS - start)) s"

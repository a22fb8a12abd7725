#!/bin/bash
# ============================================================================
# signoff.sh
# Full build of both levels, frozen and ECO, and every sign-off check
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
mkdir -p build/signoff_all
summary=build/signoff_all/summary.txt
: > "$summary"
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/signoff_all/${name}.log
  echo "== ${name}: $*"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    printf "%-18s pass  %6d s\n" "$name" $((SECONDS - start)) | tee -a "$summary"
  else
    failed=$((failed + 1))
    printf "%-18s FAIL  %6d s  %s\n" "$name" $((SECONDS - start)) "$log" | tee -a "$summary"
    tail -n 15 "$log" | sed 's/^/   | /'
  fi
  grep -h "^SIGNOFF " "$log" | tail -n 1 | sed "s/^/   ${name}: /" | tee -a "$summary"
}

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

step slice_layout   make slice-final slice-views-route THREADS="$threads"
step top_layout     make top-final THREADS="$threads"
# The ECO starts from the frozen slice's routed database, and the top with
# the ECO slice keeps the frozen top's database
step eco_layout     make eco-slice eco-top THREADS="$threads"

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

# The top's levels check reads the slice's run from its default folder. The
# record check compares with runs/signoff.csv, which make record renews.
step slice_signoff  signoff run signoff/qar_slice.toml -j "$threads"
step top_signoff    signoff run signoff/qar_top.toml -j "$threads"
step eco_slice_signoff signoff run signoff/qar_slice-eco.toml -j "$threads"
step eco_top_signoff   signoff run signoff/qar_top-eco.toml -j "$threads"

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

step flat_timing    make flat-timing
step eco_flat_timing make eco-flat-timing
step slice_budgets  make slice-budgets
step scan_slice     make check-scan-slice
step scan_top       make check-scan-top
step scan_hop       make check-scan-hop-slice check-scan-hop-top
step xcheck         make check-xcheck
step latency        make check-latency
# The floorplan and threshold voltage checks read the final databases here,
# where CI reads the placed ones
finals="CHECK_SLICE_DB=build/qar_slice/final.odb CHECK_TOP_DB=build/qar_top/final.odb"
step floorplan      make check-floorplan-slice check-floorplan-top $finals
step vt_share       make check-vt-slice check-vt-top $finals
step feed_points    make feed-points
step bad_inputs     make check-bad-inputs check-xcheck-bad check-latency-bad check-scan-bad check-scan-hop-bad check-flat-bad
step record_cases   make test-records
step eco_cases      make eco-tests eco-tests-frozen
step handoff        make handoff THREADS="$threads"

echo
echo "${passed} passed, ${failed} failed" | tee -a "$summary"
[ "$failed" -eq 0 ]

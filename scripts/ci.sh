#!/bin/bash
# ============================================================================
# ci.sh
# Continuous integration steps and their tally
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/${name}.log
  echo "== ${name}: $*"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass (${name}, $((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL (${name}, $((SECONDS - start)) s); last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# Sign-off groups that need only the sources, with coverage from RTL freeze on
step lock           signoff lock
step slice_function signoff run signoff/qar_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/slice_function
step top_function   signoff run signoff/qar_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function

# Flow of the main partition through placement
step slice_place    make slice-place THREADS="${THREADS:-8}"
step slice_early    signoff run signoff/qar_slice.toml --early build/qar_slice/place.odb --out build/ci/slice_early
step top_synth      make top-synth THREADS="${THREADS:-8}"
step top_early      signoff run signoff/qar_top.toml --early build/qar_top/synth.v --out build/ci/top_early

# Four-state reset and pin-to-pin latency simulations
step xcheck         make check-xcheck check-xcheck-bad
step latency        make check-latency check-latency-bad

# Scan shift through the placed slice's chains, and its bad inputs
step scan_slice     make build/qar_slice/place.v check-scan-slice check-scan-bad SCAN_SLICE_NETLIST=build/qar_slice/place.v

# Proof of the func false path on the scan hops, on the placed slice and the
# synthesized top, and its bad inputs
step scan_hop       make build/qar_slice/place.v check-scan-hop-slice check-scan-hop-top check-scan-hop-bad \
                      HOP_SLICE_NETLIST=build/qar_slice/place.v HOP_TOP_NETLIST=build/qar_top/synth.v

# Directed record cases: C6, C7, the review cases of the remembered rejects,
# the PEND reject claim under NOMATCH events and leg_ready in a core reset
step record_cases   make test-records

# The replace rule ECO: the top bench on the patched RTL and tests, and the
# rule's directed cases, which must fail on the frozen RTL
step eco_function   bash -c "make eco-tree && signoff run signoff/qar_top-eco.toml --only lock,design,bench --out build/ci/eco_top_function"
step eco_cases      make eco-tests eco-tests-frozen

# Own checks of floorplan, scan and threshold-voltage targets
step floorplan      make check-floorplan-slice check-vt-slice
step bad_inputs     make check-bad-inputs

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]

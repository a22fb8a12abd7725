#!/bin/bash
# ============================================================================
# signoff.sh
# Full build of both levels, frozen and ECO, and every sign-off check
# ============================================================================
# THREADS sets every stage's thread count (the top's router is pinned at
# its own). RELEASE=1 adds the release bars: each configuration is run again
# with --release into build/release/NAME once its own sign-off run passed.
#
# Work that shares no input runs side by side:
#   slice layout, then
#   top layout               | ECO slice layout, once the top's router has
#                            |   passed its memory guard; the ECO's tests,
#                            |   which build its patched bench tree; the
#                            |   ECO slice's sign-off runs
#                            | slice sign-off runs, from the same moment
#   then, once the top is built:
#   top sign-off runs        | ECO top database and flat timing, then the
#                            |   ECO top's sign-off runs
#                            | own checks of the frozen design
#   and last the hand-off views.
# The ECO slice starts after the top's router because the router's guard
# asks for more free memory than it leaves beside the ECO's router. make
# writes the ECO's patched RTL and bench tree (build/eco) anew whenever a
# target of the ECO is made, so nothing that makes one runs while an ECO
# sign-off run reads that tree.

set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
release=${RELEASE:-0}
half=$(( threads > 1 ? threads / 2 : 1 ))
out=build/signoff_all
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
start_mark=$out/started
touch "$start_mark"

step() {
  local name=$1
  shift
  local log=$out/${name}.log
  echo "== ${name}: $*"
  local start=$SECONDS
  local status=0
  "$@" >"$log" 2>&1 || status=$?
  # A step's lines go into the summary at once, as steps end side by side
  local verdict
  verdict=$(grep -h "^SIGNOFF " "$log" | tail -n 1 | sed "s/^/   ${name}: /")
  if [ "$status" -eq 0 ]; then
    printf "%-20s pass  %6d s\n%s" "$name" $((SECONDS - start)) "${verdict:+$verdict
}" >> "$summary"
  else
    printf "%-20s FAIL  %6d s  %s\n%s" "$name" $((SECONDS - start)) "$log" "${verdict:+$verdict
}" >> "$summary"
    tail -n 15 "$log" | sed "s/^/   ${name} | /"
  fi
  return "$status"
}

# One configuration's sign-off run, and with RELEASE=1 its release run
sign() {
  local name=$1 config=$2 cores=$3
  if ! step "${name}_signoff" signoff run "signoff/${config}.toml" -j "$cores"; then
    [ "$release" = 1 ] && printf "%-20s FAIL  %6d s  not run: its sign-off run failed\n" \
      "${name}_release" 0 >> "$summary"
    return 1
  fi
  if [ "$release" = 1 ]; then
    step "${name}_release" signoff run "signoff/${config}.toml" --release -j "$cores" \
      --out "build/release/${config}"
  fi
}

# ----------------------------------------------------------------------------
# Slice, then the top beside the ECO slice and the slice sign-off runs
# ----------------------------------------------------------------------------

step slice_layout make slice-final slice-views-route THREADS="$threads"

step top_layout make top-final THREADS="$threads" &
top_job=$!

# The top's route log is written from the moment its router starts
until [ build/qar_top/logs/route.log -nt "$start_mark" ] || ! kill -0 "$top_job" 2>/dev/null; do
  sleep 20
done

(
  # The ECO starts from the frozen slice's routed database. This work runs
  # at a lower priority than the top's router. The ECO's tests build the
  # patched bench tree that its sign-off run reads.
  renice -n 5 -p "$BASHPID" > /dev/null
  step eco_slice_layout make eco-slice THREADS="$threads"
  step eco_cases        make eco-tests eco-tests-frozen
  sign eco_slice qar_slice-eco "$half"
) &
eco_slice_job=$!

(
  renice -n 5 -p "$BASHPID" > /dev/null
  sign slice qar_slice "$half"
) &
slice_job=$!

wait "$top_job"

# ----------------------------------------------------------------------------
# Tops, and the own checks beside them
# ----------------------------------------------------------------------------

# The tops' levels checks read the slices' runs from build/signoff, and the
# record checks compare with runs/signoff.csv, which make record renews
(
  wait_for() { while kill -0 "$1" 2>/dev/null; do sleep 20; done; }
  wait_for "$slice_job"
  sign top qar_top "$half"
) &
top_sign_job=$!

(
  wait_for() { while kill -0 "$1" 2>/dev/null; do sleep 20; done; }
  wait_for "$eco_slice_job"
  # The top with the ECO slice keeps the frozen top's database
  step eco_top_layout  make eco-top THREADS="$threads"
  step eco_flat_timing make eco-flat-timing
  sign eco_top qar_top-eco "$half"
) &
eco_top_job=$!

own() {
  step flat_timing       make flat-timing
  step slice_budgets     make slice-budgets
  step scan_slice        make check-scan-slice
  step scan_top          make check-scan-top
  step scan_hop          make check-scan-hop-slice check-scan-hop-top
  step xcheck            make check-xcheck
  step latency           make check-latency
  # The floorplan and threshold voltage checks read the final databases
  # here, where CI reads the placed ones
  local finals="CHECK_SLICE_DB=build/qar_slice/final.odb CHECK_TOP_DB=build/qar_top/final.odb"
  step floorplan         make check-floorplan-slice check-floorplan-top $finals
  step vt_share          make check-vt-slice check-vt-top $finals
  step feed_points       make feed-points
  step bad_inputs        make check-bad-inputs check-xcheck-bad check-latency-bad check-scan-bad check-scan-hop-bad check-flat-bad \
                           check-patch-bad
  step record_cases      make test-records
}
own
wait "$slice_job"
wait "$eco_slice_job"
wait "$top_sign_job"
wait "$eco_top_job"

# The hand-off views of both designs, once no sign-off run reads the tree
step handoff make handoff THREADS="$threads"

echo
cat "$summary"
passed=$(grep -c '^[a-z_]* *pass ' "$summary")
failed=$(grep -c '^[a-z_]* *FAIL ' "$summary")
echo "${passed} passed, ${failed} failed" | tee -a "$summary"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

#!/bin/bash
# ============================================================================
# route_guard.sh
# Top route stage under a memory guard
# ============================================================================
# Usage: route_guard.sh LOG REPORT NEEDED_GB -- COMMAND...

set -uo pipefail

log=$1
report=$2
needed_gb=$3
shift 3
[ "${1:-}" = "--" ] || { echo "route_guard.sh: expected -- before the command" >&2; exit 2; }
shift

available_kb() {
  awk '/^MemAvailable:/ { print $2; found = 1 } END { if (!found) exit 1 }' /proc/meminfo
}

# Free memory before the start
start_kb=$(available_kb) || { echo "route: cannot read MemAvailable from /proc/meminfo" >&2; exit 1; }
needed_kb=$((needed_gb * 1024 * 1024))
if [ "$start_kb" -lt "$needed_kb" ]; then
  printf "route: not started, %.1f GB of memory is available and the router at this thread count needs %d GB\n" \
    "$(echo "$start_kb" | awk '{ print $1 / 1048576 }')" "$needed_gb" | tee "$report" >&2
  exit 1
fi

# Router in the background, sampled every 15 s. ROUTE_GUARD_FLOOR_GB sets
# the free memory at which it is stopped.
floor_kb_limit=$(( ${ROUTE_GUARD_FLOOR_GB:-1} * 1024 * 1024 ))
"$@" > "$log" 2>&1 &
pid=$!
peak_kb=0
floor_kb=$start_kb
stopped=0
while kill -0 "$pid" 2> /dev/null; do
  for child in $(pgrep -P "$pid") "$pid"; do
    rss=$(awk '/^VmHWM:/ { print $2 }' "/proc/$child/status" 2> /dev/null)
    [ -n "$rss" ] && [ "$rss" -gt "$peak_kb" ] && peak_kb=$rss
  done
  free_kb=$(available_kb) || free_kb=0
  [ "$free_kb" -lt "$floor_kb" ] && floor_kb=$free_kb

  # The kernel would otherwise stop whichever process it picks
  if [ "$free_kb" -lt "$floor_kb_limit" ]; then
    stopped=1
    pkill -TERM -P "$pid"
    kill -TERM "$pid"
    break
  fi
  sleep 15
done
wait "$pid"
status=$?

{
  printf "%-26s %s\n" "threads" "${THREADS:-unset}"
  printf "%-26s %.1f GB\n" "available at start" "$(echo "$start_kb" | awk '{ print $1 / 1048576 }')"
  printf "%-26s %.1f GB\n" "router peak resident" "$(echo "$peak_kb" | awk '{ print $1 / 1048576 }')"
  printf "%-26s %.1f GB\n" "least available" "$(echo "$floor_kb" | awk '{ print $1 / 1048576 }')"
  printf "%-26s %d GB\n" "needed at start" "$needed_gb"
} > "$report"

if [ "$stopped" -eq 1 ]; then
  echo "route: stopped, less than ${ROUTE_GUARD_FLOOR_GB:-1} GB of memory was left (router peak in $report)" | tee -a "$report" >&2
  exit 1
fi
exit "$status"

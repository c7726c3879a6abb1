#!/usr/bin/env bash
# Full sign-off run
set -uo pipefail

cd "$(dirname "$0")/.."
logs=build/signoff_run
mkdir -p "$logs"
rm -f "$logs"/*.status

# Run one step, keep its log and its result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name started"
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" >"$logs/$name.status"
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    echo "fail $((SECONDS - start))" >"$logs/$name.status"
    echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
    tail -n 20 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# Build the layout, synthesis to the finished GDS
step layout make finish final-gds

# Run the sign-off command on it, and the project's own checks beside it
step signoff signoff run signoff/prc_chip.toml -j 8
step check_floorplan make check-floorplan
step check_clocks make check-clocks SPEF_DIR=build/signoff/prc_chip/parasitics
step check_hold_area make check-hold-area
step check_route_layers make check-route-layers
step check_latency make check-latency BENCH_LOGS=build/signoff/prc_chip/gatesim/final/run.test=workload.seed1.log
step density make density
step reset_sim make reset-sim
step scan_sim make scan-sim
step check_faults_final make check-faults-final
step gatesim_faults make gatesim-faults
step handoff make handoff

# Summary
passed=$(grep -l '^pass' "$logs"/*.status 2>/dev/null | wc -l)
failed=$(grep -l '^fail' "$logs"/*.status 2>/dev/null | wc -l)
for status in "$logs"/*.status; do
  printf '  %-20s %s\n' "$(basename "$status" .status)" "$(cat "$status")"
done
grep -h '^SIGNOFF' "$logs/signoff.log" || echo "signoff: no verdict in $logs/signoff.log"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

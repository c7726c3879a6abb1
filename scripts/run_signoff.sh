#!/usr/bin/env bash
# Full sign-off run
set -uo pipefail

cd "$(dirname "$0")/.."
logs=build/signoff_run
mkdir -p "$logs"
rm -f "$logs"/*.status
started=$SECONDS

# Run one step on a stated number of threads, keep its log and its result
step() {
  local name=$1 threads=$2
  shift 2
  local start=$SECONDS
  echo "signoff: $name started on $threads threads at $((start - started)) s"
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "pass $((SECONDS - start)) s, $threads threads, from $((start - started)) s" >"$logs/$name.status"
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    echo "fail $((SECONDS - start)) s, $threads threads, from $((start - started)) s" >"$logs/$name.status"
    echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
    tail -n 20 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# Build the layout, synthesis to the finished GDS, on 8 threads and the ECO stage on 4
step layout 8 make finish final-gds

# Run the sign-off command, then the checks that read its results
signoff_group() {
  step signoff 8 signoff run signoff/prc_chip.toml -j 8
  step check_clocks 8 make check-clocks SPEF_DIR=build/signoff/prc_chip/parasitics
  step check_latency 1 make check-latency BENCH_LOGS=build/signoff/prc_chip/gatesim/final/run.test=workload.seed1.log
}
signoff_group &
group=$!

# Run the other checks beside them, one after another
step check_floorplan 8 make check-floorplan
step check_hold_area 8 make check-hold-area
step check_route_layers 8 make check-route-layers
step sram_antennas 4 make sram-antennas
step fill_timing 4 make fill-timing
step density 4 make density
step reset_sim 1 make reset-sim
step scan_sim 3 make scan-sim
step scan_enable_sim 3 make scan-enable-sim
step check_faults_final 8 make check-faults-final
step gatesim_faults 3 make gatesim-faults
step handoff 3 make handoff
wait $group

# Summary
passed=$(grep -l '^pass' "$logs"/*.status 2>/dev/null | wc -l)
failed=$(grep -l '^fail' "$logs"/*.status 2>/dev/null | wc -l)
for status in "$logs"/*.status; do
  printf '  %-20s %s\n' "$(basename "$status" .status)" "$(cat "$status")"
done
grep -h '^SIGNOFF' "$logs/signoff.log" || echo "signoff: no verdict in $logs/signoff.log"
echo "signoff: $passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ]

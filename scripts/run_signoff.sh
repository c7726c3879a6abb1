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

# Build release 1.1's layout, synthesis to the finished GDS, on 8 threads and the ECO stage on 4
step layout 8 make finish final-gds

# Run release 1.1's sign-off command, then the checks that read its results
signoff_group() {
  step signoff 8 signoff run signoff/prc_chip.toml -j 8
  step check_clocks 8 make check-clocks SPEF_DIR=build/signoff/prc_chip/parasitics
  step check_latency 1 make check-latency BENCH_LOGS=build/signoff/prc_chip/gatesim/final/run.test=workload.seed1.log
}

# Build release 1.2 from release 1.1's final database, then sign it off beside its own checks
# The revision's sign-off runs on 6 threads, so that both sign-off runs with their DRC partitions and
# the checks fit the machine's cores and memory.
revision_group() {
  step eco1_layout 8 make eco-source eco-synth eco1 eco1-finish eco1-gds
  if ! grep -q '^pass' "$logs/eco1_layout.status"; then
    return
  fi
  revision_signoff &
  local signoff_pid=$!
  step eco1_compare 4 make compare-base-layers
  step eco1_hold_area 8 make eco1-hold-area
  step eco1_route_layers 8 make eco1-route-layers
  step eco1_sram_antennas 4 make eco1-sram-antennas
  step eco1_fill_timing 4 make eco1-fill-timing
  step eco1_density 4 make eco1-density
  step eco1_reset_sim 1 make eco1-reset-sim
  step eco1_reset_faults 1 make eco1-reset-faults
  step eco1_scan_sim 3 make eco1-scan-sim
  step eco1_handoff 3 make eco1-handoff
  wait $signoff_pid
}
revision_signoff() {
  step eco1_signoff 6 signoff run signoff/prc_chip_eco1.toml -j 6
  step eco1_clocks 8 make eco1-clocks
  step eco1_latency 1 make eco1-latency
  step eco1_paths 1 make eco1-paths
}
signoff_group &
group=$!
revision_group &
revision=$!

# Run release 1.1's other checks beside them, one after another
step check_floorplan 8 make check-floorplan
step check_hold_area 8 make check-hold-area
step check_route_layers 8 make check-route-layers
step sram_antennas 4 make sram-antennas
step fill_timing 4 make fill-timing
step density 4 make density
step reset_sim 1 make reset-sim
step scan_sim 3 make scan-sim
step check_faults_final 8 make check-faults-final
step gatesim_faults 3 make gatesim-faults
step handoff 3 make handoff
wait $group $revision

# Summary
passed=$(grep -l '^pass' "$logs"/*.status 2>/dev/null | wc -l)
failed=$(grep -l '^fail' "$logs"/*.status 2>/dev/null | wc -l)
for status in "$logs"/*.status; do
  printf '  %-20s %s\n' "$(basename "$status" .status)" "$(cat "$status")"
done
for log in signoff eco1_signoff; do
  grep -h '^SIGNOFF' "$logs/$log.log" || echo "signoff: no verdict in $logs/$log.log"
done
echo "signoff: $passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Project test suite
set -uo pipefail

cd "$(dirname "$0")/.."
logs=build/test
mkdir -p "$logs"
rm -f "$logs"/*.status

# Run one step, keep its log and its result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "test: $name started"
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" >"$logs/$name.status"
    echo "test: $name passed in $((SECONDS - start)) s"
  else
    echo "fail $((SECONDS - start))" >"$logs/$name.status"
    echo "test: $name FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
    tail -n 30 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# Simulation steps, one after another
simulation() {
  step unit env BUILD_DIR=build/unit bash tests/unit/run.sh all
  step model python3 -m pytest tests/model -q
  step register_map python3 scripts/tap_map.py check
  step gate_mutants python3 scripts/gate_mutants.py --jobs 3 --build build/gate_mutants
  step signoff_function signoff run signoff/prc_chip.toml -j 6 --only lock,design,bench,mutants,coverage --out build/signoff/test_function
}

# Flow steps, one after another, beside the simulations
flow() {
  step place make place
  step check_floorplan make check-floorplan
  step check_faults make check-faults
  step signoff_early make early
  step scan_enable_sim make scan-enable-sim GATESIM_ODB=build/flow/results/ihp-sg13g2/prc_chip/base/3_place.odb
}

simulation &
simulation_pid=$!
flow &
flow_pid=$!
wait $simulation_pid $flow_pid

# Summary
passed=$(grep -l '^pass' "$logs"/*.status 2>/dev/null | wc -l)
failed=$(grep -l '^fail' "$logs"/*.status 2>/dev/null | wc -l)
for status in "$logs"/*.status; do
  printf '  %-24s %s\n' "$(basename "$status" .status)" "$(cat "$status")"
done
echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 10 ]

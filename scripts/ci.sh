#!/bin/bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."
log=build/ci
mkdir -p "$log"
rm -f "$log"/*.status

# Run one step, keep its log and its result
step() {
  local name=$1
  shift
  echo "ci: $name started"
  if "$@" > "$log/$name.log" 2>&1; then
    echo pass > "$log/$name.status"
    echo "ci: $name PASS"
  else
    echo fail > "$log/$name.status"
    echo "ci: $name FAIL, last lines of $log/$name.log:"
    tail -n 25 "$log/$name.log"
  fi
}

# Check the model, the cases and the bench with its mutants and coverage
function_checks() {
  step cases python3 model/gen_cases.py --check
  step model python3 -m pytest -q tests/test_model.py
  step reset_xcheck sh scripts/reset_xcheck.sh
  step antenna_case make check-antenna-case
  step signoff_function signoff run signoff/htt.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
}

# Build through placement and hold the result to the floorplan and the limits
flow_checks() {
  step flow make place
  step floorplan make check-floorplan
  step signoff_early signoff run signoff/htt.toml --early build/flow/stitch.odb --out build/signoff/early
}

function_checks &
flow_checks
wait

passed=$(cat "$log"/*.status | grep -c pass)
failed=$(cat "$log"/*.status | grep -c fail)
echo "ci: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

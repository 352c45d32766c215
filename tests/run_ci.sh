#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and keep its log
step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  mkdir -p build/ci
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "ci: $name: pass ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
  grep -E "^(PASS|FAIL|ERROR|SIGNOFF|figures:)|passed, .* failed|listed miss" "$log" | sed 's/^/    /' | tail -n 20
}

# Reference model and its cases
step model_tests python3 -m pytest -q tests/model
step model_cases python3 model/make_cases.py --check

# Unit benches
step unit_wrappers_ring bash tests/unit/run.sh
step unit_wrappers_ring_faults bash tests/unit/run.sh --broken
step unit_bank bash tests/unit/bank/run.sh
step unit_dispatch python3 tests/unit/dispatch/run_unit.py

# Sign-off: lock, design, bench, mutants and coverage
step signoff_function signoff run signoff/issue_scheduler.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

# Flow through global placement and scan stitching, and the floorplan check
step flow make ci-flow
step floorplan_bad_case make check-floorplan-bad

# Sign-off's early checks on the placed database
step signoff_early make early

# The project's own checks, each on its bad input
step checks_bad_inputs make check-scripts-bad

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Hand-off views test on bad views
set -uo pipefail

views=$1
work=$2
threads=$3
mkdir -p "$work"
test_command=(python3 tests/views/run_views_test.py --views "$views" --threads "$threads")
failed=0

# Run one bad case, which must fail on the expected item
expect() {
  local name=$1 reason=$2
  shift 2
  local log=$work/$name.log
  echo "views_test_bad: $name: must fail on \"$reason\""
  bash scripts/expect_fail.sh views_test "$@" 2>&1 | tee "$log"
  if [ "${PIPESTATUS[0]}" -ne 0 ]; then
    echo "views_test_bad: $name: FAIL, the test did not fail"
    failed=$((failed + 1))
  elif ! grep -q -- "$reason" "$log"; then
    echo "views_test_bad: $name: FAIL, the test failed for another reason"
    failed=$((failed + 1))
  else
    echo "views_test_bad: $name: failed as it must"
  fi
}

# Abstract with disp_ready moved from M5 to M8
python3 tests/cases/views_bad_pin_layer.py "$views/issue_scheduler.lef" "$work/pin_layer.lef" || exit 1
expect pin_layer "disp_ready" "${test_command[@]}" --work "$work/pin_layer" --lef "$work/pin_layer.lef" \
  --stages route

# Liberty at SS with the clock-to-output arc of disp_ready scaled by 1.1
python3 tests/cases/views_bad_arc.py "$views/issue_scheduler_ss.lib" "$work/arc_ss.lib" || exit 1
expect arc "FAIL ss disp_ready setup" "${test_command[@]}" --work "$work/arc" --lib "ss=$work/arc_ss.lib" \
  --stages timing --corners ss

# Early view at SS that holds the late arcs, as the views had before
sed '1s/^library (\(\w*\))/library (\1_early)/' "$views/issue_scheduler_ss.lib" > "$work/late_only_ss_early.lib"
expect late_only "FAIL ss hold at the outputs" "${test_command[@]}" --work "$work/late_only" \
  --early-lib "ss=$work/late_only_ss_early.lib" --stages timing --corners ss

# The committed SDC, which sources the sign-off tool's file
expect sdc "sources a file" "${test_command[@]}" --work "$work/sdc" --sdc func=constraints/func.sdc \
  --stages files

if [ "$failed" -ne 0 ]; then
  echo "views_test_bad: FAIL, $failed cases did not fail as they must"
  exit 1
fi
echo "views_test_bad: PASS, every bad view failed the test"

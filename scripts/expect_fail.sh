#!/usr/bin/env bash
# Run a check on a bad input, which must fail

# The check must end on its own verdict line "NAME: FAIL", so that a crash
# or a missing file does not count as the expected failure.
name=$1
shift
echo "expect_fail: $name on a bad input: $*"
log=$(mktemp)
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
verdict=$(grep -c "^$name: FAIL$" "$log")
rm -f "$log"
if [ "$status" -eq 0 ] || [ "$verdict" -eq 0 ]; then
  echo "expect_fail: $name did not fail on its verdict (exit $status)"
  exit 1
fi
echo "expect_fail: $name failed as it must"

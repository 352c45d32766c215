#!/usr/bin/env bash
# Full sign-off run and the project's own checks
set -u
cd "$(dirname "$0")/.."

jobs=${THREADS:-8}
config=${SIGNOFF_CONFIG:-signoff/issue_scheduler.toml}
out=${SIGNOFF_OUT:-build/signoff/issue_scheduler}
make_old=${MAKE_OLD:-}
signoff_args=${SIGNOFF_ARGS:-}
results=()
failed=0

# Run one check and note its verdict
check() {
  local name=$1
  shift
  echo "signoff: $name: $*"
  if "$@"; then
    results+=("PASS  $name")
  else
    results+=("FAIL  $name")
    failed=$((failed + 1))
  fi
}

# Sign-off's own verdict comes first, because the checks below read its
# parasitics, voltage files and bench figures
check "signoff run" signoff run "$config" -j "$jobs" -D flow="${BUILD:-build/flow}" $signoff_args
verdict=$(python3 -c "import json; print(json.load(open('$out/report.json'))['verdict'])" 2>&1)
echo "signoff: verdict SIGNOFF $verdict"

check scan-sim make $make_old SIGNOFF_OUT="$out" scan-sim
check reset-x make $make_old SIGNOFF_OUT="$out" reset-x
check check-slvt make $make_old SIGNOFF_OUT="$out" check-slvt
check check-sensor make $make_old SIGNOFF_OUT="$out" check-sensor
check report-clock make $make_old SIGNOFF_OUT="$out" report-clock
check check-ir-sensor make $make_old SIGNOFF_OUT="$out" check-ir-sensor
check check-throttle make $make_old SIGNOFF_OUT="$out" check-throttle
check check-fill make $make_old SIGNOFF_OUT="$out" check-fill
check views-test make $make_old SIGNOFF_OUT="$out" views-test

echo "signoff: summary"
printf '  %s\n' "${results[@]}"
echo "signoff: sign-off verdict SIGNOFF $verdict, $failed of ${#results[@]} steps failed"
[ "$failed" -eq 0 ] && [ "$verdict" = "PASS" ]

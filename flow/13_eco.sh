#!/usr/bin/env bash
# ECO stage with its routing retried
# The router can stop with DRT-1231 on a pin beside a new cell, on a net that
# the repair did not touch. Each such pin is added to a list whose nets the
# stage routes again, and the stage is run again, at most four times.
set -eu

build=$BUILD
pins=$build/13_eco_pins
: > "$pins"

for attempt in 1 2 3 4; do
  log=$build/logs/13_eco_attempt$attempt.log
  echo "eco: attempt $attempt, $(wc -l < "$pins") pins without access point listed"
  if ECO_PINS=$pins openroad -no_init -no_splash -threads "$THREADS" -exit -log "$log" flow/13_eco.tcl; then
    cp "$log" "$build/logs/13_eco.log"
    exit 0
  fi
  found=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$found" ]; then
    echo "eco: attempt $attempt failed for another reason, see $log"
    exit 1
  fi
  echo "eco: router found no access point on $found"
  echo "$found" >> "$pins"
done
echo "eco: still failing after $attempt attempts"
exit 1

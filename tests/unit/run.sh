#!/usr/bin/env bash
# Unit benches of the wrappers, views, fill stage, throttle and ring node
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_rtlc"
unit="$root/tests/unit"
mkdir -p "$build"

benches=${BENCHES:-"tb_reset_sync tb_fill_stage tb_throttle tb_payload_ram tb_droop_sensor tb_ring"}

# Source files of a bench, from a tree that holds rtl/, views/ and tb/
sources_of() {
  local bench=$1 base=$2
  case $bench in
    tb_reset_sync) echo "$unit/kit_cells.sv $base/rtl/reset_sync.sv" ;;
    tb_fill_stage) echo "$unit/kit_cells.sv $base/rtl/clock_gate.sv $base/rtl/fill_stage.sv" ;;
    tb_throttle) echo "$base/rtl/throttle.sv" ;;
    tb_payload_ram) echo "$base/views/fakeregfile_32x46.v $base/rtl/payload_ram.sv" ;;
    tb_droop_sensor) echo "$base/tb/droop_sensor_pkg.sv $base/views/droop_sensor_model.sv" ;;
    tb_ring) echo "$unit/kit_cells.sv $base/rtl/clock_gate.sv $base/rtl/synchronizer.sv $base/rtl/reset_sync.sv" \
                  "$base/rtl/ring_node.sv $base/rtl/sensor_control.sv" ;;
  esac
}

# Runs of a bench; the plusargs of one run are joined by commas
seeds_of() {
  case $1 in
    tb_fill_stage) echo "+seed=1 +seed=2" ;;
    tb_throttle) echo "+seed=1 +seed=2 +seed=3" ;;
    tb_ring) echo "+seed=1 +seed=2 +seed=3 +seed=4 +seed=5,+core_ps=5000 +seed=6,+core_ps=23000" \
                  "+seed=7,+core_ps=10000 +seed=9,+core_ps=10000 +seed=8,+core_ps=100000" ;;
    *) echo "+seed=1" ;;
  esac
}

# Planted faults of a bench, one a line: file, text, replacement, and the run that must catch it
# (the bench's first run if empty)
fault_of() {
  case $1 in
    tb_reset_sync) echo "rtl/reset_sync.sv|.SETN   (rst_in_n),|.SETN   (1'b1)," ;;
    tb_fill_stage) echo "rtl/fill_stage.sv|fill_in_ctrl\[0\] \& rst_n;|fill_in_ctrl[0];" ;;
    tb_throttle) echo "rtl/throttle.sv|HOLD_CYCLES = 8;|HOLD_CYCLES = 7;" ;;
    tb_payload_ram) echo "views/fakeregfile_32x46.v|(mem\[waddr_in\] \& ~wmask_in)|mem[waddr_in]" ;;
    tb_droop_sensor) echo "views/droop_sensor_model.sv|cycle_count + 1 >= temp_period|cycle_count >= temp_period" ;;
    tb_ring)
      echo "rtl/ring_node.sv|\& core_running \& core_held_n;|\& core_running;|"
      echo "rtl/sensor_control.sv|~ack_q \& ring_held_n;|~ack_q;|+seed=8,+core_ps=100000" ;;
  esac
}

# Build a bench with Verilator or Icarus; returns nonzero if it does not build
build_bench() {
  local simulator=$1 bench=$2 folder=$3 files=$4
  mkdir -p "$folder"
  if [ "$simulator" = verilator ]; then
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" --Mdir "$folder/obj" \
      $files "$unit/$bench.sv" > "$folder/build.log" 2>&1
  else
    iverilog -g2012 -s "$bench" -o "$folder/sim" $files "$unit/$bench.sv" > "$folder/build.log" 2>&1
  fi
}

# Run one seed; passes only if its last line, the simulator's own report aside, is BENCH PASS
run_seed() {
  local simulator=$1 folder=$2 bench=$3 args=${4//,/ } log=$5
  if [ "$simulator" = verilator ]; then
    timeout 120 "$folder/obj/V$bench" $args > "$log" 2>&1
  else
    timeout 120 vvp -n "$folder/sim" $args > "$log" 2>&1
  fi
  local status=$?
  local last
  last=$(grep -v '^- \|\$finish called' "$log" | tail -n 1)
  [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"
}

passed=0
failed=0
missed=()
listed=0

# Runs that are known to fail, one "bench args simulator" a line with its reason
is_listed() {
  grep -q "^$1 $2 $3 " "$unit/pending" 2>/dev/null
}

# With --broken, run each planted fault once on a copy of the tree, and the bench must catch it
if [ "${1:-}" = "--broken" ]; then
  for bench in $benches; do
    number=0
    while IFS='|' read -r file text replacement args <&3; do
      number=$((number + 1))
      folder="$build/broken/$bench.$number"
      rm -rf "$folder"
      mkdir -p "$folder"
      cp -r "$root/rtl" "$root/views" "$root/tb" "$folder/"

      # Plant the fault and make sure that it landed
      sed -i "s/$text/$replacement/" "$folder/$file"
      if cmp -s "$root/$file" "$folder/$file"; then
        echo "FAIL $bench: fault $number not planted in $file"
        failed=$((failed + 1))
        missed+=("$bench fault $number")
        continue
      fi

      echo "building $bench with fault $number in $file"
      if ! build_bench verilator "$bench" "$folder" "$(sources_of "$bench" "$folder")"; then
        echo "FAIL $bench: copy with fault $number does not build, see $folder/build.log"
        failed=$((failed + 1))
        missed+=("$bench fault $number")
        continue
      fi
      [ -n "$args" ] || args=$(seeds_of "$bench" | cut -d' ' -f1)
      if run_seed verilator "$folder" "$bench" "$args" "$folder/run.log"; then
        echo "FAIL $bench $args: passed with fault $number"
        failed=$((failed + 1))
        missed+=("$bench fault $number")
      else
        echo "pass $bench $args: caught fault $number ($(grep -m1 FAIL "$folder/run.log"))"
        passed=$((passed + 1))
      fi
    done 3<<< "$(fault_of "$bench")"
  done
  echo "$passed passed, $failed failed"
  for miss in "${missed[@]}"; do
    echo "  miss: $miss"
  done
  [ $failed -eq 0 ]
  exit
fi

# Run every bench and seed on both simulators
for simulator in verilator icarus; do
  for bench in $benches; do
    folder="$build/$simulator/$bench"
    echo "building $bench on $simulator"
    if ! build_bench "$simulator" "$bench" "$folder" "$(sources_of "$bench" "$root")"; then
      echo "FAIL $bench on $simulator: does not build, see $folder/build.log"
      failed=$((failed + 1))
      missed+=("$bench on $simulator")
      continue
    fi
    for args in $(seeds_of "$bench"); do
      log="$folder/run_${args//[^a-z0-9]/_}.log"
      if run_seed "$simulator" "$folder" "$bench" "$args" "$log"; then
        if is_listed "$bench" "$args" "$simulator"; then
          echo "FAIL $bench $args on $simulator: passes but is listed in tests/unit/pending"
          failed=$((failed + 1))
          missed+=("$bench $args on $simulator (stale pending row)")
        else
          echo "pass $bench $args on $simulator"
          passed=$((passed + 1))
        fi
      elif is_listed "$bench" "$args" "$simulator"; then
        echo "listed miss $bench $args on $simulator: $(grep -v '^- \|\$finish called' "$log" | tail -n 1)"
        listed=$((listed + 1))
      else
        echo "FAIL $bench $args on $simulator: $(grep -v '^- \|\$finish called' "$log" | tail -n 1)"
        failed=$((failed + 1))
        missed+=("$bench $args on $simulator")
      fi
    done
  done
done

echo "listed misses: $listed (tests/unit/pending)"
for miss in "${missed[@]}"; do
  echo "  miss: $miss"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

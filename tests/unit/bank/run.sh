#!/usr/bin/env bash
# Issue bank unit testbench
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${root}/build/unit_bank/sim"
here="${root}/tests/unit/bank"
models="${root}/tests/unit/kit_cells.sv ${root}/views/fakeregfile_32x46.v"
wrappers="${root}/rtl/clock_gate.sv ${root}/rtl/payload_ram.sv"

# Lint the bank and wakeup with the package
echo "lint: issue_bank and wakeup"
for bank in 0 3 4; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-MULTITOP -GBANK=${bank} \
    "${root}/rtl/iq_pkg.sv" "${root}/rtl/issue_bank.sv" ${wrappers} ${models} \
    --top-module issue_bank
done
verilator --lint-only -Wall -Wno-UNUSEDPARAM \
  "${root}/rtl/iq_pkg.sv" "${root}/rtl/wakeup.sv" --top-module wakeup

# Build the testbench on both simulators
sources="${root}/rtl/iq_pkg.sv ${root}/rtl/wakeup.sv ${root}/rtl/issue_bank.sv ${wrappers} ${models} ${here}/bank_tb.sv"
mkdir -p "${out}/verilator" "${out}/icarus"

echo "build: bank_tb on verilator"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module bank_tb -Mdir "${out}/verilator" -o bank_tb ${sources} \
  > "${out}/verilator/build.log" 2>&1 || { tail -40 "${out}/verilator/build.log"; exit 1; }

echo "build: bank_tb on icarus"
iverilog -g2012 -s bank_tb -o "${out}/icarus/bank_tb" ${sources} \
  > "${out}/icarus/build.log" 2>&1 || { tail -40 "${out}/icarus/build.log"; exit 1; }

# Pass only on a clean exit whose last line, the simulator's report aside, is BENCH PASS
failures=0
for simulator in verilator icarus; do
  echo "run: bank_tb on ${simulator}"
  log="${out}/${simulator}/run.log"
  status=0
  if [ "${simulator}" = verilator ]; then
    timeout 60 "${out}/verilator/bank_tb" > "${log}" 2>&1 || status=$?
  else
    timeout 60 vvp -n "${out}/icarus/bank_tb" > "${log}" 2>&1 || status=$?
  fi
  grep -v '^- \|\$finish called' "${log}"
  last="$(grep -v '^- \|\$finish called' "${log}" | tail -n 1)"
  if [ "${status}" -ne 0 ] || [ "${last}" != "BENCH PASS" ] || grep -qi "error" "${log}"; then
    echo "bank_tb failed on ${simulator} (exit ${status})"
    failures=$((failures + 1))
  fi
done
[ "${failures}" -eq 0 ]

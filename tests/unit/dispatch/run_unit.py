#!/usr/bin/env python3
# Dispatch unit benches

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent

BENCHES = {
    "tb_fusion": ["fusion.sv"],
    "tb_steering": ["steering.sv"],
    "tb_dispatch_compare": ["dispatch_compare.sv"],
    "tb_dispatch_buffer": ["dispatch_buffer.sv"],
    "tb_flags_table": ["flags_table.sv"],
}

parser = argparse.ArgumentParser()
parser.add_argument("benches", nargs="*", default=list(BENCHES))
parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder with iq_pkg.sv and the units")
parser.add_argument("--build", default=str(ROOT / "build" / "unit_dispatch"))
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

rtl = pathlib.Path(args.rtl)
results = {}

for bench in args.benches:
    if bench not in BENCHES:
        print(f"{bench}: unknown bench")
        results[bench] = "FAIL"
        continue

    # Collect the sources
    sources = [rtl / "iq_pkg.sv", HERE / "unit_dispatch_pkg.sv"]
    if bench == "tb_dispatch_buffer":
        sources += [HERE.parent / "kit_cells.sv", rtl / "clock_gate.sv"]
    sources += [rtl / name for name in BENCHES[bench]]
    sources.append(HERE / f"{bench}.sv")
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        print(f"{bench}: missing {', '.join(missing)}")
        results[bench] = "FAIL"
        continue

    # Build with Verilator
    out = pathlib.Path(args.build) / bench
    out.mkdir(parents=True, exist_ok=True)
    print(f"{bench}: building", flush=True)
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-j", str(args.threads), "--top-module", bench, "--Mdir", str(out), "-o", bench]
        + [str(path) for path in sources],
        capture_output=True, text=True)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        print(f"{bench}: build failed")
        results[bench] = "FAIL"
        continue

    # Run and read the last line
    print(f"{bench}: running", flush=True)
    try:
        run = subprocess.run([str(out / bench)], capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        print(f"{bench}: timed out")
        results[bench] = "FAIL"
        continue
    (out / "run.log").write_text(run.stdout + run.stderr)
    # Verilator's own report lines start with a dash
    lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        print(f"  {line}")
    passed = run.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
    results[bench] = "PASS" if passed else "FAIL"

# Summarize
print()
for bench, verdict in results.items():
    print(f"{verdict}  {bench}")
sys.exit(0 if results and all(v == "PASS" for v in results.values()) else 1)

#!/usr/bin/env python3
# Dispatch unit benches

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent

BENCHES = {
    "tb_fusion": ["clock_gate.sv", "dispatch_buffer.sv", "fusion.sv"],
    "tb_steering": ["steering.sv"],
    "tb_dispatch_compare": ["dispatch_compare.sv"],
    "tb_dispatch_buffer": ["clock_gate.sv", "dispatch_buffer.sv"],
    "tb_flags_table": ["flags_table.sv"],
}

# Planted faults that each bench must catch: file, text, replacement
FAULTS = {
    "tb_fusion": [
        ("fusion.sv", "assign fuse[k] = head_valid[k] & head_valid[k+1] & head_pair[k];",
         "assign fuse[k] = head_valid[k+1] & head_pair[k];"),
        ("dispatch_buffer.sv", "& (offered[k+1][U_COND +: 4] != COND_NV);", ";"),
    ],
    "tb_steering": [
        ("steering.sv", "assign cand_bank = place[GROUP-2:0];", "assign cand_bank = place[GROUP-1:1];"),
    ],
    "tb_dispatch_compare": [
        ("dispatch_compare.sv", "(bank_free_slot[b] == SLOT_BITS'(s))", "(bank_free_slot[b] == SLOT_BITS'(ENTRIES - 1 - s))"),
    ],
    "tb_dispatch_buffer": [
        ("dispatch_buffer.sv", "assign head_pair = pair_q[head_q];", "assign head_pair = pair_q[0];"),
    ],
    "tb_flags_table": [
        ("flags_table.sv", "resolved_q[t] <= 1'b0;", "resolved_q[t] <= 1'b1;"),
    ],
}

parser = argparse.ArgumentParser()
parser.add_argument("benches", nargs="*", default=list(BENCHES))
parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder with iq_pkg.sv and the units")
parser.add_argument("--build", default=str(ROOT / "build" / "unit_dispatch"))
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--broken", action="store_true", help="run each bench on copies that hold its planted faults, which it must catch")
args = parser.parse_args()

rtl = pathlib.Path(args.rtl)
build_root = pathlib.Path(args.build)
results = {}


# Build a bench on one RTL folder and run it; returns PASS, FAIL or a reason
def run_bench(bench, rtl_dir, out, quiet=False):
    sources = [rtl_dir / "iq_pkg.sv", HERE / "unit_dispatch_pkg.sv"]
    if "clock_gate.sv" in BENCHES[bench]:
        sources.append(HERE.parent / "kit_cells.sv")
    sources += [rtl_dir / name for name in BENCHES[bench]]
    sources.append(HERE / f"{bench}.sv")
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        return f"missing {', '.join(missing)}"

    # Build with Verilator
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
        return "build failed"

    # Run and read the last line
    print(f"{bench}: running", flush=True)
    try:
        run = subprocess.run([str(out / bench)], capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return "timed out"
    (out / "run.log").write_text(run.stdout + run.stderr)
    # Verilator's own report lines start with a dash
    lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    shown = [line for line in lines if line.startswith("MISS")][:3] + lines[-2:] if quiet else lines
    for line in shown:
        print(f"  {line}")
    passed = run.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
    return "PASS" if passed else "FAIL"


for bench in args.benches:
    if bench not in BENCHES:
        print(f"{bench}: unknown bench")
        results[bench] = "FAIL"
        continue

    if not args.broken:
        verdict = run_bench(bench, rtl, build_root / bench)
        if verdict not in ("PASS", "FAIL"):
            print(f"{bench}: {verdict}")
            verdict = "FAIL"
        results[bench] = verdict
        continue

    # Plant each fault in a copy of the RTL and make sure that it landed
    for number, (name, text, replacement) in enumerate(FAULTS[bench]):
        label = f"{bench} fault {number} in {name}"
        copy = build_root / "broken" / f"{bench}_{number}"
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(rtl, copy / "rtl")
        target = copy / "rtl" / name
        original = target.read_text()
        if original.count(text) != 1:
            print(f"{label}: fault text found {original.count(text)} times, not planted")
            results[label] = "FAIL"
            continue
        target.write_text(original.replace(text, replacement))
        print(f"{label}: {text} -> {replacement}")
        verdict = run_bench(bench, copy / "rtl", copy / "obj", quiet=True)
        if verdict == "FAIL":
            results[label] = "PASS"
        elif verdict == "PASS":
            print(f"{label}: the bench passed with the fault")
            results[label] = "FAIL"
        else:
            print(f"{label}: {verdict}")
            results[label] = "FAIL"

# Summarize
print()
for bench, verdict in results.items():
    print(f"{verdict}  {bench}")
sys.exit(0 if results and all(v == "PASS" for v in results.values()) else 1)

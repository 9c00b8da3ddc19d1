#!/usr/bin/env python3
"""Builds the testbench with BENCH_PROBES defined and runs the given tests.

The probes reach inside the design (the register port's read data against the
ctrl_clk edge that loads it into reg_rdata), which the sign-off builds of the
bench do not allow, so this build runs beside them. A test passes when its
output holds BENCH PASS and no BENCH FAIL, and the script fails on a missing
tool, a failed build, a crash or a time-out.
"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default=str(ROOT / "build/bench_probes"), help="build folder")
    parser.add_argument("--rtl-root", default=str(ROOT), help="tree whose rtl/ is built (the bench is this one's)")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each test")
    parser.add_argument("tests", nargs="*", default=["resets", "registers"])
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        sys.exit("run_bench_probes: FAIL verilator not found")
    design = json.loads((ROOT / "design.json").read_text())
    rtl_root = pathlib.Path(args.rtl_root)
    sources = [str(ROOT / "tb/probes/ICGx1_ASAP7_75t_L.sv")]
    sources += [str(rtl_root / name) for name in design["files"]]
    sources += [str(ROOT / name) for name in design["bench"]["files"]]
    period = design["clocks"][0]["period_ns"]
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    top = design["bench"]["top"]

    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "-DBENCH_PROBES", "--top-module", top, "--Mdir", str(work / "obj"), "-j", "4"]
                           + sources, capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        sys.exit(f"run_bench_probes: FAIL build, see {work / 'build.log'}")

    failures = 0
    for test in args.tests:
        log = work / f"{test}.log"
        try:
            run = subprocess.run([str(work / "obj" / f"V{top}"), f"+test={test}", f"+period_ns={period}"],
                                 cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
            output, code = run.stdout + run.stderr, run.returncode
        except subprocess.TimeoutExpired:
            output, code = "time-out", None
        log.write_text(output)
        lines = output.splitlines()
        passed = code == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
        failures += not passed
        first = next((line for line in lines if "BENCH FAIL" in line), output.strip().splitlines()[-1:] or [""])
        print(f"{'PASS' if passed else 'FAIL'} test={test}" + ("" if passed else f": {first if isinstance(first, str) else first[0]}, see {log}"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Build and run the four-state reset testbench and fail on any X or Z at a control output."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/reset_x_tb.sv"
VERDICT = re.compile(r"^RESET X (PASS|FAIL) (?:(\d+) of )?(\d+) checks over (\d+) clk cycles, "
                     r"ce_ready high in (\d+), (\d+) reads acknowledged$")
KNOWN_LINES = [re.compile(r"^MISS "), re.compile(r"^\S+:\d+: \$finish called at \d+")]


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return Path(log).read_text()


def sources(design_path):
    design = json.loads(design_path.read_text())
    if "files" not in design or not design["files"]:
        raise CheckError(f"{design_path} lists no RTL files")
    base = design_path.parent
    files = [base / name for name in design["files"]]
    macros = sorted((ROOT / "tb/macros").glob("*.sv"))
    if not macros:
        raise CheckError(f"no macro models in {ROOT / 'tb/macros'}")
    files += macros + [BENCH]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"missing source {', '.join(missing)}")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design.json that lists the RTL")
    parser.add_argument("--work", required=True, help="folder for the compiled bench and logs")
    parser.add_argument("--lanes", type=int, help="LANES of the top level; default: the RTL's own")
    parser.add_argument("--cycles", type=int, default=600, help="clk cycles after each release, at least")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = 0
    try:
        files = sources(Path(args.design))
        image = work / "reset_x.vvp"
        image.unlink(missing_ok=True)
        command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_x_tb", f"-Preset_x_tb.CYCLES={args.cycles}"]
        if args.lanes:
            command.append(f"-Preset_x_tb.LANES={args.lanes}")
        run(command + [str(path) for path in files], work / "compile.log", args.timeout)
        if not image.is_file():
            raise CheckError(f"iverilog wrote no {image}")
        print(f"PASS compile: {len(files)} files, see {work / 'compile.log'}")

        output = run(["vvp", "-n", str(image)], work / "simulation.log", args.timeout)
        verdicts = []
        for line in output.splitlines():
            match = VERDICT.match(line)
            if match:
                verdicts.append(match)
            elif line.startswith("MISS "):
                print(line)
            elif not any(pattern.match(line) for pattern in KNOWN_LINES):
                raise CheckError(f"unexpected simulator line: {line}")
        if len(verdicts) != 1:
            raise CheckError(f"{len(verdicts)} verdict lines in {work / 'simulation.log'}, expected one")
        verdict = verdicts[0]
        misses = int(verdict.group(2) or 0)
        checks, cycles = int(verdict.group(3)), int(verdict.group(4))
        ready, reads = int(verdict.group(5)), int(verdict.group(6))
        # Two reset rounds, each followed by at least the given cycles
        ok = verdict.group(1) == "PASS" and misses == 0 and checks > 0 and cycles >= 2 * args.cycles
        print(f"{'PASS' if ok else 'FAIL'} reset X: {misses} X, Z or non-low outputs in {checks} checks over "
              f"{cycles} clk cycles, limit 0 with at least {2 * args.cycles} cycles "
              f"(ce_ready high in {ready} cycles, {reads} of 3 register reads acknowledged)")
        failures += not ok
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL reset X: {error}")
        failures += 1
    print(f"check_reset_x: {failures} failed" if failures else "check_reset_x: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

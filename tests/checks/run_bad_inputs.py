#!/usr/bin/env python3
"""Run every own check on a bad input and fail if any of them passes it."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SCRIPTS = ROOT / "scripts"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
GCD_CONFIG = FLOW_HOME / "designs/asap7/gcd/config.mk"


# ORFS's own targets are not safe under a parallel make, so a make that calls
# this script (make -j3 test, say) must not hand its job server down
MAKE_ENVIRONMENT = {name: value for name, value in os.environ.items()
                    if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout,
                                env=MAKE_ENVIRONMENT)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s"
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def platform_libraries(variable, work):
    # The platform's own list, as the flow would read it for gcd
    command = ["make", "--no-print-directory", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={GCD_CONFIG}",
               f"WORK_HOME={work}", f"print-{variable}"]
    output = subprocess.run(command, stdout=subprocess.PIPE, text=True, check=True, env=MAKE_ENVIRONMENT).stdout
    for line in output.splitlines():
        if line.startswith(f"{variable}: "):
            return line.split(": ", 1)[1]
    sys.exit(f"run_bad_inputs: make printed no {variable}")


def build_gcd(work, threads, timeout):
    results = work / "results/asap7/gcd/base"
    if (results / "6_final.odb").is_file():
        return results
    print(f"building ORFS's gcd for asap7 in {work}")
    command = ["make", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={GCD_CONFIG}", f"WORK_HOME={work}",
               f"NUM_CORES={threads}"]
    code, _ = run(command, work.parent / "gcd_build.log", timeout)
    if code != 0 or not (results / "6_final.odb").is_file():
        sys.exit(f"run_bad_inputs: the gcd build failed, see {work.parent / 'gcd_build.log'}")
    return results


def cases(work, gcd, threads):
    python = sys.executable
    final = str(gcd / "6_final.odb")
    bad_mix = work / "bad_mix.odb"
    stray_holds = work / "stray_holds.odb"
    unmarked_holds = work / "unmarked_holds.odb"
    bad_supply = work / "bad_supply.odb"
    ss_libs = platform_libraries("WC_NLDM_LIB_FILES", work / "vars")
    ff_libs = platform_libraries("BC_NLDM_LIB_FILES", work / "vars")
    clock_base = [python, str(SCRIPTS / "check_clock.py"), "--ss-libs", ss_libs, "--ff-libs", ff_libs,
                  "--clock", "core_clock", "--port-inputs", "req_* resp_*", "--threads", str(threads)]
    clock = clock_base + ["--odb", final, "--sdc", str(gcd / "6_final.sdc"), "--spef", str(gcd / "6_final.spef")]
    reset_x = [python, str(SCRIPTS / "check_reset_x.py")]
    eco = [python, str(SCRIPTS / "check_eco_budget.py"), "--ss-libs", ss_libs, "--ff-libs", ff_libs, "--odb", final,
           "--sdc", str(gcd / "6_final.sdc"), "--threads", str(threads)]
    return [
        ("cells, SLVT and hold-buffer mix",
         [["openroad", "-python", "-exit", str(HERE / "cells/make_bad_mix.py"), final, str(bad_mix)],
          [python, str(SCRIPTS / "check_cells.py"), "--odb", str(bad_mix), "--macros", "0"]],
         ["FAIL SLVT share", "FAIL hold buffers"]),
        ("cells, hold buffers marked as the floorplan's",
         [["openroad", "-python", "-exit", str(HERE / "cells/make_bad_origin.py"), final, str(stray_holds), "stray"],
          [python, str(SCRIPTS / "check_cells.py"), "--odb", str(stray_holds), "--macros", "0"]],
         ["FAIL hold origins: 3 of 3 hold buffers of unknown origin", "FAIL hold marks", "FAIL hold buffers"]),
        ("cells, unmarked hold buffers without stage databases",
         [["openroad", "-python", "-exit", str(HERE / "cells/make_bad_origin.py"), final, str(unmarked_holds),
           "unmarked"],
          [python, str(SCRIPTS / "check_cells.py"), "--odb", str(unmarked_holds), "--macros", "0"]],
         ["FAIL hold origins: cannot be told: 3 unmarked, and no stage database", "FAIL hold buffers"]),
        ("cells, no macros in gcd",
         [[python, str(SCRIPTS / "check_cells.py"), "--odb", final]], ["FAIL macros"]),
        ("cells, missing database",
         [[python, str(SCRIPTS / "check_cells.py"), "--odb", str(work / "missing.odb")]], ["FAIL database"]),
        ("clock, gcd without SRAMs and over a 1 ps skew limit",
         [clock + ["--skew-limit", "1", "--work", str(work / "clock_gcd")]],
         ["FAIL SS SRAM offset: no SRAM clock pins found", "FAIL FF SRAM offset: no SRAM clock pins found",
          "FAIL SS skew", "FAIL FF skew"]),
        ("clock, database before CTS",
         [clock_base + ["--odb", str(gcd / "3_place.odb"), "--sdc", str(gcd / "3_place.sdc"), "--skew-limit", "50",
                        "--work", str(work / "clock_placed")]],
         ["FAIL SS clock tree", "FAIL FF clock tree"]),
        ("clock, missing library",
         [clock + ["--skew-limit", "50", "--ss-libs", str(work / "missing.lib"), "--work", str(work / "clock_lib")]],
         ["FAIL SS corner: missing SS libraries"]),
        ("clock, missing SDC",
         [clock + ["--skew-limit", "50", "--sdc", str(work / "missing.sdc"), "--work", str(work / "clock_sdc")]],
         ["FAIL inputs"]),
        ("ECO budget, gcd over a zero budget",
         [eco + ["--spef", str(gcd / "6_final.spef"), "--budget", "0", "--srams", "0", "--work", str(work / "eco_gcd")]],
         ["FAIL SS broadcast bus", "FAIL ECO budget"]),
        ("ECO revision, gcd over a 1 ps transition limit and 500 ps of hold uncertainty",
         [eco + ["--spef", str(gcd / "6_final.spef"), "--revision", "--srams", "0", "--no-bus", "--slew-limit", "1",
                 "--hold-uncertainty", "500", "--work", str(work / "eco_revision")]],
         ["FAIL SS transition", "FAIL FF hold"]),
        ("ECO budget, gcd without SRAMs",
         [eco + ["--spef", str(gcd / "6_final.spef"), "--no-bus", "--work", str(work / "eco_srams")]],
         ["FAIL SS SRAMs: no SRAM input pins", "FAIL FF SRAMs: no SRAM input pins"]),
        ("ECO budget, missing SPEF",
         [eco + ["--spef", str(work / "missing.spef"), "--work", str(work / "eco_spef")]],
         ["FAIL inputs", "FAIL ECO budget: cannot be counted"]),
        ("ECO budget, openroad time-out",
         [eco + ["--spef", str(gcd / "6_final.spef"), "--timeout", "1", "--work", str(work / "eco_timeout")]],
         ["FAIL SS corner: openroad timed out", "FAIL FF corner: openroad timed out"]),
        ("reset X, ready flop without reset",
         [reset_x + ["--design", str(HERE / "reset_x/design.json"), "--work", str(work / "reset_unreset")]],
         ["FAIL reset X", "MISS ce_ready"]),
        ("reset X, missing source",
         [reset_x + ["--design", str(HERE / "reset_x/missing.json"), "--work", str(work / "reset_missing")]],
         ["FAIL reset X: missing source"]),
        ("reset X, simulation time-out",
         [reset_x + ["--cycles", "2000000", "--timeout", "10", "--work", str(work / "reset_timeout")]],
         ["FAIL reset X: vvp timed out"]),
        ("floorplan, gcd database",
         [[python, str(SCRIPTS / "check_floorplan.py"), "--work", str(work), "--config",
           str(ROOT / "flow/config.mk"), "--odb", final]],
         ["FAIL macro set"]),
        ("floorplan, gcd's routed wires above a top layer of M3",
         [[python, str(SCRIPTS / "check_floorplan.py"), "--work", str(work), "--config",
           str(ROOT / "flow/config.mk"), "--odb", final, "--top-layer", "M3"]],
         ["FAIL nothing above M3"]),
        ("floorplan, gcd's global placement with one VDD pin off the supply",
         [["openroad", "-python", "-exit", str(HERE / "floorplan/make_bad_supply.py"), str(gcd / "3_3_place_gp.odb"),
           str(bad_supply)],
          [python, str(SCRIPTS / "check_floorplan.py"), "--work", str(work), "--config", str(ROOT / "flow/config.mk"),
           "--global-placement", "--odb", str(bad_supply)]],
         ["FAIL supply pins: 1 unconnected"]),
        ("scan shift, chain file with a wrong header",
         [[python, str(SCRIPTS / "scan_shift_sim.py"), "--odb", final, "--chains", str(HERE / "scan/bad_chains.tsv"),
           "--work", str(work / "scan_shift")]],
         ["scan shift: FAIL"]),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--gcd", help="ORFS results folder of a finished gcd run; default: build one in --work")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each step")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    gcd = Path(args.gcd).resolve() if args.gcd else build_gcd(work / "gcd", args.threads, args.timeout)

    misses = 0
    for number, (name, steps, expected) in enumerate(cases(work, gcd, args.threads), start=1):
        log = work / f"case_{number}.log"
        output = ""
        for step, command in enumerate(steps, start=1):
            code, output = run(command, log, args.timeout)
            if step < len(steps) and code != 0:
                break
        # The last step is the check: it must fail, and say why
        absent = [text for text in expected if text not in output]
        if code == 0 or code is None or absent:
            misses += 1
            reason = "passed the bad input" if code == 0 else output if code is None else f"lacks {absent}"
            print(f"MISS {name}: {reason}, see {log}")
            continue
        # The lines that were looked for come first
        fail_lines = [line for line in output.splitlines() if "FAIL" in line or line.startswith("MISS")]
        fail_lines.sort(key=lambda line: not any(text in line for text in expected))
        print(f"OK {name}: exit {code}")
        for line in fail_lines[:6]:
            print(f"    {line if len(line) <= 160 else line[:157] + '...'}")
    print(f"run_bad_inputs: {misses} checks passed a bad input" if misses else "run_bad_inputs: every check failed its bad input")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

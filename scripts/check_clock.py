#!/usr/bin/env python3
"""Measure the clock tree at the slow and fast corners and hold it to the transition, skew and SRAM offset limits."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
SRAM_LIBS = [PLATFORM / "lib/NLDM/fakeram_256x128.lib", PLATFORM / "lib/NLDM/fakeram7_256x32.lib"]

TRANSITION_LIMIT_PS = 60.0
# The flow's window starts here: route-7 kept 34.8 ps of SRAM-input hold at FF
# with 10 ps of uncertainty at 56.5 ps of offset, which scripts/check_eco_budget.py holds
SRAM_EARLY_PS = 36.0
EXPECTED_SRAMS = 12

NUMBER = r"-?\d+(?:\.\d+)?"
LINES = {
    "parasitics": re.compile(r"^CLOCK parasitics (spef \S+|estimated placement)$"),
    "tree": re.compile(r"^CLOCK tree (\d+)$"),
    "transition": re.compile(rf"^CLOCK transition (\d+) (\d+) (\d+) ({NUMBER}) (\S+)$"),
    "flops": re.compile(rf"^CLOCK flops (\d+) (\d+)(?: ({NUMBER}) ({NUMBER}) ({NUMBER}))?$"),
    "ports": re.compile(rf"^CLOCK ports (\d+) (\d+)(?: ({NUMBER}) ({NUMBER}) ({NUMBER}))?$"),
    "srams": re.compile(rf"^CLOCK srams (\d+) (\d+)(?: ({NUMBER}) ({NUMBER}) ({NUMBER}))?$"),
    "done": re.compile(r"^CLOCK done$"),
}


class CheckError(Exception):
    pass


class Report:

    def __init__(self):
        self.failures = 0

    def result(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        self.failures += not ok


def measure(corner, libraries, args, work):
    environment = dict(os.environ,
                       CLOCK_ODB=str(Path(args.odb).resolve()), CLOCK_SDC=str(Path(args.sdc).resolve()),
                       CLOCK_LIBS=" ".join(str(path) for path in libraries), CLOCK_RC=str(PLATFORM / "setRC.tcl"),
                       CLOCK_NAME=args.clock, CLOCK_PORT_INPUTS=args.port_inputs,
                       CLOCK_TRANSITION_LIMIT=str(TRANSITION_LIMIT_PS), CLOCK_SPEF=args.spef or "")
    log = work / f"clock_{corner}.log"
    command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads), str(ROOT / "scripts/check_clock.tcl")]
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"openroad timed out after {args.timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"cannot start openroad: {error}")
    if result.returncode != 0:
        raise CheckError(f"openroad exited with {result.returncode}, see {log}")

    found = {}
    for line in log.read_text().splitlines():
        if not line.startswith("CLOCK "):
            continue
        for name, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                if name in found:
                    raise CheckError(f"two '{name}' lines in {log}")
                found[name] = match
                break
        else:
            raise CheckError(f"unparsed line in {log}: {line}")
    missing = [name for name in LINES if name not in found]
    if missing:
        raise CheckError(f"no {', '.join(missing)} section in {log}")
    return found


def arrivals(match):
    count, unclocked = int(match.group(1)), int(match.group(2))
    if count == 0:
        return count, unclocked, None
    return count, unclocked, tuple(float(match.group(k)) for k in (3, 4, 5))


def check_corner(report, corner, found, args):
    label = corner.upper()
    print(f"{label} parasitics: {found['parasitics'].group(1)}")

    # The tree builder names its nets clknet_*, so none means the database is from before CTS
    tree_nets = int(found["tree"].group(1))
    report.result(tree_nets > 0, f"{label} clock tree", f"{tree_nets} clock nets built by CTS (clknet_*)")

    transition = found["transition"]
    nets, pins, over = (int(transition.group(k)) for k in (1, 2, 3))
    worst, worst_pin = float(transition.group(4)), transition.group(5)
    report.result(pins > 0 and over == 0, f"{label} clock transition",
                  f"worst {worst:.1f} ps at {worst_pin}, {over} of {pins} pins on {nets} clock nets over the "
                  f"limit of {TRANSITION_LIMIT_PS:.0f} ps")

    flops, unclocked, flop_times = arrivals(found["flops"])
    if flop_times is None:
        report.result(False, f"{label} insertion delay", f"no flop of {args.clock} has a clock arrival")
        return
    report.result(unclocked == 0, f"{label} insertion delay",
                  f"min {flop_times[0]:.1f}, mean {flop_times[1]:.1f}, max {flop_times[2]:.1f} ps at {flops} flops "
                  f"of {args.clock}, {unclocked} without a clock arrival (recorded, no limit)")
    skew = flop_times[2] - flop_times[0]
    report.result(skew <= args.skew_limit, f"{label} skew",
                  f"{skew:.1f} ps over {flops} flops, limit {args.skew_limit:.0f} ps")

    ports, unclocked, port_times = arrivals(found["ports"])
    if port_times is None:
        report.result(False, f"{label} port register skew", "no port registers found")
    else:
        skew = port_times[2] - port_times[0]
        report.result(skew <= args.skew_limit and unclocked == 0, f"{label} port register skew",
                      f"{skew:.1f} ps over {ports} port registers (mean {port_times[1]:.1f} ps), "
                      f"limit {args.skew_limit:.0f} ps")

    srams, unclocked, sram_times = arrivals(found["srams"])
    name = f"{label} SRAM offset"
    if sram_times is None:
        report.result(False, name, "no SRAM clock pins found" + (f", {unclocked} unclocked" if unclocked else ""))
        return
    if srams != args.srams or unclocked:
        report.result(False, name, f"{srams} clocked SRAM clock pins and {unclocked} unclocked, expected {args.srams}")
        return
    early = flop_times[1] - sram_times[1]
    text = (f"SRAMs arrive {early:.1f} ps before the flops (mean {sram_times[1]:.1f} ps over {srams} SRAMs, "
            f"range {sram_times[0]:.1f} to {sram_times[2]:.1f})")
    if corner == "ff":
        report.result(early >= SRAM_EARLY_PS, name, f"{text}, limit at least {SRAM_EARLY_PS:.0f} ps")
    else:
        report.result(True, name, f"{text}, recorded, the limit applies at FF")


def library_list(text, corner):
    paths = [Path(word) for word in text.split()]
    if not paths:
        raise CheckError(f"no {corner} libraries given")
    paths += SRAM_LIBS
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise CheckError(f"missing {corner} libraries: {', '.join(missing)}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="database after CTS or routing")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/luffing_pmi_func.sdc"))
    parser.add_argument("--ss-libs", required=True, help="the platform's WC_NLDM_LIB_FILES, space separated")
    parser.add_argument("--ff-libs", required=True, help="the platform's BC_NLDM_LIB_FILES, space separated")
    parser.add_argument("--spef", help="parasitics; default: estimated from placement")
    parser.add_argument("--skew-limit", type=float, required=True, help="ps, for the flops and the port registers")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--port-inputs", default="ce_* rpt_*", help="input ports whose capture flops are port registers")
    parser.add_argument("--srams", type=int, default=EXPECTED_SRAMS, help="SRAM clock pins expected")
    parser.add_argument("--work", required=True, help="folder for the logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each openroad session")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = Report()
    for path in (args.odb, args.sdc, args.spef):
        if path and not Path(path).is_file():
            report.result(False, "inputs", f"no file {path}")
    if not report.failures:
        # One corner for each openroad session
        for corner, text in (("ss", args.ss_libs), ("ff", args.ff_libs)):
            try:
                found = measure(corner, library_list(text, corner.upper()), args, work)
            except (CheckError, OSError) as error:
                report.result(False, f"{corner.upper()} corner", str(error))
                continue
            check_corner(report, corner, found, args)
    print(f"check_clock: {report.failures} failed" if report.failures else "check_clock: all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

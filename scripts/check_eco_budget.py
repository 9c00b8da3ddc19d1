#!/usr/bin/env python3
"""Count what the post-sign-off ECO would repair, at its tighter transition and hold figures, against its budget.

With --revision it judges the ECO revision instead: no net over the ECO's transition limit and no hold miss at FF
with the ECO's uncertainty. Sign-off times the ECO revision with its constraint files' 10 ps, but its sdc check
holds those files only to the locked limits' 6 ps, since the first clock entry that matches binds; this check holds
the 10 ps itself."""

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

EXPECTED_SRAMS = 12
LISTED = 10

NUMBER = r"-?\d+(?:\.\d+)?"
COMMON = {
    "parasitics": re.compile(r"^ECO parasitics (spef \S+|estimated placement)$"),
    "srams": re.compile(r"^ECO srams (\d+) (\d+)$"),
    "done": re.compile(r"^ECO done$"),
}
LINES = {
    "transition": dict(COMMON, **{
        "bus": re.compile(r"^ECO bus (\d+) (\d+)$"),
        "nets": re.compile(r"^ECO nets (\d+) (\d+) (\d+) (\d+) (\d+)$"),
        "slew_worst": re.compile(rf"^ECO slew_worst ({NUMBER}) (\S+) (\S+) (\S+)$"),
    }),
    "hold": dict(COMMON, **{
        "uncertainty": re.compile(r"^ECO uncertainty (\d+) (\d+) (\d+)$"),
        "hold": re.compile(rf"^ECO hold (\d+) (\d+) ({NUMBER}|none) (\S+)$"),
        "hold_worst": re.compile(rf"^ECO hold_worst ({NUMBER}) (\S+)$"),
        "sram_hold": re.compile(rf"^ECO sram_hold (\d+) (\d+) (\d+) ({NUMBER}|none) (\S+)$"),
    }),
}
REPEATED = {"slew_worst", "hold_worst"}


class CheckError(Exception):
    pass


class Report:

    def __init__(self):
        self.failures = 0

    def result(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        self.failures += not ok


def measure(corner, mode, libraries, args, work):
    environment = dict(os.environ,
                       ECO_ODB=str(Path(args.odb).resolve()), ECO_SDC=str(Path(args.sdc).resolve()),
                       ECO_LIBS=" ".join(str(path) for path in libraries), ECO_RC=str(PLATFORM / "setRC.tcl"),
                       ECO_SPEF=str(Path(args.spef).resolve()) if args.spef else "", ECO_MODE=mode,
                       ECO_WORK=str(work.resolve()), ECO_LISTED=str(LISTED),
                       ECO_SLEW_LIMIT=str(args.slew_limit), ECO_HOLD_UNCERTAINTY=str(args.hold_uncertainty))
    log = work / f"eco_{corner}.log"
    command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads), str(ROOT / "scripts/check_eco_budget.tcl")]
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

    patterns = LINES[mode]
    found = {name: [] for name in patterns}
    for line in log.read_text().splitlines():
        if not line.startswith("ECO "):
            continue
        for name, pattern in patterns.items():
            match = pattern.match(line)
            if match:
                if found[name] and name not in REPEATED:
                    raise CheckError(f"two '{name}' lines in {log}")
                found[name].append(match)
                break
        else:
            raise CheckError(f"unparsed line in {log}: {line}")
    missing = [name for name in patterns if name not in REPEATED and not found[name]]
    if missing:
        raise CheckError(f"no {', '.join(missing)} section in {log}")
    return {name: matches if name in REPEATED else matches[0] for name, matches in found.items()}


def check_srams(report, label, found, args):
    srams, inputs = (int(found["srams"].group(k)) for k in (1, 2))
    if args.srams == 0:
        report.result(srams == 0, f"{label} SRAMs", f"{srams} SRAM macros (fakeram*), none expected")
    else:
        report.result(srams == args.srams and inputs > 0, f"{label} SRAMs",
                      f"{srams} SRAM macros (fakeram*) with {inputs} input pins, expected {args.srams}"
                      if srams else f"no SRAM input pins, {args.srams} SRAM macros expected")
    return srams == args.srams


def check_transition(report, found, args):
    print(f"SS parasitics: {found['parasitics'].group(1)}")
    check_srams(report, "SS", found, args)

    bits, bus_nets = (int(found["bus"].group(k)) for k in (1, 2))
    if args.no_bus:
        report.result(bits == 0, "SS broadcast bus", f"{bits} bits found, none expected")
    else:
        report.result(bits > 0, "SS broadcast bus",
                      f"{bits} bits on {bus_nets} nets, from u_store flops through repeaters to two or more lanes"
                      if bits else "no broadcast bus found from u_store to the lanes")

    nets, over, sram_over, bus_over, constant = (int(found["nets"].group(k)) for k in (1, 2, 3, 4, 5))
    limit = f"{args.slew_limit:.0f} ps"
    if nets == 0:
        report.result(False, "SS transition", "no signal net with a sink was measured")
        return None
    if args.revision:
        report.result(over == 0, "SS transition",
                      f"{over} of {nets} nets have a sink over {limit}, {constant} of them held constant in this "
                      f"mode; the ECO revision allows none")
    else:
        report.result(True, "SS transition",
                      f"{over} of {nets} nets have a sink over {limit}, {constant} of them held constant in this "
                      f"mode, all counted against the budget")
    for match in found["slew_worst"]:
        value = match.group(4)
        note = f", constant {value}" if value in ("0", "1") else ""
        print(f"    {float(match.group(1)):7.1f} ps  {match.group(2)} (at {match.group(3)}{note})")
    report.result(sram_over == 0 and bus_over == 0, "SS SRAM and bus transition",
                  f"{sram_over} nets to SRAM inputs and {bus_over} broadcast bus nets over {limit}, "
                  f"which the base must repair itself")
    return over


def check_hold(report, found, args):
    print(f"FF parasitics: {found['parasitics'].group(1)}")
    srams_found = check_srams(report, "FF", found, args)

    clocks, kept, raised = (int(found["uncertainty"].group(k)) for k in (1, 2, 3))
    print(f"FF hold uncertainty: {args.hold_uncertainty:.0f} ps on {clocks} clocks, "
          f"{raised} pin figures raised to it and {kept} at or above it kept")

    hold = found["hold"]
    endpoints, violations, worst, worst_pin = int(hold.group(1)), int(hold.group(2)), hold.group(3), hold.group(4)
    missing = None
    if endpoints == 0 or worst == "none":
        report.result(False, "FF hold", f"no timed hold endpoint among {endpoints}")
    else:
        missing = violations
        if args.revision:
            report.result(violations == 0, "FF hold",
                          f"{violations} of {endpoints} endpoints with negative slack at "
                          f"{args.hold_uncertainty:.0f} ps of uncertainty, worst {float(worst):.1f} ps at "
                          f"{worst_pin}; the ECO revision allows none")
        else:
            report.result(True, "FF hold", f"{violations} of {endpoints} endpoints with negative slack, worst "
                                           f"{float(worst):.1f} ps at {worst_pin}, counted against the budget")
        for match in found["hold_worst"]:
            print(f"    {float(match.group(1)):7.1f} ps  {match.group(2)}")

    sram = found["sram_hold"]
    pins, unconstrained, negative = (int(sram.group(k)) for k in (1, 2, 3))
    worst, worst_pin = sram.group(4), sram.group(5)
    if args.srams == 0 and pins == 0:
        report.result(srams_found, "FF SRAM hold", "no SRAM inputs, as given")
    elif worst == "none":
        report.result(False, "FF SRAM hold", f"no SRAM input pin with a hold check among {pins}")
    else:
        report.result(negative == 0, "FF SRAM hold",
                      f"{negative} of {pins - unconstrained} timed SRAM inputs with negative slack, worst "
                      f"{float(worst):.1f} ps at {worst_pin} ({unconstrained} untimed, clock pins left out)")
    return missing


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
    parser.add_argument("--budget", type=int, default=7090,
                        help="instances the ECO may touch (3%% of route-7's 236,358 standard cells)")
    parser.add_argument("--slew-limit", type=float, default=90.0, help="ps, the ECO's transition limit at SS")
    parser.add_argument("--hold-uncertainty", type=float, default=10.0, help="ps, the ECO's hold uncertainty at FF")
    parser.add_argument("--srams", type=int, default=EXPECTED_SRAMS, help="SRAM macros expected")
    parser.add_argument("--no-bus", action="store_true", help="the design has no broadcast bus")
    parser.add_argument("--revision", action="store_true",
                        help="judge the ECO revision itself: no net over the transition limit and no hold miss "
                             "at FF with the ECO's uncertainty, the budget line left out")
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
    counts = {}
    if not report.failures:
        if not args.spef:
            print("NOTE: no SPEF given, so every figure rests on wires estimated from placement")
        # One corner for each openroad session
        for corner, mode, text, check in (("ss", "transition", args.ss_libs, check_transition),
                                          ("ff", "hold", args.ff_libs, check_hold)):
            try:
                found = measure(corner, mode, library_list(text, corner.upper()), args, work)
            except (CheckError, OSError) as error:
                report.result(False, f"{corner.upper()} corner", str(error))
                continue
            counts[corner] = check(report, found, args)

    if args.revision:
        pass
    elif counts.get("ss") is None or counts.get("ff") is None:
        report.result(False, "ECO budget", "cannot be counted without both corners")
    else:
        total = counts["ss"] + counts["ff"]
        report.result(total <= args.budget, "ECO budget",
                      f"{counts['ss']} nets over {args.slew_limit:.0f} ps and {counts['ff']} hold endpoints at "
                      f"{args.hold_uncertainty:.0f} ps make {total}, budget {args.budget}")
    print(f"check_eco_budget: {report.failures} failed" if report.failures else "check_eco_budget: all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

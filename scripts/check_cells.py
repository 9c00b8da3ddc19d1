#!/usr/bin/env python3
"""Hold the routed block's cell mix to the SLVT and hold-buffer limits and report its areas and outlines."""

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

SLVT_LIMIT_PCT = 35.0
HOLD_AREA_LIMIT_PCT = 8.0
EXPECTED_MACROS = 12

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
REPEATER = re.compile(r"^(BUF|HB)")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class Report:

    def __init__(self):
        self.failures = 0

    def result(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        self.failures += not ok


def launch(args, timeout):
    # The odb module exists only inside openroad, so we run ourselves there and keep the clock on it
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + args
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL check_cells: openroad timed out after {timeout} s")
        return 1
    except OSError as error:
        print(f"FAIL check_cells: cannot start openroad: {error}")
        return 1
    summary = None
    for line in result.stdout.splitlines():
        if line.startswith(("PASS ", "FAIL ", "check_cells: ")):
            print(line)
        if line.startswith("check_cells: "):
            summary = line
    if result.returncode != 0 or summary != "check_cells: all passed":
        if summary is None:
            print(result.stdout[-3000:])
            print(f"FAIL check_cells: openroad exited with {result.returncode} before the summary")
        return 1
    return 0


def measure(block):
    dbu = block.getDbUnitsPerMicron()
    groups = {name: [0, 0.0] for name in ("standard", "tap", "fill", "macro")}
    vt_count = {}
    hold_count, hold_area = 0, 0.0
    odd_holds = []
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            group = "macro"
        elif name.startswith("TAPCELL"):
            group = "tap"
        elif name.startswith(("FILLER", "DECAP")):
            group = "fill"
        elif STANDARD_CELL.match(name):
            group = "standard"
            vt = STANDARD_CELL.match(name).group(1)
            vt_count[vt] = vt_count.get(vt, 0) + 1
            if inst.getName().startswith("hold"):
                if REPEATER.match(name):
                    hold_count += 1
                    hold_area += area
                else:
                    odd_holds.append(f"{inst.getName()} ({name})")
        else:
            unknown.add(name)
            continue
        groups[group][0] += 1
        groups[group][1] += area
    return groups, vt_count, hold_count, hold_area, odd_holds, unknown


def outline(box, dbu):
    return (f"({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f}), "
            f"{box.dx() / dbu:.3f} x {box.dy() / dbu:.3f} um")


def check(args):
    report = Report()
    if not os.path.isfile(args.odb):
        report.result(False, "database", f"no file {args.odb}")
        return report
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        report.result(False, "database", f"{args.odb} holds no block")
        return report
    dbu = block.getDbUnitsPerMicron()
    groups, vt_count, hold_count, hold_area, odd_holds, unknown = measure(block)

    report.result(not unknown, "masters", f"{len(unknown)} unknown masters {sorted(unknown)[:10]}" if unknown
                  else "every instance is a standard cell, tap, filler, decap or macro")

    cells, cell_area = groups["standard"]
    report.result(cells > 0, "standard cells",
                  f"{cells} cells, {cell_area:.1f} um2, " +
                  ", ".join(f"{VT_NAMES[vt]} {count}" for vt, count in sorted(vt_count.items())))
    if cells == 0:
        return report

    slvt = vt_count.get("SL", 0)
    share = 100.0 * slvt / cells
    report.result(share <= SLVT_LIMIT_PCT, "SLVT share",
                  f"{slvt} of {cells} standard cells, {share:.2f}%, limit {SLVT_LIMIT_PCT:.0f}%")

    share = 100.0 * hold_area / cell_area
    report.result(share <= HOLD_AREA_LIMIT_PCT, "hold buffers",
                  f"{hold_count} cells, {hold_area:.1f} um2, {share:.2f}% of the standard-cell area, "
                  f"limit {HOLD_AREA_LIMIT_PCT:.0f}%")
    report.result(not odd_holds, "hold names",
                  f"{len(odd_holds)} hold instances that are no buffer: {odd_holds[:5]}" if odd_holds
                  else "every instance named hold* is a buffer or delay cell")

    count, area = groups["tap"]
    report.result(count > 0, "taps", f"{count} cells, {area:.1f} um2")
    count, area = groups["fill"]
    if args.placed:
        report.result(True, "fill", f"{count} filler and decap cells, {area:.1f} um2, none needed before routing")
    else:
        report.result(count > 0, "fill", f"{count} filler and decap cells, {area:.1f} um2")
    count, area = groups["macro"]
    report.result(count == args.macros, "macros", f"{count} macros, {area:.1f} um2, expected {args.macros}")

    die, core = block.getDieArea(), block.getCoreArea()
    inside = (die.xMin() <= core.xMin() < core.xMax() <= die.xMax()
              and die.yMin() <= core.yMin() < core.yMax() <= die.yMax())
    report.result(inside, "outline", f"die {outline(die, dbu)}, core {outline(core, dbu)}")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database (6_final.odb)")
    parser.add_argument("--macros", type=int, default=EXPECTED_MACROS, help="macros the block must hold")
    parser.add_argument("--placed", action="store_true", help="database before fill insertion")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for openroad")
    args = parser.parse_args()

    if odb is None:
        return launch(sys.argv[1:], args.timeout)

    report = check(args)
    print(f"check_cells: {report.failures} failed" if report.failures else "check_cells: all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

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

# Hold buffers
# The resizer names them hold<N> behind a module path, mostly that of their
# loads (u_ingress/hold130767), and flow/hold_origin.tcl marks each with the
# stage that inserted it. Registers such as base_hold[3] keep the word inside.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
HOLD_STAGES = ("cts", "grt", "eco")

# Stage databases, in flow order, for buffers without a mark. The ECO's is
# there only if the ECO ran.
STAGE_FILES = (("place", "3_place.odb"), ("cts", "4_cts.odb"), ("grt", "5_1_grt.odb"), ("eco", "5_4_eco.odb"))
OPTIONAL_STAGES = ("eco",)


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
    holds = []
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
            mark = odb.dbStringProperty.find(inst, "hold_origin")
            if mark is not None or HOLD_NAME.search(inst.getName()):
                holds.append({"id": inst.getId(), "name": inst.getName(), "master": name, "area": area,
                              "origin": mark.getValue() if mark is not None else None})
        else:
            unknown.add(name)
            continue
        groups[group][0] += 1
        groups[group][1] += area
    return groups, vt_count, holds, unknown


def stage_marks(block):
    marks = {}
    for prop in odb.dbProperty.getProperties(block):
        name = prop.getName()
        if name.startswith("hold_buffers_"):
            value = odb.dbIntProperty.find(block, name)
            marks[name[len("hold_buffers_"):]] = value.getValue() if value is not None else None
    order = {stage: index for index, stage in enumerate(HOLD_STAGES)}
    return dict(sorted(marks.items(), key=lambda item: order.get(item[0], len(order))))


def stage_holds(folder):
    stages = []
    for stage, file_name in STAGE_FILES:
        path = os.path.join(folder, file_name)
        if not os.path.isfile(path):
            if stage in OPTIONAL_STAGES:
                continue
            return None, f"no stage database {path}"
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        chip = database.getChip()
        block = chip.getBlock() if chip else None
        if block is None:
            return None, f"{path} holds no block"
        names = {(inst.getId(), inst.getName()) for inst in block.getInsts() if HOLD_NAME.search(inst.getName())}
        odb.dbDatabase.destroy(database)
        stages.append((stage, file_name, names))
    return stages, None


def assign_origins(holds, folder):
    """Give each unmarked hold buffer the first stage whose database holds it, by instance id and name."""
    unmarked = [hold for hold in holds if hold["origin"] is None]
    if not unmarked:
        return "all marked" if holds else "none", None
    stages, reason = stage_holds(folder)
    if stages is None:
        return None, f"{len(unmarked)} unmarked, and {reason}"
    # A buffer that the placed database holds already came from no hold repair
    for hold in unmarked:
        key = (hold["id"], hold["name"])
        first = next((stage for stage, _, names in stages if key in names), None)
        hold["origin"] = first if first in HOLD_STAGES else "in 3_place.odb" if first else "in no stage database"
    counts, previous = [], set()
    for stage, file_name, names in stages:
        counts.append(f"{file_name} {len(names)} ({len(names - previous)} new, {len(previous - names)} gone)")
        previous = names
    return f"{len(unmarked)} unmarked, named in " + ", ".join(counts), None


def check_holds(report, block, holds, folder, cell_area):
    source, reason = assign_origins(holds, folder)
    if reason:
        report.result(False, "hold origins", f"cannot be told: {reason}")
    else:
        strays = [hold for hold in holds if hold["origin"] not in HOLD_STAGES]
        report.result(not strays, "hold origins",
                      f"{len(strays)} of {len(holds)} hold buffers of unknown origin: " +
                      ", ".join(f"{hold['name']} ({hold['origin']})" for hold in strays[:5])
                      if strays else f"{len(holds)} hold buffers, {source}")

    counts = {stage: [hold for hold in holds if hold["origin"] == stage] for stage in HOLD_STAGES}
    marks = stage_marks(block)
    if marks:
        odd = [stage for stage, marked in marks.items()
               if stage not in HOLD_STAGES or marked is None or marked < len(counts[stage])]
        text = ", ".join(f"{stage} {marked} marked, {len(counts.get(stage, []))} left" for stage, marked in marks.items())
        report.result(not odd, "hold marks",
                      f"{text}; unknown stage, unreadable or fewer than left: {odd}" if odd else text)
    else:
        report.result(True, "hold marks", "none in the database (a flow without flow/hold_origin.tcl)")

    area = sum(hold["area"] for hold in holds)
    share = 100.0 * area / cell_area
    decided = not reason and all(hold["origin"] in HOLD_STAGES for hold in holds)
    text = (f"{len(holds)} cells, {area:.1f} um2, {share:.2f}% of the standard-cell area, "
            f"limit {HOLD_AREA_LIMIT_PCT:.0f}%")
    text += "".join(f"; {stage} {len(group)}, {sum(hold['area'] for hold in group):.1f} um2"
                    for stage, group in counts.items() if group)
    report.result(decided and share <= HOLD_AREA_LIMIT_PCT, "hold buffers",
                  text if decided else text + "; not every origin is known")

    odd = [f"{hold['name']} ({hold['master']})" for hold in holds if not REPEATER.match(hold["master"])]
    report.result(not odd, "hold masters", f"{len(odd)} hold instances that are no buffer: {odd[:5]}" if odd
                  else "every hold instance is a buffer or delay cell")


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
    groups, vt_count, holds, unknown = measure(block)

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

    check_holds(report, block, holds, args.stages or os.path.dirname(os.path.abspath(args.odb)), cell_area)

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
    parser.add_argument("--stages", help="folder of the stage databases (4_cts.odb, 5_1_grt.odb), "
                                         "for hold buffers without an origin mark; default: that of --odb")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for openroad")
    args = parser.parse_args()

    if odb is None:
        return launch(sys.argv[1:], args.timeout)

    report = check(args)
    print(f"check_cells: {report.failures} failed" if report.failures else "check_cells: all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

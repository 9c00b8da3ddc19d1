#!/usr/bin/env python3
"""Hold the placed block and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    odb = None

UTILIZATION_TOLERANCE = 1.5
ASPECT_TOLERANCE = 0.02
MIN_HALO_UM = 2.0
CHAIN_SPREAD = 0.02
TOP_LAYER = "M7"

EXPECTED_MACROS = {
    "u_store/u_bank_a_matrix_0/u_macro": "fakeram_256x128",
    "u_store/u_bank_a_matrix_1/u_macro": "fakeram_256x128",
    "u_store/u_bank_a_matrix_2/u_macro": "fakeram_256x128",
    "u_store/u_bank_a_noise/u_macro": "fakeram7_256x32",
    "u_store/u_bank_b_matrix_0/u_macro": "fakeram_256x128",
    "u_store/u_bank_b_matrix_1/u_macro": "fakeram_256x128",
    "u_store/u_bank_b_matrix_2/u_macro": "fakeram_256x128",
    "u_store/u_bank_b_noise/u_macro": "fakeram7_256x32",
    "u_reducer/u_sums_0/u_macro": "fakeram_256x128",
    "u_reducer/u_sums_1/u_macro": "fakeram_256x128",
    "u_reducer/u_sums_2/u_macro": "fakeram_256x128",
    "u_reducer/u_sums_3/u_macro": "fakeram_256x128",
}

# Port sides and layers
PIN_RULES = [
    (r"ce_(valid|ready|data\[\d+\])", "west", "M4"),
    (r"(rpt_.*|reg_.*|ctrl_clk|ctrl_rst_n)", "east", "M4"),
    (r"(clk|rst_n|scan_en|test_mode|scan_in\[\d\]|scan_out\[\d\])", "south", "M5"),
]

SETTINGS = ["CORE_UTILIZATION", "PLACED_UTILIZATION", "CORE_ASPECT_RATIO", "MIN_ROUTING_LAYER",
            "MAX_ROUTING_LAYER", "MACRO_PLACE_HALO"]


class Report:
    """A failed check whose key (floorplan.FIRST_WORD_OF_NAME) stands in
    signoff/pending is printed as OPEN and not counted. A pending key under
    which nothing fails is printed as a note, so that its row gets removed."""

    def __init__(self, pending):
        self.failures = 0
        self.pending = pending
        self.open_keys = set()

    def result(self, ok, name, text):
        key = "floorplan." + name.split()[0]
        if ok:
            print(f"PASS {name}: {text}")
        elif key in self.pending:
            print(f"OPEN {name}: {text} (pending: {self.pending[key]})")
            self.open_keys.add(key)
        else:
            print(f"FAIL {name}: {text}")
            self.failures += 1

    def skip(self, name, text):
        print(f"SKIP {name}: {text}")

    def finish(self):
        for key in sorted(set(self.pending) - self.open_keys):
            print(f"NOTE {key}: listed in signoff/pending but nothing fails; remove the row")


def read_pending(path):
    pending = {}
    if not os.path.isfile(path):
        return pending
    with open(path) as rows:
        for row in rows:
            fields = row.split(None, 1)
            if fields and fields[0].startswith("floorplan."):
                pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return pending


def read_settings(path):
    settings = {}
    assignment = re.compile(r"^(?:export\s+)?([A-Z_0-9]+)\s*(?:\?=|:=|=)\s*(.*)$")
    with open(path) as config:
        for line in config:
            match = assignment.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip()
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        sys.exit(f"check_floorplan: {path} does not set {', '.join(missing)}")
    return settings


def number(settings, name):
    try:
        return float(settings[name].split()[0])
    except (ValueError, IndexError):
        sys.exit(f"check_floorplan: {name} = '{settings[name]}' is not a number")


def layer_number(name):
    match = re.fullmatch(r"M(\d)", name)
    if not match:
        sys.exit(f"check_floorplan: '{name}' is not a routing layer")
    return int(match.group(1))


def area(master):
    return master.getWidth() * master.getHeight()


def side_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def signal_pins(inst, prefix=""):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")
            and iterm.getMTerm().getName().startswith(prefix)]


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def check_outline(report, block, settings, dbu, target_name):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    # Fillers and decaps on a routed database are no part of the utilization
    used = sum(area(inst.getMaster()) for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    utilization = 100.0 * used / core_area
    target = number(settings, target_name)
    report.result(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                  f"{utilization:.2f}% of the core (cells, taps and macros), target {target:g}% ({target_name}) "
                  f"+/- {UTILIZATION_TOLERANCE}")

    aspect = core.dy() / core.dx()
    target = number(settings, "CORE_ASPECT_RATIO")
    report.result(abs(aspect - target) <= ASPECT_TOLERANCE, "aspect",
                  f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, height to width "
                  f"{aspect:.3f}, target {target} with the long edges west and east")


def check_macros(report, block, settings, dbu, legal=True):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    halo_setting = number(settings, "MACRO_PLACE_HALO")
    report.result(halo_setting >= MIN_HALO_UM, "halo setting",
                  f"MACRO_PLACE_HALO {halo_setting} um, at least {MIN_HALO_UM}")

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    found = {inst.getName(): inst.getMaster().getName() for inst in macros}
    report.result(found == EXPECTED_MACROS, "macro set",
                  f"{len(found)} macros at the contract's paths" if found == EXPECTED_MACROS
                  else f"differs from the contract: {sorted(set(found.items()) ^ set(EXPECTED_MACROS.items()))}")

    m4 = block.getDataBase().getTech().findLayer("M4")
    m4_origin, _, m4_pitch = block.findTrackGrid(m4).getGridPatternY(0)
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    middle = (core.yMin() + core.yMax()) / 2
    halo_boxes = []
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        problems = []
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            problems.append(f"status {inst.getPlacementStatus()}")
        if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            problems.append("outside the core")
        if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
            problems.append("off the placement grid")
        halo = inst.getHalo()
        if halo is None:
            problems.append("no halo")
        else:
            sides = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()]
            if min(sides) < MIN_HALO_UM * dbu:
                problems.append(f"halo {min(sides) / dbu} um")
            halo_boxes.append((name, box.xMin() - sides[0], box.yMin() - sides[1],
                               box.xMax() + sides[2], box.yMax() + sides[3]))
        # Flush: no row fits between the macro's halo and the core edge
        gap = core.yMax() - box.yMax() if box.yMin() > middle else box.yMin() - core.yMin()
        if gap >= MIN_HALO_UM * dbu + site.getHeight():
            problems.append(f"{gap / dbu:.2f} um from the core edge")
        off_track = [iterm.getMTerm().getName() for iterm in signal_pins(inst)
                     if ((iterm.getBBox().yMin() + iterm.getBBox().yMax()) // 2 - m4_origin) % m4_pitch]
        if off_track:
            problems.append(f"{len(off_track)} pins off the M4 tracks")

        # Orientation: pins face a channel, read data faces the middle band
        pins = signal_pins(inst)
        pin_x = sum((iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in pins) / len(pins)
        pin_side = "west" if pin_x < (box.xMin() + box.xMax()) / 2 else "east"
        edge = box.xMin() if pin_side == "west" else box.xMax()
        facing = [channel for channel in soft
                  if (channel.xMax() == edge if pin_side == "west" else channel.xMin() == edge)
                  and channel.yMin() <= box.yMin() and channel.yMax() >= box.yMax()]
        if not facing:
            problems.append(f"pins on the {pin_side} edge face no channel")
        read_y = [(iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2 for iterm in signal_pins(inst, "rd_out")]
        address_y = [(iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2 for iterm in signal_pins(inst, "addr_in")]
        if not read_y or not address_y:
            problems.append("no rd_out or addr_in pins")
        elif abs(sum(read_y) / len(read_y) - middle) > abs(sum(address_y) / len(address_y) - middle):
            problems.append("read data pins turned away from the middle band")
        report.result(not problems, f"macro {name}",
                      f"{inst.getOrient()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}), pins "
                      f"{pin_side}" + (", " + ", ".join(problems) if problems else ""))

    overlaps = [(first[0], second[0]) for i, first in enumerate(halo_boxes) for second in halo_boxes[i + 1:]
                if first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]]
    report.result(not overlaps, "macro spacing",
                  "no two macros closer than their halos" if not overlaps else f"too close: {overlaps}")

    if not legal:
        report.skip("keep-outs", "a global placement is not legalized; judged on the placed and routed databases")
        report.result(len(soft) >= 6, "channel blockages", f"{len(soft)} soft placement blockages over the channels")
        return
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for _, x0, y0, x1, y1 in halo_boxes:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                break
    report.result(intruders == 0, "keep-outs", f"{intruders} cells inside macro halos")
    report.result(len(soft) >= 6, "channel blockages", f"{len(soft)} soft placement blockages over the channels")


def check_pins(report, block, dbu):
    die = block.getDieArea()
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        rule = next((rule for rule in PIN_RULES if re.fullmatch(rule[0], name)), None)
        if rule is None:
            wrong.append(f"{name} not in the pin table")
            continue
        bpins = bterm.getBPins()
        if not bpins or bpins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            wrong.append(f"{name} unplaced")
            continue
        for box in bpins[0].getBoxes():
            side = side_of(box, die)
            layer = box.getTechLayer().getName()
            if side != rule[1] or layer != rule[2]:
                wrong.append(f"{name} on {side} {layer}")
    report.result(not wrong and count > 0, "pin sides",
                  f"{count} ports on their edges and layers" if not wrong
                  else f"{len(wrong)} misplaced, first: {wrong[:5]}")


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        inputs = [term for term in driver.getITerms() if term.isInputSignal()
                  and term.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def next_in_chain(net, visited):
    """The next scan input (an SI pin or a scan_out port) behind a net, through repeaters."""
    found = []
    nets = [net]
    while nets:
        current = nets.pop()
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(iterm)
            elif is_repeater(inst) and inst.getName() not in visited:
                visited.add(inst.getName())
                nets += [term.getNet() for term in inst.getITerms()
                         if term.isOutputSignal() and term.getNet() is not None]
    return found


def check_scan(report, block):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SI") is not None}
    plain_flops = sorted(inst.getName() for inst in block.getInsts()
                         if re.match(r"(DFF|SDF)", inst.getMaster().getName())
                         and inst.findITerm("SI") is None)
    # The reset synchronizers and the ce_ready port flop keep their asynchronous reset, which no scan flop has
    report.result(all(re.match(r"u_(ctrl_)?rst_sync/|u_core_rst_ctrl_sync/|u_ingress/ce_ready_port\$", name)
                      for name in plain_flops)
                  and len(plain_flops) == 7,
                  "scan flops", f"{len(scan_flops)} scan flops, plain flops: {plain_flops}")

    lengths = []
    on_chain = set()
    for k in range(9):
        bterm = block.findBTerm(f"scan_in[{k}]")
        name = f"scan chain {k}"
        if bterm is None or bterm.getNet() is None:
            report.result(False, name, f"scan_in[{k}] drives nothing")
            lengths.append(0)
            continue
        net = bterm.getNet()
        flops = []
        visited = set()
        problem = None
        while True:
            found = next_in_chain(net, visited)
            if len(found) != 1:
                problem = f"{len(found)} scan inputs behind the net after {len(flops)} flops"
                break
            if isinstance(found[0], odb.dbBTerm):
                if found[0].getName() != f"scan_out[{k}]":
                    problem = f"ends on {found[0].getName()}"
                break
            inst = found[0].getInst()
            if inst.getName() in on_chain:
                problem = f"{inst.getName()} on two chains"
                break
            on_chain.add(inst.getName())
            flops.append(inst)
            outputs = [term.getNet() for term in inst.getITerms()
                       if term.isOutputSignal() and term.getNet() is not None]
            if len(outputs) != 1:
                problem = f"{inst.getName()} has {len(outputs)} output nets"
                break
            net = outputs[0]
        clock = "ctrl_clk" if k == 8 else "clk"
        clocks = {clock_port(flop.findITerm("CLK")) for flop in flops}
        if problem is None and clocks != {clock}:
            problem = f"clocked by {sorted(str(c) for c in clocks)}"
        if problem is None and flops and re.search(r"sync.*stage_1", flops[-1].getName()):
            problem = f"ends on a synchronizer's first stage {flops[-1].getName()}"
        lengths.append(len(flops))
        report.result(problem is None and flops, name,
                      f"{len(flops)} flops on {clock}" + (f", {problem}" if problem else ""))

    clk_lengths = lengths[:8]
    mean = sum(clk_lengths) / 8
    spread = max(clk_lengths) - min(clk_lengths)
    report.result(mean > 0 and spread <= max(1, CHAIN_SPREAD * mean), "scan balance",
                  f"clk chains {min(clk_lengths)} to {max(clk_lengths)} flops")
    missing = scan_flops - on_chain
    report.result(not missing, "scan coverage",
                  f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain"
                  + (f", first missing {sorted(missing)[:3]}" if missing else ""))


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    kinds = {decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE, decoder.POINT, decoder.POINT_EXT}
    layers = set()
    decoder.begin(wire)
    operation = decoder.next()
    while operation != decoder.END_DECODE:
        if operation in kinds:
            layers.add(decoder.getLayer().getName())
        operation = decoder.next()
    return layers


def check_layers(report, block, settings, top_layer):
    top = layer_number(settings["MAX_ROUTING_LAYER"])
    bottom = layer_number(settings["MIN_ROUTING_LAYER"])
    report.result(top == layer_number(top_layer) and bottom >= 1, "routing layers",
                  f"MIN_ROUTING_LAYER {settings['MIN_ROUTING_LAYER']}, MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}")
    top = layer_number(top_layer)

    high = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if layer_number(box.getTechLayer().getName()) > top:
                    high.add(bterm.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer_number(layer.getName()) > top:
                    high.add(net.getName())
        wire = net.getWire()
        if wire is not None and any(layer_number(layer) > top for layer in wire_layers(wire)):
            high.add(net.getName())
    report.result(not high, f"nothing above {top_layer}",
                  "no pin, supply wire or signal wire above the top layer" if not high
                  else f"above the top layer: {sorted(high)[:5]}")


def check_supply(report, block):
    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != iterm.getSigType():
                    unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.result(not unconnected, "supply pins",
                  "every supply pin on VDD or VSS" if not unconnected
                  else f"{len(unconnected)} unconnected, first: {unconnected[:3]}")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        layers = set()
        if net is not None:
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    layers |= {box.getTechLayer().getName() for box in bpin.getBoxes()}
        report.result(net is not None and TOP_LAYER in layers and net.getSWires(), f"supply {name}",
                      f"block pins on {sorted(layers)}, {len(net.getSWires()) if net else 0} grids")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="the flow's work folder (build/flow)")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--odb", help="placed database; default: the flow's 3_place.odb")
    parser.add_argument("--placed", action="store_true",
                        help="judge utilization against PLACED_UTILIZATION, for a placed database")
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is a global placement (CI): utilization against PLACED_UTILIZATION, "
                             "keep-outs skipped")
    parser.add_argument("--top-layer", default=TOP_LAYER, help="top routing layer of the block")
    args = parser.parse_args()

    if odb is None:
        script = os.path.abspath(__file__)
        try:
            os.execvp("openroad", ["openroad", "-python", "-exit", script] + sys.argv[1:])
        except OSError as error:
            sys.exit(f"check_floorplan: cannot start openroad: {error}")

    settings = read_settings(args.config)
    path = args.odb or os.path.join(args.work, "results/asap7/luffing_pmi/base/3_place.odb")
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: no database at {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    pending_path = os.path.join(os.path.dirname(os.path.abspath(args.config)), "..", "signoff", "pending")
    report = Report(read_pending(pending_path))
    legal = not args.global_placement
    check_outline(report, block, settings, dbu,
                  "PLACED_UTILIZATION" if args.placed or args.global_placement else "CORE_UTILIZATION")
    check_macros(report, block, settings, dbu, legal)
    check_pins(report, block, dbu)
    check_scan(report, block)
    check_layers(report, block, settings, args.top_layer)
    check_supply(report, block)
    report.finish()
    print(f"check_floorplan: {report.failures} failed" if report.failures else "check_floorplan: all passed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()

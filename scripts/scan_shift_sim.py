#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a stitched database and check each flop and scan_out.

Only the logic that reaches a scan flop's SI, SE or CLK pin or a scan_out port is simulated, with every
D pin and clock-gate enable tied low, because shift mode ignores them and the whole netlist is too large
for a simulator to build in reasonable time.
"""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CHAIN_HEADER = ["chain", "order", "instance", "parity"]
CHAINS = 9
EXTRA_CYCLES = 32


class ShiftError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ShiftError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise ShiftError(f"{command[0]} exited with {result.returncode}, see {log}")


def read_chains(path):
    chains = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != CHAIN_HEADER:
            raise ShiftError(f"{path}: header {header} is not {CHAIN_HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ShiftError(f"{path}:{number}: expected 4 fields, got {len(fields)}")
            chain, order, instance, parity = int(fields[0]), int(fields[1]), fields[2], int(fields[3])
            flops = chains.setdefault(chain, [])
            if order != len(flops) + 1:
                raise ShiftError(f"{path}:{number}: order {order} follows {len(flops)} in chain {chain}")
            if parity != order % 2:
                raise ShiftError(f"{path}:{number}: parity {parity} does not match order {order}")
            # OpenROAD escapes bus brackets in instance names, and the netlist writes them plainly.
            flops.append(instance.replace("\\", ""))
    if sorted(chains) != list(range(CHAINS)):
        raise ShiftError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def write_cell_models(netlist, work, timeout):
    flavours = sorted(set(re.findall(r"\b\w+_ASAP7_75t_(\w+)\b", netlist.read_text())))
    if not flavours:
        raise ShiftError(f"{netlist} holds no ASAP7 cells")
    script = []
    for flavour in flavours:
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{VT_NAMES[flavour]}_SS_nldm_*.lib*"))
            if not found:
                raise ShiftError(f"no {group} Liberty for flavour {flavour} in {LIBERTY}")
            script.append(f"read_liberty -ignore_miss_func {found[0]}")
    models = work / "cells.v"
    script.append(f"write_verilog -noattr {models}")
    (work / "cells.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(work / "cells.ys")], work / "cells.log", timeout)
    # Yosys makes no model of a clock_gating_integrated_cell, so the ICGs get one here, beside the
    # physical-only cells that the netlist lists.
    gates = work / "clock_gates.v"
    with open(gates, "w") as out:
        for flavour in flavours:
            for filler in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
                out.write(f"module {filler}_ASAP7_75t_{flavour}; endmodule\n")
            for drive in ("1", "2", "3", "4", "5"):
                out.write(
                    f"module ICGx{drive}_ASAP7_75t_{flavour} (input CLK, input ENA, input SE, output GCLK);\n"
                    "    reg open;\n"
                    "    always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n"
                    "    assign GCLK = CLK & open;\n"
                    "endmodule\n")
    return [models, gates]


def pin_directions(models):
    directions = {}
    for model in models:
        for name, body in re.findall(r"^module (\w+)\s*\((.*?)^endmodule", model.read_text(), re.S | re.M):
            pins = directions.setdefault(name, {})
            for direction, pin in re.findall(r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(\w+)", body):
                pins[pin] = direction
    return directions


def slice_netlist(netlist, directions, path):
    text = netlist.read_text()
    head, separator, body = text.partition(";\n")
    statements = body.split(";\n")
    instances = []
    driver = {}
    alias = {}
    for index, statement in enumerate(statements):
        stripped = statement.strip()
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", stripped, re.S)
        if stripped.startswith("assign "):
            lhs, rhs = (side.strip() for side in stripped[len("assign "):].split("=", 1))
            alias[lhs] = rhs
        elif match and match.group(1) not in ("input", "output", "wire", "inout"):
            cell = match.group(1)
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
            instances.append((index, cell, pins))
            if cell not in directions:
                continue
            for pin, net in pins.items():
                if directions[cell].get(pin) == "output" and net:
                    driver[net] = len(instances) - 1

    def followed(cell, pins):
        if cell.startswith("SDFH"):
            return [pins.get(pin, "") for pin in ("SI", "SE", "CLK")]
        if cell.startswith("ICG"):
            return [pins.get(pin, "") for pin in ("CLK", "SE")]
        return [net for pin, net in pins.items() if directions.get(cell, {}).get(pin) == "input"]

    kept = set()
    queue = [net for net in alias if net.startswith("scan_out")]
    for number, (index, cell, pins) in enumerate(instances):
        if cell.startswith("SDFH"):
            kept.add(number)
            queue += followed(cell, pins)
    seen = set()
    while queue:
        net = queue.pop()
        if not net or net in seen or "'" in net:
            continue
        seen.add(net)
        if net in alias:
            queue.append(alias[net])
            continue
        if net not in driver:
            continue
        number = driver[net]
        if number in kept:
            continue
        index, cell, pins = instances[number]
        kept.add(number)
        queue += followed(cell, pins)
    for number, (index, cell, pins) in enumerate(instances):
        if cell not in directions and number in kept:
            raise ShiftError(f"no model gives the pins of {cell}")
    dropped = {instances[number][0] for number in range(len(instances)) if number not in kept}
    with open(path, "w") as out:
        out.write(head + separator)
        for index, statement in enumerate(statements):
            if index in dropped:
                continue
            statement = re.sub(r"\.(D|ENA)\([^()]*\)", r".\1(1'b0)", statement)
            out.write(statement + (";\n" if index < len(statements) - 1 else ""))
    return len(kept), len(instances)


def write_bench(chains, path, seed):
    random.seed(seed)
    cycles = max(len(flops) for flops in chains.values()) + EXTRA_CYCLES
    patterns = {k: [random.randint(0, 1) for _ in range(cycles)] for k in range(CHAINS)}
    lines = [
        "`timescale 1ps/1ps",
        "module scan_shift_tb;",
        f"    localparam integer CYCLES = {cycles};",
        "    logic clk = 0;",
        "    logic ctrl_clk = 0;",
        "    logic [8:0] scan_in = '0;",
        "    wire [8:0] scan_out;",
        "    integer errors = 0;",
        "    integer shift;",
        "",
        "    luffing_pmi dut (",
        "        .clk(clk), .rst_n(1'b1), .ctrl_clk(ctrl_clk), .ctrl_rst_n(1'b1),",
        "        .ce_valid(1'b0), .ce_data('0), .ce_ready(), .rpt_valid(), .rpt_data(), .rpt_ready(1'b0),",
        "        .reg_req(1'b0), .reg_we(1'b0), .reg_addr('0), .reg_wdata('0), .reg_ack(), .reg_rdata(),",
        "        .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)",
        "    );",
        "",
        "    task automatic check_out(input integer k, input integer length, input logic [CYCLES - 1:0] pattern);",
        "        if (shift >= length && scan_out[k] !== (pattern[shift - length] ^ length[0])) begin",
        "            errors = errors + 1;",
        "            if (errors <= 20) $display(\"MISMATCH scan_out[%0d] after %0d shifts: %b\", k, shift, scan_out[k]);",
        "        end",
        "    endtask",
        "",
        "    task automatic check_flop(input logic value, input logic expected, input string name);",
        "        if (value !== expected) begin",
        "            errors = errors + 1;",
        "            if (errors <= 20) $display(\"MISMATCH %s holds %b, expected %b\", name, value, expected);",
        "        end",
        "    endtask",
        "",
    ]
    for k in range(CHAINS):
        bits = "".join(str(b) for b in reversed(patterns[k]))
        lines.append(f"    localparam logic [CYCLES - 1:0] PATTERN_{k} = {cycles}'b{bits};")
        lines.append(f"    localparam integer LENGTH_{k} = {len(chains[k])};")
    lines += [
        "",
        "    initial begin",
        "        for (shift = 1; shift <= CYCLES; shift = shift + 1) begin",
    ]
    for k in range(CHAINS):
        lines.append(f"            scan_in[{k}] = PATTERN_{k}[shift - 1];")
    lines += [
        "            #5000 clk = 1;",
        "            ctrl_clk = 1;",
        "            #5000 clk = 0;",
        "            ctrl_clk = 0;",
    ]
    for k in range(CHAINS):
        lines.append(f"            check_out({k}, LENGTH_{k}, PATTERN_{k});")
    lines.append("        end")
    # After all shifts, flop i of a chain holds the bit applied i shifts before the end, inverted i times.
    for k in range(CHAINS):
        for order, instance in enumerate(chains[k], start=1):
            expected = patterns[k][cycles - order] ^ (order % 2)
            lines.append(f"        check_flop(dut.\\{instance} .QN, 1'b{expected}, \"{instance}\");")
    lines += [
        "        if (errors == 0) $display(\"SHIFT PASS %0d shifts\", CYCLES);",
        "        else $display(\"SHIFT FAIL %0d mismatches\", errors);",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="stitched database (after global placement or later)")
    parser.add_argument("--chains", required=True, help="chain file written by flow/scan_stitch.tcl")
    parser.add_argument("--work", default="build/sdc/scan_shift", help="folder for the netlist, bench and logs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs for Verilator")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        chains = read_chains(args.chains)
        netlist = work / "netlist.v"
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {Path(args.odb).resolve()}\nwrite_verilog {netlist.resolve()}\n")
        if netlist.exists():
            netlist.unlink()
        run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], work / "write_netlist.log", args.timeout)
        if not netlist.exists():
            raise ShiftError(f"openroad wrote no {netlist}")

        models = write_cell_models(netlist, work, args.timeout)
        scan_logic = work / "scan_logic.v"
        kept, total = slice_netlist(netlist, pin_directions(models), scan_logic)
        print(f"scan shift: simulating {kept} of {total} instances")
        bench = work / "scan_shift_tb.sv"
        write_bench(chains, bench, args.seed)

        macros = sorted(str(path) for path in (ROOT / "tb/macros").glob("*.sv"))
        build = work / "obj_dir"
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1",
             "--build-jobs", str(args.jobs), "--Mdir", str(build), "--top-module", "scan_shift_tb", "-o", "scan_shift",
             str(bench), str(scan_logic), *map(str, models), *macros],
            work / "compile.log", args.timeout)
        run([str(build / "scan_shift")], work / "simulation.log", args.timeout)
        output = (work / "simulation.log").read_text()
        print(output.strip())
        verdicts = re.findall(r"^SHIFT (PASS|FAIL)", output, re.M)
        if verdicts != ["PASS"]:
            raise ShiftError("the shift simulation did not pass")
    except (ShiftError, OSError, ValueError, KeyError) as error:
        print(f"scan shift: FAIL: {error}")
        return 1
    lengths = ", ".join(str(len(chains[k])) for k in range(CHAINS))
    print(f"scan shift: PASS, chain lengths {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

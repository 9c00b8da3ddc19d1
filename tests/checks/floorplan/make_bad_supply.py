#!/usr/bin/env python3
"""Join every supply pin of a placed database to VDD or VSS, then take one cell's VDD pin off."""

import sys

import odb

source, target = sys.argv[1:3]

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
supplies = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
if None in supplies.values():
    sys.exit(f"make_bad_supply: {source} has no VDD or VSS net")

# ORFS's global placement adds port and repair buffers after its grid's
# global_connect, so gcd's database has them off the supplies. Join them as
# our scan stitch does, so that the one pin taken off is the only fault.
for inst in block.getInsts():
    for pin in inst.getITerms():
        if pin.getSigType() in supplies and pin.getNet() is None:
            pin.connect(supplies[pin.getSigType()])

# A logic cell rather than a tap or end cap
cell = next((inst for inst in sorted(block.getInsts(), key=lambda inst: inst.getName())
             if not inst.getMaster().isBlock() and inst.findITerm("VDD") is not None
             and any(pin.getSigType() == "SIGNAL" and pin.getNet() is not None for pin in inst.getITerms())), None)
if cell is None:
    sys.exit(f"make_bad_supply: no logic cell in {source} has a VDD pin")
cell.findITerm("VDD").disconnect()
odb.write_db(database, target)
print(f"make_bad_supply: {cell.getName()}/VDD disconnected, written to {target}")

#!/usr/bin/env python3
"""Rename three buffers of a routed database hold<N>, and mark them as inserted by the floorplan (stray) or leave them unmarked (unmarked)."""

import sys

import odb

source, target, kind = sys.argv[1:4]
if kind not in ("stray", "unmarked"):
    sys.exit(f"make_bad_origin: kind {kind} is neither stray nor unmarked")

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

buffers = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("BUF")][:3]
if len(buffers) < 3:
    sys.exit(f"make_bad_origin: {source} holds {len(buffers)} buffers, 3 needed")
for number, inst in enumerate(buffers):
    inst.rename(f"hold{number}")
    if kind == "stray":
        odb.dbStringProperty.create(inst, "hold_origin", "floorplan")
if kind == "stray":
    odb.dbIntProperty.create(block, "hold_buffers_floorplan", len(buffers))

odb.write_db(database, target)
print(f"make_bad_origin: {len(buffers)} buffers renamed hold<N>, {kind}, written to {target}")

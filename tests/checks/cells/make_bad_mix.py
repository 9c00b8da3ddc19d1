#!/usr/bin/env python3
"""Turn a routed database into one that breaks both cell-mix limits: every RVT cell becomes its SLVT twin and every buffer is renamed hold<N> and marked as the tree stage's."""

import os
import sys

import odb

source, target = sys.argv[1:3]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

database = odb.dbDatabase.create()
odb.read_db(database, source)
odb.read_lef(database, os.path.join(platform, "lef/asap7sc7p5t_28_SL_1x_220121a.lef"))
block = database.getChip().getBlock()

# Physical-only cells keep their masters
swapped, renamed = 0, 0
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    if name.startswith(("TAPCELL", "FILLER", "DECAP")) or not name.endswith("_ASAP7_75t_R"):
        continue
    twin = database.findMaster(name[:-1] + "SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
    if name.startswith("BUF"):
        inst.rename(f"hold{renamed}")
        odb.dbStringProperty.create(inst, "hold_origin", "cts")
        renamed += 1

# Marked as flow/hold_origin.tcl would, so that only the area limit fails
odb.dbIntProperty.create(block, "hold_buffers_cts", renamed)
odb.write_db(database, target)
print(f"make_bad_mix: {swapped} cells made SLVT, {renamed} buffers renamed hold<N>, written to {target}")

"""usage: openroad -python -exit tests/own_checks/bad_layouts.py CHAN_ODB TOP_ODB OUT_DIR

Writes a partition with half of its cells moved to SLVT twins and a top with u_chan4 moved 4 um east.
"""
import os
import sys

import odb

chan_path, top_path, out = sys.argv[1:4]
os.makedirs(out, exist_ok=True)

database = odb.dbDatabase.create()
odb.read_db(database, chan_path)
masters = {master.getName(): master for lib in database.getLibs() for master in lib.getMasters()}
swapped = 0
for number, inst in enumerate(database.getChip().getBlock().getInsts()):
    name = inst.getMaster().getName()
    twin = masters.get(name[:-1] + "SL") if name.endswith(("_R", "_L")) else None
    if number % 2 == 0 and twin is not None and inst.swapMaster(twin):
        swapped += 1
print(f"{swapped} cells moved to SLVT")
odb.write_db(database, f"{out}/lecc_chan_slvt.odb")

database = odb.dbDatabase.create()
odb.read_db(database, top_path)
block = database.getChip().getBlock()
partition = block.findInst("u_chan4")
status = partition.getPlacementStatus()
partition.setPlacementStatus("PLACED")
x, y = partition.getLocation()
partition.setLocation(x + 4 * block.getDbUnitsPerMicron(), y)
partition.setPlacementStatus(status)
odb.write_db(database, f"{out}/lecc_top_wide_channel.odb")

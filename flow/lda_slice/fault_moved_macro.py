# deliberate test bug: moves one egress macro 1.08 um off the south core edge, for the floorplan check to catch
import sys

import odb

database = odb.read_db(odb.dbDatabase.create(), sys.argv[-1])
block = database.getChip().getBlock()
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and "u_pipe_eg" in inst.getName())
macro.setPlacementStatus("PLACED")
x, y = macro.getLocation()
macro.setLocation(x, y + 1080)
macro.setPlacementStatus("FIRM")
odb.write_db(database, sys.argv[-1])
print(f"moved {macro.getName()} north by 1.08 um in {sys.argv[-1]}")

# Move one register macro off its planned place and off the site grid (must fail check_floorplan)

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128")
x, y = macro.getLocation()
macro.setPlacementStatus("PLACED")
macro.setLocation(x + 1000, y + 100)
macro.setPlacementStatus("LOCKED")
print(f"moved {macro.getName()} by 1.0 um east and 0.1 um north")
odb.write_db(database, sys.argv[2])

# Remove every VDD shape over the SRAMs, leaving their supply pins floating (must fail the placement checks)

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
removed = 0
for swire in block.findNet("VDD").getSWires():
    for shape in list(swire.getWires()):
        if any(shape.xMin() >= box.xMin() and shape.xMax() <= box.xMax()
               and shape.yMin() >= box.yMin() and shape.yMax() <= box.yMax() for box in macros):
            odb.dbSBox.destroy(shape)
            removed += 1
print(f"removed {removed} VDD shapes over the SRAMs")
odb.write_db(database, sys.argv[2])

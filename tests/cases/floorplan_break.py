import sys

import odb

good, bad = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, good)
block = db.getChip().getBlock()
die = block.getDieArea()

# MACRO TURNED
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
macro.setOrient("MX")
macro.setPlacementStatus(status)

# PHY PIN ON THE EAST EDGE
bterm = next(b for b in block.getBTerms() if b.getName().startswith("phy_"))
pin = bterm.getBPins()[0]
box = pin.getBoxes()[0]
layer, height = box.getTechLayer(), box.yMax() - box.yMin()
odb.dbBPin_destroy(pin)
pin = odb.dbBPin_create(bterm)
odb.dbBox_create(pin, layer, die.xMax() - height, die.yMax() // 2, die.xMax(), die.yMax() // 2 + height)
pin.setPlacementStatus("PLACED")

# SIGNALS ALLOWED ON M8
block.setMaxRoutingLayer(8)

odb.write_db(db, bad)
print(f"{bad}: {macro.getName()} turned MX, {bterm.getName()} on the east edge, signals up to M8")

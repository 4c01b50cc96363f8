import sys

import odb

good, bad = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, good)
block = db.getChip().getBlock()
master = db.findMaster("HB4xp67_ASAP7_75t_L")

# Hold buffers worth 12% of the standard-cell area, unplaced, which is enough for an area count.
cells = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()
            if not i.getMaster().isBlock() and i.getMaster().getType() == "CORE")
count = int(0.12 * cells / (master.getWidth() * master.getHeight())) + 1
for index in range(count):
    odb.dbInst_create(block, master, f"hold{900000 + index}")
odb.write_db(db, bad)
print(f"{bad}: {count} extra hold buffers")

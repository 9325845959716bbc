# Bad input of the frozen check: one cell moved by one site
import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PATCH_ODB"])
block = database.getChip().getBlock()
inst = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getMaster().getName().startswith("INV"))
x, y = inst.getLocation()
inst.setLocation(x + block.getRows()[0].getSite().getWidth(), y)
print(f"move_one_cell: moved {inst.getName()} by one site")
odb.write_db(database, os.environ["OUT_ODB"])

import sys

import odb

if len(sys.argv) != 3:
    print("usage: rotated_macro.py PLACED.odb OUT.odb")
    sys.exit(2)

db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
    print(f"cannot read {sys.argv[1]}")
    sys.exit(2)
block = db.getChip().getBlock()

# Turn the reference bank half a turn in place, so that its pins face north.
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and "u_ref_bank" in inst.getName()]
if len(macros) != 1:
    print(f"expected one reference bank, found {len(macros)}")
    sys.exit(2)
macro = macros[0]
box = macro.getBBox()
x, y = box.xMin(), box.yMin()
macro.setPlacementStatus("PLACED")
macro.setOrient("R180")
macro.setLocation(x, y)
macro.setPlacementStatus("FIRM")
print(f"{macro.getName()} is now {macro.getOrient()}")

odb.write_db(db, sys.argv[2])

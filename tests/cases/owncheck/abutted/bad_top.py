# A copy of the top whose port phy0_data[0] is moved 2 um east, off its partition pin
# Run inside OpenROAD: openroad -python bad_top.py GOOD.odb BAD.odb
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
bterm = block.findBTerm("phy0_data[0]")
if bterm is None:
    sys.exit("bad_top: no port phy0_data[0]")
for bpin in bterm.getBPins():
    boxes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
    odb.dbBPin.destroy(bpin)
    moved = odb.dbBPin.create(bterm)
    for layer, x0, y0, x1, y1 in boxes:
        odb.dbBox.create(moved, layer, x0 + 2 * dbu, y0, x1 + 2 * dbu, y1)
    moved.setPlacementStatus("FIRM")
    break
odb.write_db(db, sys.argv[2])

# Bad floorplan database

# Run as: openroad -python -exit tests/floorplan/make_bad_database.py GOOD.odb BAD.odb

import os
import shutil
import sys

import odb

good, bad = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, good)
block = db.getChip().getBlock()
die = block.getDieArea()

# Turn the first macro by a quarter
macro = next(inst for inst in block.getInsts() if inst.isBlock())
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
macro.setOrient("R90")
macro.setPlacementStatus(status)
print(f"make_bad_database: {macro.getName()} turned to {macro.getOrient()}")

# Move an ingress pin from the west edge to the east edge
port = block.findBTerm("s_axis_tvalid")
pin = port.getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
low, high = box.yMin(), box.yMax()
odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(port)
odb.dbBox.create(pin, layer, die.xMax() - width, low, die.xMax(), high)
pin.setPlacementStatus("PLACED")
print(f"make_bad_database: {port.getName()} moved to the east edge")

# Clock a spare flop from a scan flop's clock net
spare = next((inst for inst in block.getInsts() if inst.getName().startswith("spare_flop_")), None)
if spare is None:
    sys.exit("make_bad_database: the database holds no spare flop")
scan = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
clock = spare.findITerm("CLK")
clock.getNet().setDoNotTouch(False)
clock.disconnect()
clock.connect(scan.findITerm("CLK").getNet())
print(f"make_bad_database: {spare.getName()} clocked from {scan.findITerm('CLK').getNet().getName()}")

# Write the copy beside its own chain order
os.makedirs(os.path.dirname(os.path.abspath(bad)), exist_ok=True)
odb.write_db(db, bad)
chains = os.path.join(os.path.dirname(os.path.abspath(good)), "scan_chains.tsv")
if os.path.exists(chains):
    shutil.copy(chains, os.path.join(os.path.dirname(os.path.abspath(bad)), "scan_chains.tsv"))
print(f"make_bad_database: wrote {bad}")

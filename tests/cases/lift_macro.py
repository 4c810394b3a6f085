# =============================================================================
# lift_macro.py
# Fault: one register file 10 um off its core edge
# =============================================================================

import os
import sys

import odb

OFFSET_UM = 10.0

path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

macros = sorted((instance for instance in block.getInsts() if instance.getMaster().isBlock()),
                key=lambda instance: instance.getName())
if not macros:
    sys.exit(f"lift_macro: {path} holds no macro")
macro = macros[0]

# Moved towards the middle of the core, away from the row it was planned on
core = block.getCoreArea()
box = macro.getBBox()
step = round(OFFSET_UM * block.getDbUnitsPerMicron())
if box.yMin() + box.yMax() > core.yMin() + core.yMax():
    step = -step
x, y = macro.getLocation()
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
macro.setLocation(x, y + step)
macro.setPlacementStatus(status)

# The database may be a link into another build, so a new file replaces it.
odb.write_db(database, path + ".fault")
os.replace(path + ".fault", path)
print(f"lift_macro: {macro.getName()} moved {step / block.getDbUnitsPerMicron():+.1f} um")

# =============================================================================
# cut_macro_clock.py
# Fault: one register file's write clock off the tree
# =============================================================================

import os
import sys

import odb

path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

macros = sorted((instance for instance in block.getInsts()
                 if instance.getMaster().getName().startswith("fakeregfile_")),
                key=lambda instance: instance.getName())
if not macros:
    sys.exit(f"cut_macro_clock: {path} holds no register file")
pin = macros[0].findITerm("wclk")
if pin is None or pin.getNet() is None:
    sys.exit(f"cut_macro_clock: {macros[0].getName()}/wclk is not connected")
net = pin.getNet().getName()
pin.disconnect()

# The database may be a link into another build, so a new file replaces it.
odb.write_db(database, path + ".fault")
os.replace(path + ".fault", path)
print(f"cut_macro_clock: {macros[0].getName()}/wclk taken off {net}")

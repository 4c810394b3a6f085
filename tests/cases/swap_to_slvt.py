# =============================================================================
# swap_to_slvt.py
# Fault: SLVT twins for 40% of the cells
# =============================================================================

import os
import re
import sys

import odb

TARGET_PCT = 40.0
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

cells = []
for instance in block.getInsts():
    master = instance.getMaster()
    found = KIT_CELL.match(master.getName())
    physical = master.isFiller() or master.isEndCap() or PHYSICAL.match(master.getName())
    if found and not physical:
        cells.append((instance, found.group(1), found.group(2)))

# Swapped in name order, as a repair pass over whole units would do
wanted = int(len(cells) * TARGET_PCT / 100) - sum(1 for _, _, flavour in cells if flavour == "SL")
swapped = 0
for instance, base, flavour in sorted(cells, key=lambda cell: cell[0].getName()):
    if swapped >= wanted:
        break
    twin = database.findMaster(f"{base}_ASAP7_75t_SL")
    if flavour == "SL" or twin is None:
        continue
    instance.swapMaster(twin)
    swapped += 1

# The database may be a link into another build, so a new file replaces it.
odb.write_db(database, path + ".fault")
os.replace(path + ".fault", path)
print(f"swap_to_slvt: {swapped} of {len(cells)} cells swapped to SLVT")

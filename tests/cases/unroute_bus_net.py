# =============================================================================
# unroute_bus_net.py
# Fault: one net of the longest bus left unrouted
# =============================================================================

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import bus_plan  # noqa: E402

path = sys.argv[1]
block = bus_plan.open_block(path)
units = bus_plan.read_units(os.path.join(bus_plan.PROJECT_DIR, "rtl", "pcie_rp_txn.sv"))
dbu = block.getDbUnitsPerMicron()

# Nets of the longest bus, found as the bus figures find them
nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
_, _, sources, sinks, _, _, buses = bus_plan.trace_buses(block, units)
longest = bus_plan.longest_first(buses, block.getCoreArea().dx() / dbu / 3)
if not longest:
    sys.exit("unroute_bus_net: no bus above a third of the core width")
bus = longest[0]
routed = sorted((nets[index] for index in range(len(nets))
                 for (origin, target), _ in bus["hops"]
                 if origin in sources[index] and target in sinks[index]
                 and target not in sources[index] and nets[index].getWire() is not None),
                key=lambda net: net.getName())
if not routed:
    sys.exit(f"unroute_bus_net: {bus['origin']} to {bus['target']} has no routed net")
net = routed[0]
odb.dbWire.destroy(net.getWire())

# The database may be a link into another build, so a new file replaces it.
odb.write_db(block.getDataBase(), path + ".fault")
os.replace(path + ".fault", path)
print(f"unroute_bus_net: {net.getName()} of {bus['origin']} to {bus['target']} unrouted")

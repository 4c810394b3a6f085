# =============================================================================
# bus_plan.py
# Long buses and per-cut track budget
# =============================================================================

import argparse
import gzip
import math
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None or os.environ.get("BUS_PLAN_REEXEC"):
        print("bus_plan: FAIL neither the odb module nor openroad is available")
        sys.exit(1)
    os.environ["BUS_PLAN_REEXEC"] = "1"
    os.execv(openroad, [openroad, "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_DIR = os.environ.get(
    "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))

SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SCAN_PINS = {"SI", "SE"}
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BUS_LAYERS = ["M4", "M6"]
ODB_MAGIC = b"EHTABDAN"


def fail_now(message):
    print(f"bus_plan: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail_now(f"cannot read {path}: {error}")


# read_db aborts the process on a file that is not a database, so the header
# is checked first.
def open_block(path):
    if not os.path.isfile(path):
        fail_now(f"no database at {path}")
    with open(path, "rb") as handle:
        if handle.read(8) != ODB_MAGIC:
            fail_now(f"{path} is not an OpenROAD database")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail_now(f"cannot read {path}: {error}")
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail_now(f"{path} holds no design")
    return block


# -----------------------------------------------------------------------------
# Units of the top level
# -----------------------------------------------------------------------------
def read_units(path):
    units = {}
    for line in read_text(path).splitlines():
        found = re.match(r"\s*(\w+)\s+(?:#\(.*\)\s+)?(u_\w+)\s*\($", line)
        if found:
            units[found.group(2)] = found.group(1)
    if not units:
        fail_now(f"no unit instances found in {path}")
    return units


# -----------------------------------------------------------------------------
# Layer parasitics and repeater estimate
# -----------------------------------------------------------------------------

# The flow's file sources the platform's setRC.tcl and then overrides layers.
def read_layer_rc(path):
    values = {}
    for line in read_text(path).splitlines():
        line = line.split("#")[0]
        sourced = re.match(r"\s*source\s+(\S+)", line)
        if sourced:
            target = sourced.group(1).replace("$::env(PLATFORM_DIR)", PLATFORM_DIR)
            for layer, rc in read_layer_rc(target).items():
                values.setdefault(layer, {}).update(rc)
            continue
        found = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+(.*)", line)
        if not found:
            continue
        entry = values.setdefault(found.group(1), {})
        for key, number in re.findall(r"-(resistance|capacitance)\s+(\S+)", found.group(2)):
            entry[key] = float(number)
    return values


# Delay against load of the buffer, fitted at one input slew from the
# cell_rise and cell_fall tables (ps and fF).
def read_buffer(path, cell, slew):
    text = read_text(path)
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail_now(f"{cell} not found in {path}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    capacitance = re.search(r"pin \(A\)\s*\{[^}]*?capacitance\s*:\s*([\d.]+)", body, re.S)
    if capacitance is None:
        fail_now(f"no input capacitance for {cell} in {path}")
    fits = []
    for kind in ("cell_rise", "cell_fall"):
        table = re.search(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*"
                          r"index_2\s*\(\"([^\"]*)\"\);\s*values\s*\((.*?)\);", body, re.S)
        if table is None:
            fail_now(f"no {kind} table for {cell} in {path}")
        slews = [float(value) for value in table.group(1).split(",")]
        loads = [float(value) for value in table.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")]
                for row in re.findall(r"\"([^\"]*)\"", table.group(3))]
        row = rows[min(range(len(slews)), key=lambda index: abs(slews[index] - slew))]
        points = [(load, delay) for load, delay in zip(loads, row) if load <= 50.0]
        mean_load = sum(load for load, _ in points) / len(points)
        mean_delay = sum(delay for _, delay in points) / len(points)
        slope = (sum((load - mean_load) * (delay - mean_delay) for load, delay in points) /
                 sum((load - mean_load) ** 2 for load, _ in points))
        fits.append((mean_delay - slope * mean_load, slope))
    intrinsic = sum(fit[0] for fit in fits) / 2
    drive = sum(fit[1] for fit in fits) / 2
    return {"intrinsic": intrinsic, "drive": drive, "input": float(capacitance.group(1))}


# Segment delay d0 + k (c l + Cin) + 0.69 r l Cin + 0.38 r c l^2 with r in
# kohm/um and c in fF/um, so r c is in ps/um^2. Minimizing delay per length
# gives l = sqrt((d0 + k Cin) / (0.38 r c)).
def repeater_estimate(buffer, rc):
    resistance = rc["resistance"]
    capacitance = rc["capacitance"]
    fixed = buffer["intrinsic"] + buffer["drive"] * buffer["input"]
    spacing = math.sqrt(fixed / (0.38 * resistance * capacitance))
    segment = (fixed + buffer["drive"] * capacitance * spacing +
               0.69 * resistance * spacing * buffer["input"] +
               0.38 * resistance * capacitance * spacing ** 2)
    return spacing, 1000.0 * segment / spacing


# -----------------------------------------------------------------------------
# Rst tables
# -----------------------------------------------------------------------------
def rst_table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(headers[column])] + [len(row[column]) for row in cells])
              for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# Netlist graph
# -----------------------------------------------------------------------------
def is_sequential(master):
    return master.isBlock() or master.getName().startswith(SEQUENTIAL_PREFIXES)


def bank_of(name):
    name = name.replace("\\", "")
    if ".u_macro" in name:
        return name.split(".")[0] + " macros"
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def unit_of(name, units):
    head = name.replace("\\", "").split(".")[0]
    if head in units:
        return head
    return "station " + bank_of(name)


def stretch(extent, position):
    extent[0] = min(extent[0], position[0])
    extent[1] = max(extent[1], position[0])
    extent[2] = min(extent[2], position[1])
    extent[3] = max(extent[3], position[1])


# Positions are in um from the core's south-west corner.
def build_graph(block, units):
    dbu = block.getDbUnitsPerMicron()
    origin_x = block.getCoreArea().xMin()
    origin_y = block.getCoreArea().yMin()
    net_ids = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        net_ids[net.getId()] = len(net_ids)
    drivers = [None] * len(net_ids)
    loads = [[] for _ in net_ids]
    extents = [[math.inf, -math.inf, math.inf, -math.inf] for _ in net_ids]
    cells = []

    for inst in block.getInsts():
        master = inst.getMaster()
        sequential = is_sequential(master)
        name = inst.getName()
        box = inst.getBBox()
        centre = (((box.xMin() + box.xMax()) / 2 - origin_x) / dbu,
                  ((box.yMin() + box.yMax()) / 2 - origin_y) / dbu)
        cell = {"name": name, "sequential": sequential, "inputs": [], "outputs": [],
                "unit": unit_of(name, units) if sequential else None,
                "gate": master.getName().startswith("ICG")}
        index = len(cells)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getId() not in net_ids:
                continue
            net_index = net_ids[net.getId()]
            position = centre
            if master.isBlock():
                found, x, y = iterm.getAvgXY()
                if found:
                    position = ((x - origin_x) / dbu, (y - origin_y) / dbu)
            stretch(extents[net_index], position)
            pin = iterm.getMTerm()
            if iterm.isOutputSignal():
                drivers[net_index] = (index, position)
                cell["outputs"].append((net_index, position))
            elif pin.getSigType() != "CLOCK" and pin.getName() not in CLOCK_PINS | SCAN_PINS:
                loads[net_index].append((index, position))
                cell["inputs"].append((net_index, position))
        cells.append(cell)

    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getId() not in net_ids:
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                position = (((box.xMin() + box.xMax()) / 2 - origin_x) / dbu,
                            ((box.yMin() + box.yMax()) / 2 - origin_y) / dbu)
                stretch(extents[net_ids[net.getId()]], position)
    return cells, drivers, loads, extents


# Units whose registers reach a net through logic, forward or backward. A
# net met again while still open closes a combinational loop and is skipped.
def propagate(cells, drivers, loads, forward):
    follow = "inputs" if forward else "outputs"

    def ends_of(net):
        if forward:
            return [drivers[net]] if drivers[net] else []
        return loads[net]

    def next_nets(net):
        nets = []
        for cell_index, _ in ends_of(net):
            if not cells[cell_index]["sequential"]:
                nets.extend(next_net for next_net, _ in cells[cell_index][follow])
        return nets

    state = [0] * len(drivers)
    memo = [frozenset()] * len(drivers)
    for start in range(len(drivers)):
        if state[start]:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if state[net] == 0:
                state[net] = 1
                stack.extend(next_net for next_net in next_nets(net) if state[next_net] == 0)
                continue
            stack.pop()
            if state[net] == 2:
                continue
            found = set()
            for cell_index, _ in ends_of(net):
                cell = cells[cell_index]
                if cell["sequential"]:
                    if not (forward and cell["gate"]):
                        found.add(cell["unit"])
                    continue
                for next_net, _ in cell[follow]:
                    if state[next_net] == 2:
                        found |= memo[next_net]
            memo[net] = frozenset(found)
            state[net] = 2
    return memo


# -----------------------------------------------------------------------------
# Buses between units
# -----------------------------------------------------------------------------
def find_hops(cells, sources, sinks, skip_units):
    hops = {}
    for cell in cells:
        if not cell["sequential"] or cell["unit"] in skip_units:
            continue
        unit = cell["unit"]
        if not cell["gate"]:
            for net, position in cell["outputs"]:
                for target in sinks[net]:
                    if target != unit and target not in skip_units:
                        hop = hops.setdefault((unit, target), {"launch": {}, "capture": {}})
                        hop["launch"][(cell["name"], net)] = position
        for net, position in cell["inputs"]:
            for origin in sources[net]:
                if origin != unit and origin not in skip_units:
                    hop = hops.setdefault((origin, unit), {"launch": {}, "capture": {}})
                    hop["capture"][(cell["name"], net)] = position
    return {key: hop for key, hop in hops.items() if hop["launch"] and hop["capture"]}


def centroid(points):
    points = list(points)
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def bank_summary(names, positions):
    banks = {}
    for name, position in zip(names, positions):
        banks.setdefault(bank_of(name), []).append(position)
    ordered = sorted(banks.items(), key=lambda item: -len(item[1]))
    text = ", ".join(f"{bank} ({len(points)}, x {centroid(points)[0]:.0f})" for bank, points in ordered[:2])
    if len(ordered) > 2:
        text += f", {len(ordered) - 2} more"
    return text


# A station bank at the top level joins the hop into it and the hop out of it.
def assemble_buses(hops):
    buses = []
    stations = {unit for pair in hops for unit in pair if unit.startswith("station ")}
    for (origin, target), hop in hops.items():
        if origin in stations or target in stations:
            continue
        launch = centroid(hop["launch"].values())
        capture = centroid(hop["capture"].values())
        buses.append({
            "origin": origin, "target": target,
            "width": len({net for _, net in hop["launch"]}),
            "source": launch, "sink": capture, "span": manhattan(launch, capture),
            "launch_banks": bank_summary([name for name, _ in hop["launch"]], hop["launch"].values()),
            "capture_banks": bank_summary([name for name, _ in hop["capture"]], hop["capture"].values()),
            "stations": [],
            "legs": [manhattan(launch, capture)],
            "hops": [((origin, target), hop)],
        })
    for station in stations:
        ins = [(pair, hop) for pair, hop in hops.items() if pair[1] == station and pair[0] not in stations]
        outs = [(pair, hop) for pair, hop in hops.items() if pair[0] == station and pair[1] not in stations]
        for (origin, _), hop_in in ins:
            for (_, target), hop_out in outs:
                if origin == target:
                    continue
                captured = {name for name, _ in hop_in["capture"]}
                relaunched = {name: position for (name, _), position in hop_out["launch"].items()
                              if name in captured}
                if not relaunched:
                    continue
                launch = centroid(hop_in["launch"].values())
                middle = centroid(relaunched.values())
                capture = centroid(hop_out["capture"].values())
                buses.append({
                    "origin": origin, "target": target, "width": len(relaunched),
                    "source": launch, "sink": capture, "span": manhattan(launch, capture),
                    "launch_banks": bank_summary([name for name, _ in hop_in["launch"]],
                                                 hop_in["launch"].values()),
                    "capture_banks": bank_summary([name for name, _ in hop_out["capture"]],
                                                  hop_out["capture"].values()),
                    "stations": [f"{station[len('station '):]} ({len(relaunched)}, x {middle[0]:.0f})"],
                    "legs": [manhattan(launch, middle), manhattan(middle, capture)],
                    "hops": [((origin, station), hop_in), ((station, target), hop_out)],
                })
    return buses


# Nets of a bus that cover at least half its span, whatever logic lies
# between its banks, so that a mux placed near the sink counts every input.
def long_nets(bus, sources, sinks, extents):
    reach = bus["span"] / 2
    return sum(1 for net, extent in enumerate(extents)
               if bus["origin"] in sources[net] and bus["target"] in sinks[net]
               and extent[1] - extent[0] + extent[3] - extent[2] >= reach)


# Trunks run east-west on M4 and M6, and on M6 alone where an end lies within
# the height of a macro row, because the macros block M1 to M4. Legs run on
# M5 and M7.
def plan_layers(bus, rows):
    over_row = any(y < rows["south_top"] or y > rows["north_bottom"] for _, y in (bus["source"], bus["sink"]))
    trunk = ["M6"] if over_row else ["M4", "M6"]
    rise = abs(bus["source"][1] - bus["sink"][1])
    legs = ["M5", "M7"] if rise > 5.0 else []
    return trunk, legs


# Registers that synthesis merged or renamed carry no unit in their name,
# so they are left out of the buses rather than taken for stations.
def trace_buses(block, units):
    skip_units = {name for name, module in units.items() if module == "reset_sync"}
    cells, drivers, loads, extents = build_graph(block, units)
    unnamed = {cell["unit"] for cell in cells
               if cell["sequential"] and re.fullmatch(r"station _\d+_", cell["unit"])}
    skip_units |= unnamed
    sources = propagate(cells, drivers, loads, forward=True)
    sinks = propagate(cells, drivers, loads, forward=False)
    buses = assemble_buses(find_hops(cells, sources, sinks, skip_units))
    return cells, extents, sources, sinks, skip_units, unnamed, buses


def longest_first(buses, threshold):
    return sorted((bus for bus in buses if bus["span"] > threshold), key=lambda bus: -bus["span"])


# -----------------------------------------------------------------------------
# Cuts
# -----------------------------------------------------------------------------
def macro_rows(block, macros):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    middle = (core.yMin() + core.yMax()) / 2
    south = [inst.getBBox() for inst in macros if inst.getBBox().yMax() < middle]
    north = [inst.getBBox() for inst in macros if inst.getBBox().yMin() > middle]
    if not south or not north:
        fail_now("the database does not hold two macro rows")
    return {
        "south": [((box.xMin() - core.xMin()) / dbu, (box.xMax() - core.xMin()) / dbu) for box in south],
        "north": [((box.xMin() - core.xMin()) / dbu, (box.xMax() - core.xMin()) / dbu) for box in north],
        "south_top": (max(box.yMax() for box in south) - core.yMin()) / dbu,
        "north_bottom": (min(box.yMin() for box in north) - core.yMin()) / dbu,
    }


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def cut_positions(core, rows, step):
    positions = []
    x = core[0] + step
    while x < core[1]:
        positions.append((x, "grid"))
        x += step
    south = merge(rows["south"])
    north = merge(rows["north"])
    for south_low, south_high in south:
        for north_low, north_high in north:
            low = max(south_low, north_low)
            high = min(south_high, north_high)
            if high > low:
                positions.append(((low + high) / 2, "both rows"))
    return sorted(positions)


# Shapes on each layer that run across a north-south line: macro obstructions
# and the grid's straps. Vias are left out.
def layer_blockages(block, macros, layers):
    shapes = {layer: [] for layer in layers}
    for inst in macros:
        transform = inst.getTransform()
        for box in inst.getMaster().getObstructions():
            layer = box.getTechLayer().getName()
            if layer not in shapes:
                continue
            corners = []
            for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
                point = odb.Point(x, y)
                transform.apply(point)
                corners.append((point.x(), point.y()))
            shapes[layer].append((min(corners[0][0], corners[1][0]), max(corners[0][0], corners[1][0]),
                                  min(corners[0][1], corners[1][1]), max(corners[0][1], corners[1][1])))
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                if layer in shapes:
                    shapes[layer].append((box.xMin(), box.xMax(), box.yMin(), box.yMax()))
    return shapes


def count_tracks(block, tech, shapes, x, layer_name):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    layer = tech.findLayer(layer_name)
    pitch = layer.getPitch()
    grid = block.findTrackGrid(layer)
    origin = core.yMin()
    if grid is not None and grid.getNumGridPatternsY():
        origin = grid.getGridPatternY(0)[0]
    first = math.ceil((core.yMin() - origin) / pitch)
    last = math.floor((core.yMax() - origin) / pitch)
    total = last - first + 1
    keepout = layer.getWidth() / 2 + layer.getSpacing()
    position = core.xMin() + round(x * dbu)
    crossing = [(low - keepout, high + keepout) for x_low, x_high, low, high in shapes[layer_name]
                if x_low <= position <= x_high]
    blocked = 0
    for low, high in merge(crossing):
        top = min(last, math.ceil((high - origin) / pitch) - 1)
        bottom = max(first, math.floor((low - origin) / pitch) + 1)
        blocked += max(0, top - bottom + 1)
    return total, blocked


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--rtl", default=os.path.join(PROJECT_DIR, "rtl", "pcie_rp_txn.sv"))
    parser.add_argument("--setrc", default=os.path.join(PROJECT_DIR, "flow", "setrc.tcl"))
    parser.add_argument("--liberty", default=os.path.join(
        PLATFORM_DIR, "lib", "NLDM", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"))
    parser.add_argument("--buffer", default="BUFx4_ASAP7_75t_L")
    parser.add_argument("--slew", type=float, default=40.0, help="input slew of the buffer fit (ps)")
    parser.add_argument("--step", type=float, default=20.0, help="distance between cuts (um)")
    parser.add_argument("--output", help="write the tables to this file as well")
    args = parser.parse_args()

    units = read_units(args.rtl)
    layer_rc = read_layer_rc(args.setrc)
    buffer = read_buffer(args.liberty, args.buffer, args.slew)

    block = open_block(args.odb)
    tech = block.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    core_box = block.getCoreArea()
    core_width = core_box.dx() / dbu
    core = (0.0, core_width)
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    unplaced = [inst for inst in insts if not inst.isPlaced()]
    if unplaced:
        fail_now(f"{len(unplaced)} instances are not placed, first {unplaced[0].getName()}")
    missing = [layer for layer in SIGNAL_LAYERS if tech.findLayer(layer) is None or layer not in layer_rc]
    if missing:
        fail_now(f"no pitch or parasitics for {', '.join(missing)}")
    rows = macro_rows(block, macros)

    output = []

    def emit(text=""):
        output.append(text)

    # Layers and repeaters
    estimates = {}
    layer_rows = []
    for name in SIGNAL_LAYERS:
        layer = tech.findLayer(name)
        spacing, delay = repeater_estimate(buffer, layer_rc[name])
        estimates[name] = (spacing, delay)
        layer_rows.append([name, layer.getDirection().lower(), f"{layer.getPitch() / dbu:.3f}",
                           f"{1000 * layer_rc[name]['resistance']:.1f}",
                           f"{layer_rc[name]['capacitance']:.3f}", f"{spacing:.0f}", f"{delay:.0f}"])
    emit(f"Repeater spacing is estimated for {args.buffer} at the slow corner "
         f"(intrinsic {buffer['intrinsic']:.1f} ps, {buffer['drive']:.2f} ps/fF, "
         f"input {buffer['input']:.2f} fF at {args.slew:g} ps input slew).")
    emit()
    emit(rst_table(["Layer", "Direction", "Pitch (um)", "R (ohm/um)", "C (fF/um)",
                    "Spacing (um)", "Delay (ps/mm)"], layer_rows))
    emit()

    # Buses
    cells, extents, sources, sinks, skip_units, unnamed, buses = trace_buses(block, units)
    threshold = core_width / 3

    # Unit placement
    placed = {}
    for cell in cells:
        if cell["sequential"] and cell["unit"] in units and cell["unit"] not in skip_units:
            placed.setdefault(cell["unit"], []).extend(position for _, position in cell["inputs"][:1])
    unit_rows = []
    for name in sorted(placed, key=lambda unit: centroid(placed[unit])[0]):
        xs = sorted(x for x, _ in placed[name])
        middle = centroid(placed[name])
        unit_rows.append([name, len(placed[name]), f"{middle[0]:.0f}, {middle[1]:.0f}",
                          f"{xs[len(xs) // 10]:.0f} to {xs[(9 * len(xs)) // 10]:.0f}"])
    emit("The units are placed as the following table gives, from the registers and macros of each "
         "unit. The x range holds the middle 80% of them. Positions are in um from the core's "
         f"south-west corner. {len(unnamed)} registers without a name in the netlist are left out.")
    emit()
    emit(rst_table(["Unit", "Registers", "Centroid x, y", "x range"], unit_rows))
    emit()
    long_buses = longest_first(buses, threshold)
    geometry_rows = []
    plan_rows = []
    bank_rows = []
    for number, bus in enumerate(long_buses, 1):
        name = f"B{number}"
        trunk, legs = plan_layers(bus, rows)
        spacing = min(estimates[layer][0] for layer in trunk)
        repeaters = max(0, math.ceil(max(bus["legs"]) / spacing) - 1)
        flight = bus["span"] * max(estimates[layer][1] for layer in trunk) / 1000
        wires = long_nets(bus, sources, sinks, extents) if not bus["stations"] else bus["width"]
        geometry_rows.append([
            name, bus["origin"], bus["target"], bus["width"], wires,
            f"{bus['source'][0]:.0f}, {bus['source'][1]:.0f}", f"{bus['sink'][0]:.0f}, {bus['sink'][1]:.0f}",
            f"{bus['span']:.0f}",
        ])
        plan_rows.append([
            name, "; ".join(bus["stations"]) or "none", " / ".join(f"{leg:.0f}" for leg in bus["legs"]),
            " ".join(trunk), " ".join(legs) or "none", f"{spacing:.0f}", repeaters, f"{flight:.0f}",
        ])
        bank_rows.append([name, bus["launch_banks"], bus["capture_banks"]])

    emit(f"Buses with a span above {threshold:.1f} um (a third of the {core_width:.2f} um core width) "
         "are listed in the following table. Bits counts the launching register outputs, and nets "
         "counts the nets that cover at least half the span. Positions are centroids of the launch "
         "and capture pins.")
    emit()
    emit(rst_table(["Bus", "From", "To", "Bits", "Nets", "Source x, y", "Sink x, y", "Span (um)"],
                   geometry_rows))
    emit()
    emit("The stations, layers and repeaters of each bus are planned in the following table. Legs "
         "are the Manhattan lengths between launch, station and capture centroids. Repeaters are "
         "counted for each net on the longest leg, and the wire delay is for the whole span, "
         "repeated at the estimated spacing.")
    emit()
    emit(rst_table(["Bus", "Stations (bits, x)", "Legs (um)", "Trunk", "Legs on", "Spacing (um)",
                    "Repeaters", "Wire (ps)"], plan_rows))
    emit()
    emit("The register banks that launch and capture each bus are listed in the following table, "
         "with their bit count and x centroid in um.")
    emit()
    emit(rst_table(["Bus", "Launch banks", "Capture banks"], bank_rows))
    emit()
    short_buses = sorted((bus for bus in buses if bus["span"] <= threshold and bus["width"] >= 32),
                         key=lambda bus: -bus["span"])
    emit("Wide buses (32 bits or more) that stay under the threshold in this placement are listed "
         "in the following table.")
    emit()
    emit(rst_table(["From", "To", "Bits", "Span (um)"],
                   [[bus["origin"], bus["target"], bus["width"], f"{bus['span']:.0f}"] for bus in short_buses]))
    emit()

    # Cuts
    horizontal = [name for name in SIGNAL_LAYERS if tech.findLayer(name).getDirection() == "HORIZONTAL"]
    shapes = layer_blockages(block, macros, horizontal)
    cut_rows = []
    worst = None
    for x, kind in cut_positions(core, rows, args.step):
        crossed = [row for row in ("south", "north") if any(low <= x <= high for low, high in rows[row])]
        counts = {name: count_tracks(block, tech, shapes, x, name) for name in horizontal}
        free = {name: total - blocked for name, (total, blocked) in counts.items()}
        demand = sum(1 for extent in extents if extent[0] < x < extent[1])
        bus_tracks = sum(free[name] for name in BUS_LAYERS)
        ratio = demand / bus_tracks if bus_tracks else math.inf
        row = [f"{x:.1f}", kind, " ".join(crossed) or "none"]
        row += [f"{free[name]} of {counts[name][0]}" for name in horizontal]
        row += [bus_tracks, demand, f"{100 * ratio:.0f}%"]
        cut_rows.append(row)
        if worst is None or ratio > worst[0]:
            worst = (ratio, row)
    emit("Tracks across each north-south cut are counted in the following table, free of macro "
         "obstructions and straps, against the signal nets with pins on both sides of the cut. "
         + ", ".join(name for name in SIGNAL_LAYERS if name not in horizontal)
         + " run along the cuts and carry nothing across them.")
    emit()
    emit(rst_table(["Cut x", "Kind", "Macro rows"] + [f"{name} free" for name in horizontal]
                   + ["M4 + M6", "Nets", "Use"], cut_rows))
    emit()
    emit(f"Worst cut: x {worst[1][0]} um ({worst[1][1]}, macro rows {worst[1][2]}), "
         f"{worst[1][-2]} nets on {worst[1][-3]} free M4 and M6 tracks ({worst[1][-1]}).")

    text = "\n".join(output) + "\n"
    print(text, end="")
    if args.output:
        try:
            with open(args.output, "w") as handle:
                handle.write(text)
        except OSError as error:
            fail_now(f"cannot write {args.output}: {error}")


if __name__ == "__main__":
    main()

# =============================================================================
# check_floorplan.py
# Placed database against the floorplan and scan plan
# =============================================================================

import argparse
import fnmatch
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None or os.environ.get("CHECK_FLOORPLAN_REEXEC"):
        print("check_floorplan: FAIL neither the odb module nor openroad is available")
        sys.exit(1)
    os.environ["CHECK_FLOORPLAN_REEXEC"] = "1"
    os.execv(openroad, [openroad, "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SCAN_CHAINS = 8
ROW_ORIENTS = {"north": {"R0", "MY"}, "south": {"MX", "R180"}}


def fail_now(message):
    print(f"check_floorplan: FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    try:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
    except OSError as error:
        fail_now(f"cannot read {path}: {error}")
    for line in text.splitlines():
        found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*(?:\?=|:=|=)\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).split("#")[0].strip()
    needed = ["CORE_WIDTH", "CORE_HEIGHT", "UTILIZATION_MIN", "UTILIZATION_MAX",
              "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MAX_ROUTING_LAYER",
              "MACRO_PLACEMENT_TCL", "FOOTPRINT_TCL"]
    missing = [name for name in needed if not settings.get(name)]
    if missing:
        fail_now(f"{path} lacks {', '.join(missing)}")
    return settings


# Hooks sit beside config.mk unless the settings give FLOW_DIR literally.
def hook_path(settings, name, config_path):
    flow_dir = settings.get("FLOW_DIR", "")
    if not flow_dir or "$(" in flow_dir:
        flow_dir = os.path.dirname(os.path.abspath(config_path))
    return settings[name].replace("$(FLOW_DIR)", flow_dir)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail_now(f"cannot read {path}: {error}")


# Rows of the macro plan in macros.tcl: queue, bank, row, orientation.
def read_macro_plan(path):
    plan = {}
    for found in re.finditer(r"\{(u_\w+)\s+(\d+)\s+(north|south)\s+(R0|MY|MX|R180)\s", read_text(path)):
        queue, bank, row, orient = found.groups()
        plan[(queue, int(bank))] = (row, orient)
    if not plan:
        fail_now(f"no macro plan found in {path}")
    return plan


# Groups of the pin plan in pins.tcl: edge, span and port patterns.
def read_pin_plan(path):
    text = read_text(path)
    groups = []
    for found in re.finditer(r"\{(west|east|north|south)\s+([\d.]+)\s+([\d.]+)\s+\{([^}]*)\}\}", text):
        edge, start, end, patterns = found.groups()
        groups.append((edge, float(start), float(end), patterns.split()))
    layers = {edge: set(pair.split())
              for edge, pair in re.findall(r"(west|east|north|south)\s+\{(M\d M\d)\}", text)}
    if not groups or len(layers) != 4:
        fail_now(f"no pin plan found in {path}")
    return groups, layers


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--config", default=os.path.join(PROJECT_DIR, "flow", "config.mk"))
    args = parser.parse_args()

    settings = read_settings(args.config)
    macro_plan = read_macro_plan(hook_path(settings, "MACRO_PLACEMENT_TCL", args.config))
    pin_groups, edge_layers = read_pin_plan(hook_path(settings, "FOOTPRINT_TCL", args.config))

    if not os.path.isfile(args.odb):
        fail_now(f"no database at {args.odb}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, args.odb)
    except Exception as error:
        fail_now(f"cannot read {args.odb}: {error}")
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail_now(f"{args.odb} holds no design")

    failures = []
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # Placement status
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    if unplaced:
        failures.append(f"{len(unplaced)} instances unplaced, first {unplaced[0]}")

    # Utilization, cells and macros over the core
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
    utilization = 100.0 * used / (core.dx() * core.dy())
    low = float(settings["UTILIZATION_MIN"])
    high = float(settings["UTILIZATION_MAX"])
    print(f"utilization {utilization:.1f}% (band {low:g} to {high:g}%)")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1f}% outside {low:g} to {high:g}%")

    # Macros: count, row and orientation
    if len(macros) != len(macro_plan):
        failures.append(f"{len(macros)} macros, the plan has {len(macro_plan)}")
    queues = sorted({queue for queue, _ in macro_plan}, key=len, reverse=True)
    row_height = block.getRows()[0].getSite().getHeight()
    for inst in macros:
        name = inst.getName()
        owners = [queue for queue in queues if queue in name]
        bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        # the mailbox queue is one macro without a bank loop
        index = int(bank.group(1)) if bank else 0 if owners == ["u_mbx_q"] else None
        key = (owners[0], index) if len(owners) == 1 and index is not None else None
        if key not in macro_plan:
            failures.append(f"{name} is not in the macro plan")
            continue
        row, orient = macro_plan[key]
        # Flush means less than one row from the edge, the rest of a row that
        # the pin-track snap of the macro leaves.
        box = inst.getBBox()
        gap = box.yMin() - core.yMin() if row == "south" else core.yMax() - box.yMax()
        if not 0 <= gap < row_height:
            failures.append(f"{name} is {gap / dbu:.3f} um from the {row} core edge")
        if inst.getOrient() != orient:
            failures.append(f"{name} is {inst.getOrient()}, planned {orient}")
        if inst.getOrient() not in ROW_ORIENTS[row]:
            failures.append(f"{name} faces away from the band ({inst.getOrient()} in the {row} row)")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax():
            failures.append(f"{name} lies outside the core")

    # Keep-outs: no row, and no legalized standard cell, inside a macro's halo
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
    keepouts = []
    for inst in macros:
        box = inst.getBBox()
        keepouts.append((inst.getName(), box.xMin() - halo_x, box.yMin() - halo_y,
                         box.xMax() + halo_x, box.yMax() + halo_y))
    for row in block.getRows():
        box = row.getBBox()
        for name, x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                failures.append(f"row {row.getName()} enters the keep-out of {name}")

    # Global placement leaves cells overlapping, so cells are judged only once
    # every cell stands on the site grid.
    site = block.getRows()[0].getSite()
    legal = all((inst.getLocation()[0] - core.xMin()) % site.getWidth() == 0 and
                (inst.getLocation()[1] - core.yMin()) % site.getHeight() == 0
                for inst in cells if inst.isPlaced())
    intruders = 0
    for inst in cells if legal else []:
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders += 1
                if intruders <= 5:
                    failures.append(f"{inst.getName()} lies inside the keep-out of {name}")
                break
    if intruders > 5:
        failures.append(f"{intruders} cells in macro keep-outs in all")
    if not legal:
        print("keep-outs: cells not legalized yet, judged by the rows only")

    # Supply pins. Port buffers, timing buffers and lockup latches of global
    # placement stay off the supply nets until the flow applies the grid's
    # connection rules again after detailed placement, so the rules are
    # applied here in memory and only a pin that they cannot reach fails.
    block.globalConnect(False, False)
    floating = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in insts
                for iterm in inst.getITerms()
                if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    if floating:
        failures.append(f"{len(floating)} supply pins on no net, first {floating[0]}")

    # Pins: edge, layer and span
    tech = database.getTech()
    top_layer = settings["MAX_ROUTING_LAYER"]
    if top_layer != "M7":
        failures.append(f"MAX_ROUTING_LAYER is {top_layer}, signals must stay on M1 to M7")
    top_level = tech.findLayer(top_layer).getRoutingLevel()
    x_scale = float(settings["CORE_WIDTH"]) / 270.0
    y_scale = float(settings["CORE_HEIGHT"]) / 108.0
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in pins:
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() != "M9":
                        failures.append(f"supply pin {name} on {box.getTechLayer().getName()}, planned M9")
            continue
        group = next((entry for entry in pin_groups
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry[3])), None)
        if group is None:
            failures.append(f"port {name} is in no pin group")
            continue
        if len(pins) != 1 or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            failures.append(f"port {name} has {len(pins)} pins or is unplaced")
            continue
        edge, start, end, _ = group
        for box in pins[0].getBoxes():
            layer = box.getTechLayer()
            if layer.getRoutingLevel() > top_level:
                failures.append(f"port {name} on {layer.getName()}, above {top_layer}")
            if layer.getName() not in edge_layers[edge]:
                failures.append(f"port {name} on {layer.getName()}, its edge uses {sorted(edge_layers[edge])}")
            touches = {
                "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
            }
            if not touches[edge]:
                side = [side for side, hit in touches.items() if hit]
                failures.append(f"port {name} on the {side[0] if side else 'inside'} edge, planned {edge}")
                continue
            scale = y_scale if edge in ("west", "east") else x_scale
            centre = (box.yMin() + box.yMax()) / 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) / 2
            if not start * scale * dbu <= centre <= end * scale * dbu:
                failures.append(f"port {name} at {centre / dbu:.2f} um, outside its span on the {edge} edge")

    # Scan chains, traced from each scan_in through scan flops to a scan_out
    scan_cells = [inst for inst in cells if inst.getMaster().getName().startswith("SDF")]
    if not scan_cells:
        print("scan chains: no scan cells yet, chains not checked")
    else:
        chains = trace_chains(block)
        print(f"scan chains: {len(chains)} complete")
        for scan_in, scan_out, length in chains:
            print(f"  {scan_in} to {scan_out}: {length} flops")
        if len(chains) != SCAN_CHAINS:
            failures.append(f"{len(chains)} complete scan chains, planned {SCAN_CHAINS}")

    print(f"macros {len(macros)}, cells {len(cells)}, ports {len(list(block.getBTerms()))}")
    if failures:
        for failure in failures:
            print(f"check_floorplan: FAIL {failure}")
        sys.exit(1)
    print("check_floorplan: PASS")


# Follows scan data through SI pins, buffers, inverters and lockup latches.
# Repair buffers can sit on a stage's output beside functional loads, so each
# step searches the buffer tree of the net for the next SI or latch input.
def next_stage(net):
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop(0)
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        if any(term.getName().startswith("scan_out") for term in current.getBTerms()):
            return current, False
        repeaters = []
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
            if not outputs:
                continue
            if (master.startswith("SDF") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                return outputs[0].getNet(), master.startswith("SDF")
            if len([term for term in inst.getITerms() if term.isInputSignal()]) == 1:
                repeaters.append(outputs[0].getNet())
        frontier.extend(repeaters)
    return None, False


def trace_chains(block):
    chains = []
    for bterm in block.getBTerms():
        if not re.fullmatch(r"scan_in\[\d+\]", bterm.getName()):
            continue
        net = bterm.getNet()
        length = 0
        for _ in range(100000):
            if net is None:
                break
            ends = [term for term in net.getBTerms() if term.getName().startswith("scan_out")]
            if ends:
                chains.append((bterm.getName(), ends[0].getName(), length))
                break
            net, is_flop = next_stage(net)
            length += is_flop
    return chains


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# check_handoff.py
# Abstracts held to the block's timing and routed pins
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

LIMIT_PS = 0.5
SIGNAL_LAYERS = {"M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M9"}


def fail(message):
    print(f"check_handoff: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def readable(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path.read_text()


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def read_liberty(path):
    """{pin: [(related, timing_type, {table: (index, values)})]} of the one cell."""
    pins, pin, arc, table, index = {}, None, None, None, []
    text = re.sub(r"/\*.*?\*/", "", readable(path), flags=re.S)
    for line in text.split("\n"):
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin = match[1]
            pins[pin] = []
        elif re.match(r"\s*timing\(\)", line):
            arc = [None, None, {}]
            pins[pin].append(arc)
        elif match := re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line):
            arc[0] = match[1]
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
            arc[1] = match[1]
        elif match := re.match(r"\s*(\w+)\((?:scalar|template_\d+)\)", line):
            table, index = match[1], []
        elif match := re.match(r'\s*index_1\("([^"]+)"\)', line):
            index = [float(value) for value in match[1].split(",")]
        elif match := re.match(r'\s*values\("([^"]+)"\)', line):
            if arc is None:
                fail(f"{path}: values outside a timing group")
            arc[2][table] = (index, [float(value) for value in match[1].split(",")])
    if not pins:
        fail(f"{path} holds no pin")
    return pins


def interpolate(index, values, at):
    if len(values) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if at <= index[low + 1] or low == len(index) - 2:
            return values[low] + (at - index[low]) / (index[low + 1] - index[low]) * (values[low + 1] - values[low])


def figure(pins, pin, kind, table, load=0.0):
    arcs = [arc for arc in pins.get(pin, []) if arc[1] == kind and arc[0] in ("clk", "cfg_clk")]
    if len(arcs) != 1 or table not in arcs[0][2]:
        fail(f"{pin} has {len(arcs)} {kind} arcs with {table}, not one")
    return interpolate(*arcs[0][2][table], load)


# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

def compare_timing(work, views, corner, rows, failures):
    abstract = read_liberty(views / f"pcie_rp_txn_{corner}.lib")
    model = read_liberty(work / f"pcie_rp_txn_{corner}.model")
    lines = readable(work / f"check_{corner}.timing").strip().split("\n")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "input" and len(fields) == 11:
            interface, pin = fields[1], fields[2]
            setup = {"rise": float(fields[3]), "fall": float(fields[5])}
            hold = {"rise": float(fields[7]), "fall": float(fields[9])}
            for check, block, kind in (("setup", setup, "setup_rising"), ("hold", hold, "hold_rising")):
                edge = max(block, key=block.get)
                found = {edge: figure(abstract, pin, kind, f"{edge}_constraint") for edge in block}
                before = figure(model, pin, kind, f"{edge}_constraint")
                rows.append((corner, interface, pin, check, edge, block[edge], before, found[edge]))
                for other in block:
                    if abs(found[other] - block[other]) > LIMIT_PS:
                        failures.append(f"{corner} {pin} {check} {other}: {found[other]:.2f} ps in the abstract, "
                                        f"{block[other]:.2f} ps in the block")
        elif fields[0] == "output" and len(fields) == 12:
            interface, pin, load = fields[1], fields[2], float(fields[11])
            late = {"rise": float(fields[3]), "fall": float(fields[5])}
            early = {"rise": float(fields[7]), "fall": float(fields[9])}
            block = early if corner == "fast" else late
            name = "early delay" if corner == "fast" else "late delay"
            edge = max(block, key=block.get)
            found = {edge: figure(abstract, pin, "rising_edge", f"cell_{edge}", load) for edge in block}
            before = figure(model, pin, "rising_edge", f"cell_{edge}", load)
            rows.append((corner, interface, pin, name, edge, block[edge], before, found[edge]))
            for other in block:
                if abs(found[other] - block[other]) > LIMIT_PS:
                    failures.append(f"{corner} {pin} {name} {other}: {found[other]:.2f} ps in the abstract, "
                                    f"{block[other]:.2f} ps in the block")
        else:
            fail(f"check_{corner}.timing: cannot read '{line}'")


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def read_lef(path):
    pins, obstructions, size = {}, set(), None
    pin = layer = None
    in_obstruction = False
    for line in readable(path).split("\n"):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": None, "shapes": set()}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructions.add(layer)
        elif words[0] == "RECT" and pin:
            pins[pin]["shapes"].add((layer, *(float(word) for word in words[1:5])))
    if size is None or not pins:
        fail(f"{path} has no SIZE or no PIN")
    return size, pins, obstructions


def compare_pins(work, views, failures):
    size, pins, obstructions = read_lef(views / "pcie_rp_txn.lef")
    routed, layers, die = {}, set(), None
    for line in readable(work / "check_pins.tsv").strip().split("\n"):
        fields = line.split("\t")
        if fields[0] == "die":
            box, micron = [int(field) for field in fields[1:5]], int(fields[5])
            die = ((box[2] - box[0]) / micron, (box[3] - box[1]) / micron)
        elif fields[0] == "pin":
            entry = routed.setdefault(fields[1], {"type": fields[2], "shapes": set()})
            entry["shapes"].add((fields[3], *(int(field) / micron for field in fields[4:8])))
        elif fields[0] == "layer":
            layers.add(fields[1])
        else:
            fail(f"check_pins.tsv: cannot read '{line}'")

    result = {"pins": len(routed), "lef_pins": len(pins), "mismatches": 0, "size": size, "die": die}
    if abs(size[0] - die[0]) > 1e-3 or abs(size[1] - die[1]) > 1e-3:
        failures.append(f"LEF SIZE {size} against a die of {die}")
    for name in sorted(set(routed) | set(pins)):
        if name not in pins or name not in routed:
            result["mismatches"] += 1
            failures.append(f"pin {name} is {'missing from the LEF' if name not in pins else 'not in the database'}")
            continue
        lef = {(layer, *(round(value, 3) for value in box)) for layer, *box in pins[name]["shapes"]}
        database = {(layer, *(round(value, 3) for value in box)) for layer, *box in routed[name]["shapes"]}
        if lef != database:
            result["mismatches"] += 1
            failures.append(f"pin {name}: LEF {sorted(lef)[:2]} against the database {sorted(database)[:2]}")
        supply = routed[name]["type"] in ("POWER", "GROUND")
        allowed = SUPPLY_LAYERS if supply else SIGNAL_LAYERS
        if {layer for layer, *box in lef} - allowed:
            failures.append(f"pin {name} lies on {sorted({layer for layer, *box in lef})}, outside {sorted(allowed)}")
    open_layers = sorted(layers - obstructions)
    if open_layers:
        failures.append(f"layers used by the block without an obstruction: {open_layers}")
    result["supply"] = sorted(name for name in routed if routed[name]["type"] in ("POWER", "GROUND"))
    result["supply_shapes"] = sum(len(routed[name]["shapes"]) for name in result["supply"])
    result["layers"] = sorted(layers)
    result["obstructions"] = sorted(obstructions)
    return result


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def write_report(path, rows, pins):
    head = ("Corner", "Interface", "Port", "Figure", "Edge", "Block ps", "Model ps", "Abstract ps", "Abstract - block")
    body = [(corner, interface, pin, name, edge, f"{block:.2f}", f"{before:.2f}", f"{after:.2f}", f"{after - block:+.2f}")
            for corner, interface, pin, name, edge, block, before, after in rows]
    widths = [max(len(row[at]) for row in [head] + body) for at in range(len(head))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(word.ljust(width) for word, width in zip(head, widths)), rule]
    lines += [" ".join(word.ljust(width) for word, width in zip(row, widths)) for row in body]
    lines += [rule, ""]
    lines.append(f"LEF SIZE {pins['size'][0]:g} x {pins['size'][1]:g} um, die {pins['die'][0]:g} x {pins['die'][1]:g} um; "
                 f"{pins['pins']} pins in the database, {pins['lef_pins']} in the LEF, {pins['mismatches']} differ; "
                 f"supply pins {', '.join(pins['supply'])} with {pins['supply_shapes']} shapes; "
                 f"layers used {' '.join(pins['layers'])}; obstructions {' '.join(pins['obstructions'])}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off abstracts to the block.")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rows, failures = [], []
    for corner in ("slow", "fast"):
        compare_timing(arguments.work, arguments.views, corner, rows, failures)
    pins = compare_pins(arguments.work, arguments.views, failures)
    write_report(arguments.output, rows, pins)
    print(Path(arguments.output).read_text(), end="")
    if failures:
        print("\n".join(f"check_handoff: {failure}" for failure in failures[:40]), file=sys.stderr)
        fail(f"{len(failures)} differences between the abstracts and the block")
    print(f"check_handoff: {len(rows)} timing figures within {LIMIT_PS} ps, {pins['pins']} pins equal")


if __name__ == "__main__":
    main()

# =============================================================================
# bus_routed.py
# Routed length and worst slack of each planned bus
# =============================================================================

import argparse
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile

try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None or os.environ.get("BUS_ROUTED_REEXEC"):
        print("bus_routed: FAIL neither the odb module nor openroad is available")
        sys.exit(1)
    os.environ["BUS_ROUTED_REEXEC"] = "1"
    os.execv(openroad, [openroad, "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bus_plan  # noqa: E402

VT_FLAVOURS = ["LVT", "RVT", "SLVT"]
CELL_LIBRARIES = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  "OA_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib",
                  "SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
MACRO_NAMES = ["fakeregfile_128x64", "fakeregfile_64x64"]
STA_TIMEOUT = 4 * 3600


def fail_now(message):
    print(f"bus_routed: FAIL {message}")
    sys.exit(1)


# The register files have ns views, and the first Liberty read sets the
# units, so they are read last to keep the timer in ps like the SDC.
def slow_libraries():
    folder = os.path.join(bus_plan.PLATFORM_DIR, "lib", "NLDM")
    names = [f"asap7sc7p5t_{library.format(vt=vt)}" for vt in VT_FLAVOURS for library in CELL_LIBRARIES]
    names += [f"{name}.lib" for name in MACRO_NAMES]
    return [os.path.join(folder, name) for name in names]


# -----------------------------------------------------------------------------
# Legs of a bus
# -----------------------------------------------------------------------------

# A station leg keeps only the station registers that the other leg relaunches.
def bus_legs(bus):
    legs = [({name for name, _ in hop["launch"]}, set(hop["capture"])) for _, hop in bus["hops"]]
    if len(legs) == 2:
        middle = {name for name, _ in legs[0][1]} & legs[1][0]
        legs = [(legs[0][0], {key for key in legs[0][1] if key[0] in middle}), (middle, legs[1][1])]
    return legs


def capture_pins(block, nets, captures):
    pins = set()
    for name, net_index in captures:
        for iterm in block.findInst(name).getITerms():
            pin = iterm.getMTerm()
            if (iterm.getNet() is not None and iterm.getNet().getId() == nets[net_index].getId()
                    and not iterm.isOutputSignal() and pin.getSigType() != "CLOCK"
                    and pin.getName() not in bus_plan.CLOCK_PINS | bus_plan.SCAN_PINS):
                pins.add(f"{name}/{pin.getName()}")
    return pins


def driver_pin(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}".replace("\\", "")
    return next((bterm.getName() for bterm in net.getBTerms()), net.getName())


def tcl_list(names):
    return " ".join("{" + name.replace("\\", "") + "}" for name in sorted(names))


# Segment lengths by layer, without vias. A segment's box overhangs its end
# points by half the wire width, so its length is the long side less the short.
def layer_lengths(wire, dbu):
    lengths = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            if piece.shape.isVia():
                continue
            name = piece.layer.getName()
            extent = max(piece.shape.getDX(), piece.shape.getDY()) - min(piece.shape.getDX(), piece.shape.getDY())
            lengths[name] = lengths.get(name, 0.0) + extent / dbu
    return lengths


# -----------------------------------------------------------------------------
# Timing of the legs
# -----------------------------------------------------------------------------
TIMING_SCRIPT = """
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

puts "bus_routed: annotation"
report_parasitic_annotation -report_unannotated
puts "bus_routed: annotation end"

foreach {bus launch capture} $legs {
  set from [lmap name $launch {sta::find_instance $name}]
  set to [lmap name $capture {sta::find_pin $name}]
  if {"NULL" in $from || "NULL" in $to} {
    error "bus_routed: the timer does not know every register of $bus"
  }
  set slack none
  foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "none" || $value < $slack} { set slack $value }
  }
  puts "bus_routed: slack $bus $slack"
}
"""


def time_legs(args, libraries, legs):
    settings = [f"set libraries {{{tcl_list(libraries)}}}"]
    settings += [f"set {name} {{{path}}}" for name, path in
                 (("database", args.odb), ("sdc", args.sdc), ("spef", args.spef))]
    settings += ["set legs {"] + [f"  {bus} {{{tcl_list(launch)}}} {{{tcl_list(capture)}}}"
                                  for bus, launch, capture in legs] + ["}"]
    with tempfile.TemporaryDirectory(prefix="bus_routed_") as folder:
        script = os.path.join(folder, "timing.tcl")
        with open(script, "w") as handle:
            handle.write("\n".join(settings) + "\n" + TIMING_SCRIPT)
        command = [shutil.which("openroad") or "openroad", "-no_init", "-no_splash", "-exit",
                   "-threads", str(args.threads), script]
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=STA_TIMEOUT)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail_now(f"the timer did not finish: {error}")
    log = run.stdout + run.stderr
    if run.returncode != 0:
        print("\n".join(log.splitlines()[-20:]))
        fail_now(f"the timer stopped with exit {run.returncode}")

    annotation = re.search(r"^bus_routed: annotation$(.*)^bus_routed: annotation end$", log, re.M | re.S)
    if annotation is None:
        fail_now("the timer printed no parasitic annotation report")
    unannotated = set(re.findall(r"^\s+(\S+)$", annotation.group(1), re.M))

    found = re.findall(r"^bus_routed: slack (B\d+) (\S+)$", log, re.M)
    if [bus for bus, _ in found] != [bus for bus, _, _ in legs]:
        fail_now(f"the timer reported {len(found)} of {len(legs)} legs")
    slacks = {}
    for bus, value in found:
        try:
            slack = float(value)
        except ValueError:
            slack = math.inf
        if not abs(slack) < 1e20:
            fail_now(f"{bus} has no timed path from its launch registers to its capture pins")
        slacks[bus] = min(slacks.get(bus, slack), slack)
    return slacks, unannotated


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="routed database (6_final.odb)")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", help="defaults to the database path with .sdc")
    parser.add_argument("--rtl", default=os.path.join(bus_plan.PROJECT_DIR, "rtl", "pcie_rp_txn.sv"))
    parser.add_argument("--setrc", default=os.path.join(bus_plan.PROJECT_DIR, "flow", "setrc.tcl"))
    parser.add_argument("--liberty", default=os.path.join(
        bus_plan.PLATFORM_DIR, "lib", "NLDM", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"))
    parser.add_argument("--buffer", default="BUFx4_ASAP7_75t_L")
    parser.add_argument("--slew", type=float, default=40.0, help="input slew of the buffer fit (ps)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--run", help="run number that made the database, named in the output's first line")
    parser.add_argument("--output", help="write the table to this file as well")
    args = parser.parse_args()
    args.sdc = args.sdc or re.sub(r"\.odb$", "", args.odb) + ".sdc"
    command = " ".join([os.path.relpath(os.path.abspath(__file__), bus_plan.PROJECT_DIR)] +
                       [shlex.quote(argument) for argument in sys.argv[1:]])

    # The plan's functions stop through fail_now, which must print this prefix.
    bus_plan.fail_now = fail_now

    libraries = slow_libraries()
    for kind, path in [("database", args.odb), ("SPEF", args.spef), ("SDC", args.sdc)] + \
            [("Liberty file", library) for library in libraries]:
        if not os.path.isfile(path):
            fail_now(f"no {kind} at {path}")

    units = bus_plan.read_units(args.rtl)
    layer_rc = bus_plan.read_layer_rc(args.setrc)
    buffer = bus_plan.read_buffer(args.liberty, args.buffer, args.slew)
    block = bus_plan.open_block(args.odb)
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDb().getTech()
    missing = [layer for layer in bus_plan.SIGNAL_LAYERS if tech.findLayer(layer) is None or layer not in layer_rc]
    if missing:
        fail_now(f"no pitch or parasitics for {', '.join(missing)}")
    estimates = {layer: bus_plan.repeater_estimate(buffer, layer_rc[layer]) for layer in bus_plan.SIGNAL_LAYERS}
    macro_rows = bus_plan.macro_rows(block, [inst for inst in block.getInsts() if inst.getMaster().isBlock()])

    # Net indices of the trace follow the block's net order without supply nets.
    nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    if not any(net.getWire() for net in nets):
        fail_now(f"{args.odb} has no routing, none of its {len(nets)} signal nets has a dbWire")

    _, _, sources, sinks, _, _, buses = bus_plan.trace_buses(block, units)
    if len(sources) != len(nets):
        fail_now(f"the trace holds {len(sources)} nets and the block {len(nets)}")
    long_buses = bus_plan.longest_first(buses, block.getCoreArea().dx() / dbu / 3)
    if not long_buses:
        fail_now("the trace finds no bus above a third of the core width")

    # Plan by the rules of the bus plan
    plan_rows = []
    bank_rows = []
    planned_layers = {}
    for number, bus in enumerate(long_buses, 1):
        name = f"B{number}"
        trunk, legs_on = bus_plan.plan_layers(bus, macro_rows)
        spacing = min(estimates[layer][0] for layer in trunk)
        repeaters = max(0, math.ceil(max(bus["legs"]) / spacing) - 1)
        flight = bus["span"] * max(estimates[layer][1] for layer in trunk) / 1000
        planned_layers[name] = set(trunk) | set(legs_on)
        plan_rows.append([name, bus["origin"], bus["target"], bus["width"], f"{bus['span']:.0f}",
                          "; ".join(bus["stations"]) or "none",
                          " / ".join(f"{leg:.0f}" for leg in bus["legs"]),
                          " ".join(trunk), " ".join(legs_on) or "none", f"{spacing:.0f}", repeaters,
                          f"{flight:.0f}"])
        bank_rows.append([name, bus["launch_banks"], bus["capture_banks"]])

    # Lengths
    rows = []
    legs = []
    drivers = {}
    for number, bus in enumerate(long_buses, 1):
        name = f"B{number}"

        # A bus ends where the capture unit's own registers join it, so the hold
        # muxes and counters that follow are not counted as bus wire.
        indices = {index for index in range(len(nets)) for (origin, target), _ in bus["hops"]
                   if origin in sources[index] and target in sinks[index] and target not in sources[index]}
        if not indices:
            fail_now(f"{name} ({bus['origin']} to {bus['target']}) finds no nets")
        unrouted = [nets[index].getName() for index in indices if nets[index].getWire() is None]
        if unrouted:
            fail_now(f"{name} has {len(unrouted)} nets without a dbWire, first {unrouted[0]}")
        lengths = [nets[index].getWire().getLength() / dbu for index in indices]
        by_layer = {}
        for index in indices:
            for layer, length in layer_lengths(nets[index].getWire(), dbu).items():
                by_layer[layer] = by_layer.get(layer, 0.0) + length
        drawn = sum(by_layer.values()) or 1.0
        shares = [f"{100 * by_layer.get(layer, 0.0) / drawn:.0f}" for layer in bus_plan.SIGNAL_LAYERS]
        on_plan = sum(by_layer.get(layer, 0.0) for layer in planned_layers[name]) / drawn
        rows.append([name, len(indices), f"{sum(lengths):.0f}", f"{max(lengths):.1f}"] + shares +
                    [f"{100 * on_plan:.0f}"])
        drivers[name] = {driver_pin(nets[index]) for index in indices}
        for launch, captures in bus_legs(bus):
            legs.append((name, launch, capture_pins(block, nets, captures)))

    # Slacks
    slacks, unannotated = time_legs(args, libraries, legs)
    for row in rows:
        missing = sorted(drivers[row[0]] & unannotated)
        if missing:
            fail_now(f"{row[0]} has {len(missing)} nets without parasitics in the SPEF, first driven by {missing[0]}")
        row.append(f"{slacks[row[0]]:.1f}")

    source = f"run {args.run}'s final database" if args.run else "a final database"
    text = (f".. Generated from {source} by {command}\n\n"
            f"Database {args.odb}, with parasitics from {args.spef} at the slow corner.\n\n"
            "The buses above a third of the core width are planned in the following table by the rules "
            "of the bus plan, on this placement. Legs are the Manhattan lengths between the launch, "
            f"station and capture centroids. The spacing is that of {args.buffer} on the slower trunk "
            "layer, and the wire delay covers the whole span at that layer's delay per length.\n\n"
            + bus_plan.rst_table(["Bus", "From", "To", "Bits", "Span (um)", "Stations (bits, x)", "Legs (um)",
                                  "Trunk", "Legs on", "Spacing (um)", "Repeaters", "Wire (ps)"], plan_rows)
            + "\n\n"
            "The register banks that launch and capture each bus are listed in the following table, "
            "with their bit count and x centroid in um.\n\n"
            + bus_plan.rst_table(["Bus", "Launch banks", "Capture banks"], bank_rows)
            + "\n\n"
            "The routed figures of the same buses are given in the following table. The routed length "
            "sums the dbWire of every net from the launch registers up to the capture unit's own logic, "
            "and the layer columns give each layer's share of that wire in percent, vias left out. On plan "
            "is the share on the planned trunk and leg layers. The slack is the worst setup slack from the "
            "launch registers to the capture pins, over both legs where a station stands between.\n\n"
            + bus_plan.rst_table(["Bus", "Nets", "Routed (um)", "Longest net (um)"] + bus_plan.SIGNAL_LAYERS
                                 + ["On plan", "Worst slack (ps)"], rows) + "\n")
    print(text, end="")
    if args.output:
        try:
            with open(args.output, "w") as handle:
                handle.write(text)
        except OSError as error:
            fail_now(f"cannot write {args.output}: {error}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# eco_equiv.py
# The ECO database against the patched synthesis netlist, endpoint by endpoint
# =============================================================================
#
# Stands in for the points that the sign-off equivalence check leaves
# undecided on the release 1.1 database (signoff/pending gives them). That
# check sweeps one miter of the whole design with a conflict limit, which
# does not decide XOR trees that two syntheses built differently: the CRC
# terms of the ECRC check and generator and the SEC-DED check bits of the
# queues, whose cones the ECO kept from release 1.0 while the patched
# synthesis regrouped them.
#
# Method, with the classes of flow/eco_patch.py: both netlists are cut at
# registers, clock gates, latches, macros and ports, and each register,
# clock gate and macro of the synthesis netlist is paired with the instance
# of the same name in the database (the unnamed registers carry their start
# names, flow/eco_synth_names.py). Every compared input pin (registers'
# data pins, a scan flop's SE and SI excepted, clock gates' enables, macro
# inputs) and every output port but the scan outputs is then proven equal
# in three steps: a structural hash with XOR and AND trees flattened and
# buffers and inverter pairs removed, ABC's SAT sweep of one miter of the
# rest at two conflict limits, and ABC's &cec on a miter of each endpoint
# that is still open. scan_en and scan_mode are held at 0, as the release
# compares functional mode. Clocks and resets of registers are not compared
# here. The check fails on any endpoint that is open in one netlist only,
# differs in random simulation or is not proven, on an instance without its
# partner, and on ports that differ.
#
# Usage (under openroad -python):
#   eco_equiv.py --synth NETLIST.v --database ECO.odb --work DIR [--report FILE]

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402
from eco_patch import (EcoError, EquivalenceChecker, Hasher, Library, Simulator,  # noqa: E402
                       endpoint_pins, fail, read_database, read_verilog)

HELD_PORTS = ("scan_en", "scan_mode")


def hold_ports(netlist, ports):
    """Nets of the held input ports become constant 0."""
    for port in ports:
        if netlist.ports.get(port) != "input":
            fail(f"{netlist.label}: no input port {port} to hold at 0")
        net = netlist.port_nets.get(port)
        if net is not None:
            netlist.driver[net] = ("<const>", 0)


def main(arguments):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="ECO database against the patched synthesis")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")
    parser.add_argument("--liberty", default=os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--effort", type=int, default=2000)
    parser.add_argument("--seconds", type=int, default=150)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--words", type=int, default=32)
    options = parser.parse_args(arguments)
    for path in (options.synth, options.database):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(options.work, exist_ok=True)
    started = time.time()
    lines = []

    def log(line):
        print(f"eco_equiv: {line}", flush=True)
        lines.append(line)

    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(options.database)
    block = design.getBlock()
    library = Library(options.liberty, block.getDataBase())
    synth = read_verilog(options.synth, block.getName(), "synthesis netlist")
    synth.index(library)
    layout, _ = read_database(block, library)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layout.ports.pop(bterm.getName(), None)
            layout.port_nets.pop(bterm.getName(), None)
    for netlist in (synth, layout):
        hold_ports(netlist, HELD_PORTS)
    log(f"inputs: {len(synth.cells)} cells in {options.synth}, {len(layout.cells)} in {options.database}")

    if synth.ports != layout.ports:
        only = sorted(set(synth.ports.items()) ^ set(layout.ports.items()))
        fail(f"ports differ: {only[:5]}")

    # Pairs by name
    endpoints = []
    unpaired = []
    for name, cell_name in sorted(synth.cells.items()):
        cell = library.get(cell_name)
        if not cell.sequential:
            continue
        if name not in layout.cells:
            unpaired.append(name)
            continue
        for pin in endpoint_pins(library, cell_name, scan=False):
            endpoints.append((name, pin))
    if unpaired:
        fail(f"{len(unpaired)} instances of the synthesis netlist have no partner in the database: "
             f"{unpaired[:5]}")
    extra = sorted(name for name, cell_name in layout.cells.items()
                   if library.get(cell_name).sequential and name not in synth.cells)
    scan_outputs = {bit for bit in synth.ports if bit.startswith("scan_out")}
    for bit, direction in sorted(synth.ports.items()):
        if direction == "output" and bit not in scan_outputs:
            endpoints.append(("<port>", bit))

    def nets(endpoint):
        name, pin = endpoint
        if name == "<port>":
            return synth.port_nets.get(pin), layout.port_nets.get(pin)
        return synth.connections[name].get(pin), layout.connections[name].get(pin)

    hasher = Hasher(library)
    synth_hashes = hasher.hash_nets(synth)
    layout_hashes = hasher.hash_nets(layout)
    simulator = Simulator(library, hasher, options.words * 64)
    synth_values = simulator.simulate(synth, synth_hashes)
    layout_values = simulator.simulate(layout, layout_hashes)

    one_sided = []
    differing = []
    compared = 0
    for endpoint in endpoints:
        synth_net, layout_net = nets(endpoint)
        if synth_net is None and layout_net is None:
            continue
        compared += 1
        if synth_net is None or layout_net is None:
            one_sided.append(endpoint)
        elif synth_hashes[synth_net] != layout_hashes[layout_net]:
            differing.append(endpoint)
    simulated = [endpoint for endpoint in differing
                 if synth_values[nets(endpoint)[0]] == layout_values[nets(endpoint)[1]]]
    different = [endpoint for endpoint in differing if endpoint not in set(simulated)]
    log(f"endpoints: {compared} compared, {len(differing)} of another hash, {len(different)} "
        f"different in random simulation, {len(one_sided)} open in one netlist only "
        f"({time.time() - started:.0f} s)")

    checker = EquivalenceChecker(library, hasher, options.work, options.abc)
    remaining = simulated
    for attempt, effort in enumerate((options.effort, 10 * options.effort)):
        if not remaining:
            break
        proven = checker.check(synth, synth_hashes, layout, layout_hashes,
                               [nets(endpoint) for endpoint in remaining], f"sweep{attempt}", effort)
        log(f"sweep at {effort} conflicts: {sum(proven)} of {len(remaining)} proven")
        remaining = [endpoint for endpoint, equal in zip(remaining, proven) if not equal]
    swept = len(simulated) - len(remaining)
    if remaining:
        proven = checker.check_each(synth, synth_hashes, layout, layout_hashes,
                                    [nets(endpoint) for endpoint in remaining], "endpoint",
                                    options.seconds, options.jobs)
        log(f"&cec for each endpoint: {sum(proven)} of {len(remaining)} proven")
        cec = [endpoint for endpoint, equal in zip(remaining, proven) if equal]
        remaining = [endpoint for endpoint, equal in zip(remaining, proven) if not equal]
    else:
        cec = []

    def label(endpoint):
        return endpoint[1] if endpoint[0] == "<port>" else f"{endpoint[0]}/{endpoint[1]}"

    summary = [f"ECO database against the patched synthesis netlist",
               f"synthesis netlist  {options.synth}",
               f"database           {options.database}",
               f"held at 0          {', '.join(HELD_PORTS)}",
               "",
               f"endpoints compared                     {compared:>8}",
               f"equal by structural hash               {compared - len(differing) - len(one_sided):>8}",
               f"proven by the SAT sweep                {swept:>8}",
               f"proven by &cec one endpoint at a time  {len(cec):>8}",
               f"not proven                             {len(remaining):>8}",
               f"different in random simulation         {len(different):>8}",
               f"open in one netlist only               {len(one_sided):>8}",
               f"database instances without a partner   {len(extra):>8}  {' '.join(extra[:8])}",
               ""]
    summary += [f"proven by &cec      {label(endpoint)}" for endpoint in cec]
    summary += [f"not proven          {label(endpoint)}" for endpoint in remaining]
    summary += [f"different           {label(endpoint)}" for endpoint in different]
    summary += [f"open on one side    {label(endpoint)}" for endpoint in one_sided]
    summary += ["", "Log"] + [f"  {line}" for line in lines]
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(summary) + "\n")
    failed = len(remaining) + len(different) + len(one_sided)
    if failed:
        fail(f"{failed} of {compared} endpoints not proven equal: "
             f"{[label(endpoint) for endpoint in (different + one_sided + remaining)[:5]]}")
    log(f"PASS: {compared} of {compared} endpoints proven equal ({len(cec)} by &cec alone), "
        f"{time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except EcoError as error:
        print(f"eco_equiv: FAIL {error}", file=sys.stderr, flush=True)
        sys.exit(1)

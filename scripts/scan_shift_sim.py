#!/usr/bin/env python3
# =============================================================================
# scan_shift_sim.py
# Scan shift simulation of every chain
# =============================================================================

import argparse
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
STANDARD_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")

# Liberty gives the clock gate as a state table, which read_liberty cannot
# turn into logic, so the gate is written here (latch_posedge_precontrol).
CLOCK_GATE_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

TESTBENCH = """
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  logic [{in_msb}:0]  pattern [CYCLES];
  logic [{in_msb}:0]  scan_in;
  wire  [{out_msb}:0] scan_out;
  logic shift_clock = 1'b0;
  integer file;

  {top} dut (
{connections}
  );

  initial begin
    $readmemb("{pattern_file}", pattern);
    file = $fopen("{observed_file}", "w");
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #4 $fdisplay(file, "%b", scan_out);
      scan_in = pattern[cycle];
      #1 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
    end
    #4 $fdisplay(file, "%b", scan_out);
    $fclose(file);
    $finish;
  end
endmodule
"""


class SimulationError(Exception):
    pass


def run(command, log_path, timeout, cwd):
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=timeout)
        except FileNotFoundError:
            raise SimulationError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise SimulationError(f"{command[0]} timed out after {timeout} s (log {log_path})")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = "".join(log.readlines()[-15:])
        raise SimulationError(f"{command[0]} failed with code {result.returncode} "
                              f"(log {log_path}):\n{tail}")
    return time.time() - started


def verilog_name(odb_name):
    """ODB escapes brackets. Verilog writes such names as escaped identifiers."""
    name = odb_name.replace("\\[", "[").replace("\\]", "]").replace("\\\\", "\\")
    # OpenROAD's writer escapes a name with a dollar sign too, although Verilog allows it.
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name


def port_bit(text):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", text)
    if not match:
        raise SimulationError(f"chain port {text} is no bus bit")
    return match.group(1), int(match.group(2))


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_chains(path):
    if not os.path.isfile(path):
        raise SimulationError(f"chain file {path} is missing")
    with open(path) as handle:
        description = json.load(handle)
    chains = description.get("chains") or []
    if not chains:
        raise SimulationError(f"chain file {path} lists no chains")
    for chain in chains:
        flops = [stage for stage in chain["stages"] if stage["cell"].startswith("SDF")]
        if len(flops) != chain["length"] or not flops:
            raise SimulationError(f"chain {chain['index']}: length {chain['length']} "
                                  f"does not match its {len(flops)} flops")
    return description


def read_netlist(path, top):
    if not os.path.isfile(path):
        raise SimulationError(f"netlist {path} is missing")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule",
                      text, re.S)
    if not match:
        raise SimulationError(f"netlist {path} has no module {top}")
    body = match.group(2)

    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    instances = {}
    connected = {}
    for cell, name, pins in re.findall(
            r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        instances[name] = cell
        connected[cell] = connected.get(cell, False) or "." in pins
    return ports, instances, connected


def check_chains(description, instances):
    listed = set()
    for chain in description["chains"]:
        for stage in chain["stages"]:
            name = verilog_name(stage["instance"])
            cell = instances.get(name)
            if cell is None:
                raise SimulationError(f"chain {chain['index']}: {stage['instance']} "
                                      "is not in the netlist")
            if cell[:3] != stage["cell"][:3]:
                raise SimulationError(f"chain {chain['index']}: {stage['instance']} is {cell} "
                                      f"in the netlist, {stage['cell']} in the chain file")
            listed.add(name)
    scan_flops = {name for name, cell in instances.items() if cell.startswith("SDF")}
    missing = sorted(scan_flops - listed)
    if missing:
        raise SimulationError(f"{len(missing)} scan flops are on no chain, "
                              f"for example {missing[0]}")


# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

def build_models(args, instances, connected, work):
    liberty = list(args.liberty)
    if not liberty:
        for group in STANDARD_GROUPS:
            liberty += sorted(glob.glob(os.path.join(args.liberty_dir,
                                                     f"asap7sc7p5t_{group}_*VT_SS_*.lib*")))
    if not liberty:
        raise SimulationError(f"no cell Liberty in {args.liberty_dir}")

    cells = sorted(set(instances.values()))
    clock_gates = [cell for cell in cells if cell.startswith("ICG")]
    with open(os.path.join(work, "clock_gates.v"), "w") as handle:
        for cell in clock_gates:
            handle.write(CLOCK_GATE_MODEL.format(name=cell))

    # Cells without signal pins (taps, fill) get empty modules. Macros are
    # removed after reading their Liberty, so that their outputs read 0,
    # which leaves every shift path intact.
    physical = [cell for cell in cells if not connected[cell]]
    with open(os.path.join(work, "physical.v"), "w") as handle:
        for cell in physical:
            handle.write(f"module {cell}();\nendmodule\n")
    macros = []
    for cell in cells:
        if cell in physical or cell in clock_gates or re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
            continue
        path = os.path.join(args.liberty_dir, cell + ".lib")
        if not os.path.isfile(path):
            raise SimulationError(f"no model for {cell} (looked for {path})")
        macros.append((cell, path))

    script = [f"read_liberty -ignore_miss_func -overwrite {path}" for path in liberty]
    script += [f"read_liberty -lib {path}" for _, path in macros]
    script += [
        "read_verilog -overwrite clock_gates.v physical.v",
        f"read_verilog {os.path.abspath(args.netlist)}",
        f"hierarchy -check -top {args.top}",
        "proc",
        "flatten",
        f"hierarchy -top {args.top}",
    ]
    script += [f"delete t:{cell}" for cell, _ in macros]
    script += [
        "setundef -undriven -zero",
        "opt_clean",
        "write_verilog -noattr flat.v",
    ]
    with open(os.path.join(work, "flatten.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    return run(["yosys", "-q", "-s", "flatten.ys"], os.path.join(work, "yosys.log"),
               args.timeout, work)


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def write_testbench(description, ports, args, cycles, work):
    clocks = set()
    for chain in description["chains"]:
        for stage in chain["stages"]:
            clocks.add(stage["clock"])
    holds = {"scan_en": 1, "scan_mode": 1}
    for item in args.hold:
        name, _, value = item.partition("=")
        holds[name] = int(value, 0)

    scan_in_name, _ = port_bit(description["chains"][0]["scan_in"])
    scan_out_name, _ = port_bit(description["chains"][0]["scan_out"])
    for name in (scan_in_name, scan_out_name, *clocks, *holds):
        if name not in ports:
            raise SimulationError(f"{args.top} has no port {name}")

    connections = []
    for name, (direction, width) in ports.items():
        if name == scan_in_name:
            value = "scan_in"
        elif name == scan_out_name:
            value = "scan_out"
        elif name in clocks:
            value = "shift_clock"
        elif direction == "input":
            value = f"{width}'d{holds.get(name, 0)}"
        else:
            value = ""
        connections.append(f"    .{name}({value})")

    with open(os.path.join(work, "scan_shift_tb.sv"), "w") as handle:
        handle.write(TESTBENCH.format(
            cycles=cycles,
            in_msb=ports[scan_in_name][1] - 1,
            out_msb=ports[scan_out_name][1] - 1,
            top=args.top,
            connections=",\n".join(connections),
            pattern_file=os.path.join(work, "pattern.mem"),
            observed_file=os.path.join(work, "observed.txt")))
    return ports[scan_in_name][1], ports[scan_out_name][1]


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def best_delay(sent, observed, limit):
    """Delay and polarity under which scan_out follows scan_in best."""
    best = (0, 0, False)
    for delay in range(0, limit):
        checked = min(len(observed) - delay, len(sent))
        if checked <= 0:
            break
        for invert in (False, True):
            hits = sum(observed[delay + cycle] == (sent[cycle] ^ invert)
                       for cycle in range(checked))
            if hits == checked and checked > best[1]:
                best = (delay, checked, invert)
    return best


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation")
    parser.add_argument("--netlist", required=True, help="scan-inserted netlist")
    parser.add_argument("--chains", required=True, help="scan_chains.json from stitch.tcl")
    parser.add_argument("--top", help="top module (default: the chain file's design)")
    parser.add_argument("--liberty-dir", default=LIBRARY_DIR,
                        help="cell and macro Liberty folder")
    parser.add_argument("--liberty", action="append", default=[],
                        help="cell Liberty file, in place of the folder's SS views")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="value of an input port (default 0; scan_en and scan_mode 1)")
    parser.add_argument("--work", default="build/scan_shift_sim")
    parser.add_argument("--timeout", type=int, default=1200, help="per tool, in seconds")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        started = time.time()
        description = read_chains(args.chains)
        args.top = args.top or description["design"]
        ports, instances, connected = read_netlist(args.netlist, args.top)
        check_chains(description, instances)

        work = os.path.abspath(args.work)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)

        # Pattern
        chains = description["chains"]
        longest = max(chain["length"] for chain in chains)
        cycles = 2 * longest + 32
        in_width, out_width = write_testbench(description, ports, args, cycles, work)
        generator = random.Random(args.seed)
        sent = {chain["index"]: [generator.randint(0, 1) for _ in range(cycles)]
                for chain in chains}
        with open(os.path.join(work, "pattern.mem"), "w") as handle:
            for cycle in range(cycles):
                word = [0] * in_width
                for chain in chains:
                    _, bit = port_bit(chain["scan_in"])
                    word[bit] = sent[chain["index"]][cycle]
                handle.write("".join(str(bit) for bit in reversed(word)) + "\n")

        # Build and run
        yosys_time = build_models(args, instances, connected, work)
        build_time = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
                          "-Wno-style", "--build-jobs", str(args.jobs), "--top-module",
                          "scan_shift_tb", "-o", "scan_shift_tb", "flat.v", "scan_shift_tb.sv"],
                         os.path.join(work, "verilator.log"), args.timeout, work)
        run_time = run([os.path.join(work, "obj_dir", "scan_shift_tb")],
                       os.path.join(work, "run.log"), args.timeout, work)

        with open(os.path.join(work, "observed.txt")) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        if len(lines) != cycles + 1:
            raise SimulationError(f"the run wrote {len(lines)} samples for {cycles + 1} cycles")

        # Compare
        failures = 0
        print(f"{'chain':>5} {'length':>6} {'lockups':>7} {'checked':>7}  result")
        for chain in chains:
            _, out_bit = port_bit(chain["scan_out"])
            observed = [int(line[out_width - 1 - out_bit]) for line in lines]
            length = chain["length"]
            invert = sum(1 for stage in chain["stages"] if stage["inverting"]) % 2 == 1
            bits = sent[chain["index"]]
            wrong = [cycle for cycle in range(length, cycles + 1)
                     if observed[cycle] != (bits[cycle - length] ^ invert)]
            lockups = len(chain["lockup"])
            checked = cycles + 1 - length
            if not wrong:
                print(f"{chain['index']:>5} {length:>6} {lockups:>7} {checked:>7}  pass")
                continue
            failures += 1
            delay, matched, inverted = best_delay(bits, observed, 2 * longest)
            if matched >= 32:
                found = (f"pattern appears after {delay} cycles"
                         f"{', inverted' if inverted != invert else ''}")
            else:
                found = "pattern never appears"
            print(f"{chain['index']:>5} {length:>6} {lockups:>7} {checked:>7}  FAIL: "
                  f"{len(wrong)} wrong bits from cycle {wrong[0]}, {found}")

        print(f"scan shift: {len(chains)} chains, {sum(c['length'] for c in chains)} flops, "
              f"{cycles} cycles; yosys {yosys_time:.1f} s, verilator {build_time:.1f} s, "
              f"run {run_time:.1f} s, total {time.time() - started:.1f} s")
        print(f"{len(chains) - failures} passed, {failures} failed")
        return 1 if failures else 0
    except (SimulationError, OSError, ValueError, KeyError) as error:
        print(f"scan shift: ERROR: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# skip_scan_flop.py
# Fault: one scan flop bypassed in the final netlist
# =============================================================================

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("--chain", type=int, default=3)
args = parser.parse_args()

with open(args.chains) as handle:
    chains = {chain["index"]: chain for chain in json.load(handle)["chains"]}
stages = chains[args.chain]["stages"]
middle = len(stages) // 2


def verilog_name(odb_name):
    name = odb_name.replace("\\[", "[").replace("\\]", "]").replace("\\\\", "\\")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def scan_input(text, instance):
    found = re.search(r"\s" + re.escape(verilog_name(instance)) + r"\s*\(", text)
    if not found:
        sys.exit(f"skip_scan_flop: {instance} is not in {args.netlist}")
    start = found.start()
    end = text.index(";", start)
    found = re.search(r"\.SI\(([^)]*)\)", text[start:end])
    if not found:
        sys.exit(f"skip_scan_flop: {instance} has no SI pin")
    return start + found.start(1), start + found.end(1), found.group(1)


with open(args.netlist) as handle:
    text = handle.read()

# The middle flop takes the scan input of the flop before it, so the chain
# is one flop shorter and its inversion count changes.
_, _, earlier = scan_input(text, stages[middle - 1]["instance"])
start, end, _ = scan_input(text, stages[middle]["instance"])
text = text[:start] + earlier + text[end:]

# The netlist may be a link into another build, so a new file replaces it.
temporary = args.netlist + ".fault"
with open(temporary, "w") as handle:
    handle.write(text)
os.replace(temporary, args.netlist)
print(f"skip_scan_flop: chain {args.chain} stage {middle} ({stages[middle]['instance']}) "
      f"now takes SI from {earlier}, bypassing stage {middle - 1}")

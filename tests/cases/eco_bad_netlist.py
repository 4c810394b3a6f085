#!/usr/bin/env python3
# =============================================================================
# eco_bad_netlist.py
# Fault: patched netlist that the ECO patch must refuse
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="patched synthesized netlist, read only")
parser.add_argument("output", help="faulty copy")
parser.add_argument("--fault", choices=("rename_register", "unknown_cell"), default="rename_register")
parser.add_argument("--module", default="u_tx_build.",
                    help="hierarchy of the register to rename, outside the ECO scope")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# A register outside the ECO scope takes a name that the database does not
# have, so the patch sees one new and one removed register there.
if args.fault == "rename_register":
    pattern = r"(DFFHQNx\d_ASAP7_75t_\w+\s+\\)(" + re.escape(args.module) + r"[^\s$]+)(\$\S*\s)"
    match = re.search(pattern, text)
    if not match:
        sys.exit(f"eco_bad_netlist: no register of {args.module} in {args.netlist}")
    old = match.group(2) + match.group(3).strip()
    text = text[:match.start(2)] + match.group(2) + "_renamed" + text[match.end(2):]
    print(f"eco_bad_netlist: register {old} renamed to {match.group(2)}_renamed{match.group(3).strip()}")

# One gate takes a cell that no library has.
else:
    match = re.search(r"^(\s*)(NAND2x1_ASAP7_75t_R)(\s+\S+\s*\()", text, re.M)
    if not match:
        sys.exit(f"eco_bad_netlist: no NAND2x1_ASAP7_75t_R in {args.netlist}")
    text = text[:match.start(2)] + "NAND2x9_ASAP7_75t_Q" + text[match.end(2):]
    print(f"eco_bad_netlist: {match.group(3).strip(' (')} is now NAND2x9_ASAP7_75t_Q")

with open(args.output, "w") as handle:
    handle.write(text)

#!/usr/bin/env python3
# =============================================================================
# slvt_share.py
# Share of SLVT standard cells in a database or netlist
# =============================================================================

import collections
import os
import re
import subprocess
import sys

LIMIT_PCT = 35.0
FLAVOURS = ("L", "R", "SL")

# Physical-only cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
MACRO = re.compile(r"^fakeregfile_\w+$")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^(\\\S+|[\w$]+)\s+(#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]]+)\s*\(", re.S)


def fail(message):
    print(f"slvt_share: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

def count_database(path):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"{path} holds no design")
    block = database.getChip().getBlock()

    masters = collections.Counter()
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            masters["macro"] += 1
        elif master.isFiller() or master.isEndCap() or PHYSICAL.match(master.getName()):
            masters["physical"] += 1
        else:
            masters[master.getName()] += 1
    return masters


# -----------------------------------------------------------------------------
# Verilog netlist
# -----------------------------------------------------------------------------

def count_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        statements = body.split(";")[1:]
        cells = collections.Counter()
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.split()[0] in DECLARATIONS:
                continue
            found = INSTANCE.match(statement)
            if not found:
                fail(f"unparsed statement in module {name}: {statement[:80]}")
            cells[found.group(1)] += 1
        modules[name] = cells
    if not modules:
        fail(f"{path} holds no module")

    # Count from the top, multiplying through the hierarchy
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"expected one top module, found {tops}")

    masters = collections.Counter()

    def walk(module, factor):
        for cell, count in modules[module].items():
            if cell in modules:
                walk(cell, factor * count)
            elif MACRO.match(cell):
                masters["macro"] += factor * count
            elif PHYSICAL.match(cell):
                masters["physical"] += factor * count
            else:
                masters[cell] += factor * count

    walk(tops[0], 1)
    return masters


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

if len(sys.argv) != 2:
    fail("usage: slvt_share.py DESIGN.odb|NETLIST.v")
path = sys.argv[1]
if not os.path.isfile(path):
    fail(f"{path} not found")

if path.endswith(".odb"):
    try:
        import odb  # noqa: F401
    except ImportError:
        # Plain Python has no odb module, so the script runs itself again inside OpenROAD.
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), path]
        try:
            result = subprocess.run(command, timeout=600)
        except FileNotFoundError:
            fail("openroad not found")
        except subprocess.TimeoutExpired:
            fail("openroad over 600 s")
        if result.returncode not in (0, 1):
            fail(f"openroad ended with code {result.returncode}")
        sys.exit(result.returncode)
    masters = count_database(path)
elif path.endswith((".v", ".sv")):
    masters = count_netlist(path)
else:
    fail(f"{path} is neither .odb nor .v")

flavours = collections.Counter()
for name, count in masters.items():
    if name in ("macro", "physical"):
        continue
    match = KIT_CELL.match(name)
    if not match:
        fail(f"{name} is no ASAP7 standard cell ({count} instances)")
    flavours[match.group(1)] += count

total = sum(flavours.values())
if total == 0:
    fail(f"{path} holds no standard cell")
share = 100.0 * flavours["SL"] / total

print(f"{'flavour':<10}{'cells':>10}{'share':>9}")
for flavour in FLAVOURS:
    print(f"{flavour:<10}{flavours[flavour]:>10}{100.0 * flavours[flavour] / total:>8.1f}%")
print(f"{'total':<10}{total:>10}")
print(f"left out: {masters['macro']} macros, {masters['physical']} fill, tap and decap cells")

if share > LIMIT_PCT:
    print(f"slvt_share: FAIL: SLVT {share:.1f}% above {LIMIT_PCT:.0f}%")
    sys.exit(1)
print(f"slvt_share: PASS: SLVT {share:.1f}% of {total} cells, limit {LIMIT_PCT:.0f}%")

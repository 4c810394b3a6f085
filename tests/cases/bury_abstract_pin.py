# =============================================================================
# bury_abstract_pin.py
# Fault: one signal pin 2 um inside the obstruction
# =============================================================================

import re
import sys

PIN = "rx_valid"
OFFSET_UM = 2.0

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
found = re.search(rf"^  PIN {re.escape(PIN)}\n.*?^  END {re.escape(PIN)}\n", text, re.MULTILINE | re.DOTALL)
if size is None or found is None:
    sys.exit(f"bury_abstract_pin: {source} has no SIZE or no pin {PIN}")
width, height = float(size.group(1)), float(size.group(2))
pin = found.group(0)
rectangles = re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin)
layers = re.findall(r"LAYER\s+(\S+)\s*;", pin)
if len(rectangles) != 1:
    sys.exit(f"bury_abstract_pin: {PIN} has {len(rectangles)} rectangles, not one")
x1, y1, x2, y2 = (float(value) for value in rectangles[0])

# Away from the nearest edge
gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
edge = min(gaps, key=gaps.get)
dx, dy = {"west": (OFFSET_UM, 0), "east": (-OFFSET_UM, 0),
          "south": (0, OFFSET_UM), "north": (0, -OFFSET_UM)}[edge]
moved = f"RECT  {x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f} ;"
buried = re.sub(r"RECT\s+\S+\s+\S+\s+\S+\s+\S+\s*;", moved, pin)

with open(target, "w") as handle:
    handle.write(text.replace(pin, buried))
print(f"bury_abstract_pin: {PIN} moved {OFFSET_UM:g} um in from the {edge} edge on {layers[0]}")

#!/usr/bin/env python3
# =============================================================================
# handoff_liberty.py
# Timing model corrected to the block's sign-off figures
# =============================================================================

import argparse
import math
import re
import sys

# Largest distance allowed between a figure of the model and the same figure
# timed without derates and uncertainty (ps).
AGREEMENT_PS = 0.5


def fail(message):
    print(f"handoff_liberty: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def number(text):
    value = float(text)
    if math.isnan(value):
        fail(f"not a number in the measured timing: {text}")
    return value


# -----------------------------------------------------------------------------
# Measured timing
# -----------------------------------------------------------------------------

SIDES = [(side, edge) for side in ("max", "min") for edge in ("rise", "fall")]


def read_timing(path):
    timing = {"input": {}, "output": {}, "through": {}, "clock": {}, "load": {}, "period": {},
              "slew": {}, "macro": {}, "die": None}
    for line_number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        try:
            if kind == "input" and len(fields) == 11:
                values = [number(field) for field in fields[3:]]
                timing["input"].setdefault(fields[1], {})[fields[2]] = {
                    key: {"slack": values[2 * at], "arrival": values[2 * at + 1]} for at, key in enumerate(SIDES)}
            elif kind == "slew" and len(fields) == 6:
                timing["slew"][fields[1]] = dict(zip(SIDES, (number(field) for field in fields[2:])))
            elif kind in ("output", "clock") and len(fields) == 7:
                values = [number(field) for field in fields[3:]]
                timing[kind].setdefault(fields[1], {})[fields[2]] = dict(zip(SIDES if kind == "output" else
                    [("min", "rise"), ("min", "fall"), ("max", "rise"), ("max", "fall")], values))
            elif kind == "through" and len(fields) == 6:
                values = [number(field) for field in fields[4:]]
                timing["through"].setdefault((fields[1], fields[2]), {})[fields[3]] = dict(zip(SIDES[:2], values))
            elif kind in ("load", "period") and len(fields) == 3:
                timing[kind][fields[1]] = number(fields[2])
            elif kind == "macro" and len(fields) == 3:
                timing["macro"].setdefault(fields[1], []).append(fields[2])
            elif kind == "die" and len(fields) == 3:
                timing["die"] = (number(fields[1]), number(fields[2]))
            else:
                fail(f"{path}:{line_number}: cannot read '{line.strip()}'")
        except ValueError:
            fail(f"{path}:{line_number}: cannot read '{line.strip()}'")
    if not timing["input"] or not timing["output"] or not timing["clock"] or not timing["die"]:
        fail(f"{path} lacks inputs, outputs, clocks or the die")
    return timing


def states(table, name):
    if name not in table or set(table[name]) != {"signoff", "nominal"}:
        fail(f"{name} was not measured with and without derates")
    return table[name]["signoff"], table[name]["nominal"]


# -----------------------------------------------------------------------------
# Corrections
# -----------------------------------------------------------------------------

def interpolate(index, values, at):
    for low in range(len(index) - 1):
        if at <= index[low + 1] or low == len(index) - 2:
            share = (at - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


class Corrector:
    def __init__(self, timing, corner):
        self.timing = timing
        self.corner = corner
        self.early = corner == "fast"
        self.changes = []
        self.resets = {start for start, end in timing["through"]}
        self.shortfall = (0.0, "")

    def constraint(self, pin, clock, check, edge, value):
        """Setup and recovery take late data and early clock, hold and removal the reverse."""
        signoff, nominal = states(self.timing["input"], pin)
        side = "max" if check in ("setup", "recovery") else "min"
        now, bare = signoff[(side, edge)], nominal[(side, edge)]
        if math.isinf(now["slack"]) or math.isinf(bare["slack"]):
            fail(f"{pin}: the model has a {check} arc for a {edge} edge that the timer has no path for")
        if side == "max":
            period = self.timing["period"][clock]
            expected = period - bare["slack"] - bare["arrival"]
            corrected = value + (bare["slack"] + bare["arrival"]) - (now["slack"] + now["arrival"])
        else:
            expected = bare["arrival"] - bare["slack"]
            corrected = value + (now["arrival"] - now["slack"]) - (bare["arrival"] - bare["slack"])
        if pin not in self.resets and abs(expected - value) > AGREEMENT_PS:
            fail(f"{pin}: {check} {edge} is {value:.2f} ps in the model but {expected:.2f} ps in the timer "
                 "without derates, so the correction would rest on another path")
        self.changes.append((pin, f"{check} {edge}", value, corrected))
        return corrected

    def delays(self, pin, related, kind, edge, index, values):
        """The model's output delays end at the port buffer and leave out the wire to the pin. Each table is
        moved to the block's own delay at the sign-off load, and its slope takes that delay's derate."""
        if kind == "rising_edge":
            signoff, nominal = states(self.timing["output"], pin)
            side = "min" if self.early else "max"
            for (start, end), reset in self.timing["through"].items():
                if end == pin and reset["signoff"][("max", edge)] >= signoff[("max", edge)]:
                    fail(f"{pin}: the late {edge} arrival may come from {start}, not from a register")
        else:
            signoff, nominal = states(self.timing["through"], (related, pin))
            side = "max"
        load = self.load(pin)
        model = interpolate(index, values, load)
        if model - nominal[("max", edge)] > AGREEMENT_PS:
            fail(f"{pin}: {kind} {edge} from {related} is {model:.2f} ps at {load:g} fF in the model, more than "
                 f"the {nominal[('max', edge)]:.2f} ps of the timer without derates")
        self.shortfall = max(self.shortfall, (nominal[("max", edge)] - model, pin))
        wanted, slope = signoff[(side, edge)], signoff[(side, edge)] / nominal[(side, edge)]
        self.changes.append((pin, f"{kind} {edge} from {related} at {load:g} fF", model, wanted))
        return [wanted + slope * (value - model) for value in values]

    def transitions(self, pin, edge, index, values):
        """Slews are moved to the block's own at the pin, at the sign-off load."""
        if pin not in self.timing["slew"]:
            fail(f"{pin}: no slew was measured")
        wanted = self.timing["slew"][pin][("min" if self.early else "max", edge)]
        model = interpolate(index, values, self.load(pin))
        corrected = [value + wanted - model for value in values]
        if min(corrected) <= 0:
            fail(f"{pin}: moving the {edge} transition by {wanted - model:.2f} ps leaves a slew of zero or less")
        return corrected

    def load(self, pin):
        if pin not in self.timing["load"]:
            fail(f"{pin}: no load was measured")
        return self.timing["load"][pin]

    def tree(self, pin, kind, edge, value):
        signoff, nominal = states(self.timing["clock"], pin)
        side = "min" if kind.startswith("min") else "max"
        corrected = value * signoff[(side, edge)] / nominal[(side, edge)]
        self.changes.append((pin, f"{kind} {edge}", value, corrected))
        return corrected


# -----------------------------------------------------------------------------
# Model text
# -----------------------------------------------------------------------------

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(")
INDEX = re.compile(r'^\s*index_1\("([^"]+)"\)')
VALUES = re.compile(r'^(\s*values\(")([^"]+)("\);.*)$')
AREA = re.compile(r"^(\s*)area\s*:\s*[\d.]+\s*;?\s*$")
COMMENT = re.compile(r'^(\s*)comment\s*:\s*"[^"]*"\s*;')
CHECKS = {"setup_rising": "setup", "hold_rising": "hold", "recovery_rising": "recovery", "removal_rising": "removal"}


def correct(model_path, corrector, note):
    lines = open(model_path).read().split("\n")
    pin = related = kind = table = None
    index = []
    area_done = comment_done = False
    output = []
    for line_number, line in enumerate(lines, 1):
        if match := PIN.match(line):
            pin, related, kind = match[1], None, None
            if pin in corrector.timing["macro"]:
                output.append(line)
                output.append(" " * 6 + f"/* estimate: reaches {', '.join(corrector.timing['macro'][pin][:3])} "
                              "of a typical-only register-file view */")
                continue
        elif match := RELATED.match(line):
            related = match[1]
        elif match := TYPE.match(line):
            kind = match[1]
            if kind not in CHECKS and kind not in ("rising_edge", "combinational",
                                                   "min_clock_tree_path", "max_clock_tree_path"):
                fail(f"{model_path}:{line_number}: no correction for timing_type {kind}")
        elif match := TABLE.match(line):
            table, index = match[1], []
        elif match := INDEX.match(line):
            index = [float(value) for value in match[1].split(",")]
        elif match := VALUES.match(line):
            values = [float(value) for value in match[2].split(",")]
            edge = "rise" if "rise" in table else "fall"
            if pin is None or kind is None:
                fail(f"{model_path}:{line_number}: values outside a pin's timing group")
            if table.endswith("transition"):
                if kind in ("rising_edge", "combinational"):
                    values = corrector.transitions(pin, edge, index, values)
            elif kind in CHECKS:
                if len(values) != 1:
                    fail(f"{model_path}:{line_number}: a constraint table, not a scalar")
                values = [corrector.constraint(pin, related, CHECKS[kind], edge, values[0])]
            elif kind in ("rising_edge", "combinational"):
                if len(index) != len(values):
                    fail(f"{model_path}:{line_number}: index and values differ in length")
                values = corrector.delays(pin, related, kind, edge, index, values)
            else:
                values = [corrector.tree(pin, kind, edge, values[0])]
            line = match[1] + ",".join(f"{value:.5f}" for value in values) + match[3]
        elif (match := AREA.match(line)) and not area_done:
            width, height = corrector.timing["die"]
            line = f"{match[1]}area : {width * height:.3f};"
            area_done = True
        elif (match := COMMENT.match(line)) and not comment_done:
            line = f'{match[1]}comment : "{note}";'
            comment_done = True
        output.append(line)
    if not area_done or not comment_done:
        fail(f"{model_path} has no area or no library comment")
    return "\n".join(output)


# -----------------------------------------------------------------------------
# Header
# -----------------------------------------------------------------------------

def spread(timing):
    """The largest distance between late and early delay at an output, at the sign-off load."""
    largest = 0.0
    for measured in timing["output"].values():
        for edge in ("rise", "fall"):
            late, early = measured["signoff"][("max", edge)], measured["signoff"][("min", edge)]
            if math.isfinite(late) and math.isfinite(early):
                largest = max(largest, late - early)
    return largest


def wrapped(words, width=76):
    lines, line = [], ""
    for word in words.split():
        if line and len(line) + len(word) + 1 > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line]


def header_text(corner, run, corrector):
    if corrector.early:
        outputs = ("Output arcs carry the early delay, which hold needs. Setup at this corner reads them too "
                   "and is optimistic by up to")
    else:
        outputs = ("Output arcs carry the late delay, which setup needs. Hold on the outputs at this corner "
                   "reads them too and is optimistic by up to")
    shortfall, short_pin = corrector.shortfall
    macros = corrector.timing["macro"]
    data = sorted(pin for pin in macros if pin not in corrector.timing["clock"])
    clocks = sorted(pin for pin in macros if pin in corrector.timing["clock"])
    if data:
        estimate = (f"The figures of {len(data)} ports reach a register file without a register between, "
                    "and each of those pins is marked.")
    else:
        estimate = ("No data port reaches a register file without a register between (fanout and fanin of "
                    "every port), so no setup, hold or output figure rests on those views.")
    if clocks:
        estimate += (f" The clock tree figures of {', '.join(clocks)} include the register files' clock pins, "
                     "whose capacitance comes from those views, and are estimates.")
    paragraphs = [
        f"pcie_rp_txn timing abstract, {corner} corner, func mode. Written by scripts/handoff_liberty.tcl "
        f"and scripts/handoff_liberty.py (make handoff) from {run}'s final database.",
        "The figures are the block's sign-off figures at this corner: extracted parasitics, propagated "
        "clocks and constraints/func.sdc, except that the inputs, the clock pins among them, have no driving "
        "cell and take the fixed transition that the SDC gives for the views, since the top times its own "
        "driver into each pin. write_timing_model leaves out the derates and the clock "
        "uncertainty, and its output delays end at each port's buffer without the wire to the pin "
        f"(up to {shortfall:.1f} ps, {short_pin}). Both are added to its figures here. Setup and hold "
        "count from the edge at the clock pin.",
        f"{outputs} {spread(corrector.timing):.1f} ps at the sign-off load. The arcs from the reset pins to "
        "the outputs carry the late delay, the only one that sign-off bounds.",
        "The register files have typical-only Liberty views, so figures resting on them are estimates. "
        + estimate,
    ]
    lines = []
    for paragraph in paragraphs:
        lines += wrapped(paragraph) + [""]
    return "/* " + "\n   ".join(lines[:-1]) + " */\n"


def main():
    parser = argparse.ArgumentParser(description="Corrects a timing model to the block's sign-off figures.")
    parser.add_argument("model")
    parser.add_argument("timing")
    parser.add_argument("--corner", required=True, choices=("slow", "fast"))
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--changes")
    arguments = parser.parse_args()

    corrector = Corrector(read_timing(arguments.timing), arguments.corner)
    note = f"written by scripts/handoff_liberty.py from {arguments.run}'s final database"
    body = correct(arguments.model, corrector, note)
    if not corrector.changes:
        fail(f"{arguments.model} has no figure to correct")
    with open(arguments.output, "w") as file:
        file.write(header_text(arguments.corner, arguments.run, corrector) + body)

    if arguments.changes:
        with open(arguments.changes, "w") as file:
            file.write("pin\tfigure\tmodel_ps\tabstract_ps\n")
            for pin, figure, before, after in corrector.changes:
                file.write(f"{pin}\t{figure}\t{before:.3f}\t{after:.3f}\n")
    largest = max(corrector.changes, key=lambda change: abs(change[3] - change[2]))
    print(f"handoff_liberty: {len(corrector.changes)} figures corrected, largest {largest[3] - largest[2]:+.1f} ps "
          f"({largest[0]} {largest[1]}); {arguments.output}")


if __name__ == "__main__":
    main()

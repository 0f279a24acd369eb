#!/usr/bin/env python3
"""Figures of the spare cell plan, from the kit's cell views.

For each cell type of a spare group it gives the width (LEF), the area, the leakage at the typical corner with
every input tied low (the Liberty state that matches, else the cell's mean), and for the planned pitch the wire
of an ECO connection and its delay at the slow corner: a spare NAND2x1 driving the wire and one input pin, by
the Liberty tables and the Elmore delay of the wire with the flow's signal resistance and capacitance.

    spare_plan.py --groups N [--pitch UM] [--out FILE]
"""

import argparse
import glob
import gzip
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_groups import GROUP, TIES  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LEF = os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")
# The flow's signal wire estimate (kohm and fF per um), as the platform's setRC.tcl gives it
WIRE_R = 3.23151e-02
WIRE_C = 1.73323e-01


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def lef_widths():
    widths = {}
    name = None
    for line in read(LEF).splitlines():
        match = re.match(r"MACRO (\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s+SIZE (\S+) BY (\S+)", line)
        if match and name:
            widths[name] = (float(match.group(1)), float(match.group(2)))
    return widths


def cell_blocks(text):
    """Cell name to its Liberty text."""
    blocks = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*cell \(\s*\"?([^\")\s]+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        blocks[name] = text[start:end]
    return blocks


def libs(corner):
    files = []
    for group, release in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"),
                           ("SIMPLE", "211120")):
        found = glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_RVT_{corner}_nldm_{release}.lib*"))
        if not found:
            sys.exit(f"spare_plan: no {group} Liberty at {corner}")
        files.append(found[0])
    blocks = {}
    for path in files:
        blocks.update(cell_blocks(read(path)))
    return blocks


def input_pins(block):
    pins = []
    for match in re.finditer(r"(?<!\w)pin \(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", block, re.S):
        if re.search(r"direction\s*:\s*\"?input", match.group(2)):
            pins.append(match.group(1))
    return pins


def tied_leakage(block):
    """Leakage in pW with every input low, or the mean over the states when no state matches.

    Each state is listed once for each supply pin, and the ground pin's entry is zero."""
    pins = input_pins(block)
    states = re.findall(r"leakage_power \(\) \{(.*?)\}", block, re.S)
    values = []
    matched = []
    for state in states:
        value = float(re.search(r"value\s*:\s*\"?([-\d.eE+]+)", state).group(1))
        when = re.search(r"when\s*:\s*\"([^\"]*)\"", state)
        values.append(value)
        if when:
            terms = set(re.findall(r"!?\w+", when.group(1)))
            if pins and all(("!" + pin) in terms for pin in pins):
                matched.append(value)
    if matched:
        # The stored state of a tied flop is unknown, so the larger of the matching states is taken
        return max(matched), True
    cell = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", block)
    if cell:
        return float(cell.group(1)), False
    if not values:
        sys.exit("spare_plan: a cell without leakage")
    return sum(values) / len(values), False


def table(block, pin, kind):
    """The first table of a kind on a pin's arcs: index_1 (slew), index_2 (load), values."""
    match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);",
                      block, re.S)
    if not match:
        sys.exit(f"spare_plan: no {kind} table")
    index_1 = [float(v) for v in match.group(1).split(",")]
    index_2 = [float(v) for v in match.group(2).split(",")]
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return index_1, index_2, rows


def lookup(tab, slew, load):
    index_1, index_2, rows = tab

    def span(index, value):
        for i in range(len(index) - 1):
            if value <= index[i + 1]:
                return i
        return len(index) - 2

    i = span(index_1, slew)
    j = span(index_2, load)
    ti = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    tj = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * tj
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * tj
    return low + (high - low) * ti


def pin_cap(block, pin):
    match = re.search(r"pin \(\s*\"?" + pin + r"\"?\s*\)\s*\{.*?\bcapacitance\s*:\s*([\d.eE+-]+)", block, re.S)
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", type=int, required=True, help="planned number of groups")
    parser.add_argument("--pitch", type=float, default=10.8, help="pitch of the group grid in um")
    parser.add_argument("--core-area", type=float, default=153.792 * 222.480)
    parser.add_argument("--out")
    args = parser.parse_args()

    widths = lef_widths()
    typical = libs("TT")
    slow = libs("SS")
    lines = []
    total_width = 0.0
    total_area = 0.0
    total_leak = 0.0
    total_slow = 0.0
    lines.append(f"{'cell':<22}{'count':>6}{'width um':>10}{'area um2':>10}{'leak pW TT':>12}{'leak pW SS':>12}  state")
    for cell, count in GROUP + [(tie, 1) for tie in TIES]:
        name = cell + "_ASAP7_75t_R"
        if name not in widths or name not in typical:
            sys.exit(f"spare_plan: {name} is not in the kit")
        width, height = widths[name]
        leak, tied = tied_leakage(typical[name])
        leak_slow, _ = tied_leakage(slow[name])
        total_width += width * count
        total_area += width * height * count
        total_leak += leak * count
        total_slow += leak_slow * count
        lines.append(f"{cell:<22}{count:>6}{width:>10.3f}{width * height:>10.4f}{leak:>12.1f}{leak_slow:>12.1f}  "
                     + ("inputs low" if tied else "mean of states"))
    lines.append(f"group: {sum(c for _, c in GROUP) + len(TIES)} cells, {total_width:.3f} um of row, {total_area:.3f} um2, "
                 f"{total_leak:.1f} pW at TT, {total_slow:.1f} pW at SS")
    lines.append(f"{args.groups} groups: {args.groups * total_area:.1f} um2 "
                 f"({100 * args.groups * total_area / args.core_area:.2f}% of the core), "
                 f"leakage {args.groups * total_leak / 1e6:.4f} uW at TT, {args.groups * total_slow / 1e6:.4f} uW at SS")

    # Delay of an ECO connection at the slow corner
    nand = slow["NAND2x1_ASAP7_75t_R"]
    rise = table(nand, "Y", "cell_rise")
    fall = table(nand, "Y", "cell_fall")
    load_pin = pin_cap(slow["NAND2x1_ASAP7_75t_R"], "A")
    lines.append(f"ECO connection at SS, spare NAND2x1 into one NAND2x1 input ({load_pin:.3f} fF), 20 ps input slew:")
    for length in (args.pitch / 2, args.pitch, 2 * args.pitch, 40.0, 80.0):
        wire_c = WIRE_C * length
        wire_r = WIRE_R * length
        gate = max(lookup(rise, 20.0, wire_c + load_pin), lookup(fall, 20.0, wire_c + load_pin))
        bare = max(lookup(rise, 20.0, load_pin), lookup(fall, 20.0, load_pin))
        elmore = wire_r * (0.5 * wire_c + load_pin)
        lines.append(f"  {length:6.1f} um: gate {gate:5.1f} ps (unloaded {bare:5.1f}), wire {elmore:4.1f} ps, "
                     f"added by the wire {gate - bare + elmore:5.1f} ps")
    fast = libs("FF")
    lines.append("delay cells, 1 fF load, 20 ps input slew (FF for hold, SS for setup):")
    for cell in ("HB2xp67", "HB4xp67", "BUFx2"):
        name = cell + "_ASAP7_75t_R"
        figures = []
        for corner, views in (("FF", fast), ("SS", slow)):
            block = views[name]
            delay = min(lookup(table(block, "Y", "cell_rise"), 20.0, 1.0), lookup(table(block, "Y", "cell_fall"), 20.0, 1.0))
            figures.append(f"{corner} {delay:5.1f} ps")
        lines.append(f"  {cell:<10}" + ", ".join(figures) + " (the faster edge)")
    lines.append(f"worst distance to the nearest group on a {args.pitch} um grid: {args.pitch:.1f} um Manhattan "
                 f"({args.pitch / math.sqrt(2):.1f} um straight)")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

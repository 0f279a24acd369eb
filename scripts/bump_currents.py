#!/usr/bin/env python3
"""Current of each bump from a sign-off run's IR reports.

Sign-off's IR check feeds each rail at the source boxes of its configuration and writes the current of every
grid segment (ir/NET.current.csv, amperes). A bump's current is the current that leaves the source boxes under
its pad: the sum over the segments with one node inside a box and the other outside.

    bump_currents.py --run build/signoff/rma_engine --bumps build/flow/bumps.csv [--out FILE]
"""

import argparse
import csv
import os
import re
import sys


def read_sources(tcl_path):
    """Source boxes of one rail (um), from the rail's solver script."""
    with open(tcl_path) as handle:
        text = handle.read()
    match = re.search(r"set ::so::sources \[list (.*)\]\n", text)
    if not match:
        sys.exit(f"bump_currents: no sources in {tcl_path}")
    boxes = [tuple(int(v) / 1000.0 for v in found)
             for found in re.findall(r'\[list "M9" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', match.group(1))]
    if not boxes:
        sys.exit(f"bump_currents: sources of {tcl_path} not understood")
    return boxes


def read_bumps(path):
    bumps = []
    with open(path) as handle:
        for row in csv.reader(line for line in handle if not line.startswith("#")):
            if row[0] == "bump":
                continue
            if len(row) != 5:
                sys.exit(f"bump_currents: unparsed bump row {row}")
            bumps.append((row[0], row[1], float(row[2]), float(row[3]), float(row[4])))
    if not bumps:
        sys.exit(f"bump_currents: {path} holds no bumps")
    return bumps


def inside(box, x, y):
    return box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    bumps = read_bumps(args.bumps)
    lines = []
    for net in ("VDD", "VSS"):
        boxes = read_sources(os.path.join(args.run, "ir", f"{net}.tcl"))
        # Give each box to the bump whose pad holds its centre
        owner = {}
        for index, box in enumerate(boxes):
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            pads = [b for b in bumps if b[1] == net and abs(cx - b[2]) <= b[4] / 2 and abs(cy - b[3]) <= b[4] / 2]
            if len(pads) != 1:
                sys.exit(f"bump_currents: {net} source box {box} lies under {len(pads)} pads")
            owner[index] = pads[0][0]
        current = {b[0]: 0.0 for b in bumps if b[1] == net}
        path = os.path.join(args.run, "ir", f"{net}.current.csv")
        print(f"bump_currents: reading {path}", flush=True)
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader)
            if len(header) != 7 or header[-1] != "Current":
                sys.exit(f"bump_currents: {path} has an unknown header {header}")
            for row in reader:
                if len(row) != 7:
                    sys.exit(f"bump_currents: unparsed row {row}")
                if row[0] != "M9" and row[3] != "M9":
                    continue
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                for index, box in enumerate(boxes):
                    a = row[0] == "M9" and inside(box, x0, y0)
                    b = row[3] == "M9" and inside(box, x1, y1)
                    if a != b:
                        current[owner[index]] += abs(float(row[6]))
        total = sum(current.values())
        if total <= 0:
            sys.exit(f"bump_currents: no current leaves the {net} sources")
        mean = total / len(current)
        worst = max(current, key=current.get)
        for name in sorted(current):
            bump = next(b for b in bumps if b[0] == name)
            lines.append(f"{net}  {name:6s} ({bump[2]:7.3f}, {bump[3]:7.3f}) um  {1e3 * current[name]:6.2f} mA")
        lines.append(f"{net}: {len(current)} bumps, {1e3 * total:.2f} mA in all, mean {1e3 * mean:.2f} mA, "
                     f"worst {worst} {1e3 * current[worst]:.2f} mA ({current[worst] / mean:.2f} x the mean)")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()

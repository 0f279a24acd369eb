#!/usr/bin/env python3
"""Spare groups of a placed layout against the plan: count by type, area, spread and reach.

The reach of a logic cell is its Manhattan distance to the centre of the nearest spare group. Spares, fill,
taps, tie cells and macros are not logic cells.

    spare_spread.py LAYOUT.def --lef CELLS.lef ... [--pitch UM] [--out FILE]
"""

import argparse
import bisect
import re
import sys
from collections import Counter, defaultdict

GROUP = re.compile(r"^(spare_g\d+_\d+)_")
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|TIE|fake|DECAP)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    """Name, master, x and y in um of every placed component."""
    units = None
    found = []
    inside = False
    text = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                text += line
                if line.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     text, re.S)
                    if match:
                        found.append((match.group(1).replace("\\", ""), match.group(2),
                                      int(match.group(3)), int(match.group(4))))
                    elif "UNPLACED" not in text:
                        sys.exit(f"spare_spread: unparsed component {text.strip()[:80]}")
                    text = ""
    if units is None or not found:
        sys.exit(f"spare_spread: no units or components in {path}")
    return [(name, master, x / units, y / units) for name, master, x, y in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pitch", type=float, default=10.8)
    parser.add_argument("--out")
    parser.add_argument("--prefix", default="", help="hierarchy prefix of the engine's instances, such as u_engine.")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells = components(args.layout)
    print(f"spare_spread: {len(cells)} components read", flush=True)
    groups = defaultdict(list)
    logic = []
    for name, master, x, y in cells:
        if master not in sizes:
            sys.exit(f"spare_spread: no LEF size for {master}")
        match = GROUP.match(name)
        if match:
            groups[match.group(1)].append((master, x, y))
        elif not NOT_LOGIC.match(master) and not name.startswith("spare_"):
            width, height = sizes[master]
            logic.append((name, x + width / 2, y + height / 2))
    if not groups:
        sys.exit("spare_spread: the layout holds no spare group")

    by_type = Counter(master for members in groups.values() for master, _, _ in members)
    area = sum(sizes[master][0] * sizes[master][1] for members in groups.values() for master, _, _ in members)
    centres = []
    for members in groups.values():
        x0 = min(x for _, x, _ in members)
        x1 = max(x + sizes[master][0] for master, x, _ in members)
        y = members[0][2] + sizes[members[0][0]][1] / 2
        centres.append(((x0 + x1) / 2, y))
    centres.sort()
    xs = [c[0] for c in centres]

    # Nearest group of each logic cell, searching outward in x
    reach = []
    for name, x, y in logic:
        best = 1e9
        start = bisect.bisect_left(xs, x)
        for direction in (1, -1):
            index = start if direction == 1 else start - 1
            while 0 <= index < len(centres):
                cx, cy = centres[index]
                if abs(cx - x) > best:
                    break
                best = min(best, abs(cx - x) + abs(cy - y))
                index += direction
        reach.append((best, name))
    reach.sort()
    values = [d for d, _ in reach]
    count = len(values)
    lines = [f"groups: {len(groups)}, spare cells: {sum(by_type.values())}, area {area:.1f} um2"]
    lines += [f"  {master:<24}{number:>6}" for master, number in sorted(by_type.items())]
    lines.append(f"reach of {count} logic cells to the nearest group: mean {sum(values) / count:.1f} um, "
                 f"median {values[count // 2]:.1f}, 95% {values[int(0.95 * count)]:.1f}, "
                 f"99% {values[int(0.99 * count)]:.1f}, largest {values[-1]:.1f} um")
    for limit in (args.pitch, 2 * args.pitch):
        over = sum(1 for d in values if d > limit)
        lines.append(f"  over {limit:.1f} um: {over} cells ({100.0 * over / count:.2f}%)")
    for prefix in ("u_csr_core.", "u_csr."):
        mine = [d for d, name in reach if name.startswith(args.prefix + prefix)]
        if mine:
            lines.append(f"  registers of {prefix[:-1]}: {len(mine)}, mean {sum(mine) / len(mine):.1f} um, "
                         f"largest {max(mine):.1f} um")
    lines.append("farthest cells: " + ", ".join(f"{name} {d:.1f} um" for d, name in reach[-3:]))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()

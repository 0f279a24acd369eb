#!/usr/bin/env python3
"""Tolerance of ctrl_clk against clk at the pins"""

import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"^(setup|hold)\s+(SS|FF)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([+-][\d.]+)\s+([+-][\d.]+)\s+([+-][\d.]+)$")


def fail(message):
    print(f"crossing: FAIL {message}")
    sys.exit(1)


# Read the flow's worst crossing paths
def crossing_paths(paths):
    worst = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line}")
            side, launch, capture, start, end, slack = fields
            if side not in ("setup", "hold") or {launch, capture} != {"core_clk", "ctrl_clk"}:
                fail(f"unexpected path in {path}: {line}")
            key = (side, launch, capture)
            if key not in worst or float(slack) < worst[key][0]:
                worst[key] = (float(slack), start, end)
    for side in ("setup", "hold"):
        for launch, capture in (("core_clk", "ctrl_clk"), ("ctrl_clk", "core_clk")):
            if (side, launch, capture) not in worst:
                fail(f"no {side} path from {launch} to {capture}")
    return worst


# Read how much more slack the flow reads than sign-off, per check
def flow_excess(report):
    excess = {}
    for line in Path(report).read_text().splitlines():
        match = SUMMARY.match(line.strip())
        if match:
            excess[match.group(1)] = max(0.0, float(match.group(7)))
    for side in ("setup", "hold"):
        if side not in excess:
            fail(f"no {side} summary line in {report}")
    return excess


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+", help="crossing paths written by flow/crossing.tcl")
    parser.add_argument("--correlation", required=True, help="report of make correlate on the same layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    worst = crossing_paths(args.paths)
    excess = flow_excess(args.correlation)
    print(f"crossing: flow over sign-off at most {excess['setup']:.1f} ps setup, {excess['hold']:.1f} ps hold")

    # A later ctrl_clk eats the hold of paths into it and the setup of paths out of it, an earlier one the reverse
    def margin(side, launch, capture):
        return worst[(side, launch, capture)][0] - excess[side]

    late = min(margin("hold", "core_clk", "ctrl_clk"), margin("setup", "ctrl_clk", "core_clk"))
    early = min(margin("hold", "ctrl_clk", "core_clk"), margin("setup", "core_clk", "ctrl_clk"))

    lines = ["Paths between clk and ctrl_clk on the final layout (ps)", "",
             f"{'check':<6} {'from':<9} {'to':<9} {'flow':>7} {'less':>5} {'margin':>7}  path"]
    for side in ("hold", "setup"):
        for launch, capture in (("core_clk", "ctrl_clk"), ("ctrl_clk", "core_clk")):
            slack, start, end = worst[(side, launch, capture)]
            lines.append(f"{side:<6} {launch:<9} {capture:<9} {slack:7.1f} {excess[side]:5.1f} "
                         f"{margin(side, launch, capture):7.1f}  {start} -> {end}")
    lines += ["", f"ctrl_clk may arrive at most {late:.1f} ps after clk and {early:.1f} ps before it at the pins"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if late <= 0 or early <= 0:
        fail(f"no tolerance left ({late:.1f} ps late, {early:.1f} ps early)")
    print(f"crossing: wrote {args.report}")


if __name__ == "__main__":
    main()

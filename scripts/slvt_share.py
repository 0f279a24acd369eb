#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import re

from own_check import Check

FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def def_masters(check, path):
    """Masters of the COMPONENTS section, checked against its declared count."""
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        check.cannot_run(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        check.cannot_run(f"{path} declares {section.group(1)} components and lists {len(masters)}")
    return masters


def netlist_masters(check, path):
    masters = []
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", open(path).read(), re.M):
        if master not in KEYWORDS:
            masters.append(master)
    if not masters:
        check.cannot_run(f"{path} holds no cell instance")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of a placed or final layout, or a Verilog netlist")
    parser.add_argument("--macros", nargs="*", default=[], help="masters that are macros and not counted")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    args = parser.parse_args()
    check = Check("slvt_share", args.expect_fail)
    check.need_files(args.layout)

    # Read the cell masters
    check.say(f"reading {args.layout}")
    masters = netlist_masters(check, args.layout) if args.layout.endswith(".v") else def_masters(check, args.layout)

    # Count each flavor over the logic cells
    # Taps, fill and decap are left out, as in the sign-off cell count.
    counts = {flavor: 0 for flavor in FLAVORS}
    macros = physical = 0
    unknown = set()
    for master in masters:
        match = CELL.search(master)
        if master in args.macros:
            macros += 1
        elif match and PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        else:
            unknown.add(master)
    if unknown:
        check.cannot_run(f"no threshold flavor for {', '.join(sorted(unknown))}")
    total = sum(counts.values())
    if total == 0:
        check.cannot_run("no standard cell to count")
    check.say(f"{total} cells counted, {physical} taps, fill and decap and {macros} macros left out")
    for flavor, name in FLAVORS.items():
        check.say(f"  {name:5} {counts[flavor]:7d}  {100.0 * counts[flavor] / total:5.1f}%")

    share = 100.0 * counts["SL"] / total
    check.finish(share <= args.limit, f"SLVT {share:.1f}% of {total} cells, limit {args.limit:g}%")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Flow against sign-off timing and parasitics"""

import argparse
import random
import re
import statistics
import sys
from pathlib import Path


def fail(message):
    print(f"correlate: FAIL {message}")
    sys.exit(1)


# Read endpoint slacks
def flow_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"unparsed line in {path}: {line}")
        side, end, start, slack = fields
        slacks.setdefault((side, end), (float(slack), start))
    return slacks


def signoff_slacks(path, side):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2] != side:
            continue
        end, slack = fields[5], float(fields[4]) * 1000.0
        if (side, end) not in slacks or slack < slacks[(side, end)]:
            slacks[(side, end)] = slack
    if not slacks:
        fail(f"no {side} slacks in {path}")
    return slacks


# Read total capacitance and resistance of named nets
def spef_nets(path, wanted):
    names = {}
    nets = {}
    current = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and not line[1].isdigit():
                in_map = False
            if in_map:
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1].replace("\\", "")
                continue
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                name = names.get(key, key)
                current = name if wanted is None or name in wanted else None
                if current:
                    nets[current] = [float(cap) * 1000.0, 0.0]
            elif line.startswith("*END"):
                current = None
            elif current and section_is_res(line):
                parts = line.split()
                if len(parts) == 4 and parts[0].isdigit():
                    nets[current][1] += float(parts[3])
    return nets


_section = {"name": None}


def section_is_res(line):
    if line.startswith("*RES"):
        _section["name"] = "res"
    elif line.startswith("*CAP") or line.startswith("*CONN"):
        _section["name"] = "other"
    return _section["name"] == "res"


def sample_nets(nets, pattern, count, seed):
    regex = re.compile(pattern)
    names = sorted(name for name in nets if regex.search(name))
    random.Random(seed).shuffle(names)
    return sorted(names[:count])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", nargs="+", help="endpoint slacks written by flow/correlate.tcl")
    parser.add_argument("--pins", help="write sign-off's worst endpoints to this file and stop")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--flow-spef")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--report")
    args = parser.parse_args()

    signoff = Path(args.signoff)
    if args.pins:
        lines = []
        for side, corner in (("setup", "SS"), ("hold", "FF")):
            theirs = signoff_slacks(signoff / f"timing/func/{corner}/sta.tsv", side)
            lines += [f"{side}\t{key[1]}" for key in sorted(theirs, key=theirs.get)[: args.count]]
        Path(args.pins).write_text("\n".join(lines) + "\n")
        print(f"correlate: wrote {len(lines)} endpoints of sign-off to {args.pins}")
        return
    if not (args.flow and args.flow_spef and args.report):
        fail("--flow, --flow-spef and --report are needed")
    flow = {}
    for path in args.flow:
        flow.update(flow_slacks(path))
    lines = ["Worst endpoints of sign-off against the flow (ps)", ""]
    summary = []
    for side, corner in (("setup", "SS"), ("hold", "FF")):
        print(f"correlate: {side} at {corner}")
        theirs = signoff_slacks(signoff / f"timing/func/{corner}/sta.tsv", side)
        worst = sorted(theirs, key=theirs.get)[: args.count]
        differences = []
        lines.append(f"{side} at {corner}:")
        lines.append(f"  {'sign-off':>9} {'flow':>9} {'flow-so':>8}  endpoint")
        for key in worst:
            if key not in flow:
                fail(f"the flow gave no slack for {key[1]}")
            ours = flow[key][0]
            differences.append(ours - theirs[key])
            lines.append(f"  {theirs[key]:9.1f} {ours:9.1f} {ours - theirs[key]:+8.1f}  {key[1]}")
        summary.append((side, corner, theirs[worst[0]], min(v[0] for k, v in flow.items() if k[0] == side),
                        statistics.mean(differences), min(differences), max(differences)))
        lines.append("")

    lines.append(f"{'check':<6} {'corner':<6} {'worst so':>9} {'worst flow':>10} {'mean diff':>9} {'min':>7} {'max':>7}")
    for side, corner, theirs, ours, mean, low, high in summary:
        lines.append(f"{side:<6} {corner:<6} {theirs:9.1f} {ours:10.1f} {mean:+9.1f} {low:+7.1f} {high:+7.1f}")
    lines.append("")

    print("correlate: parasitics")
    theirs = spef_nets(signoff / "parasitics/SS.spef", None)
    sample = sample_nets(theirs, r"^clknet_", 8, 1) + sample_nets(theirs, r"^_\d+_$", 12, 2)
    ours = spef_nets(args.flow_spef, set(sample))
    lines.append("Net parasitics, flow against sign-off")
    lines.append(f"  {'C so fF':>8} {'C flow':>8} {'ratio':>6} {'R so ohm':>9} {'R flow':>9} {'ratio':>6}  net")
    ratios_c, ratios_r = [], []
    for name in sample:
        if name not in theirs or name not in ours:
            fail(f"net {name} is missing from one of the parasitics files")
        cap_so, res_so = theirs[name]
        cap_flow, res_flow = ours[name]
        ratio_c = cap_flow / cap_so if cap_so else float("nan")
        ratio_r = res_flow / res_so if res_so else float("nan")
        if cap_so:
            ratios_c.append(ratio_c)
        if res_so:
            ratios_r.append(ratio_r)
        lines.append(f"  {cap_so:8.2f} {cap_flow:8.2f} {ratio_c:6.2f} {res_so:9.1f} {res_flow:9.1f} {ratio_r:6.2f}  {name}")
    lines.append(f"  mean ratio: capacitance {statistics.mean(ratios_c):.3f}, resistance {statistics.mean(ratios_r):.3f}")

    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"correlate: wrote {args.report}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Hold cells of a layout and where their chains end

import argparse
import collections
import re
import sys

PORT_BUFFER = re.compile(r"^(input|output)\d+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK"}


def read_def(path):
    """Masters of the components, and the driver and loads of each net."""
    text = open(path).read()
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        sys.exit(f"hold cells: {path} has no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(2), re.M))
    if len(masters) != int(components.group(1)):
        sys.exit(f"hold cells: {path} declares {components.group(1)} components and lists {len(masters)}")
    drivers, loads = {}, collections.defaultdict(list)
    for block in nets.group(2).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not name:
            continue
        connections = re.split(r"\s\+\s", block, maxsplit=1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if inst != "PIN" and pin in OUTPUT_PINS:
                drivers[name.group(1)] = inst
            else:
                loads[name.group(1)].append((inst, pin))
    return masters, drivers, loads


def kind(inst, pin, masters):
    master = masters.get(inst, "")
    if inst == "PIN":
        return "an output port"
    if PORT_BUFFER.match(inst):
        return "a port buffer"
    if master.startswith(("SDFH", "DFF")):
        return "a flop's scan input" if pin == "SI" else "a flop's data input"
    if master.startswith("fake"):
        return "a macro"
    if master.startswith("ICG"):
        return "a clock gate"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of a placed or routed layout")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    masters, drivers, loads = read_def(args.layout)

    # A hold cell is named hold*, or is a delay cell that is not a spare
    def is_hold(inst):
        return not inst.startswith("spare_") and (inst.startswith("hold") or masters.get(inst, "").startswith("HB"))

    holds = [inst for inst in masters if is_hold(inst)]
    output_net = {inst: net for net, inst in drivers.items()}
    input_net = {inst: net for net, pins in loads.items() for inst, pin in pins if is_hold(inst)}

    # Follow each chain from its first cell to the first load that is not a hold cell
    ends = collections.Counter()
    starts = collections.Counter()
    for inst in holds:
        driver = drivers.get(input_net.get(inst))
        if driver is not None and is_hold(driver):
            continue
        starts["an input port" if driver is None else kind(driver, "", masters).replace("'s data input", "")] += 1
        cell, seen = inst, set()
        while cell not in seen:
            seen.add(cell)
            after = loads.get(output_net.get(cell), [])
            chained = [load for load, _ in after if is_hold(load)]
            if not chained:
                break
            cell = chained[0]
        for end in sorted({kind(load, pin, masters) for load, pin in after}) or ["nothing"]:
            ends[end] += 1

    lines = [f"hold cells: {len(holds)} in {args.layout}",
             f"hold cells: {sum(PORT_BUFFER.match(inst) is not None for inst in holds)} of them are port buffers",
             f"hold cells: {sum(starts.values())} chains"]
    lines += [f"  from {name}: {count}" for name, count in starts.most_common()]
    lines += [f"  ending at {name}: {count}" for name, count in ends.most_common()]
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

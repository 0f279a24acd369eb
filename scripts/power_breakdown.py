#!/usr/bin/env python3
"""Power breakdown"""

import argparse
import collections
import json
import re
import sys

from own_check import core_period_ns

CORE_HZ = 1e9 / core_period_ns()
CLOCK_PORTS = {"clk": CORE_HZ, "ctrl_clk": CORE_HZ / 2}
REGISTER = re.compile(r"^(SDFH|DFF|DHL|DLL|ASYNC)")
HOLD_MASTER = re.compile(r"^HB\d")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILLERxp)")
MACRO = re.compile(r"^fake(ram|regfile)")
CLASSES = ["registers", "clock gates", "clock tree", "hold cells", "logic and repair buffers", "spares"]


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{path} has no instance power table")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}: unreadable line {line.strip()!r}")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[5]))
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as script:
        for line in script:
            match = pattern.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
                activity[name] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("set "):
                fail(f"{path}: unreadable line {line.strip()!r}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_connections(path):
    masters = {}
    pins = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    drivers = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}: unreadable line {line.strip()!r}")
            inst, master, pin, direction, net = fields
            if master == "PORT":
                if direction == "input":
                    drivers[net] = (f"port:{inst}", pin)
                else:
                    loads[net].append((f"port:{inst}", pin))
                continue
            masters[inst] = master
            pins[inst].append((pin, direction, net))
            if direction == "out":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return masters, pins, loads, drivers


def read_wire_capacitance(path):
    """Total wire capacitance of each net in fF"""
    names = {}
    capacitance = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and " " in line:
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()[:3]
                capacitance[names.get(key, key)] = float(total) * 1e3
    if not capacitance:
        fail(f"{path} holds no nets")
    return capacitance


def unit_of(name):
    if name.startswith("scan_lockup"):
        return "scan"
    parts = name.split(".")
    if not parts[0].startswith("u_"):
        return None
    if parts[0] == "u_request_path" and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[1][2:]
    return parts[0][2:]


def group_of(name):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def read_changes(path, window_cycles, period_ps):
    """Cycles in which each dumped variable changed, by hierarchical name"""
    names = collections.defaultdict(list)
    scope = []
    changed = collections.defaultdict(set)
    last = {}
    start = None
    time = 0
    with open(path) as dump:
        in_header = True
        for line in dump:
            line = line.strip()
            if in_header:
                if line.startswith("$scope"):
                    scope.append(line.split()[2])
                elif line.startswith("$upscope"):
                    scope.pop()
                elif line.startswith("$var"):
                    fields = line.split()
                    names[fields[3]].append(".".join(scope + [fields[4]]))
                elif line.startswith("$enddefinitions"):
                    in_header = False
                continue
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                time = int(line[1:])
                if start is None:
                    start = time
                continue
            if line[0] in "bBrR":
                value, ident = line[1:].split()
            else:
                value, ident = line[0], line[1:]
            if ident in last and last[ident] != value:
                cycle = (time - start) // period_ps
                if cycle < window_cycles:
                    changed[ident].add(cycle)
            last[ident] = value
    if start is None:
        fail(f"{path} holds no values")
    result = {}
    for ident, vars_ in names.items():
        for name in vars_:
            result[name] = len(changed.get(ident, ()))
    return result


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power by class, unit and register group")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--window", action="store_true", help="print the workload window in ns and stop")
    parser.add_argument("--connections", help="pin table of scripts/power_netlist.tcl")
    parser.add_argument("--changes", help="register dump of the workload window (VCD)")
    parser.add_argument("--scope", default="rma_tb.dut", help="scope of the engine in the dump")
    parser.add_argument("--least-flops", type=int, default=32)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    # Read the run's figures and workload window
    # A run of the power check alone has no bench figures, and its activity run names the window instead.
    try:
        with open(f"{args.run}/report.json") as report:
            figures = json.load(report)["figures"]
        total_mw = figures["power_mw"]
        macro_mw = figures.get("macro_power_mw")
        start_ns = figures.get("bench_workload_start_ns")
        end_ns = figures.get("bench_workload_end_ns")
    except (OSError, KeyError, ValueError) as error:
        fail(f"no power figures in {args.run}/report.json ({error})")
    if start_ns is None or end_ns is None:
        try:
            with open(f"{args.run}/activity/run.log.cmd") as command:
                text = command.read()
            start_ns = float(re.search(r"\+so_from_ns=([0-9.]+)", text).group(1))
            end_ns = float(re.search(r"\+so_to_ns=([0-9.]+)", text).group(1))
        except (OSError, AttributeError) as error:
            fail(f"no workload window in {args.run} ({error})")
    if args.window:
        print(f"{start_ns:g} {end_ns:g}")
        return
    if not args.connections or not args.output:
        fail("--connections and --output are needed")
    window_cycles = round((end_ns - start_ns) * CORE_HZ * 1e-9)

    power = read_power(f"{args.run}/power/instances.tsv")
    if macro_mw is None:
        macro_mw = sum(total for cell, _, _, total in power.values() if MACRO.match(cell)) * 1e3
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    masters, pins, loads, drivers = read_connections(args.connections)
    print(f"power breakdown: {len(power)} instances with power, {len(masters)} connected instances")
    missing = [inst for inst in masters if inst not in power]
    if missing:
        fail(f"{len(missing)} connected instances have no power, first {missing[:3]}")

    # Trace the clock nets from the clock ports
    clock_root = {}
    queue = [(net, net) for net in CLOCK_PORTS if net in loads]
    if len(queue) != len(CLOCK_PORTS):
        fail("a clock port has no loads")
    while queue:
        net, root = queue.pop()
        clock_root[net] = root
        for inst, pin in loads[net]:
            master = masters.get(inst, "")
            if re.match(r"^(BUF|INV|CKINV|HB)", master) or (master.startswith("ICG") and pin == "CLK"):
                for out_pin, direction, out_net in pins[inst]:
                    if direction == "out" and out_net not in clock_root:
                        queue.append((out_net, root))

    # Find each clock cell's level below its port
    clock_level = {}
    for net, root in clock_root.items():
        driver = drivers.get(net)
        if driver is None or driver[0].startswith("port:"):
            continue
        level = 1
        inst = driver[0]
        while True:
            inputs = [n for p, d, n in pins[inst] if d == "in" and (p == "A" or p == "CLK")]
            upstream = drivers.get(inputs[0]) if inputs else None
            if upstream is None or upstream[0].startswith("port:"):
                break
            inst = upstream[0]
            level += 1
        clock_level[driver[0]] = level

    # Classify every cell
    cell_class = {}
    for inst, master in masters.items():
        if PHYSICAL.match(master) or MACRO.match(master) or master.startswith("TIE"):
            continue
        outputs = [net for pin, direction, net in pins[inst] if direction == "out"]
        if inst.startswith("spare_"):
            cell_class[inst] = "spares"
        elif REGISTER.match(master):
            cell_class[inst] = "registers"
        elif master.startswith("ICG"):
            cell_class[inst] = "clock gates"
        elif any(net in clock_root for net in outputs):
            cell_class[inst] = "clock tree"
        elif (inst.startswith("hold") or HOLD_MASTER.match(master)) and not PORT_BUFFER.match(inst):
            cell_class[inst] = "hold cells"
        else:
            cell_class[inst] = "logic and repair buffers"

    # Give each cell the units of the registers, macros and ports that it reaches
    sequential = {inst for inst, master in masters.items() if REGISTER.match(master) or MACRO.match(master)}
    units_of = {}

    def endpoint_units(inst):
        if inst in units_of:
            return units_of[inst]
        stack = [(inst, False)]
        while stack:
            current, expanded = stack.pop()
            if current in units_of:
                continue
            successors = []
            for pin, direction, net in pins[current]:
                if direction != "out":
                    continue
                for load, load_pin in loads.get(net, ()):
                    successors.append(load)
            if not expanded:
                stack.append((current, True))
                for load in successors:
                    if load.startswith("port:") or load in sequential or load in units_of:
                        continue
                    stack.append((load, False))
                continue
            found = set()
            for load in successors:
                if load.startswith("port:"):
                    found.add("ports")
                elif load in sequential:
                    found.add(unit_of(load) or "top")
                else:
                    found |= units_of.get(load, set())
            units_of[current] = frozenset(found) if found else frozenset({"unloaded"})
        return units_of[inst]

    sys.setrecursionlimit(10000)
    for inst in sequential:
        units_of[inst] = frozenset({unit_of(inst) or "top"})
    table = collections.defaultdict(lambda: [0, 0.0])
    for inst, name in cell_class.items():
        units = endpoint_units(inst)
        share = power[inst][3] / len(units)
        for unit in units:
            row = table[(name, unit)]
            row[0] += 1.0 / len(units)
            row[1] += share

    # Group the registers and find their clock and data activity
    groups = collections.defaultdict(lambda: {"flops": 0, "enabled": 0, "power": 0.0, "clock": 0.0, "data": 0.0,
                                              "unit": "", "root": ""})
    for inst, name in cell_class.items():
        if name != "registers" or inst.startswith("scan_lockup"):
            continue
        group = groups[group_of(inst)]
        group["flops"] += 1
        group["unit"] = unit_of(inst)
        group["enabled"] += "$_DFFE" in inst or "$_SDFFE" in inst or "$_SDFFCE" in inst
        group["power"] += power[inst][3]
        clock_net = next((net for pin, direction, net in pins[inst] if pin == "CLK"), None)
        root = clock_root.get(clock_net)
        if root is None:
            fail(f"register {inst} has no traced clock")
        group["root"] = root
        frequency = CLOCK_PORTS[root]
        clock_rate = activity.get(f"{inst}.CLK")
        data_rate = activity.get(f"{inst}.QN")
        if clock_rate is None or data_rate is None:
            fail(f"register {inst} has no activity")
        group["clock"] += clock_rate[0] / (2.0 * frequency)
        group["data"] += data_rate[0] / frequency

    # Sum the clock tree by level
    wires = read_wire_capacitance(f"{args.run}/parasitics/TT.spef")
    levels = collections.defaultdict(lambda: {"cells": 0, "power": 0.0, "masters": collections.Counter(),
                                              "wire": 0.0, "sinks": 0, "leaves": 0})
    for inst, level in clock_level.items():
        if cell_class.get(inst) not in ("clock tree", "clock gates"):
            continue
        row = levels[level]
        row["cells"] += 1
        row["power"] += power[inst][3]
        row["masters"][masters[inst].split("_")[0]] += 1
        for pin, direction, net in pins[inst]:
            if direction != "out":
                continue
            row["wire"] += wires.get(net, 0.0)
            sinks = [load for load, _ in loads.get(net, ()) if load not in clock_level]
            row["sinks"] += len(sinks)
            row["leaves"] += bool(sinks)

    changes = {}
    if args.changes:
        changes = read_changes(args.changes, window_cycles, round(core_period_ns() * 1000))
        print(f"power breakdown: {len(changes)} dumped variables")

    # Write the tables
    total = sum(row[1] for row in table.values())
    if abs(total * 1e3 + macro_mw - total_mw) > 0.01 * total_mw:
        fail(f"cells add up to {total * 1e3:.2f} mW, the run reports {total_mw - macro_mw:.2f} mW")
    units = sorted({unit for _, unit in table}, key=lambda u: -sum(table[(c, u)][1] for c in CLASSES))
    with open(args.output, "w") as out:
        out.write(f"Workload {start_ns:g} to {end_ns:g} ns ({window_cycles} cycles): standard cells {total * 1e3:.2f} mW, "
                  f"SRAM {macro_mw:.2f} mW\n\n")
        out.write(f"{'class':28s} {'cells':>8s} {'mW':>8s}\n")
        for name in CLASSES:
            cells = sum(row[0] for (c, _), row in table.items() if c == name)
            watts = sum(row[1] for (c, _), row in table.items() if c == name)
            out.write(f"{name:28s} {cells:8.0f} {watts * 1e3:8.2f}\n")
        out.write("\nBy unit, mW (logic, clock and hold cells shared among the units whose registers they reach)\n")
        out.write(f"{'unit':16s}" + "".join(f"{name[:12]:>14s}" for name in CLASSES) + f"{'total':>10s}\n")
        for unit in units:
            cells = [table[(name, unit)][1] * 1e3 for name in CLASSES]
            out.write(f"{unit:16s}" + "".join(f"{value:14.2f}" for value in cells) + f"{sum(cells):10.2f}\n")
        out.write("\nClock tree by level below the clock ports (gates count as a level)\n")
        out.write(f"{'level':>5s} {'cells':>6s} {'mW':>7s} {'wire fF':>8s} {'sinks':>6s} {'fF/sink':>7s}  cells by kind\n")
        for level in sorted(levels):
            row = levels[level]
            per_sink = f"{row['wire'] / row['sinks']:7.2f}" if row["sinks"] else f"{'-':>7s}"
            kinds = ", ".join(f"{count} {name}" for name, count in row["masters"].most_common())
            out.write(f"{level:5d} {row['cells']:6d} {row['power'] * 1e3:7.2f} {row['wire']:8.0f} {row['sinks']:6d} "
                      f"{per_sink}  {kinds}\n")
        out.write(f"\nRegister groups of {args.least_flops} flops or more, clocked in at least half the cycles, "
                  "by power\n")
        out.write(f"{'group':58s} {'flops':>6s} {'enable':>6s} {'clocked':>8s} {'bit':>6s} {'changed':>8s} "
                  f"{'mW':>6s}\n")
        out.write("(enable: share with a load enable; clocked: clock edges per cycle; bit: changes per flop and cycle; "
                  "changed: share of cycles in which the group's value changed, from the register dump)\n")
        rows = []
        for name, group in groups.items():
            if group["flops"] < args.least_flops:
                continue
            clocked = group["clock"] / group["flops"]
            if clocked < 0.5:
                continue
            bit = group["data"] / group["flops"]
            dumped = [count for var, count in changes.items()
                      if var == f"{args.scope}.{name}" or var.startswith(f"{args.scope}.{name}[")]
            change = f"{max(dumped) / window_cycles:8.3f}" if dumped else f"{'-':>8s}"
            enable = f"{group['enabled'] / group['flops']:6.2f}"
            rows.append((group["power"], f"{name:58s} {group['flops']:6d} {enable} {clocked:8.3f} {bit:6.3f} "
                                         f"{change} {group['power'] * 1e3:6.3f}\n"))
        for _, text in sorted(rows, reverse=True):
            out.write(text)
    print(f"power breakdown: {total * 1e3:.2f} mW of standard cells in {args.output}")


if __name__ == "__main__":
    main()

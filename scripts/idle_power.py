#!/usr/bin/env python3
# Idle against full-load standard-cell power

import argparse
import fnmatch
import os
import re
import shlex
import shutil

from own_check import Check, bench_defines, build_path, core_period_ns, design_top
from scan_shift import prepare_models

RUNS = ("idle", "workload")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def plain(name):
    """A netlist or SAIF name without its escapes, as both files spell it."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_instances(netlist):
    text = open(netlist).read()
    body = text[text.index(");") + 2:]
    instances = []
    for master, name, pins in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        instances.append((master, plain(name), [(pin, plain(net)) for pin, net in CONNECTION.findall(pins)]))
    return instances


def tie_pins(check, netlist, rules, output):
    """Copy the netlist with the pins that the rules name tied to constants."""
    text = open(netlist).read()
    tied = 0

    def tie(match):
        nonlocal tied
        master, body = match.group(1), match.group(0)
        for pattern, pin, value in rules:
            if fnmatch.fnmatch(master, pattern):
                body, count = re.subn(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, f".{pin}({value})", body)
                tied += count
        return body

    text = INSTANCE.sub(tie, text)
    if tied == 0:
        check.cannot_run("the tie rules match no pin")
    with open(output, "w") as out:
        out.write(text)
    check.say(f"{tied} pins tied in {output}")


def read_ties(check, path):
    rules = []
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            rule = tuple(line.split())
            if len(rule) != 3 or not re.match(r"^\d+'b[01]$", rule[2]):
                check.cannot_run(f"{path}: unread rule {line.strip()}")
            rules.append(rule)
    return rules


def read_saif_nets(check, path):
    """Durations of the nets at the top of the scope, and the header lines."""
    header, nets, blocks = [], {}, []
    for line in open(path):
        text = line.strip()
        if text.startswith("(INSTANCE"):
            blocks.append("instance")
        elif text in ("(NET", "(SAIFILE"):
            blocks.append(text[1:].split()[0])
        elif text == ")":
            blocks.pop()
        elif blocks == ["SAIFILE"] and text.startswith(("(SAIFVERSION", "(DIRECTION", "(DIVIDER", "(TIMESCALE",
                                                        "(DURATION")):
            header.append(text)
        elif blocks == ["SAIFILE", "instance", "instance", "NET"]:
            match = re.match(r"^\((\S+) (\(T0 .*\))\)$", text)
            if not match:
                check.cannot_run(f"{path}: unread line {text}")
            nets[plain(match.group(1))] = match.group(2)
    if not nets or blocks:
        check.cannot_run(f"{path} holds no net of the scope, or ends early")
    return header, nets


def unknown_nets(header, nets):
    """Nets that stay unknown through the whole window."""
    duration = next(line for line in header if line.startswith("(DURATION")).split()[1].rstrip(")")
    return sum(1 for durations in nets.values() if f"(TX {duration})" in durations)


def pin_saif(check, saif, instances, output):
    """Rewrite the simulator's net activity as the pin activity that the power analysis reads."""
    header, nets = read_saif_nets(check, saif)
    check.say(f"{unknown_nets(header, nets)} of {len(nets)} nets stay unknown through the window")
    written = missing = 0
    with open(output, "w") as out:
        out.write("(SAIFILE\n" + "\n".join(header) + "\n(INSTANCE rma_tb\n(INSTANCE dut\n(NET\n")
        for net, durations in nets.items():
            out.write(f"({escaped(net)} {durations})\n")
        out.write(")\n")
        for master, name, pins in instances:
            rows = []
            for pin, net in pins:
                if net in nets:
                    rows.append(f"({pin} {nets[net]})")
                elif not re.match(r"^\d+'b[01]$", net):
                    missing += 1
            if rows:
                written += len(rows)
                out.write(f"(INSTANCE {escaped(name)}\n(NET\n" + "\n".join(rows) + "\n)\n)\n")
        out.write(")\n)\n)\n")
    if missing:
        check.cannot_run(f"{missing} pins of the netlist have no activity in {saif}")
    return written


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def saif_duration_ns(path):
    text = open(path).read(4096)
    scale = re.search(r"\(TIMESCALE (\d+) (\w+)\)", text)
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not scale or not duration:
        return None
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit


def figures(log_path):
    values = {}
    for line in open(log_path):
        match = re.match(r"^FIGURE (\w+) (-?\d+)", line)
        if match:
            values[match.group(1)] = int(match.group(2))
    return values


def bench_result(log_path):
    lines = open(log_path).read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    return (verdicts[-1] if verdicts else "no verdict"), errors


def cell_power(check, report):
    """Standard-cell power in mW: the total less the macros, with its groups."""
    groups = {}
    for line in open(report):
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = float(fields[4]) * 1e3
    if "Total" not in groups or "Macro" not in groups:
        check.cannot_run(f"{report} has no Total or Macro row")
    return groups["Total"] - groups["Macro"], groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--netlist", help="netlist of that DEF; written from the DEF when not given")
    parser.add_argument("--spef", default="", help="parasitics of that DEF; estimated from placement when not given")
    parser.add_argument("--layout-tool", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--simulator", required=True, help="netlist simulation hook: FILE_LIST TOP [+PLUSARG ...]")
    parser.add_argument("--activity", required=True,
                        help="activity hook: FILE_LIST TOP[,TOP] SCOPE FROM_NS SAIF [+PLUSARG ...]")
    parser.add_argument("--limit", type=float, required=True, help="largest idle power in percent of full load")
    parser.add_argument("--tie", help="rules that tie cell pins in a copy of the netlist, for a bad input")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--work", default=build_path("checks", "idle"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect-fail", action="store_true", help="pass only if idle power is over the limit")
    args = parser.parse_args()
    check = Check("idle_power", args.expect_fail)
    check.need_files(args.layout, *(path for path in (args.netlist, args.spef) if path))
    if args.tie:
        check.need_files(args.tie)
    os.makedirs(args.work, exist_ok=True)
    layout_tool = shlex.split(args.layout_tool)

    # Copy the layout
    # The flow may write the stage again while the check runs.
    layout = os.path.join(args.work, "layout.def")
    shutil.copy(args.layout, layout)
    netlist = os.path.join(args.work, "layout.v")
    if args.netlist:
        shutil.copy(args.netlist, netlist)
    else:
        environment = dict(os.environ, POWER_DEF=layout, POWER_NETLIST=netlist)
        if check.run(layout_tool + ["scripts/idle_power.tcl"], os.path.join(args.work, "netlist.log"), args.timeout,
                     environment=environment) != 0:
            check.cannot_run("the netlist could not be written from the DEF")
    if args.tie:
        tied = os.path.join(args.work, "layout_tied.v")
        tie_pins(check, netlist, read_ties(check, args.tie), tied)
        netlist = tied
    wires = f"parasitics {args.spef}" if args.spef else "wires estimated from placement"
    check.say(f"netlist of {args.layout}, {wires}")

    # Collect the models and the bench
    try:
        models = prepare_models(args.work, netlist, args.platform, ".", design_top())
    except SystemExit as error:
        check.cannot_run(str(error))
    bench = [line.strip() for line in open("tb/files.f") if line.strip()]
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(bench_defines() + [netlist] + models + bench + ["tests/power/power_window.sv"]) + "\n")
    instances = read_instances(netlist)
    check.say(f"{len(instances)} instances in the netlist")

    # Run each test twice
    faults, saifs = [], []
    for run in RUNS:
        plusargs = [f"+test={run}", f"+period_ns={core_period_ns():g}"]
        log_path = os.path.join(args.work, f"{run}.log")
        status = check.run(shlex.split(args.simulator) + [file_list, "rma_tb"] + plusargs, log_path, args.timeout,
                           show=lambda line: line.startswith(("FIGURE", "BENCH")))
        verdict, errors = bench_result(log_path)
        if verdict != "BENCH PASS" or errors or status != 0:
            faults.append(f"{run} does not pass on the netlist ({verdict}, {len(errors)} errors)")
        window = figures(log_path)
        start, end = window.get(f"{run}_start_ns"), window.get(f"{run}_end_ns")
        if start is None or end is None:
            check.cannot_run(f"the {run} run printed no {run}_start_ns and {run}_end_ns")

        # The second run ends two cycles after the window, once the bench has printed its figures.
        saif = os.path.join(args.work, f"{run}.net.saif")
        log_path = os.path.join(args.work, f"{run}_activity.log")
        status = check.run(shlex.split(args.activity) + [file_list, "rma_tb,power_window", "rma_tb.dut", str(start),
                                                         saif] + plusargs + [f"+power_to_ns={end + 2}"],
                           log_path, args.timeout)
        repeat = figures(log_path)
        if status != 0 or not os.path.exists(saif):
            check.cannot_run(f"the {run} activity run ended with status {status}")
        if repeat.get(f"{run}_start_ns") != start or repeat.get(f"{run}_end_ns") != end:
            check.cannot_run(f"the {run} window moved from {start} to {end} ns in the activity run")
        duration = saif_duration_ns(saif)
        if duration is None or abs(duration - (end + 2 - start)) > 1:
            check.cannot_run(f"{saif} covers {duration} ns, not the window of {end + 2 - start} ns")
        pins = pin_saif(check, saif, instances, os.path.join(args.work, f"{run}.saif"))
        check.say(f"{run}: window {start} to {end} ns, activity of {pins} pins")
        saifs += [run, os.path.join(args.work, f"{run}.saif")]

    # Report power at the typical corner
    environment = dict(os.environ, POWER_DEF=layout, POWER_SPEF=args.spef, POWER_RUNS=" ".join(saifs),
                       POWER_OUT=args.work)
    log_path = os.path.join(args.work, "power.log")
    if check.run(layout_tool + ["scripts/idle_power.tcl"], log_path, args.timeout, environment=environment,
                 show=lambda line: line.startswith("idle_power:")) != 0:
        check.cannot_run("the power analysis failed")
    annotated = [int(count) for count in re.findall(r"idle_power: \w+ activity on (\d+) pins", open(log_path).read())]
    expected = [sum(len(pins) for _, _, pins in instances)] * len(RUNS)
    if len(annotated) != len(RUNS) or any(got < 0.95 * want for got, want in zip(annotated, expected)):
        check.cannot_run(f"activity reached {annotated} pins of {expected[0]}")

    power = {}
    for run in RUNS:
        power[run], groups = cell_power(check, os.path.join(args.work, f"{run}.power.rpt"))
        check.say(f"{run:8} {power[run]:8.3f} mW of standard cells (clock {groups['Clock']:.3f}, sequential "
                  f"{groups['Sequential']:.3f}, combinational {groups['Combinational']:.3f}), macros left out")
    if power["workload"] <= 0:
        check.cannot_run("no full-load power")
    share = 100.0 * power["idle"] / power["workload"]
    with open(os.path.join(args.work, "summary.txt"), "w") as out:
        out.write(f"layout {args.layout}\nparasitics {wires}\n")
        for run in RUNS:
            out.write(f"{run}_mw {power[run]:.4f}\n")
        out.write(f"idle_pct {share:.2f}\nlimit_pct {args.limit:g}\nfaults {len(faults)}\n")

    # Keep the peak activity
    peak = os.path.join(args.work, "peak.saif")
    if os.path.exists(peak):
        os.remove(peak)
    if not faults and not args.tie:
        shutil.copy(os.path.join(args.work, "workload.saif"), peak)
    for fault in faults:
        check.say(fault)
    summary = f"idle {share:.1f}% of full load ({power['idle']:.2f} of {power['workload']:.2f} mW), " \
              f"limit {args.limit:g}%"
    if args.expect_fail:
        check.finish(share <= args.limit, summary)
    check.finish(share <= args.limit and not faults, summary + (f", {len(faults)} bench faults" if faults else ""))


if __name__ == "__main__":
    main()

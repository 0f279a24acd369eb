#!/usr/bin/env python3
# IR drop report at 1.25 times peak power

import argparse
import csv
import glob
import gzip
import os
import re
import shlex
import shutil
import tomllib

from own_check import Check, build_path, core_period_ns, design_top

RAILS = ("VDD", "VSS")


def read_bumps(check, path):
    """Bumps of each rail from the bump map."""
    bumps = {rail: [] for rail in RAILS}
    rows = [line for line in open(path) if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(rows)
    if reader.fieldnames != ["bump", "net", "x_um", "y_um", "pad_um"]:
        check.cannot_run(f"{path} has the columns {reader.fieldnames}")
    for row in reader:
        if row["net"] not in bumps or None in row.values():
            check.cannot_run(f"{path}: unread row {row}")
        bumps[row["net"]].append((row["bump"], float(row["x_um"]), float(row["y_um"]), float(row["pad_um"])))
    return bumps


def supply_voltage(check, platform):
    """The typical corner's nominal supply, the same in every cell library."""
    voltages = set()
    for path in glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_RVT_TT_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            match = re.search(r"nom_voltage\s*:\s*([\d.]+)", liberty.read(200000))
        if match:
            voltages.add(float(match.group(1)))
    if len(voltages) != 1:
        check.cannot_run(f"the typical Liberty gives the supplies {sorted(voltages)}")
    return voltages.pop()


def rail_result(check, text, rail):
    values = {}
    for key, label in (("power_w", "Total power"), ("drop_v", "Worstcase IR drop")):
        match = re.search(label + r"\s*:\s*([-\d.e+]+)", text)
        if not match:
            check.cannot_run(f"no {label} for {rail} in the analysis")
        values[key] = float(match.group(1))
    return values


def worst_point(check, path, rail):
    """The pin with the lowest VDD, or the highest VSS."""
    worst = None
    with open(path) as voltages:
        for row in csv.DictReader(voltages):
            voltage = float(row["Voltage"])
            if worst is None or (voltage < worst[0] if rail == "VDD" else voltage > worst[0]):
                worst = (voltage, row["Instance"], row["Terminal"], row["Layer"], float(row["X location"]),
                         float(row["Y location"]))
    if worst is None:
        check.cannot_run(f"{path} holds no voltage")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--spef", default="", help="parasitics of that DEF; estimated from placement when not given")
    parser.add_argument("--bumps", required=True, help="bump map of the flow")
    parser.add_argument("--activity", default="", help="pin activity of the workload run; estimated when not given")
    parser.add_argument("--limits", required=True, help="limits file with the macro power")
    parser.add_argument("--scale", type=float, required=True, help="multiple of peak power")
    parser.add_argument("--limit", type=float, required=True, help="largest drop in percent of the supply")
    parser.add_argument("--layout-tool", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--work", default=build_path("checks", "ir"))
    parser.add_argument("--report", help="report file; DESIGN.ir.rpt in the work folder when not given")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    args = parser.parse_args()
    check = Check("ir_peak", args.expect_fail)
    check.need_files(args.layout, args.bumps, args.limits, *(path for path in (args.spef, args.activity) if path))
    design = design_top()
    report_path = args.report or os.path.join(args.work, f"{design}.ir.rpt")
    os.makedirs(args.work, exist_ok=True)
    os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)

    # Read the bumps, supply and macros
    bumps = read_bumps(check, args.bumps)
    supply = supply_voltage(check, args.platform)
    with open(args.limits, "rb") as limits:
        specification = tomllib.load(limits)

    # Scale the macro figures from the specification's clock to the design's
    # A macro's power follows its read and write rate, so a faster grade draws more in proportion.
    stated = [clock["period_ns"] for clock in specification["timing"]["clock"]
              if "core_clk" in clock["name"] and "func" in clock.get("modes", [])]
    if len(stated) != 1:
        check.cannot_run(f"{args.limits} gives no single core_clk period for the macro power")
    period = core_period_ns()
    macro_mw = {name: mw * stated[0] / period for name, mw in specification["power"]["macro_mw"].items()}
    check.say(f"macro power at {1 / period:.3g} GHz: "
              + ", ".join(f"{name} {mw:.3g} mW" for name, mw in macro_mw.items()))
    check.say(f"{args.bumps}: " + ", ".join(f"{len(bumps[rail])} {rail} bumps" for rail in RAILS)
              + f"; supply {supply:g} V")
    unfed = [rail for rail in RAILS if not bumps[rail]]
    if unfed:
        check.finish(False, f"{' and '.join(unfed)} fed by no bump in {args.bumps}")
    for rail in RAILS:
        voltage = supply if rail == "VDD" else 0.0
        with open(os.path.join(args.work, f"{rail}.vsrc"), "w") as sources:
            for name, x, y, pad in bumps[rail]:
                sources.write(f"{x}, {y}, {pad}, {voltage}\n")

    # Analyze a copy of the layout
    # The flow may write the stage again while the check runs.
    layout = os.path.join(args.work, "layout.def")
    shutil.copy(args.layout, layout)
    environment = dict(os.environ, IR_DEF=layout, IR_SPEF=args.spef, IR_ACTIVITY=args.activity,
                       IR_SCALE=str(args.scale), IR_SUPPLY=str(supply), IR_OUT=args.work,
                       IR_MACRO_MW=" ".join(f"{name} {mw}" for name, mw in macro_mw.items()))
    log_path = os.path.join(args.work, "ir.log")
    status = check.run(shlex.split(args.layout_tool) + ["scripts/ir_peak.tcl"], log_path, args.timeout,
                       environment=environment, show=lambda line: line.startswith("ir_peak:"))
    if status != 0:
        check.cannot_run("the analysis failed")
    results = open(os.path.join(args.work, "rails.txt")).read()
    log = open(log_path).read()
    basis = re.search(r"ir_peak: (parasitics from \S+|wires estimated from placement)", log).group(1)
    activity = "workload run " + args.activity if args.activity else \
        "estimated, inputs toggling on half of the cycles and clock gates open"
    power = re.search(r"ir_peak: peak ([\d.]+) mW of cells and ([\d.]+) mW of macros", log)

    # Write the report
    lines = [
        f"IR drop report of {design}",
        "",
        f"layout      {args.layout}, {basis}",
        f"activity    {activity}",
        f"peak power  {power.group(1)} mW of standard cells and {power.group(2)} mW of macros at the typical corner",
        f"analyzed at {args.scale:g} times that power, supply {supply:g} V, limit {args.limit:g}% per rail",
        f"sources     bumps of {args.bumps}, each over its pad on the M9 straps",
        "",
    ]
    misses = []
    for rail in RAILS:
        section = results.split(f"rail {rail}\n", 1)[1].split("\nrail ", 1)[0]
        result = rail_result(check, section, rail)
        voltage, instance, terminal, layer, x, y = worst_point(check, os.path.join(args.work, f"{rail}.voltage.csv"),
                                                               rail)
        percent = 100.0 * result["drop_v"] / supply
        if percent > args.limit:
            misses.append(rail)
        check.say(f"{rail}: worst drop {1e3 * result['drop_v']:.2f} mV, {percent:.2f}% of {supply:g} V")
        lines += [
            f"{rail}",
            f"  worst drop     {1e3 * result['drop_v']:.2f} mV, {percent:.2f}% of {supply:g} V",
            f"  location       ({x:.2f}, {y:.2f}) um, {instance}/{terminal} on {layer}",
            f"  total current  {1e3 * result['power_w'] / supply:.1f} mA ({1e3 * result['power_w']:.1f} mW)",
            f"  sources        {len(bumps[rail])} bumps: "
            + ", ".join(f"{name} ({x:g}, {y:g})" for name, x, y, pad in bumps[rail]),
            "",
        ]
    lines.append(f"verdict     {'FAIL on ' + ' and '.join(misses) if misses else 'PASS'}")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    check.say(f"report written to {report_path}")
    if misses:
        check.finish(False, f"drop over {args.limit:g}% on {' and '.join(misses)} at {args.scale:g} times peak power")
    check.finish(True, f"both rails within {args.limit:g}% at {args.scale:g} times peak power")


if __name__ == "__main__":
    main()

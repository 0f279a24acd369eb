#!/usr/bin/env python3
# Timing models against flat timing

import argparse
import csv
import os
import shlex
import subprocess
import sys

INTERFACES = ["req_", "rsp_", "m_axi_", "s_axil_"]


def run_side(args, side, corner, model_corner):
    environment = dict(os.environ, COMPARE_SIDE=side, COMPARE_CORNER=corner, COMPARE_MODEL_CORNER=model_corner,
                       COMPARE_WORK=args.work, COMPARE_VIEWS=args.views)
    log_path = os.path.join(args.work, "%s_%s.log" % (side, corner))
    print("compare: timing the %s block at %s" % (side, corner), flush=True)
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(args.layout_tool) + ["scripts/views_compare.tcl"], env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        sys.exit("compare: the %s session at %s stopped with %d, see %s" % (side, corner, status, log_path))
    with open(os.path.join(args.work, "ports_%s_%s.csv" % (side, corner))) as table:
        return {row["port"]: row for row in csv.DictReader(table)}


def figures(row):
    """Setup and hold at an input, or the late and early clock-to-output at an output, in ps."""
    period, setup, hold = float(row["period"]), float(row["setup_slack"]), float(row["hold_slack"])
    if max(abs(setup), abs(hold)) > 1e9:
        return None
    if row["direction"] == "input":
        return period - setup, -hold
    return period - setup, hold


def main():
    parser = argparse.ArgumentParser(description="Compare the views' timing models with flat timing of the routed block.")
    parser.add_argument("--layout-tool", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--work", default="build/views_work/compare")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--model-corner", default="", help="read this corner's model at every corner, for a bad case")
    parser.add_argument("--limit", type=float, default=3.0, help="largest difference in ps")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the comparison fails")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    lines, faults, worst = [], [], 0.0
    for corner in args.corners:
        model_corner = args.model_corner or corner
        flat = run_side(args, "flat", corner, model_corner)
        model = run_side(args, "model", corner, model_corner)
        if set(flat) != set(model):
            faults.append("%s: ports differ between flat timing and the model" % corner)
            continue

        # Compare every port, and pick the worst of each interface for the table
        picked = {}
        for port in sorted(flat):
            flat_figures, model_figures = figures(flat[port]), figures(model[port])
            if flat_figures is None or model_figures is None:
                if flat_figures != model_figures:
                    faults.append("%s %s: timed on one side only" % (corner, port))
                continue
            for index, kind in enumerate(["setup", "hold"] if flat[port]["direction"] == "input" else ["late", "early"]):
                difference = model_figures[index] - flat_figures[index]
                worst = max(worst, abs(difference))
                if abs(difference) > args.limit:
                    faults.append("%s %s %s: model %.1f ps, flat %.1f ps" % (corner, port, kind, model_figures[index], flat_figures[index]))
                interface = next((name for name in INTERFACES if port.startswith(name)), "")
                if not interface:
                    continue
                key = (interface, kind)
                if key not in picked or (flat_figures[index] < picked[key][1]) == (kind == "early"):
                    picked[key] = (port, flat_figures[index], model_figures[index])

        lines.append("")
        lines.append("%s (model %s)" % (corner, model_corner))
        lines.append("%-8s %-22s %-7s %9s %9s %7s" % ("Check", "Port", "Kind", "Liberty", "Flat", "Diff"))
        for interface in INTERFACES:
            for kind in ["setup", "hold", "late", "early"]:
                if (interface, kind) in picked:
                    port, flat_value, model_value = picked[(interface, kind)]
                    lines.append("%-8s %-22s %-7s %9.1f %9.1f %7.2f" % (interface.rstrip("_"), port, kind, model_value, flat_value, model_value - flat_value))
        for line in lines[-(len(picked) + 2):]:
            print(line, flush=True)

    verdict = "FAIL" if faults else "PASS"
    header = [
        "Timing models of %s against flat timing of the routed block" % args.views,
        "",
        "Ports are timed from zero delay at the clock ports' edges with 10 fF on every output and no uncertainty.",
        "setup and hold: the time before and after the port's clock edge that an input must hold (period minus slack,",
        "and minus the hold slack). late and early: the clock-to-output time at an output. Each row is the worst port",
        "of its interface in flat timing. Every port is compared, with a limit of %.1f ps." % args.limit,
    ]
    footer = ["", "largest difference  %.2f ps over %d corners" % (worst, len(args.corners))]
    footer += ["faults  %d%s" % (len(faults), ", the first 20 below" if len(faults) > 20 else "")]
    footer += ["fault  " + fault for fault in faults[:20]]
    footer += ["verdict  %s" % verdict]
    with open(args.report, "w") as report:
        report.write("\n".join(header + lines + footer) + "\n")
    print("\n".join(footer[1:]))
    print("compare: wrote %s" % args.report)

    if args.expect_fail:
        if faults:
            print("compare: the bad case failed as it must")
            return 0
        print("compare: the bad case passed, so the comparison cannot see a wrong model")
        return 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

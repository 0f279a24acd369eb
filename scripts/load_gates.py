#!/usr/bin/env python3
# Load clock gate check

import json
import os
import re
import shlex

from own_check import Check, core_period_ns, description_path, read_list, rtl_file_list, rtl_options

CHECKER = "tb/rma_load_gates.sv"
BENCH_TOP = "rma_tb"
SHIFT_TOP = "rma_shift_gates_tb"
PERIOD = f"+period_ns={core_period_ns():g}"
SHOWN_FAULTS = 3


def bench_runs(check):
    """Plusargs of every run that sign-off makes of the bench."""
    check.need_files(description_path())
    return [plusargs.split() for plusargs in json.load(open(description_path()))["bench"]["plusargs"]]


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs).replace("test=", "")


def figure(lines, name):
    for line in lines:
        if line.startswith(f"FIGURE {name} "):
            return line.split()[2]
    return None


def load_verdicts(check, name, lines):
    verdicts = [line for line in lines if re.match(r"load gates: (PASS|FAIL)", line)]
    if not verdicts:
        check.cannot_run(f"run {name} printed no load gate verdict")
    return verdicts


def main():
    args = rtl_options(os.path.join(os.environ.get("FLOW_BUILD", "build"), "checks", "load_gates"), 120).parse_args()
    check = Check("load_gates", args.expect_fail)

    # Collect the sources
    check.need_files("tb/files.f")
    file_list = rtl_file_list(check, args, read_list("tb/files.f") + [CHECKER], "files.f")

    # Echo the first faults of a run, the shares of open cycles and the shift summary
    def simulate(top, name, plusargs):
        log_path = os.path.join(args.work, f"{name}.log")
        faults = []

        def show(line):
            if re.match(r"(load|shift) gates: [0-9.]+ ns", line):
                faults.append(line)
                return len(faults) <= SHOWN_FAULTS
            return re.match(r"load gates: (window|.* open in )|shift gates: [0-9]+ (gates|of)", line)

        status = check.run(shlex.split(args.simulator) + [file_list, top, str(args.seed)] + plusargs, log_path,
                           args.timeout, show=show)
        lines = open(log_path).read().splitlines()
        benches = [line for line in lines if line.startswith("BENCH ")]
        return status, benches[-1:] == ["BENCH PASS"], lines

    # Judge every gate of the table in each bench run
    runs = bench_runs(check)
    failed = []
    window = (None, None)
    for plusargs in runs:
        name = run_name(plusargs)
        status, bench_passed, lines = simulate(BENCH_TOP, name, plusargs + [PERIOD])
        verdicts = load_verdicts(check, name, lines)
        check.say(f"run {name}: {verdicts[-1].split(': ', 1)[1]}{'' if bench_passed else ', and the bench failed'}")
        if status != 0 or not bench_passed or not verdicts[-1].startswith("load gates: PASS"):
            failed.append(name)
        if name == "workload":
            window = (figure(lines, "workload_start_ns"), figure(lines, "workload_end_ns"))

    # Repeat the workload over its own window for the share of open cycles
    if None in window:
        check.cannot_run("the workload run printed no window")
    check.say(f"workload again over its window, {window[0]} to {window[1]} ns")
    status, bench_passed, lines = simulate(BENCH_TOP, "workload_window", [
        "+test=workload", PERIOD, f"+load_window_from_ns={window[0]}", f"+load_window_to_ns={window[1]}"])
    if (figure(lines, "workload_start_ns"), figure(lines, "workload_end_ns")) != window:
        check.cannot_run("the repeated workload run printed another window")
    verdicts = load_verdicts(check, "workload", lines)
    if status != 0 or not bench_passed or not verdicts[-1].startswith("load gates: PASS"):
        failed.append("workload_window")

    # Hold scan_en high and count the pulses of every gate
    status, bench_passed, lines = simulate(SHIFT_TOP, "shift", [])
    verdicts = [line for line in lines if re.match(r"shift gates: (PASS|FAIL)", line)]
    if not verdicts:
        check.cannot_run("the shift bench printed no verdict")
    check.say(f"shift: {verdicts[-1].split(': ', 1)[1]}")
    if status != 0 or not bench_passed:
        failed.append("shift")

    if failed:
        check.finish(False, f"failed in {', '.join(failed)}")
    check.finish(True, f"every load gate opened only for a load in {len(runs)} runs, and every gate was held "
                       "open in shift")


if __name__ == "__main__":
    main()

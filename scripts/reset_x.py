#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import shlex

from own_check import Check, faulty_copy, read_list

BENCH = "tests/reset/reset_x_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="simulator hook: FILE_LIST TOP SEED [+PLUSARG ...]")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", help="patch that plants a fault in a copy of the RTL")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    parser.add_argument("--work", default="build/checks/reset")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    check = Check("reset_x", args.expect_fail)

    # Collect the sources
    check.need_files("rtl/files.f", "sim/files.f", BENCH)
    design = read_list("rtl/files.f")
    models = read_list("sim/files.f")
    check.need_files(*design, *models)
    os.makedirs(args.work, exist_ok=True)
    if args.fault:
        check.need_files(args.fault)
        design = faulty_copy(check, design, args.fault, args.work)
    tag = "fault" if args.fault else "rtl"
    file_list = os.path.join(args.work, f"files_{tag}.f")
    with open(file_list, "w") as out:
        out.write("\n".join(design + models + [BENCH]) + "\n")

    # Simulate and read the verdict
    check.say(f"simulating {len(design)} RTL files with seed {args.seed}")
    log_path = os.path.join(args.work, f"sim_{tag}.log")
    status = check.run(shlex.split(args.simulator) + [file_list, "reset_x_tb", str(args.seed)], log_path,
                       args.timeout, show=lambda line: line.startswith("reset_x:"))
    lines = open(log_path).read().splitlines()
    verdicts = [line for line in lines if line.startswith("RESET X ")]
    if not verdicts:
        check.cannot_run(f"the bench ended without a verdict, status {status}")
    summary = [line for line in lines if line.startswith("reset_x:") and "samples" in line and "over" in line]
    unknown = [line for line in lines if line.startswith("reset_x:") and " of " in line and "unknown" in line]
    if verdicts[-1] == "RESET X PASS" and status == 0:
        check.finish(True, summary[-1].split(": ", 1)[1] if summary else "no unknown output")
    if verdicts[-1] == "RESET X FAIL":
        check.finish(False, unknown[-1].split(": ", 1)[1] if unknown else "the bench failed")
    check.cannot_run(f"verdict {verdicts[-1]} with status {status}")


if __name__ == "__main__":
    main()

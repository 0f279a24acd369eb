#!/usr/bin/env python3
# Four-state reset check

import os
import shlex

from own_check import Check, build_path, rtl_file_list, rtl_options

BENCH = "tests/reset/reset_x_tb.sv"


def main():
    args = rtl_options(build_path("checks", "reset"), 300).parse_args()
    check = Check("reset_x", args.expect_fail)

    # Collect the sources
    tag = "fault" if args.fault else "rtl"
    file_list = rtl_file_list(check, args, [BENCH], f"files_{tag}.f")

    # Simulate and read the verdict
    check.say(f"simulating {file_list} with seed {args.seed}")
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

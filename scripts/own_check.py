# Verdicts and tool runs of the project's own checks

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import threading
import time

PASSED = 0
FAILED = 1
CANNOT_RUN = 2


class Check:
    """A check prints its progress under its name and ends on one verdict line."""

    def __init__(self, name, expect_fail=False):
        self.name = name
        self.expect_fail = expect_fail

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def cannot_run(self, reason):
        self.say(f"ERROR, cannot run: {reason}")
        sys.exit(CANNOT_RUN)

    def need_files(self, *paths):
        for path in paths:
            if not path or not os.path.isfile(path):
                self.cannot_run(f"missing file {path}")

    def need_command(self, command):
        program = shlex.split(command)[0]
        if not (shutil.which(program) or os.access(program, os.X_OK)):
            self.cannot_run(f"no command {program}")

    def finish(self, passed, summary):
        # A bad input must fail the check, so the verdict turns round under expect_fail.
        if self.expect_fail:
            if passed:
                self.say(f"self-test FAIL, the bad input passed: {summary}")
                sys.exit(FAILED)
            self.say(f"self-test, the bad input failed as it must: {summary}")
            sys.exit(PASSED)
        self.say(f"{'PASS' if passed else 'FAIL'}, {summary}")
        sys.exit(PASSED if passed else FAILED)

    def run(self, arguments, log_path, timeout, show=lambda line: False, environment=None):
        """Run a tool into its log, echo the lines that show selects, and return its exit status."""
        self.need_command(arguments[0])
        start = time.time()
        try:
            with open(log_path, "w") as log:
                process = subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                           env=environment)
                watchdog = threading.Timer(timeout, process.kill)
                watchdog.start()
                for line in process.stdout:
                    log.write(line)
                    if show(line):
                        print("  " + line.rstrip(), flush=True)
                status = process.wait()
                watchdog.cancel()
        except OSError as error:
            self.cannot_run(f"{arguments[0]}: {error}")
        if time.time() - start >= timeout:
            self.cannot_run(f"{arguments[0]} timed out after {timeout} s, log in {log_path}")
        self.say(f"{os.path.basename(arguments[0])} ended with status {status} after {time.time() - start:.0f} s, "
                 f"log in {log_path}")
        return status


def read_list(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("//")]


def faulty_copy(check, sources, patch, work):
    """Copy the RTL under work and apply the fault patch to the copy."""
    root = os.path.join(work, "fault")
    shutil.rmtree(root, ignore_errors=True)
    for source in sources:
        os.makedirs(os.path.join(root, os.path.dirname(source)), exist_ok=True)
        shutil.copy(source, os.path.join(root, source))
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", root, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        check.cannot_run(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    check.say(f"fault {patch} applied to a copy of the RTL in {root}")
    return [os.path.join(root, source) for source in sources]


def rtl_options(work, timeout):
    """Options of a check that simulates the RTL, or a copy of it with a fault planted."""
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="simulator hook: FILE_LIST TOP SEED [+PLUSARG ...]")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", help="patch that plants a fault in a copy of the RTL")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    parser.add_argument("--work", default=work)
    parser.add_argument("--timeout", type=int, default=timeout)
    return parser


def description_path():
    """The design description that the Makefile names, the engine's where none is named."""
    return os.environ.get("FLOW_DESCRIPTION", "design.json")


def build_path(*parts):
    """A path in the design's build folder, which the Makefile names, or in the engine's build/."""
    return os.path.join(os.environ.get("FLOW_BUILD", "build"), *parts)


def design_top():
    """Top module of the design description."""
    return json.load(open(description_path()))["top"]


def bench_defines():
    """The bench's macro definitions from the design description, as file list lines."""
    bench = json.load(open(description_path())).get("bench", {})
    return [f"+define+{name}={value}" for name, value in bench.get("defines", {}).items()]


def rtl_file_list(check, args, benches, name):
    """Write the file list of the RTL, or of its faulty copy, with the models and benches, and return its path."""
    check.need_files(description_path(), "sim/files.f", *benches)
    design = json.load(open(description_path()))["files"]
    models = read_list("sim/files.f")
    check.need_files(*design, *models)
    os.makedirs(args.work, exist_ok=True)
    if args.fault:
        check.need_files(args.fault)
        design = faulty_copy(check, design, args.fault, args.work)
    file_list = os.path.join(args.work, name)
    with open(file_list, "w") as out:
        out.write("\n".join(bench_defines() + design + models + benches) + "\n")
    return file_list


def core_period_ns(design=None):
    """Period of the core clock that the design description gives, the one source of the checks' period."""
    design = design or description_path()
    clocks = [clock for clock in json.load(open(design))["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"{design} names the core clock port clk {len(clocks)} times")
    return float(clocks[0]["period_ns"])

#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

MODEL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def read_description(path):
    """Chains of a STIL description, each with its cells and the '!' marks in front of them."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    chains = []
    for match in re.finditer(r'ScanChain\s+"?([^"\s{]+)"?\s*\{(.*?)\n\s*\}', text, re.S):
        body = match.group(2)
        cells_text = re.search(r"ScanCells(.*?);", body, re.S).group(1)
        tokens = re.findall(r'!|"(?:[^"\\]|\\.)*"', cells_text)
        cells, marks, mark = [], [], 0
        for token in tokens:
            if token == "!":
                mark ^= 1
            else:
                cells.append(token[1:-1].replace('\\"', '"'))
                marks.append(mark)
                mark = 0
        chains.append({
            "name": match.group(1),
            "scan_in": re.search(r'ScanIn\s+"([^"]+)"', body).group(1),
            "scan_out": re.search(r'ScanOut\s+"([^"]+)"', body).group(1),
            "length": int(re.search(r"ScanLength\s+(\d+)", body).group(1)),
            "cells": cells,
            "marks": marks,
            "out_mark": mark,
        })
    for chain in chains:
        if chain["length"] != len(chain["cells"]):
            raise SystemExit("scan_shift: %s gives ScanLength %d for %d cells" % (chain["name"], chain["length"], len(chain["cells"])))
        chain["index"] = int(re.search(r"\[(\d+)\]", chain["scan_in"]).group(1))
    return sorted(chains, key=lambda chain: chain["index"])


def parities(chain):
    """Inversion parity from scan-in to each cell, and from each cell to scan-out."""
    from_in, running = [], 0
    for mark in chain["marks"]:
        running ^= mark
        from_in.append(running)
    to_out, running = [0] * len(from_in), chain["out_mark"]
    for position in range(len(from_in) - 1, -1, -1):
        to_out[position] = running
        running ^= chain["marks"][position]
    return from_in, to_out


def cell_patterns(chains, loads, seed):
    """Cell data for each load and chain: pseudo-random, then a walking one and a walking zero."""
    patterns = []
    for load in range(loads):
        by_chain = []
        for chain in chains:
            length = len(chain["cells"])
            kind = load % 3
            if kind == 0:
                draw = random.Random(seed * 7919 + load * 131 + chain["index"])
                data = [draw.randint(0, 1) for _ in range(length)]
            else:
                background = 0 if kind == 1 else 1
                data = [background] * length
                data[(chain["index"] * 101 + load * 37 + 7) % length] = 1 - background
            by_chain.append(data)
        patterns.append(by_chain)
    return patterns


def escaped(name):
    return "\\" + name + " "


def prepare_models(work, netlist_path, platform, project, top):
    """Kit models of the cells in the netlist, LVT and SLVT cells taken from their RVT twins, and the macro models."""
    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(netlist_path).read(), re.M))
    stdcell = os.path.join(platform, "verilog", "stdcell")
    primitives, modules = {}, {}
    for name in sorted(os.listdir(stdcell)):
        if not name.endswith(".v") or not any(name.startswith("asap7sc7p5t_%s_" % group) for group in MODEL_GROUPS):
            continue
        text = open(os.path.join(stdcell, name)).read()
        for block in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(block.group(1), block.group(0))
        for block in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(block.group(1), block.group(0))
    for block in re.finditer(r"^module\s+(\w+).*?^endmodule", open(os.path.join(stdcell, "empty.v")).read(), re.S | re.M):
        modules.setdefault(block.group(1), block.group(0))

    texts, missing, macros = list(primitives.values()), [], []
    for master in sorted(used):
        twin = re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", master)
        if master in modules:
            texts.append(modules[master])
        elif twin in modules:
            texts.append(modules[twin].replace(twin, master, 1))
        elif os.path.exists(os.path.join(project, "sim", master + ".sv")):
            macros.append(os.path.join(project, "sim", master + ".sv"))
        elif master not in ("module", top):
            missing.append(master)
    if missing:
        raise SystemExit("scan_shift: no model for %s" % ", ".join(missing))
    cells = os.path.join(work, "cells.v")
    with open(cells, "w") as out:
        out.write("// Kit cell models for the scan shift simulation, written by scripts/scan_shift.py\n\n")
        out.write("\n\n".join(texts) + "\n")
    return [cells] + macros


def write_harness(work, chains, loads, patterns, parity_in, source_note):
    chain_count = max(chain["index"] for chain in chains) + 1
    length = max(len(chain["cells"]) for chain in chains)
    lengths = [0] * chain_count
    for chain in chains:
        lengths[chain["index"]] = len(chain["cells"])
    with open(os.path.join(work, "scan_chains.svh"), "w") as out:
        out.write("// Chains of the netlist under test, written by scripts/scan_shift.py%s\n\n" % source_note)
        out.write("localparam int CHAINS = %d;\n" % chain_count)
        out.write("localparam int LENGTH = %d;\n" % length)
        out.write("localparam int LOADS = %d;\n" % loads)
        out.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (chain_count, ", ".join(map(str, lengths))))
    with open(os.path.join(work, "scan_cells.svh"), "w") as out:
        out.write("// Scan cell states by instance name, written by scripts/scan_shift.py%s\n\n" % source_note)
        out.write("task automatic sample_cells();\n")
        for chain in chains:
            for position, name in enumerate(chain["cells"]):
                out.write("  cell_state[%d][%d] = dut.%s.QN;\n" % (chain["index"], position, escaped(name)))
        out.write("endtask\n")

    # Translate cell data to shift data: the bit shifted in at cycle t ends in cell LENGTH - t, counted from 1
    with open(os.path.join(work, "shift.mem"), "w") as out:
        for load in range(loads + 1):
            for cycle in range(length):
                bits = ["0"] * chain_count
                position = length - cycle - 1
                for index, chain in enumerate(chains):
                    if load < loads and position < len(chain["cells"]):
                        bits[chain_count - 1 - chain["index"]] = str(patterns[load][index][position] ^ parity_in[index][position])
                out.write("".join(bits) + "\n")


def run_simulator(command, work, files, tag):
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        out.write("+incdir+%s\n" % work)
        out.write("\n".join(files) + "\n")
    arguments = shlex.split(command) + [file_list, "scan_shift_tb",
                                        "+vectors=%s" % os.path.join(work, "shift.mem"),
                                        "+cells=%s" % os.path.join(work, "cells.txt"),
                                        "+unload=%s" % os.path.join(work, "unload.txt")]
    log_path = os.path.join(work, "sim%s.log" % tag)
    print("scan_shift: simulating, log in %s" % log_path, flush=True)
    for stale in ("cells.txt", "unload.txt"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    with open(log_path, "w") as log:
        process = subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_shift_tb:"):
                print("  " + line.rstrip(), flush=True)
        status = process.wait()
    return status


def read_dump(path):
    dump = {}
    if os.path.exists(path):
        for line in open(path):
            load, chain, bits = line.split()
            dump[(int(load), int(chain))] = bits
    return dump


def compare(work, chains, loads, patterns, parity_out):
    """Check every cell by name after each load, and each unload through the shift-to-cell translation."""
    cells = read_dump(os.path.join(work, "cells.txt"))
    unloads = read_dump(os.path.join(work, "unload.txt"))
    failures = 0
    for load in range(loads):
        bad_cells = bad_unload = 0
        examples = []
        for index, chain in enumerate(chains):
            expected = patterns[load][index]
            state = cells.get((load, chain["index"]), "")
            shifted = unloads.get((load, chain["index"]), "")
            length = len(chain["cells"])
            for position in range(length):
                want = str(expected[position])
                have = state[position] if position < len(state) else "?"
                if have != want:
                    bad_cells += 1
                    if len(examples) < 3:
                        examples.append("%s is %s, not %s" % (chain["cells"][position], have, want))

                # Cell k from scan-in leaves scan_out at cycle length - k
                cycle = length - 1 - position
                sample = shifted[cycle] if cycle < len(shifted) else "?"
                unloaded = str(int(sample) ^ parity_out[index][position]) if sample in "01" else sample
                if unloaded != want:
                    bad_unload += 1
        checked = sum(len(chain["cells"]) for chain in chains)
        print("scan_shift: load %d, %d cells: %d wrong after loading, %d wrong after unloading"
              % (load, checked, bad_cells, bad_unload), flush=True)
        for example in examples:
            print("scan_shift:   " + example)
        failures += bad_cells + bad_unload
    return failures


def harness_top(args):
    """The shift testbench, with the design's top in place of the engine where the two differ."""
    bench = os.path.join(args.project, "tests/scan/scan_shift_tb.sv")
    if args.top == "rma_engine":
        return bench
    text = open(bench).read()
    if text.count("rma_engine dut (") != 1:
        raise SystemExit("scan_shift: %s instantiates no rma_engine dut" % bench)
    path = os.path.join(args.work, "scan_shift_tb.sv")
    with open(path, "w") as out:
        out.write(text.replace("rma_engine dut (", "%s dut (" % args.top))
    return path


def check(args, description, loads, tag=""):
    chains = read_description(description)
    parity = [parities(chain) for chain in chains]
    patterns = cell_patterns(chains, loads, args.seed)
    print("scan_shift: %s, %d chains, %d cells, %d loads" % (description, len(chains), sum(len(chain["cells"]) for chain in chains), loads), flush=True)
    write_harness(args.work, chains, loads, patterns, [p[0] for p in parity], " from %s" % description)
    files = prepare_models(args.work, args.netlist, args.platform, args.project, args.top)
    start = time.time()
    status = run_simulator(args.simulator, args.work, [args.netlist] + files + [harness_top(args)], tag)
    print("scan_shift: simulation ended with status %d after %.0f s" % (status, time.time() - start), flush=True)
    if status != 0:
        return -1
    return compare(args.work, chains, loads, patterns, [p[1] for p in parity])


def corrupt(description, path):
    """Drop the inversion in front of each chain's first cell, so every cell loads inverted."""
    first, rest = open(description).read().split("\n", 1)
    rest = re.sub(r"(ScanCells\s*\n\s*)! ", r"\1", rest)
    with open(path, "w") as out:
        out.write(first + "\n// Corrupted copy: the inversion in front of each first cell is left out\n" + rest)
    return path


def main():
    parser = argparse.ArgumentParser(description="Load and unload the scan chains of a netlist through the cell-to-shift translation.")
    parser.add_argument("--description", required=True, help="STIL scan chain description")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the stitched design")
    parser.add_argument("--simulator", required=True, help="command that takes a file list, a top and plusargs")
    parser.add_argument("--work", default="build/scan/sim")
    parser.add_argument("--top", default="rma_engine", help="top module of the netlist")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--project", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--loads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="use a description without the first inversion of each chain")
    parser.add_argument("--self-test", action="store_true", help="also check that a corrupted description fails")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    description = args.description
    if args.corrupt:
        description = corrupt(description, os.path.join(args.work, "corrupt.stil"))
    failures = check(args, description, args.loads)
    passed = failures == 0
    if failures < 0:
        print("scan_shift: FAIL, the simulation did not run to its end", flush=True)
    else:
        print("scan_shift: %s, %d mismatches" % ("PASS" if passed else "FAIL", failures), flush=True)

    # Self-test: a corrupted description must fail
    if args.self_test and not args.corrupt:
        bad = check(args, corrupt(args.description, os.path.join(args.work, "corrupt.stil")), 1, "_corrupt")
        caught = bad > 0
        print("scan_shift: self-test, corrupted description %s" % ("failed as it must (%d mismatches)" % bad if caught else "was NOT caught"))
        print("%d passed, %d failed" % (int(passed) + int(caught), int(not passed) + int(not caught)))
        return 0 if passed and caught else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

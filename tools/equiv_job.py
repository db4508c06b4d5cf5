#!/usr/bin/env python3
# Equivalence job file

import argparse
import json
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write the job file of an equivalence check against the RTL.")
    parser.add_argument("--design", required=True, help="design.json, for the top and the clocks")
    parser.add_argument("--reference", required=True, help="reference, relative to the run folder")
    parser.add_argument("--netlist", required=True, help="netlist, relative to the run folder")
    parser.add_argument("--boxes", required=True, help="ports of the black boxes, relative to the run folder")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, cells first")
    parser.add_argument("--hints", action="append", default=[], help="folder of synthesis stages")
    parser.add_argument("--constant", action="append", default=[], help="input held at a value, NAME=0|1")
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as channel:
        design = json.load(channel)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    if not clocks:
        sys.exit("equiv: design.json lists no clock")
    if not arguments.lib:
        sys.exit("equiv: no Liberty file given")

    # Parse the held inputs
    constants = []
    for item in arguments.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"equiv: constant {item} is not NAME=0 or NAME=1")
        constants.append(f"{name}: {value}")

    # Write the job. Several asynchronous clocks need control_rule off, which leaves
    # glitches and crossings unchecked.
    lines = [
        "input_paths:",
        f"  - {quoted([arguments.reference, arguments.boxes])}",
        f"  - {quoted([arguments.netlist, arguments.boxes])}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(arguments.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        f"control_rule: {'off' if len(clocks) > 1 else 'on'}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(constants) + "}")
    if arguments.hints:
        lines.append(f"hints: {quoted(arguments.hints)}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(arguments.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"equiv: job {arguments.output} with clocks {' '.join(clocks)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Control output X check

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation  # noqa: E402

ITEMS = ("ld_cmd_ready", "win_valid", "fill_ready", "reg_ack", "register accesses")


def main():
    parser = argparse.ArgumentParser(description="Check that the control outputs of a netlist leave X after reset.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    parser.add_argument("--simulator", required=True, help="netlist simulation command")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--design", help="design description whose SRAM macros and defines to take, the base's unless given")
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)

    # Run the harness on the netlist
    harness = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xprop_tb.sv")
    macros, defines = simulation.design_views(arguments.design)
    try:
        file_list = simulation.write_file_list(os.path.join(arguments.out, "files.f"),
                                               simulation.netlist_files(arguments.netlist, [harness], macros), defines)
    except FileNotFoundError as error:
        print(f"FAIL xprop: missing simulation sources: {error}")
        print("check-xprop: FAIL, the check could not run")
        return 2
    log_path = os.path.join(arguments.out, "sim.log")
    print(f"xprop: simulating {arguments.netlist} in four states, log in {log_path}")
    status, log = simulation.run(arguments.simulator, file_list, "xprop_tb", [], log_path, arguments.timeout,
                                 echo=lambda line: line.startswith(("PASS", "FAIL", "xprop harness")))
    seconds = time.time() - started

    # Judge each control output
    passed = set(re.findall(r"^PASS ([\w ]+):", log, re.M))
    failed = set(re.findall(r"^FAIL ([\w ]+):", log, re.M))
    if status is None or not set(ITEMS) <= passed | failed:
        print(f"FAIL xprop: the simulation ended without a result for every output (status {status})")
        print(f"check-xprop: FAIL, the check could not run, {seconds:.0f} s")
        return 2
    if failed:
        print(f"check-xprop: FAIL, {', '.join(sorted(failed))} failed, {seconds:.0f} s")
        return 1
    print(f"check-xprop: PASS, no control output is X or Z after reset, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Scan chain shift check

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import simulation  # noqa: E402

CHAINS = 8


def read_chain_report(path):
    """Read the chain lengths of the stitch report: index, clock, length, first, last."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[0].isdigit() and words[2].isdigit():
                chains[int(words[0])] = (words[1], int(words[2]), words[3], words[4])
    return chains


def write_taps(path, chains, instances):
    """Write a module that reads the Q pin of the flops at both ends of each chain, and
    return the names that the netlist lacks. Their taps read X."""
    lines = ["// Scan chain end taps", "", "module scan_chain_taps (",
             f"  output wire [{CHAINS - 1}:0] first_q,", f"  output wire [{CHAINS - 1}:0] last_q", ");", ""]
    missing = []
    for index, (_, _, first, last) in sorted(chains.items()):
        for port, name in (("first_q", first), ("last_q", last)):
            plain = name.replace("\\", "")
            if plain in instances:
                lines.append(f"  assign {port}[{index}] = scan_shift_tb.dut.\\{plain} .Q;")
            else:
                lines.append(f"  assign {port}[{index}] = 1'bx;")
                missing.append((index, plain))
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return missing


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    parser.add_argument("--simulator", required=True, help="netlist simulation command")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)

    # Read the chain lengths
    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            print(f"FAIL scan: {path} is missing")
            print("check-scan: FAIL, the check could not run")
            return 2
    chains = read_chain_report(arguments.chains)
    if sorted(chains) != list(range(CHAINS)):
        print(f"FAIL scan: {arguments.chains} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
        print("check-scan: FAIL, the check could not run")
        return 2
    for index, (clock, length, first, last) in sorted(chains.items()):
        print(f"scan: chain {index} on {clock}, {length} flops from {first} to {last}")

    # Trace the chains in the netlist
    print(f"scan: reading {arguments.netlist}")
    _, instances = netlist.read_netlist(arguments.netlist)
    flops = sum(1 for instance in instances.values() if netlist.is_scan_flop(instance))
    driven_by = netlist.drivers(instances)
    for index in range(CHAINS):
        chain, start, inverters = netlist.trace_chain(driven_by, f"scan_out[{index}]")
        print(f"scan: netlist trace of chain {index}: {len(chain)} flops back to {start}, "
              f"{inverters} inverters on the way")
    listed = sum(chain[1] for chain in chains.values())
    failures = 0
    if listed == flops:
        print(f"PASS scan flops: the chains hold all {flops} scan flops of the netlist")
    else:
        print(f"FAIL scan flops: the chains hold {listed} flops, the netlist has {flops} scan flops")
        failures += 1

    # Shift through every chain at once
    harness = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    taps = os.path.join(arguments.out, "scan_chain_taps.sv")
    for index, name in write_taps(taps, chains, instances):
        print(f"FAIL chain {index} ends: {name} of the chain report is not in the netlist")
    files = simulation.netlist_files(arguments.netlist, [taps, harness])
    try:
        file_list = simulation.write_file_list(os.path.join(arguments.out, "files.f"), files)
    except FileNotFoundError as error:
        print(f"FAIL scan: missing simulation sources: {error}")
        print("check-scan: FAIL, the check could not run")
        return 2
    plusargs = [f"+length{index}={chain[1]}" for index, chain in sorted(chains.items())]
    log_path = os.path.join(arguments.out, "sim.log")
    print(f"scan: simulating the shift, log in {log_path}")
    status, log = simulation.run(arguments.simulator, file_list, "scan_shift_tb", plusargs, log_path,
                                 arguments.timeout, echo=lambda line: line.startswith(("PASS", "FAIL", "scan harness")))
    passed = set(int(number) for number in re.findall(r"^PASS chain (\d+):", log, re.M))
    failed = set(int(number) for number in re.findall(r"^FAIL chain (\d+)", log, re.M))
    seconds = time.time() - started
    if status is None or len(passed | failed) != CHAINS or not re.search(r"^scan harness: \d+ of", log, re.M):
        print(f"FAIL scan: the simulation ended without a result for every chain (status {status})")
        print(f"check-scan: FAIL, the check could not run, {seconds:.0f} s")
        return 2
    if failed or failures:
        problems = [f"{len(failed)} of {CHAINS} chains shifted wrongly"] if failed else []
        if failures:
            problems.append("the chains miss scan flops of the netlist")
        print(f"check-scan: FAIL, {' and '.join(problems)}, {seconds:.0f} s")
        return 1
    print(f"check-scan: PASS, all {CHAINS} chains shift exactly their length, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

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
from check_floorplan import LEF_FILES, read_lef_pins, read_spare_settings, read_used_spares, spare_kind  # noqa: E402

CHAINS = 8
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")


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


def check_spares(instances, spares, used=()):
    """Check the spare cells of the netlist: the mix in every island, every input on a tie
    cell of its own island at its level, and every output and diode pin open. The spares in
    used are logic and only need their inputs connected and an output driving a net.
    Returns the unused spare flops, the used ones and the faults found."""
    prefix = spares["prefix"]
    used = set(used)
    lef_pins, antennas = read_lef_pins(LEF_FILES)
    pattern = re.compile(re.escape(prefix) + r"(\d+)_(.+)_(\d+)$")
    faults = []
    islands = {}
    tie_nets = {}
    flops = []
    used_flops = []
    for name, instance in sorted(instances.items()):
        if not name.startswith(prefix):
            continue
        found = pattern.match(name)
        if not found or found.group(2) != spare_kind(instance.cell) or instance.cell not in lef_pins:
            faults.append(f"{name} ({instance.cell}) does not follow the spare names")
            continue
        island = found.group(1)
        if instance.cell in ("sg13g2_tielo", "sg13g2_tiehi"):
            level = "high" if instance.cell == "sg13g2_tiehi" else "low"
            net = instance.pins.get("L_HI" if level == "high" else "L_LO")
            if net is None:
                faults.append(f"{name} drives nothing")
            else:
                tie_nets[net] = (island, level)
            continue
        islands.setdefault(island, {}).setdefault(instance.cell, 0)
        islands[island][instance.cell] += 1
        if netlist.is_scan_flop(instance) or re.match(r"sg13g2_s?df", instance.cell):
            (used_flops if name in used else flops).append(instance)
    for island, counts in sorted(islands.items(), key=lambda item: int(item[0])):
        if counts != spares["mix"]:
            faults.append(f"island {island} holds {counts}, not the mix")

    # Used spares: inputs connected, an output driving a net
    for name in sorted(used):
        instance = instances.get(name)
        if instance is None or not pattern.match(name):
            faults.append(f"{name} of the used list is not a spare of the netlist")
            continue
        directions = lef_pins.get(instance.cell, {})
        outputs = [pin for pin, direction in directions.items() if direction == "OUTPUT"]
        if outputs and not any(pin in instance.pins for pin in outputs):
            faults.append(f"{name} is listed as used, but its outputs are open")
        floating = [pin for pin, direction in sorted(directions.items())
                    if direction != "OUTPUT" and instance.cell not in antennas and pin not in instance.pins]
        if floating:
            faults.append(f"{name} is used with its inputs {floating} unconnected")

    # Pins of every unused spare but the ties
    loads = {}
    for instance in instances.values():
        for pin, net in netlist.pin_bits(instance):
            loads[net] = loads.get(net, 0) + 1
    for name, instance in sorted(instances.items()):
        if not name.startswith(prefix) or name in used or instance.cell in ("sg13g2_tielo", "sg13g2_tiehi"):
            continue
        island = name[len(prefix):].split("_")[0]
        for pin, direction in sorted(lef_pins.get(instance.cell, {}).items()):
            net = instance.pins.get(pin)
            if direction == "OUTPUT" or instance.cell in antennas:
                if net is not None:
                    faults.append(f"{name}/{pin} is on net {net}, not open")
                continue
            level = "high" if pin in spares["high"] else "low"
            if net is None:
                faults.append(f"{name}/{pin} is unconnected, not tied {level}")
            elif net not in tie_nets:
                faults.append(f"{name}/{pin} is on net {net}, not a tie net of its island")
            elif tie_nets[net] != (island, level):
                faults.append(f"{name}/{pin} is on the tie net {net} of island {tie_nets[net][0]}, "
                              f"not tied {level} in island {island}")
    used_ties = {instance.pins.get("L_HI", instance.pins.get("L_LO")) for name, instance in instances.items()
                 if name in used and instance.cell in ("sg13g2_tielo", "sg13g2_tiehi")}
    for net in set(tie_nets) - used_ties:
        if loads.get(net, 0) - 1 > spares["fanout"]:
            faults.append(f"tie net {net} has {loads[net] - 1} pins, over {spares['fanout']}")
    count = sum(sum(counts.values()) for counts in islands.values())
    print(f"scan: {len(islands)} spare islands, {count} spare cells ({len(flops) + len(used_flops)} flip-flops) "
          f"and {len(tie_nets)} spare tie cells, counted apart")
    if used:
        found = [name for name in used if name in instances and pattern.match(name)]
        print(f"scan: {len(found)} spares used as logic, {len(used_flops)} of them flip-flops")
    if not count:
        faults.append(f"no spare cells named {prefix}N_... in the netlist")
    return flops, used_flops, faults


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    parser.add_argument("--simulator", required=True, help="netlist simulation command")
    parser.add_argument("--settings", default=SETTINGS, help="flow settings with the spare prefix and mix")
    parser.add_argument("--used-spares", help="list of the spares that a metal fix uses as logic, one a line")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--design", help="design description whose SRAM macros and defines to take, the base's unless given")
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)

    # Read the chain lengths
    for path in (arguments.netlist, arguments.chains, arguments.settings) + \
            ((arguments.used_spares,) if arguments.used_spares else ()):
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

    spares = read_spare_settings(open(arguments.settings).read())
    if spares is None:
        print(f"FAIL scan: {arguments.settings} lacks the spare cell settings")
        print("check-scan: FAIL, the check could not run")
        return 2

    # Count the spares apart and check that the unused ones are tied and open
    used = []
    if arguments.used_spares:
        used = read_used_spares(arguments.used_spares)
        print(f"scan: {arguments.used_spares} lists {len(used)} spares in use")
    print(f"scan: reading {arguments.netlist}")
    _, instances = netlist.read_netlist(arguments.netlist)
    spare_flops, used_flops, faults = check_spares(instances, spares, used)
    if arguments.used_spares and not used:
        faults.insert(0, f"{arguments.used_spares} names no spare")
    failures = []
    if faults:
        for fault in faults[:10]:
            print(f"FAIL spare cells: {fault}")
        if len(faults) > 10:
            print(f"FAIL spare cells: and {len(faults) - 10} more")
        failures.append("spare cells are not whole, tied and open")
    else:
        print(f"PASS spare cells: the mix in every island, inputs tied, outputs open; all {len(spare_flops)} "
              f"{'unused ' if used else ''}spare flops have clock, scan enable, data and scan data tied low, "
              f"{' '.join(sorted(spares['high']))} tied high and Q open"
              + (f"; the {len(used)} used spares have their inputs connected and drive a net" if used else ""))

    # Trace the chains in the netlist
    driven_by = netlist.drivers(instances)
    spare_names = {instance.name for instance in spare_flops}
    traced = set()
    for index in range(CHAINS):
        chain, start, inverters = netlist.trace_chain(driven_by, f"scan_out[{index}]")
        print(f"scan: netlist trace of chain {index}: {len(chain)} flops back to {start}, "
              f"{inverters} inverters on the way")
        traced.update(instance.name for instance in chain)
        caught = [instance.name for instance in chain if instance.name in spare_names]
        if caught:
            print(f"FAIL spare flops: chain {index} passes the spares {caught[:3]}")
            failures.append("a chain passes spare flops")
    outside = sorted(instance.name for instance in used_flops if instance.name not in traced)
    if outside:
        print(f"FAIL spare flops: the used spares {outside[:3]} are in no chain")
        failures.append("a used spare flop is in no chain")
    elif used_flops:
        print(f"PASS spare flops: every used spare flop is in a chain ({len(used_flops)})")
    listed = sum(chain[1] for chain in chains.values())
    functional = sum(1 for instance in instances.values()
                     if netlist.is_scan_flop(instance) and instance.name not in spare_names)
    unused = "unused " if used else ""
    if listed == functional:
        print(f"PASS scan flops: the chains hold all {functional} scan flops of the netlist "
              f"besides the {len(spare_flops)} {unused}spares")
    else:
        print(f"FAIL scan flops: the chains hold {listed} flops, the netlist has {functional} scan flops "
              f"besides the {len(spare_flops)} {unused}spares")
        failures.append("the chains miss scan flops of the netlist")

    # Shift through every chain at once
    harness = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    taps = os.path.join(arguments.out, "scan_chain_taps.sv")
    for index, name in write_taps(taps, chains, instances):
        print(f"FAIL chain {index} ends: {name} of the chain report is not in the netlist")
    macros, defines = simulation.design_views(arguments.design)
    files = simulation.netlist_files(arguments.netlist, [taps, harness], macros)
    try:
        file_list = simulation.write_file_list(os.path.join(arguments.out, "files.f"), files, defines)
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
        problems += failures
        print(f"check-scan: FAIL, {' and '.join(problems)}, {seconds:.0f} s")
        return 1
    print(f"check-scan: PASS, all {CHAINS} chains shift exactly their length, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Idle to full-load power check

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import simulation  # noqa: E402
import vcd_saif  # noqa: E402

WINDOWS = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")
SCOPE = "power_dump_tb.bench.dut"
MIN_ANNOTATED = 0.95
# The specification's corner for its targets: 1.08 V, 125 C
CORNER = "slow"


def could_not_run(reason, started):
    print(f"FAIL idle power: {reason}")
    print(f"check-idle-power: FAIL, the check could not run, {time.time() - started:.0f} s")
    return 2


def shown(line):
    return line.startswith(("FIGURE", "BENCH", "activity harness")) or "ERROR" in line


def figures(log):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)", log, re.M)}


def main():
    parser = argparse.ArgumentParser(description="Compare the idle with the full-load standard-cell power of the workload.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--bench", required=True, help="the testbench source")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="netlist simulation command")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share in percent")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--plusarg", action="append", default=[],
                        help="bench argument for both runs, such as +period_ns=6.666")
    parser.add_argument("--design", help="design description whose SRAM macros and defines to take, the base's unless given")
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    for path in (arguments.netlist, arguments.def_file, arguments.spef, arguments.bench):
        if not os.path.isfile(path):
            return could_not_run(f"{path} is missing", started)

    harness = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_dump_tb.sv")
    macros, defines = simulation.design_views(arguments.design)
    try:
        file_list = simulation.write_file_list(os.path.join(arguments.out, "files.f"),
                                               simulation.netlist_files(arguments.netlist, [arguments.bench, harness], macros),
                                               defines)
    except FileNotFoundError as error:
        return could_not_run(f"missing simulation sources: {error}", started)

    # Run the workload once on the netlist for the window times
    print("idle power: workload on the final netlist, for the window times")
    status, log = simulation.run(arguments.simulator, file_list, "power_dump_tb", ["+test=workload"] + arguments.plusarg,
                                 os.path.join(arguments.out, "workload.log"), arguments.timeout, shown)
    times = figures(log)
    if status != 0 or "BENCH PASS" not in log:
        return could_not_run(f"the workload did not pass on the netlist (status {status})", started)
    if not all(name in times for name in WINDOWS):
        return could_not_run("the workload printed no window times", started)
    windows = [("full", times["full_start_ns"], times["full_end_ns"]),
               ("idle", times["idle_start_ns"], times["idle_end_ns"])]
    for name, start, end in windows:
        print(f"idle power: {name} window from {start} to {end} ns, {end - start} ns")
    print(f"idle power: {time.time() - started:.0f} s so far")

    # Run it again with the nets dumped in both windows
    dump = os.path.join(arguments.out, "activity.vcd")
    plusargs = ["+test=workload", f"+activity_file={dump}"] + arguments.plusarg + [f"+{name}={times[name]}" for name in WINDOWS]
    print(f"idle power: workload again, dumping the windows to {dump}")
    status, log = simulation.run(arguments.simulator, file_list, "power_dump_tb", plusargs,
                                 os.path.join(arguments.out, "dump.log"), arguments.timeout, shown)
    if status != 0 or "BENCH PASS" not in log:
        return could_not_run(f"the dumping run did not pass (status {status})", started)
    if any(figures(log).get(name) != times[name] for name in WINDOWS):
        return could_not_run("the dumping run printed other window times than the first run", started)
    print(f"idle power: {time.time() - started:.0f} s so far")

    # Turn the dump into the activity of every pin in each window
    print("idle power: activity of each window")
    try:
        names, tick, results = vcd_saif.window_activity(dump, SCOPE, windows)
    except (OSError, ValueError) as error:
        return could_not_run(f"the dump could not be read: {error}", started)
    text, instances = netlist.read_netlist(arguments.netlist)
    ports = netlist.port_bits(text)
    for name, _, _ in windows:
        duration, _, unknown, toggles = results[name]
        pins = vcd_saif.write_saif(os.path.join(arguments.out, f"{name}.saif"), "lbuf", names, tick, results[name],
                                   instances, ports)
        print(f"idle power: {name} window, {len(names)} nets, {sum(toggles)} transitions, "
              f"{sum(1 for value in unknown if value)} nets unknown for a while, {pins} pins written")
    print(f"idle power: {time.time() - started:.0f} s so far")

    # Report power with OpenROAD
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")
    environment = dict(os.environ, POWER_ACTIVITY=arguments.out, POWER_DEF=arguments.def_file, POWER_SPEF=arguments.spef)
    command = shlex.split(arguments.openroad) + ["-no_init", "-no_splash", "-exit", script]
    print(f"idle power: {' '.join(command)}")
    log_path = os.path.join(arguments.out, "power.log")
    try:
        run = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return could_not_run(f"OpenROAD did not finish: {error}", started)
    with open(log_path, "w") as handle:
        handle.write(run.stdout)
    power = {}
    annotated = {}
    pending = None
    corner = None
    for line in run.stdout.splitlines():
        match = re.match(r"^power: corner (\w+), ", line)
        if match:
            corner = match.group(1)
        match = re.match(r"^saif\s+(\d+)", line)
        if match:
            pending = [int(match.group(1)), 0]
        match = re.match(r"^unannotated\s+(\d+)", line)
        if match and pending:
            pending[1] = int(match.group(1))
        match = re.match(r"^power: (\w+) total (\S+) macro (\S+) pad (\S+) standard_cells (\S+) W", line)
        if match:
            power[match.group(1)] = [float(value) for value in match.groups()[1:]]
            annotated[match.group(1)] = pending
            pending = None
    if run.returncode != 0 or set(power) != {"full", "idle"}:
        return could_not_run(f"OpenROAD gave no power for both windows (exit {run.returncode}, log {log_path})", started)
    if corner != CORNER:
        return could_not_run(f"OpenROAD timed the {corner or 'unnamed'} corner, not the {CORNER} one (log {log_path})",
                             started)

    # Judge the idle share of the standard-cell power
    failures = 0
    for name in ("full", "idle"):
        total, macro, pad, cells = power[name]
        share = annotated[name][0] / max(1, sum(annotated[name])) if annotated[name] else 0.0
        print(f"idle power: {name} window at the {CORNER} corner, total {total * 1e3:.3f} mW, SRAMs {macro * 1e3:.3f} mW, "
              f"standard cells {cells * 1e3:.3f} mW")
        if share >= MIN_ANNOTATED:
            print(f"PASS {name} activity: {share * 100:.1f}% of the pins annotated from the simulation")
        else:
            print(f"FAIL {name} activity: only {share * 100:.1f}% of the pins annotated from the simulation")
            failures += 1
    ratio = 100.0 * power["idle"][3] / power["full"][3]
    seconds = time.time() - started
    print(f"idle power: idle {power['idle'][3] * 1e3:.3f} mW over full load {power['full'][3] * 1e3:.3f} mW "
          f"of standard cells at the {CORNER} corner is {ratio:.1f}%, limit {arguments.limit:.0f}%")
    if ratio <= arguments.limit:
        print(f"PASS idle share: {ratio:.1f}% is within {arguments.limit:.0f}%")
    else:
        print(f"FAIL idle share: {ratio:.1f}% is over {arguments.limit:.0f}%")
        failures += 1
    if failures:
        print(f"check-idle-power: FAIL, idle at {ratio:.1f}% of full load at the {CORNER} corner, {seconds:.0f} s")
        return 1
    print(f"check-idle-power: PASS, idle at {ratio:.1f}% of full load at the {CORNER} corner, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

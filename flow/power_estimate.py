#!/usr/bin/env python3
# Power estimate of a stage on the workload

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "checks"))
import netlist  # noqa: E402
import simulation  # noqa: E402
import vcd_saif  # noqa: E402

HARNESS = os.path.join(ROOT, "flow", "power_workload_tb.sv")
TOP = "power_workload_tb"
SCOPE = f"{TOP}.bench.dut"
SCRIPT = os.path.join(ROOT, "flow", "power_estimate.tcl")
MIN_ANNOTATED = 0.95


class Failure(Exception):
    pass


def progress(message):
    print(f"power estimate: {message}", flush=True)


def shown(line):
    return line.startswith(("BENCH", "activity harness")) or "ERROR" in line


def last_time(path):
    """Return the last time stamp of a dump, read from its end."""
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        size = handle.tell()
        handle.seek(max(0, size - (1 << 20)))
        tail = handle.read().decode(errors="replace")
    stamps = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if not stamps:
        raise Failure(f"{path} ends without a time stamp")
    return int(stamps[-1])


def simulate(arguments, out):
    macros, defines = simulation.design_views(arguments.design)
    try:
        file_list = simulation.write_file_list(os.path.join(out, "files.f"),
                                               simulation.netlist_files(arguments.netlist, [arguments.bench, HARNESS],
                                                                        macros), defines)
    except FileNotFoundError as error:
        raise Failure(f"missing simulation sources: {error}") from None
    dump = os.path.join(out, "workload.vcd")
    progress(f"workload on {arguments.netlist}, dumping its nets to {dump}")
    status, log = simulation.run(arguments.simulator, file_list, TOP,
                                 ["+test=workload", f"+activity_file={dump}"] + arguments.plusarg,
                                 os.path.join(out, "workload.log"), arguments.timeout, shown)
    if status != 0 or "BENCH PASS" not in log:
        raise Failure(f"the workload did not pass on the netlist (status {status}, log {out}/workload.log)")
    if not os.path.isfile(dump):
        raise Failure(f"the simulation wrote no dump {dump}")
    return dump


def activity(arguments, out, dump):
    """Write the SAIF of the whole workload and the duty of every pin."""
    with open(dump) as handle:
        _, _, tick = vcd_saif.read_header(handle, SCOPE)
    end = last_time(dump)
    end_ns = end * tick * 1e9
    progress(f"dump of {os.path.getsize(dump) / 2**20:.0f} MiB ends at {end_ns:.1f} ns")
    try:
        names, tick, results = vcd_saif.window_activity(dump, SCOPE, [("workload", 0.0, end_ns)])
    except (OSError, ValueError) as error:
        raise Failure(f"the dump could not be read: {error}") from None
    text, instances = netlist.read_netlist(arguments.netlist)
    ports = netlist.port_bits(text)
    window = results["workload"]
    duration, high, unknown, toggles = window
    saif = os.path.join(out, "workload.saif")
    pins = vcd_saif.write_saif(saif, "lbuf", names, tick, window, instances, ports)
    progress(f"{len(names)} nets, {sum(toggles)} transitions, {sum(1 for value in unknown if value)} nets unknown "
             f"for a while, {pins} pins in {saif}")

    # Keep the duty of every pin for the group report
    seconds = duration * tick
    index = {name: number for number, name in enumerate(names)}
    with open(os.path.join(out, "activity.tsv"), "w") as handle:
        for port in ports:
            if port in index:
                number = index[port]
                handle.write(f"{port}\t{toggles[number] / seconds:.6g}\t{high[number] / duration:.6g}\n")
        for instance in instances.values():
            for pin, net in netlist.pin_bits(instance):
                if net in index:
                    number = index[net]
                    handle.write(f"{instance.name}.{pin}\t{toggles[number] / seconds:.6g}\t"
                                 f"{high[number] / duration:.6g}\n")
    os.remove(dump)
    return saif, end_ns


def estimate(arguments, out, saif):
    environment = dict(os.environ, POWER_ESTIMATE_OUT=out, POWER_ESTIMATE_SAIF=saif,
                       POWER_ESTIMATE_DEF=arguments.def_file or "", POWER_ESTIMATE_NETLIST=arguments.netlist)
    command = shlex.split(arguments.openroad) + ["-no_init", "-no_splash", "-exit", SCRIPT]
    progress(" ".join(command))
    log_path = os.path.join(out, "power.log")
    try:
        run = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=arguments.timeout, cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"OpenROAD did not finish: {error}") from None
    with open(log_path, "w") as handle:
        handle.write(run.stdout)
    total = re.search(r"^estimate: (\d+) instances, total (\S+) W$", run.stdout, re.M)
    if run.returncode != 0 or not total:
        raise Failure(f"OpenROAD gave no power (exit {run.returncode}, log {log_path})")

    # Read the annotation of the pins from the SAIF
    annotated = re.search(r"^saif\s+(\d+)", run.stdout, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", run.stdout, re.M)
    if not annotated or not missing:
        raise Failure(f"OpenROAD reported no activity annotation (log {log_path})")
    share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(missing.group(1)))
    progress(f"{total.group(1)} instances, {float(total.group(2)) * 1e3:.3f} mW, {share * 100:.1f}% of the pins "
             f"annotated from the simulation")
    if share < MIN_ANNOTATED:
        raise Failure(f"only {share * 100:.1f}% of the pins are annotated from the simulation, "
                      f"fewer than {MIN_ANNOTATED * 100:.0f}%")
    return float(total.group(2)), share


def main():
    parser = argparse.ArgumentParser(description="Estimate the power of every instance of a stage on the workload.")
    parser.add_argument("--netlist", required=True, help="the stage's Verilog netlist")
    parser.add_argument("--def", dest="def_file", help="the stage's placed DEF; without it no wires are estimated")
    parser.add_argument("--bench", required=True, help="the testbench source")
    parser.add_argument("--simulator", required=True, help="netlist simulation command")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--plusarg", action="append", default=[], help="bench argument, such as +period_ns=7.299")
    parser.add_argument("--design", help="design description whose SRAM macros and defines to take")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    try:
        for path in [arguments.netlist, arguments.bench] + ([arguments.def_file] if arguments.def_file else []):
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")
        dump = simulate(arguments, arguments.out)
        progress(f"{time.time() - started:.0f} s so far")
        saif, end_ns = activity(arguments, arguments.out, dump)
        progress(f"{time.time() - started:.0f} s so far")
        total, share = estimate(arguments, arguments.out, saif)
    except Failure as error:
        print(f"FAIL {error}")
        print(f"power-estimate: FAIL, {time.time() - started:.0f} s")
        return 1
    parasitics = "placement parasitics (estimate_parasitics -placement) of the DEF" if arguments.def_file \
        else "none, the synthesized netlist without wires"
    summary = {"netlist": arguments.netlist, "def": arguments.def_file, "total_w": total, "annotated": share,
               "parasitics": parasitics, "corner": "typical, sg13g2_stdcell_typ_1p20V_25C and the SRAM's typ Liberty",
               "workload_ns": end_ns, "seconds": round(time.time() - started)}
    with open(os.path.join(arguments.out, "estimate.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"power-estimate: PASS, {total * 1e3:.3f} mW estimated, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

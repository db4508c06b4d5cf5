#!/usr/bin/env python3
# Testbench runs on a revision's RTL

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation  # noqa: E402

BASE_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"


def models(macro):
    """Return the kit's models with the SRAM model of the given macro in place of the base's."""
    found = [path for path in simulation.kit_models() if os.path.basename(path) == BASE_MACRO + ".v"]
    if len(found) != 1:
        raise ValueError(f"the kit's model list holds {len(found)} models of {BASE_MACRO}")
    return [os.path.join(os.path.dirname(path), macro + ".v") if path in found else path
            for path in simulation.kit_models()]


def define_words(defines):
    words = []
    for define in defines:
        if not re.fullmatch(r"[A-Za-z_]\w*=\S+", define):
            raise ValueError(f"define {define!r} is not NAME=VALUE")
        words.append("+define+" + define)
    return words


def judge(status, log):
    """Return the verdict of one run (pass, fail or none) and the line that gives it."""
    verdicts = re.findall(r"^BENCH (?:PASS|FAIL.*)$", log, re.M)
    if status is None:
        return "none", "the simulation did not start or was stopped at the time-out"
    if not verdicts:
        return "none", f"the simulation ended with status {status} and no BENCH line"
    if any(line.startswith("BENCH FAIL") for line in verdicts):
        return "fail", [line for line in verdicts if line.startswith("BENCH FAIL")][0]
    if status != 0:
        return "fail", f"the simulation ended with status {status} after BENCH PASS"
    return "pass", verdicts[-1]


def main():
    parser = argparse.ArgumentParser(description="Run every run of a testbench on RTL and judge each one.")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, in order")
    parser.add_argument("--bench", required=True, help="testbench file")
    parser.add_argument("--top", default="lbuf_tb")
    parser.add_argument("--plusargs", required=True, help="design file whose bench lists the runs")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the RTL and the bench")
    parser.add_argument("--macro", default=BASE_MACRO, help="SRAM macro whose kit model to read")
    parser.add_argument("--out", required=True, help="folder for the file list and the logs")
    parser.add_argument("--simulator", required=True, help="simulation command")
    parser.add_argument("--period", default="7.299", help="core clock period in ns")
    parser.add_argument("--seconds", type=float, required=True, help="limit of all runs together")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # List the kit models, the RTL and the bench, and read the runs
    try:
        files = models(arguments.macro) + arguments.rtl + [arguments.bench]
        file_list = simulation.write_file_list(os.path.join(arguments.out, "files.f"), files)
        defines = define_words(arguments.define)
        with open(arguments.plusargs) as handle:
            runs = json.load(handle)["bench"]["plusargs"]
        if not runs:
            raise ValueError(f"{arguments.plusargs} lists no runs")
    except (OSError, ValueError, KeyError) as error:
        print(f"bench runs: FAIL, the runs could not start: {error}")
        return 2

    # Run each entry and keep its log
    results = []
    for entry in runs:
        name = entry.replace("+", "").replace(" ", ",")
        log_path = os.path.join(arguments.out, name.replace("=", "_").replace(",", "_") + ".log")
        print(f"bench runs: {name} starts, log in {log_path}", flush=True)
        started = time.time()
        status, log = simulation.run(arguments.simulator, file_list, arguments.top,
                                     defines + entry.split() + [f"+period_ns={arguments.period}"], log_path,
                                     arguments.timeout, echo=lambda line: False)
        seconds = time.time() - started
        verdict, line = judge(status, log)
        figures = re.findall(r"^FIGURE (\w+) (-?\d+)$", log, re.M)
        results.append((name, verdict, seconds))
        print(f"{'PASS' if verdict == 'pass' else 'FAIL'} {name}: {line}, {seconds:.1f} s", flush=True)
        for figure, value in figures:
            print(f"  FIGURE {figure} {value}")
        if verdict != "pass":
            for text in re.findall(r"^.*(?:ERROR|CHECK .*: FAIL).*$", log, re.M)[:12]:
                print("  " + text.strip())

    # Judge all runs and their time together
    total = sum(seconds for name, verdict, seconds in results)
    failed = [name for name, verdict, seconds in results if verdict == "fail"]
    missing = [name for name, verdict, seconds in results if verdict == "none"]
    # The time is wall-clock time on a shared machine, so give the load beside it
    print(f"bench runs: {len(results)} runs in {total:.1f} s, limit {arguments.seconds:.0f} s, "
          f"load average {os.getloadavg()[0]:.1f} on {os.cpu_count()} cores")
    if missing:
        print(f"bench runs: FAIL, {', '.join(missing)} could not run")
        return 2
    if failed:
        print(f"bench runs: FAIL, {len(failed)} of {len(results)} runs failed: {', '.join(failed)}")
        return 1
    if total > arguments.seconds:
        print(f"bench runs: FAIL, every run passed but together they took {total:.1f} s")
        return 1
    print(f"bench runs: PASS, {len(results)} runs passed in {total:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

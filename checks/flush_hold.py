#!/usr/bin/env python3
# Fill reset hold check

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation  # noqa: E402
from bench_runs import BASE_MACRO, define_words, models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "lbuf_flush_tb.sv")
TOP = "lbuf_flush_tb"


def rtl_files(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    folder = os.path.dirname(os.path.abspath(design_path))
    return [os.path.join(folder, name) for name in design["files"]]


def period_text(text):
    if float(text) <= 0.0:
        raise argparse.ArgumentTypeError(f"{text} is not a period")
    return text


def judge(status, log):
    """Return the verdict of one run (pass, fail or none) and the line that gives it."""
    verdicts = re.findall(r"^BENCH (?:PASS|FAIL: .*)$", log, re.M)
    if status is None:
        return "none", "the simulation did not start or was stopped at the time-out"
    if not verdicts:
        return "none", f"the simulation ended with status {status} and no BENCH line"
    verdict = verdicts[-1]
    if verdict.startswith("BENCH FAIL"):
        return "fail", verdict
    if status != 0:
        return "fail", f"the simulation ended with status {status} after BENCH PASS"
    rounds = len(set(re.findall(r"^flush bench: round (\d+):", log, re.M)))
    return "pass", f"{rounds} fill resets with the core clock stopped left OVERFLOW clear"


def main():
    parser = argparse.ArgumentParser(
        description="Pulse the fill reset of the RTL while the core clock is stopped and check OVERFLOW.")
    parser.add_argument("--period", required=True, action="append", type=period_text,
                        help="core clock period in ns, once for each run")
    parser.add_argument("--out", required=True, help="folder for the file list and the logs")
    parser.add_argument("--simulator", required=True, help="simulation command")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--rtl", nargs="+", help="RTL files, in order, in place of the design's")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the RTL and the bench")
    parser.add_argument("--macro", default=BASE_MACRO, help="SRAM macro whose kit model to read")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)

    # List the kit models, the RTL and the bench
    try:
        files = models(arguments.macro) + (arguments.rtl or rtl_files(arguments.design)) + [BENCH]
        file_list = simulation.write_file_list(os.path.join(arguments.out, "files.f"), files)
        defines = define_words(arguments.define)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL flush hold: missing simulation sources: {error}")
        print("check-flush-hold: FAIL, the check could not run")
        return 2

    # Run the bench at each core period
    results = {}
    for period in arguments.period:
        log_path = os.path.join(arguments.out, f"sim_{period}ns.log")
        print(f"flush hold: simulating {TOP} at a core period of {period} ns, log in {log_path}")
        run_started = time.time()
        plusargs = defines + [f"+period_ns={period}"]
        status, log = simulation.run(arguments.simulator, file_list, TOP, plusargs, log_path, arguments.timeout,
                                     echo=lambda line: line.startswith(("flush bench", "BENCH")))
        verdict, line = judge(status, log)
        seconds = time.time() - run_started
        results[period] = verdict
        if verdict == "pass":
            print(f"PASS period {period} ns: {line}, {seconds:.0f} s")
        else:
            print(f"FAIL period {period} ns: {line}")

    # Give the verdict
    seconds = time.time() - started
    periods = ", ".join(f"{period} ns" for period in arguments.period)
    missing = [period for period, verdict in results.items() if verdict == "none"]
    failed = [period for period, verdict in results.items() if verdict == "fail"]
    if missing:
        print(f"check-flush-hold: FAIL, the check could not run at {', '.join(missing)} ns, {seconds:.0f} s")
        return 2
    if failed:
        print(f"check-flush-hold: FAIL, a fill reset with the core clock stopped failed at "
              f"{', '.join(failed)} ns, {seconds:.0f} s")
        return 1
    print(f"check-flush-hold: PASS, no fill reset with the core clock stopped set OVERFLOW at {periods}, "
          f"{seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

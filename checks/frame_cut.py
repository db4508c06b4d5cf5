#!/usr/bin/env python3
# FRAME_CUT interlock check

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
BENCH = os.path.join(ROOT, "tb", "lbuf_frame_cut_tb.sv")
TOP = "lbuf_frame_cut_tb"

# Checks of the bench, in its order. The base revision clears without a read, so it must
# fail exactly the first five and pass the others.
CHECKS = [
    "erratum_different_counts",
    "erratum_equal_counts",
    "blind_clear",
    "read_report_race",
    "read_cut_by_register_reset",
    "read_before_clear",
    "core_reset",
]
BASE_FAILS = set(CHECKS[:5])


def design_files(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    folder = os.path.dirname(os.path.abspath(design_path))
    return [os.path.join(folder, name) for name in design["files"]]


def period_text(text):
    if float(text) <= 0.0:
        raise argparse.ArgumentTypeError(f"{text} is not a period")
    return text


def results(log):
    """Return each check's verdict and line, and the bench's last verdict line."""
    found = {}
    for verdict, name, text in re.findall(r"^(PASS|FAIL) (\w+): (.*)$", log, re.M):
        found[name] = (verdict.lower(), text)
    verdicts = re.findall(r"^BENCH (?:PASS|FAIL: .*)$", log, re.M)
    return found, verdicts[-1] if verdicts else None


def main():
    parser = argparse.ArgumentParser(
        description="Run the FRAME_CUT read-before-clear bench on RTL or a netlist and judge each check.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", nargs="+", help="RTL files of the revision, in order")
    source.add_argument("--design", help="design description whose RTL files to simulate")
    source.add_argument("--netlist", help="netlist of the revision")
    parser.add_argument("--expect", choices=["pass", "base"], default="pass",
                        help="pass: every check passes; base: exactly the checks of the interlock fail")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    parser.add_argument("--simulator", required=True, help="simulation command")
    parser.add_argument("--period", type=period_text, default="7.299", help="core clock period in ns")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the RTL and the bench")
    parser.add_argument("--macro", default=BASE_MACRO, help="SRAM macro whose kit model to read")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the run")
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    what = f"netlist {arguments.netlist}" if arguments.netlist else "RTL"
    name = ("check-frame-cut-base" if arguments.expect == "base" else
            "check-frame-cut-netlist" if arguments.netlist else "check-frame-cut")

    # List the kit models, the design and the bench
    try:
        if arguments.netlist:
            files = models(arguments.macro) + [arguments.netlist, BENCH]
        else:
            rtl = arguments.rtl or design_files(arguments.design)
            files = models(arguments.macro) + rtl + [BENCH]
        file_list = simulation.write_file_list(os.path.join(arguments.out, "files.f"), files)
        defines = define_words(arguments.define)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL frame cut: missing simulation sources: {error}")
        print(f"{name}: FAIL, the check could not run")
        return 2

    # Run every check of the bench in one simulation
    log_path = os.path.join(arguments.out, "sim.log")
    print(f"frame cut: simulating {TOP} on the {what}, log in {log_path}")
    plusargs = defines + [f"+period_ns={arguments.period}"]
    status, log = simulation.run(arguments.simulator, file_list, TOP, plusargs, log_path, arguments.timeout,
                                 echo=lambda line: line.startswith(("PASS", "FAIL", "BENCH")))
    seconds = time.time() - started
    found, verdict = results(log)
    missing = [check for check in CHECKS if check not in found]
    unknown = sorted(set(found) - set(CHECKS))
    if status is None or verdict is None or missing or unknown:
        reason = ("the simulation did not start or was stopped at the time-out" if status is None
                  else "the simulation ended without a BENCH line" if verdict is None
                  else f"no verdict for {', '.join(missing)}" if missing
                  else f"unknown checks {', '.join(unknown)}")
        print(f"{name}: FAIL, the check could not run: {reason}, {seconds:.0f} s")
        return 2
    failed = {check for check in CHECKS if found[check][0] == "fail"}
    if (verdict == "BENCH PASS") != (not failed) or (status != 0 and not failed):
        print(f"{name}: FAIL, the bench ended with status {status} and '{verdict}', which its checks do not explain")
        return 2

    # Judge the checks against the revision
    expected = BASE_FAILS if arguments.expect == "base" else set()
    wrong = sorted(failed ^ expected, key=CHECKS.index)
    for check in CHECKS:
        state = "fails" if check in failed else "passes"
        due = "as it must" if (check in failed) == (check in expected) else "WRONG"
        print(f"frame cut: {check} {state}, {due}")
    if wrong:
        print(f"{name}: FAIL on the {what}: {', '.join(wrong)} did not give the expected verdict, {seconds:.0f} s")
        return 1
    if arguments.expect == "base":
        print(f"{name}: PASS, the base revision fails exactly {', '.join(c for c in CHECKS if c in failed)} "
              f"and passes the rest, {seconds:.0f} s")
    else:
        print(f"{name}: PASS, {len(CHECKS)} checks pass on the {what}, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

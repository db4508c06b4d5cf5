"""Run one testbench run on a revision's RTL and require that exactly one named check fails.

The run passes this script when the named check reports FAIL, every other check of the
run reports PASS, and the bench ends with BENCH FAIL. A run that cannot start, times out,
reports no checks, leaves a check without a verdict, or passes the named check fails the
script. The run's check lines and the named check's errors are printed.
"""

import argparse
import json
import os
import re
import sys

import simulation

CHECK = re.compile(r"CHECK (.+): (starts|PASS|FAIL)(?: \((\d+) errors?\))?\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design file whose RTL list the run takes")
    parser.add_argument("--bench", required=True, help="testbench file")
    parser.add_argument("--top", default="lbuf_tb")
    parser.add_argument("--plusarg", action="append", required=True)
    parser.add_argument("--fails", required=True, help="the one check that must fail")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(args.design) as handle:
        rtl = json.load(handle)["files"]
    try:
        files = simulation.write_file_list(os.path.join(args.out, "files.txt"),
                                           simulation.kit_models() + rtl + [args.bench])
    except FileNotFoundError as error:
        print(f"one-check-fails: FAIL, missing files: {error}")
        return 1
    status, output = simulation.run(args.simulator, files, args.top, args.plusarg,
                                    os.path.join(args.out, "sim.log"), args.timeout,
                                    echo=lambda line: False)
    if status is None:
        print("one-check-fails: FAIL, the run did not start or did not end in time")
        return 1

    verdicts = {}
    started = []
    for line in output.splitlines():
        match = CHECK.search(line)
        if not match:
            continue
        name, verdict = match.group(1), match.group(2)
        if verdict == "starts":
            started.append(name)
        else:
            verdicts[name] = verdict
            print(line.strip())
    for line in output.splitlines():
        if "ERROR" in line:
            print(line.strip())

    failures = []
    if not verdicts:
        failures.append("the run reported no checks")
    for name in started:
        if name not in verdicts:
            failures.append(f"check '{name}' has no verdict")
    if verdicts.get(args.fails) != "FAIL":
        failures.append(f"check '{args.fails}' did not fail")
    others = [name for name, verdict in verdicts.items() if name != args.fails and verdict != "PASS"]
    failures += [f"check '{name}' failed as well" for name in others]
    if "BENCH FAIL" not in output:
        failures.append("the bench did not end with BENCH FAIL")
    for failure in failures:
        print(f"one-check-fails: {failure}")
    print(f"one-check-fails: {'FAIL' if failures else 'PASS'}, {len(verdicts)} checks, "
          f"{sum(1 for verdict in verdicts.values() if verdict == 'PASS')} passed, "
          f"check '{args.fails}' {verdicts.get(args.fails, 'missing')}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

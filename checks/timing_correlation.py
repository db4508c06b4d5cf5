#!/usr/bin/env python3
# Flow timing against sign-off's

import argparse
import glob
import json
import math
import os
import re
import sys

CORNERS = ("slow", "fast")
SIDES = (("max", "setup"), ("min", "hold"))


class CannotRun(Exception):
    pass


def read_flow(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing report {path}")
    rows = {}
    count = 0
    closed = None
    setup = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# end "):
                closed = int(line.split()[2])
                continue
            if number == 1:
                found = re.search(r", signoff_rc ([01]):", line)
                if not found:
                    raise CannotRun(f"{path}:1: no signoff_rc in the header")
                setup = found.group(1)
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 5 or fields[0] not in ("max", "min"):
                raise CannotRun(f"{path}:{number}: no sense in line {line!r}")
            side, endpoint, slack, clock, start = fields
            clock = "none" if clock == "-" else clock
            try:
                slack = float(slack)
            except ValueError:
                raise CannotRun(f"{path}:{number}: slack {slack!r} is no number")
            count += 1
            key = (side, endpoint)
            if key not in rows or slack < rows[key][0]:
                rows[key] = (slack, clock, start)
    if closed is None or closed != count:
        raise CannotRun(f"{path} is cut: {count} path ends and no closing count to match")
    return rows, setup


def read_signoff(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing report {path}")
    rows = {}
    worst = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "worst":
                if len(fields) != 3:
                    raise CannotRun(f"{path}:{number}: no sense in worst line")
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise CannotRun(f"{path}:{number}: no sense in slack line")
                side, role, slack, endpoint, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
                key = (side, endpoint)
                if key not in rows or slack < rows[key][0]:
                    rows[key] = (slack, role, start)
    if not ended:
        raise CannotRun(f"{path} is cut: no closing line")
    for side, _ in SIDES:
        ends = [value[0] for key, value in rows.items() if key[0] == side]
        if side not in worst or not ends:
            raise CannotRun(f"{path} has no {side} slack")
        if abs(min(ends) - worst[side]) > 1e-5:
            raise CannotRun(f"{path}: worst {side} slack {worst[side]} is not the least of its endpoints, {min(ends)}")
    return rows


def signoff_corner(folder, mode, corner):
    found = sorted(glob.glob(os.path.join(folder, "timing", mode, corner + "_*", "sta.tsv")))
    if len(found) != 1:
        raise CannotRun(f"missing report: {len(found)} sign-off timing folders of {mode} at the {corner} corner "
                        f"under {os.path.join(folder, 'timing', mode)}")
    return found[0], os.path.basename(os.path.dirname(found[0]))


def text(value):
    return "-" if value is None else f"{value:.3f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="compare the flow's slack of each endpoint with sign-off's")
    parser.add_argument("--flow", required=True, help="folder with MODE/CORNER.tsv of flow/timing_correlation.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the same layout")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="allowed difference of the worst slacks")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=10, help="worst endpoints of each side listed for each clock")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    limit = arguments.period * arguments.limit_pct / 100.0
    percent = lambda value: f"{100.0 * value / arguments.period:+.1f}"
    summary = []
    setups = set()
    clocks_rows = []
    endpoint_lines = []
    verdicts = []

    try:
        report = os.path.join(arguments.signoff, "report.json")
        if not os.path.isfile(report):
            raise CannotRun(f"missing report {report}")
        with open(report) as handle:
            figures = json.load(handle).get("figures", {})
        period = figures.get("period_clk_core_ns")
        if period is None or abs(period - arguments.period) > 1e-6:
            raise CannotRun(f"sign-off's core period is {period} ns, this comparison's {arguments.period} ns")

        for mode in arguments.modes:
            for corner in CORNERS:
                flow_path = os.path.join(arguments.flow, mode, corner + ".tsv")
                flow, setup = read_flow(flow_path)
                setups.add(setup)
                if len(setups) > 1:
                    raise CannotRun(f"{arguments.flow} mixes runs with signoff_rc 0 and 1")
                signoff_path, signoff_name = signoff_corner(arguments.signoff, mode, corner)
                signoff = read_signoff(signoff_path)
                print(f"timing-correlation: read {flow_path} and {signoff_path}", flush=True)
                for side, check in SIDES:
                    key = f"{check}_slack_{mode}_{signoff_name}_ns"
                    ends = {endpoint: value for (where, endpoint), value in signoff.items() if where == side}
                    if key not in figures or abs(figures[key] - min(value[0] for value in ends.values())) > 1e-5:
                        raise CannotRun(f"sign-off's figure {key} is not the worst {check} slack of {signoff_path}")
                    own = {endpoint: value for (where, endpoint), value in flow.items() if where == side}
                    only_flow = len(set(own) - set(ends))
                    only_signoff = len(set(ends) - set(own))

                    # Worst slack of each side, with its endpoint
                    flow_end = min(own, key=lambda endpoint: own[endpoint][0])
                    signoff_end = min(ends, key=lambda endpoint: ends[endpoint][0])
                    difference = own[flow_end][0] - ends[signoff_end][0]
                    passed = abs(difference) <= limit + 1e-9
                    summary.append([mode, corner, check, text(own[flow_end][0]), text(ends[signoff_end][0]),
                                    f"{difference:+.3f}", percent(difference), "PASS" if passed else "FAIL",
                                    flow_end, signoff_end])
                    line = (f"{'PASS' if passed else 'FAIL'} {mode} {corner} {check}: flow {own[flow_end][0]:.3f} ns, "
                            f"sign-off {ends[signoff_end][0]:.3f} ns, difference {difference:+.3f} ns "
                            f"({percent(difference)}% of {arguments.period} ns, limit {limit:.3f} ns)")
                    verdicts.append(passed)
                    print(line, flush=True)
                    if only_flow or only_signoff:
                        print(f"note: {mode} {corner} {check}: {only_flow} endpoints timed only by the flow, "
                              f"{only_signoff} only by sign-off", flush=True)

                    # Each clock's worst slack and worst endpoints, by the flow's capture clock
                    differences = [own[endpoint][0] - ends[endpoint][0] for endpoint in own if endpoint in ends]
                    spread = max(differences, key=abs) if differences else math.nan
                    for clock in sorted({value[1] for value in own.values()}):
                        mine = sorted((endpoint for endpoint in own if own[endpoint][1] == clock),
                                      key=lambda endpoint: (own[endpoint][0], endpoint))
                        theirs = [ends[endpoint][0] for endpoint in mine if endpoint in ends]
                        worst_theirs = min(theirs) if theirs else None
                        clocks_rows.append([mode, corner, check, clock, text(own[mine[0]][0]), text(worst_theirs),
                                            "-" if worst_theirs is None else f"{own[mine[0]][0] - worst_theirs:+.3f}",
                                            "-" if worst_theirs is None else percent(own[mine[0]][0] - worst_theirs)])
                        # The flow's worst endpoints and sign-off's, ordered by the lesser slack of the two
                        listed = set(mine[:arguments.count])
                        listed |= set(sorted((endpoint for endpoint in mine if endpoint in ends),
                                             key=lambda endpoint: (ends[endpoint][0], endpoint))[:arguments.count])
                        lesser = lambda endpoint: min(own[endpoint][0], ends[endpoint][0] if endpoint in ends else math.inf)
                        rows = []
                        for endpoint in sorted(listed, key=lambda endpoint: (lesser(endpoint), endpoint)):
                            theirs = ends.get(endpoint)
                            rows.append([endpoint, text(own[endpoint][0]), text(theirs[0] if theirs else None),
                                         "-" if theirs is None else f"{own[endpoint][0] - theirs[0]:+.3f}",
                                         "-" if theirs is None else percent(own[endpoint][0] - theirs[0]),
                                         theirs[1] if theirs else "-"])
                        title = f"{mode}, {corner} corner ({signoff_name}), {check}, {clock}"
                        endpoint_lines += [title, "~" * len(title), ""]
                        endpoint_lines += table(["endpoint", "flow", "sign-off", "difference", "% of period",
                                                 "sign-off check"], rows)
                        endpoint_lines.append("")
                    endpoint_lines += [f"Largest difference at any endpoint of {mode} {corner} {check}: "
                                       f"{spread:+.3f} ns ({percent(spread)}% of the period) over "
                                       f"{len(differences)} endpoints.", ""]
    except CannotRun as error:
        print(f"FAIL {error}", flush=True)
        print("timing-correlation: FAIL, the comparison could not run")
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL reading the reports: {error}", flush=True)
        print("timing-correlation: FAIL, the comparison could not run")
        return 1

    lines = [
        ".. generated by checks/timing_correlation.py (make timing-correlation); do not edit",
        "",
        "Flow timing against sign-off's",
        "==============================",
        "",
        f"Flow: {arguments.flow}, signoff_rc {setups.pop()}. Sign-off: {arguments.signoff}.",
        f"Slacks in ns. A worst slack passes within {arguments.limit_pct:g}% of the {arguments.period} ns core "
        f"period ({limit:.3f} ns). A difference is the flow's slack less sign-off's.",
        "",
        "Worst slacks",
        "------------",
        "",
    ]
    lines += table(["mode", "corner", "check", "flow", "sign-off", "difference", "% of period", "verdict",
                    "flow's endpoint", "sign-off's endpoint"], summary)
    lines += ["", "Worst slack of each clock", "-------------------------", ""]
    lines += table(["mode", "corner", "check", "clock", "flow", "sign-off", "difference", "% of period"], clocks_rows)
    lines += ["", "Worst endpoints of each clock", "-----------------------------", "",
              f"Each table lists the flow's {arguments.count} worst endpoints and sign-off's, by the lesser slack.", ""]
    lines += endpoint_lines
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"timing-correlation: wrote {arguments.out}")

    failed = verdicts.count(False)
    if failed:
        print(f"timing-correlation: FAIL, {failed} of {len(verdicts)} worst slacks differ from sign-off's by more "
              f"than {limit:.3f} ns")
        return 1
    print(f"timing-correlation: PASS, all {len(verdicts)} worst slacks within {limit:.3f} ns of sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())

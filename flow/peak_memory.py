"""Run a command and record the peak memory of its whole process tree.

Every few seconds the resident set sizes of the command and all its descendants are
summed; the largest sum, the time it was seen and the run's wall time go to the report
file, one 'key value' a line. Shared pages count once per process, so the figure is an
upper bound. The exit status is the command's; a command that cannot start exits 127.

Usage: peak_memory.py --report FILE [--interval S] -- COMMAND [ARG...]
"""

import argparse
import os
import subprocess
import sys
import time


def children_map():
    """Return {parent pid: [child pids]} for every process that /proc lists."""
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents.setdefault(int(fields[1]), []).append(int(entry))
    return parents


def resident_kib(pid):
    try:
        with open(f"/proc/{pid}/status") as handle:
            for line in handle:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def tree_kib(root):
    parents = children_map()
    total = 0
    stack = [root]
    seen = set()
    while stack:
        pid = stack.pop()
        if pid in seen:
            continue
        seen.add(pid)
        total += resident_kib(pid)
        stack.extend(parents.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")
    start = time.time()
    try:
        process = subprocess.Popen(command)
    except OSError as error:
        print(f"peak_memory: cannot start {command[0]}: {error}", file=sys.stderr)
        return 127
    peak = 0
    peak_at = 0.0
    while process.poll() is None:
        current = tree_kib(process.pid)
        if current > peak:
            peak = current
            peak_at = time.time() - start
        time.sleep(args.interval)
    status = process.returncode
    with open(args.report, "w") as handle:
        handle.write(f"command {' '.join(command)}\n")
        handle.write(f"peak_rss_gib {peak / 1048576:.2f}\n")
        handle.write(f"peak_at_s {peak_at:.0f}\n")
        handle.write(f"wall_s {time.time() - start:.0f}\n")
        handle.write(f"exit {status}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())

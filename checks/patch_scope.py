"""Confirm that a testbench patch changes lines only inside the tasks that it may change.

The patch must touch one file, apply to it without fuzz, and change, remove or add lines
only in an allowed task: in the comment lines directly above the line that opens it, or
between that line and the task's endtask, so that the task keeps its name. A check name given with --keep must stand unchanged inside an allowed
task of the patched file. The script prints one PASS or FAIL line per finding and exits 1
on any failure, including a patch that it cannot read or apply.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")


def task_spans(lines, names):
    """Return {name: (comment, first, last)}: 1-based numbers of the task's first comment line,
    the line that opens it and its endtask."""
    spans = {}
    for name in names:
        opening = re.compile(r"^\s*task\s+(automatic\s+)?" + re.escape(name) + r"\s*[(;]")
        starts = [number for number, line in enumerate(lines, 1) if opening.search(line)]
        if len(starts) != 1:
            raise ValueError(f"task {name} opens {len(starts)} times in the file")
        end = None
        for number in range(starts[0] + 1, len(lines) + 1):
            text = lines[number - 1]
            if re.match(r"^\s*task\b", text):
                break
            if re.match(r"^\s*endtask\b", text):
                end = number
                break
        if end is None:
            raise ValueError(f"task {name} has no endtask before the next task")
        # the task's own comment lines directly above it
        first = starts[0]
        while first > 1 and lines[first - 2].strip().startswith("//"):
            first -= 1
        spans[name] = (first, starts[0], end)
    return spans


def parse_patch(text):
    """Return (files, changes): the files that the patch names and (kind, old_line, text) entries.

    A removed line carries its own old line number; an added line carries the old line number
    before which it is inserted."""
    files = []
    changes = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("--- "):
            if index + 1 >= len(lines) or not lines[index + 1].startswith("+++ "):
                raise ValueError(f"line {index + 1}: '---' without '+++'")
            files.append(lines[index + 1][4:].split("\t")[0].strip())
            index += 2
            continue
        match = HUNK.match(line)
        if match:
            old = int(match.group(1))
            old_count = int(match.group(2) or "1")
            new_count = int(match.group(4) or "1")
            seen_old = seen_new = 0
            index += 1
            while index < len(lines) and (seen_old < old_count or seen_new < new_count):
                body = lines[index]
                if body.startswith("\\"):
                    index += 1
                    continue
                kind = body[:1]
                if kind == " ":
                    old += 1
                    seen_old += 1
                    seen_new += 1
                elif kind == "-":
                    changes.append(("-", old, body[1:]))
                    old += 1
                    seen_old += 1
                elif kind == "+":
                    changes.append(("+", old, body[1:]))
                    seen_new += 1
                else:
                    raise ValueError(f"line {index + 1}: unexpected line in a hunk: {body!r}")
                index += 1
            if seen_old != old_count or seen_new != new_count:
                raise ValueError("a hunk ends before its stated length")
            continue
        if files and line.strip() and not line.startswith("diff "):
            raise ValueError(f"line {index + 1}: unparsed line after the first file header: {line!r}")
        index += 1
    return files, changes


def inside(kind, old_line, spans):
    """Tell whether a change lies strictly inside one of the task spans."""
    for comment, first, last in spans.values():
        if kind == "-" and comment <= old_line < last and old_line != first:
            return True
        if kind == "+" and comment < old_line <= last:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--file", required=True, help="the unpatched file")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--task", action="append", required=True, help="a task that the patch may change")
    parser.add_argument("--keep", action="append", default=[], help="a line that must stand in an allowed task")
    args = parser.parse_args()

    failures = 0

    def report(ok, message):
        nonlocal failures
        print(("PASS " if ok else "FAIL ") + message)
        failures += 0 if ok else 1

    try:
        with open(args.file) as handle:
            original = handle.read().splitlines()
        with open(args.patch) as handle:
            text = handle.read()
        spans = task_spans(original, args.task)
        files, changes = parse_patch(text)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    name = os.path.basename(args.file)
    report(len(files) == 1 and os.path.basename(files[0]) == name,
           f"the patch names one file, {name} (it names {', '.join(files) or 'none'})")
    report(len(changes) > 0, f"the patch changes {len(changes)} lines")
    outside = [change for change in changes if not inside(change[0], change[1], spans)]
    for kind, old_line, body in outside:
        report(False, f"{'removes' if kind == '-' else 'adds'} a line at line {old_line} outside "
                      f"{', '.join(args.task)}: {body.strip()[:80]}")
    if not outside:
        ranges = ", ".join(f"{task} (lines {comment} to {last})" for task, (comment, first, last) in spans.items())
        report(True, f"every changed line lies inside {ranges}")

    # apply the patch to a copy without fuzz, and find the kept lines inside the allowed tasks
    with tempfile.TemporaryDirectory() as work:
        copy = os.path.join(work, name)
        with open(copy, "w") as handle:
            handle.write("\n".join(original) + "\n")
        result = subprocess.run(["patch", "--no-backup-if-mismatch", "--fuzz=0", copy, "-i",
                                 os.path.abspath(args.patch)], capture_output=True, text=True)
        report(result.returncode == 0, "the patch applies without fuzz"
               + ("" if result.returncode == 0 else ": " + result.stdout.strip().splitlines()[-1]))
        if result.returncode == 0:
            with open(copy) as handle:
                patched = handle.read().splitlines()
            try:
                patched_spans = task_spans(patched, args.task)
            except ValueError as error:
                report(False, f"the patched file: {error}")
                patched_spans = {}
            for line in args.keep:
                found = any(line in patched[number - 1] for comment, first, last in patched_spans.values()
                            for number in range(first + 1, last))
                report(found, f"the patched file keeps {line} inside {', '.join(args.task)}")

    print(f"patch-scope: {'FAIL' if failures else 'PASS'}, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

"""Confirm that a testbench patch changes lines only inside the tasks, functions and declarations
that it may change.

The patch must touch one file, apply to it without fuzz, and change, remove or add lines only in
an allowed task or function, or at an allowed declaration. In a task or function that is the
comment lines directly above the line that opens it, or between that line and its endtask or
endfunction, so that it keeps its name. At a declaration it is the comment lines directly above
it and the declaration line itself, which may be rewritten as long as it still declares the same
name, and lines added directly above or below it, which must be declarations, comments or blank.
Every allowed task, function and declaration must be touched, so that the list given is exactly
what the patch changes. A check name given with --keep must stand unchanged inside an allowed task
or function of the patched file. The script prints one PASS or FAIL line per finding and exits 1
on any failure, including a patch that it cannot read or apply.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
DECLARATION_TYPES = r"(?:localparam|parameter|logic|bit|byte|int|integer|longint|real|realtime|string|reg|wire)"
DECLARATION_LINE = re.compile(r"^\s*" + DECLARATION_TYPES + r"\b[^;]*;\s*(//.*)?$")
QUIET_LINE = re.compile(r"^\s*(//.*)?$")


def block_spans(lines, names, keyword):
    """Return {name: (comment, first, last)} for tasks or functions: 1-based numbers of the
    first comment line directly above, the line that opens the block and its end line."""
    spans = {}
    for name in names:
        if keyword == "task":
            opening = re.compile(r"^\s*task\s+(automatic\s+)?" + re.escape(name) + r"\s*[(;]")
        else:
            opening = re.compile(r"^\s*function\b.*\b" + re.escape(name) + r"\s*[(;]")
        starts = [number for number, line in enumerate(lines, 1) if opening.search(line)]
        if len(starts) != 1:
            raise ValueError(f"{keyword} {name} opens {len(starts)} times in the file")
        end = None
        for number in range(starts[0] + 1, len(lines) + 1):
            text = lines[number - 1]
            if re.match(r"^\s*(task|function)\b", text):
                break
            if re.match(r"^\s*end" + keyword + r"\b", text):
                end = number
                break
        if end is None:
            raise ValueError(f"{keyword} {name} has no end{keyword} before the next task or function")
        # the block's own comment lines directly above it
        first = starts[0]
        while first > 1 and lines[first - 2].strip().startswith("//"):
            first -= 1
        spans[name] = (first, starts[0], end)
    return spans


def declaration_spans(lines, names):
    """Return {name: (comment, line)}: the first comment line directly above the one line that
    declares the name, and that line."""
    spans = {}
    for name in names:
        pattern = re.compile(r"^\s*" + DECLARATION_TYPES + r"\b[^;]*\b" + re.escape(name) + r"\b[^;]*;")
        found = [number for number, line in enumerate(lines, 1) if pattern.search(line)]
        if len(found) != 1:
            raise ValueError(f"declaration of {name} stands {len(found)} times in the file")
        first = found[0]
        while first > 1 and lines[first - 2].strip().startswith("//"):
            first -= 1
        spans[name] = (first, found[0])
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


def owner(kind, old_line, blocks, declarations):
    """Return the allowed task, function or declaration that a change lies in, or None."""
    for name, (comment, first, last) in blocks.items():
        if kind == "-" and comment <= old_line < last and old_line != first:
            return name
        if kind == "+" and comment < old_line <= last:
            return name
    for name, (comment, line) in declarations.items():
        if kind == "-" and comment <= old_line <= line:
            return name
        if kind == "+" and comment < old_line <= line + 1:
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--file", required=True, help="the unpatched file")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--task", action="append", default=[], help="a task that the patch may change")
    parser.add_argument("--function", action="append", default=[], help="a function that the patch may change")
    parser.add_argument("--declaration", action="append", default=[],
                        help="a name whose declaration line the patch may change or add declarations next to")
    parser.add_argument("--keep", action="append", default=[],
                        help="a line that must stand in an allowed task or function")
    args = parser.parse_args()
    if not (args.task or args.function or args.declaration):
        parser.error("give at least one --task, --function or --declaration")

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
        blocks = block_spans(original, args.task, "task")
        blocks.update(block_spans(original, args.function, "function"))
        declarations = declaration_spans(original, args.declaration)
        files, changes = parse_patch(text)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    allowed = args.task + args.function + args.declaration
    name = os.path.basename(args.file)
    report(len(files) == 1 and os.path.basename(files[0]) == name,
           f"the patch names one file, {name} (it names {', '.join(files) or 'none'})")
    report(len(changes) > 0, f"the patch changes {len(changes)} lines")

    # place every changed line
    touched = set()
    outside = []
    for kind, old_line, body in changes:
        found = owner(kind, old_line, blocks, declarations)
        if found is None:
            outside.append((kind, old_line, body))
            continue
        touched.add(found)
        if found in declarations and kind == "+" and not (DECLARATION_LINE.match(body) or QUIET_LINE.match(body)):
            report(False, f"adds a line at line {old_line} at the declaration of {found} that is not a declaration: "
                          f"{body.strip()[:80]}")
    scope = ", ".join(allowed) if len(allowed) <= 3 else f"the {len(allowed)} tasks, functions and declarations listed"
    for kind, old_line, body in outside:
        report(False, f"{'removes' if kind == '-' else 'adds'} a line at line {old_line} outside {scope}: "
                      f"{body.strip()[:80]}")
    if not outside:
        ranges = [f"{block} (lines {comment} to {last})" for block, (comment, first, last) in blocks.items()]
        ranges += [f"the declaration of {item} (line {line})" for item, (comment, line) in declarations.items()]
        report(True, f"every changed line lies inside {', '.join(ranges)}")
    untouched = [item for item in allowed if item not in touched]
    if untouched:
        report(False, f"the patch leaves {', '.join(untouched)} alone, so the list of what it may change is too long")
    elif len(allowed) > 1:
        report(True, f"the patch touches each of the {len(allowed)} tasks, functions and declarations listed")

    # apply the patch to a copy without fuzz, and find the kept lines inside the allowed blocks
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
                patched_blocks = block_spans(patched, args.task, "task")
                patched_blocks.update(block_spans(patched, args.function, "function"))
                declaration_spans(patched, args.declaration)
            except ValueError as error:
                report(False, f"the patched file: {error}")
                patched_blocks = {}
            blocks_named = args.task + args.function
            names = ", ".join(blocks_named) if len(blocks_named) <= 3 else "an allowed task or function"
            for line in args.keep:
                found = any(line in patched[number - 1] for comment, first, last in patched_blocks.values()
                            for number in range(first + 1, last))
                report(found, f"the patched file keeps {line} inside {names}")

    print(f"patch-scope: {'FAIL' if failures else 'PASS'}, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# lbuf reference model

import argparse
import json
import os
import sys

WINDOW_ROWS = 9
HALF = 4
COLUMNS = 16
STRIP_BYTES = WINDOW_ROWS * COLUMNS
MAX_WIDTH = 2048
ALL_ONES = 0xFFFFFFFFFFFFFFFF

REGISTER_OFFSETS = {"LINE_WIDTH": 0x00, "FRAME_ROWS": 0x04, "BORDER": 0x08}
REGISTER_NAMES = {offset: name for name, offset in REGISTER_OFFSETS.items()}

OVERFLOW_LONG = 1
OVERFLOW_SHORT = 2
CUT_COUNT_LIMIT = 65535


class CaseError(Exception):
    pass


def check_max_width(max_width):
    # start_px is the low log2(max_width) bits of the command, so the maximum is a power of two
    if max_width < 8 or max_width & (max_width - 1):
        raise CaseError("maximum width %r is not a power of two of at least 8" % (max_width,))
    return max_width


def reset_values(max_width):
    return {"LINE_WIDTH": max_width, "FRAME_ROWS": 0, "BORDER": 3}


class Registers:

    def __init__(self, max_width=MAX_WIDTH):
        self.max_width = max_width
        self.values = reset_values(max_width)

    def write(self, name, value):
        if isinstance(name, int):
            name = REGISTER_NAMES.get(name)
        if name not in self.values:
            raise CaseError("register %r is not a row register" % name)

        # apply the field rules of each register
        if name == "LINE_WIDTH":
            # the whole 32-bit value counts, so any bit above the maximum makes it too wide
            width = value & 0xFFFFFFF8
            if width == 0 or width > self.max_width:
                return False
            self.values[name] = width
        elif name == "FRAME_ROWS":
            self.values[name] = value & 0xFFFF
        else:
            self.values[name] = value & 0x3
        return True


class Row:

    def __init__(self, number, index, width, border):
        self.number = number
        self.index = index
        self.width = width
        self.words = width // 8
        self.border = border
        self.data = []
        self.first = index == 0
        self.last = False

    def pixel(self, x):
        return (self.data[x // 8] >> (8 * (x % 8))) & 0xFF


class Frame:

    def __init__(self, number):
        self.number = number
        self.rows = []
        self.closed = False
        self.cut = False

    def last_index(self):
        return len(self.rows) - 1 if self.closed else None


class Fill:

    def __init__(self, max_width=MAX_WIDTH):
        self.registers = Registers(max_width)
        self.frames = []
        self.row = None
        self.dropping = False
        self.width = None
        self.frame_rows = None
        self.border = None
        self.index = 0
        self.number = 0
        self.overflow = 0
        self.log = []

    def latch_due(self):
        return self.index == 0 or self.frame_rows == 0

    def start_row(self):
        # A new width ends a frame without end at the previous row. A new height alone is
        # latched below, and the frame keeps its row count.
        if self.index > 0 and self.frame_rows == 0 and (
                self.registers.values["LINE_WIDTH"] != self.width):
            frame = self.frames[-1]
            frame.rows[-1].last = True
            frame.closed = True
            self.index = 0
            self.log.append("row %d tagged last by a new width" % frame.rows[-1].number)
        if self.latch_due():
            self.width = self.registers.values["LINE_WIDTH"]
            self.frame_rows = self.registers.values["FRAME_ROWS"]
            self.border = self.registers.values["BORDER"]
        self.row = Row(self.number, self.index, self.width, self.border)

    def complete_row(self):
        row = self.row
        row.last = self.frame_rows > 0 and row.index >= self.frame_rows - 1
        if row.index == 0:
            self.frames.append(Frame(len(self.frames)))
        frame = self.frames[-1]
        frame.rows.append(row)
        if row.last:
            frame.closed = True
            self.index = 0
        else:
            self.index += 1
        self.number += 1
        self.row = None

    def word(self, data, eol):
        if self.dropping:
            if eol:
                self.dropping = False
            return
        if self.row is None:
            self.start_row()
        row = self.row
        row.data.append(data & ALL_ONES)

        # long row: complete at word W-1, drop up to the end of line
        if len(row.data) == row.words:
            if not eol:
                self.overflow |= OVERFLOW_LONG
                self.dropping = True
                self.log.append("row %d long" % row.number)
            self.complete_row()
            return

        # short row: pad with the last pixel of the word carrying eol
        if eol:
            last_pixel = (row.data[-1] >> 56) & 0xFF
            while len(row.data) < row.words:
                row.data.append(last_pixel * 0x0101010101010101)
            self.overflow |= OVERFLOW_SHORT
            self.log.append("row %d short" % row.number)
            self.complete_row()

    def reset(self):
        if self.row is not None:
            self.log.append("row %d dropped by fill reset" % self.row.number)
        self.row = None
        self.dropping = False

        # End the frame at the last complete row, which cuts it short. FRAME_CUT reports the
        # cut later, when the load side opens the frame's last line.
        if self.index >= 1:
            frame = self.frames[-1]
            frame.rows[-1].last = True
            frame.closed = True
            frame.cut = True
            self.log.append("row %d tagged last and cut by fill reset, %d rows" % (
                frame.rows[-1].number, len(frame.rows)))
        self.index = 0
        self.width = None
        self.frame_rows = None
        self.border = None


def pattern_words(base, words):
    # pixel x of a generated row is (base + x) mod 256
    result = []
    for w in range(words):
        value = 0
        for k in range(8):
            value |= ((base + 8 * w + k) & 0xFF) << (8 * k)
        result.append(value)
    return result


def parse_word(value):
    if isinstance(value, str):
        return int(value, 16)
    return int(value)


def fill_events(entries):
    # expand the fill entries of a case into words, register writes and resets
    generated = 0
    for entry in entries:
        if "write" in entry:
            for name, value in entry["write"].items():
                key = int(name, 16) if name.startswith("0x") else name
                yield ("write", key, int(value))
        elif "fill_reset" in entry:
            yield ("reset",)
        elif "words" in entry and isinstance(entry["words"], list):
            words = [parse_word(value) for value in entry["words"]]
            eol = entry.get("eol", True)
            for position, data in enumerate(words):
                yield ("word", data, eol and position == len(words) - 1)
        elif "rows" in entry:
            count = entry["rows"]
            words = entry["words"]
            step = entry.get("step", 37)
            base = entry.get("base", step * generated)
            eol_at = entry.get("eol_at", words - 1)
            sent = entry.get("sent", eol_at + 1)
            for number in range(count):
                data = pattern_words(base + step * number, max(words, sent))
                for position in range(sent):
                    yield ("word", data[position], position == eol_at)
            generated += count
        else:
            raise CaseError("fill entry not understood: %r" % (entry,))


def build_frames(entries, max_width=MAX_WIDTH):
    fill = Fill(max_width)
    writes = []
    for event in fill_events(entries):
        if event[0] == "write":
            accepted = fill.registers.write(event[1], event[2])
            writes.append((event[1], event[2], accepted))
        elif event[0] == "reset":
            fill.reset()
        else:
            fill.word(event[1], event[2])
    return fill


def clamp(value, low, high):
    return max(low, min(value, high))


def make_strip(frame, line, start_px):
    rows = frame.rows
    centre = rows[line]
    width = centre.width
    last = frame.last_index()
    strip = [0] * STRIP_BYTES

    # a run start at or past the width gives a zero strip
    if start_px >= width:
        return strip

    for k in range(WINDOW_ROWS):
        source = line + k - HALF
        outside = source < 0 or (last is not None and source > last)
        if outside and not centre.border & 1:
            for c in range(COLUMNS):
                strip[k * COLUMNS + c] = 0
            continue
        source = clamp(source, 0, len(rows) - 1 if last is None else last)
        row = rows[source]
        for c in range(COLUMNS):
            x = start_px - 4 + c
            if x < 0 or x >= width:
                if not centre.border & 2:
                    strip[k * COLUMNS + c] = 0
                    continue
                x = clamp(x, 0, width - 1)
            strip[k * COLUMNS + c] = row.pixel(x)
    return strip


def strip_hex(strip):
    # most significant byte first
    return "".join("%02x" % value for value in reversed(strip))


def command_stream(entries, line_width_of, max_width=MAX_WIDTH):
    # expand command entries; line programs need the width of each line's centre row
    for entry in entries:
        if "lines" in entry:
            runs = entry["runs"]
            for _ in range(entry["lines"]):
                width = line_width_of()
                if width is None:
                    yield ("stop",)
                    return
                ended = False
                for position, start in enumerate(runs):
                    limit = runs[position + 1] if position + 1 < len(runs) else None
                    run_start = 1
                    if position == 0 and entry.get("first_without_run_start", False):
                        run_start = 0
                    px = start
                    while True:
                        yield ("command", px, run_start)
                        run_start = 0
                        if px + 7 >= width - 1:
                            ended = True
                            break
                        px += 8
                        if limit is not None and px >= limit:
                            break
                    if ended:
                        break
        else:
            yield ("command", int(entry["start_px"]) & (max_width - 1), 1 if entry.get("run_start", 0) else 0)


def strip_data(record):
    # strips are formed on first use, so that long cases run quickly
    if "data" not in record:
        record["data"] = make_strip(record["source"], record["line"], record["start_px"])
    return record["data"]


class Load:

    def __init__(self, frames):
        self.frames = frames
        self.frame = 0
        self.line = 0
        self.active = False
        self.next_px = None
        self.width = None
        self.reports = []
        self.log = []

    def line_ready(self):
        if self.frame >= len(self.frames):
            return False
        frame = self.frames[self.frame]
        last = frame.last_index()
        needed = self.line + HALF if last is None else min(self.line + HALF, last)
        return needed < len(frame.rows)

    def next_width(self):
        # width of the line the next command would begin, None if it cannot start
        if self.active:
            return self.width
        if not self.line_ready():
            return None
        return self.frames[self.frame].rows[self.line].width

    def command(self, start_px, run_start):
        opened = not self.active
        if opened:
            if not self.line_ready():
                return None
            self.active = True
            run_start = 1
            self.width = self.frames[self.frame].rows[self.line].width
        frame = self.frames[self.frame]
        if not run_start:
            start_px = self.next_px
        record = {"frame": frame.number, "line": self.line, "start_px": start_px,
                  "source": frame}
        self.next_px = start_px + 8

        # Line 0 after a cut frame waits for the host to clear FRAME_CUT[0]. The last line of a
        # cut frame reports the cut as it opens, with the frame's row count.
        if opened and self.line == 0 and frame.number > 0 and self.frames[frame.number - 1].cut:
            record["after_cut"] = True
        if opened and frame.cut and self.line == frame.last_index():
            count = min(len(frame.rows), CUT_COUNT_LIMIT)
            self.reports.append({"frame": frame.number, "line": self.line, "count": count})
            record["cut_report"] = count
            self.log.append("frame %d line %d opens, FRAME_CUT reports %d rows" % (
                frame.number, self.line, count))

        # the strip with start_px + 7 >= width - 1 ends the line
        if start_px + 7 >= self.width - 1:
            record["ends_line"] = True
            self.active = False
            self.line += 1
            if frame.closed and self.line > frame.last_index():
                self.frame += 1
                self.line = 0
        return record


def case_max_width(case, max_width=None):
    """Return the maximum width of a case: its own max_width field, else the one given, else
    the base's. A case and a caller that disagree are an error."""
    own = case.get("max_width")
    if own is not None and max_width is not None and own != max_width:
        raise CaseError("the case is for lines of up to %d pixels, not %d" % (own, max_width))
    return check_max_width(own or max_width or MAX_WIDTH)


def run_case(case, max_width=None):
    max_width = case_max_width(case, max_width)
    fill = build_frames(case.get("fill", []), max_width)
    load = Load(fill.frames)
    strips = []
    commands = []
    pending = 0
    entries = case.get("commands", [])
    stream = command_stream(entries, load.next_width, max_width)
    for item in stream:
        if item[0] == "stop":
            pending += 1
            break
        start_px, run_start = item[1], item[2]
        record = load.command(start_px, run_start)
        if record is None:
            pending += 1
            break
        commands.append((start_px, run_start))
        strips.append(record)
    for item in stream:
        pending += 1
    return {"frames": fill.frames, "strips": strips, "commands": commands,
            "max_width": max_width, "pending": pending, "overflow": fill.overflow,
            "cuts": [report["count"] for report in load.reports], "reports": load.reports,
            "log": fill.log + load.log}


def write_outputs(case, result, directory, name):
    os.makedirs(directory, exist_ok=True)

    # fill stream as the testbench drives it
    with open(os.path.join(directory, name + ".fill.txt"), "w") as handle:
        for event in fill_events(case.get("fill", [])):
            if event[0] == "write":
                offset = event[1] if isinstance(event[1], int) else REGISTER_OFFSETS[event[1]]
                handle.write("write %02x %08x\n" % (offset, event[2] & 0xFFFFFFFF))
            elif event[0] == "reset":
                handle.write("fill_reset\n")
            else:
                handle.write("word %016x %d\n" % (event[1], 1 if event[2] else 0))

    # commands that the block accepts, then the expected strips
    with open(os.path.join(directory, name + ".commands.txt"), "w") as handle:
        for start_px, run_start in result["commands"]:
            handle.write("%d %d\n" % (start_px, run_start))
    with open(os.path.join(directory, name + ".strips.txt"), "w") as handle:
        for record in result["strips"]:
            handle.write(strip_hex(strip_data(record)) + "\n")

    summary = {
        "about": case.get("about", ""),
        "strips": len(result["strips"]),
        "pending_commands": result["pending"],
        "overflow": result["overflow"],
        "frame_cuts": result["cuts"],
        "frames": [{"rows": len(frame.rows), "closed": frame.closed, "cut": frame.cut,
                    "width": frame.rows[0].width}
                   for frame in result["frames"]],
        "cut_reports": result["reports"],
        "lines": [dict({"frame": record["frame"], "line": record["line"],
                        "start_px": record["start_px"]},
                       **{key: record[key] for key in ("cut_report", "after_cut") if key in record})
                  for record in result["strips"]],
        "log": result["log"],
    }
    with open(os.path.join(directory, name + ".expect.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")


# hand-worked expectations, written as tokens: "AA" one byte, "AA-BB" a rising range,
# "AAxN" a byte repeated N times
def expand(text):
    values = []
    for token in text.split():
        if "x" in token[2:]:
            byte, count = token.split("x", 1)
            values += [int(byte, 16)] * int(count)
        elif "-" in token:
            low, high = token.split("-")
            values += list(range(int(low, 16), int(high, 16) + 1))
        else:
            values.append(int(token, 16))
    if len(values) != COLUMNS:
        raise CaseError("expectation %r has %d bytes" % (text, len(values)))
    return values


def window(rows, order):
    strip = []
    for name in order:
        strip += expand(rows[name])
    return strip


def self_test_cases():
    cases = []

    # 8-pixel lines at the top and bottom of a three-row frame
    rows = {"0": "00x5 01-07 07x4", "1": "20x5 21-27 27x4", "2": "40x5 41-47 47x4"}
    cases.append({
        "name": "8-pixel lines, edge rows repeated",
        "fill": [{"write": {"LINE_WIDTH": 8, "FRAME_ROWS": 3, "BORDER": 3}},
                 {"rows": 3, "words": 1, "base": 0, "step": 0x20}],
        "commands": [{"start_px": 0, "run_start": 1}] * 4,
        "expect": [window(rows, "000001222"), window(rows, "000012222"),
                   window(rows, "000122222")],
        "pending": 1, "overflow": 0})

    # same frame with both border bits clear
    rows = {"0": "00x4 00-07 00x4", "1": "00x4 20-27 00x4", "2": "00x4 40-47 00x4",
            "z": "00x16"}
    cases.append({
        "name": "8-pixel lines, zero borders",
        "fill": [{"write": {"LINE_WIDTH": 8, "FRAME_ROWS": 3, "BORDER": 0}},
                 {"rows": 3, "words": 1, "base": 0, "step": 0x20}],
        "commands": [{"start_px": 0, "run_start": 1}] * 3,
        "expect": [window(rows, "zzzz012zz"), window(rows, "zzz012zzz"),
                   window(rows, "zz012zzzz")],
        "pending": 0, "overflow": 0})

    # start phases 0 to 7 at width 24, one-row frames
    runs = [
        ["00x5 01-0b", "04-13", "0c-17 17x4"],
        ["20x4 21-2c", "25-34", "2d-37 37x5"],
        ["40x3 41-4d", "46-55", "4e-57 57x6"],
        ["60x2 61-6e", "67-76", "6f-77 77x7"],
        ["80-8f", "88-97", "90-97 97x8"],
        ["a1-b0", "a9-b7 b7x1", "b1-b7 b7x9"],
        ["c2-d1", "ca-d7 d7x2", "d2-d7 d7x10"],
        ["e3-f2", "eb-f7 f7x3", "f3-f7 f7x11"],
    ]
    expect = []
    for phase in runs:
        for text in phase:
            expect.append(expand(text) * WINDOW_ROWS)
    cases.append({
        "name": "phases 0 to 7",
        "fill": [{"write": {"LINE_WIDTH": 24, "FRAME_ROWS": 1, "BORDER": 3}},
                 {"rows": 8, "words": 3, "base": 0, "step": 0x20}],
        "commands": [{"lines": 1, "runs": [phase]} for phase in range(8)],
        "expect": expect, "pending": 0, "overflow": 0})

    # 2,048-pixel lines: runs from 0 and 4, then a zero-border strip at the end
    zero = expand("00x16")
    last = expand("38-3f 00x8")
    cases.append({
        "name": "2,048-pixel lines",
        "fill": [{"write": {"LINE_WIDTH": 2048, "FRAME_ROWS": 1, "BORDER": 3}},
                 {"rows": 1, "words": 256, "base": 0},
                 {"rows": 1, "words": 256, "base": 0x80},
                 {"write": {"BORDER": 0}},
                 {"rows": 1, "words": 256, "base": 0x40}],
        "commands": [{"lines": 1, "runs": [0]}, {"lines": 1, "runs": [4]},
                     {"start_px": 2044, "run_start": 1}],
        "select": {0: expand("00x5 01-0b") * 9, 128: expand("fc-ff 00-0b") * 9,
                   255: expand("f4-ff ffx4") * 9, 256: expand("80-8f") * 9,
                   510: expand("70-7f") * 9, 511: expand("78-7f 7fx8") * 9,
                   512: zero * 4 + last + zero * 4},
        "strips": 513, "pending": 0, "overflow": 0})

    # The derivative for lines of up to 4,096 pixels: 4,096-pixel lines at the reset width,
    # runs from 0 and 4, then a zero-border strip at the end
    zero = expand("00x16")
    last = expand("38-3f 00x8")
    cases.append({
        "name": "4,096-pixel lines at the reset width",
        "max_width": 4096,
        "fill": [{"write": {"FRAME_ROWS": 1, "BORDER": 3}},
                 {"rows": 1, "words": 512, "base": 0},
                 {"rows": 1, "words": 512, "base": 0x80},
                 {"write": {"BORDER": 0}},
                 {"rows": 1, "words": 512, "base": 0x40}],
        "commands": [{"lines": 1, "runs": [0]}, {"lines": 1, "runs": [4]},
                     {"start_px": 4092, "run_start": 1}],
        "select": {0: expand("00x5 01-0b") * 9, 128: expand("fc-ff 00-0b") * 9,
                   255: expand("f4-ff 00-03") * 9, 511: expand("f4-ff ffx4") * 9,
                   512: expand("80-8f") * 9, 1022: expand("70-7f") * 9,
                   1023: expand("78-7f 7fx8") * 9, 1024: zero * 4 + last + zero * 4},
        "strips": 1025, "pending": 0, "overflow": 0})

    # The derivative's width range: 2,056 and 4,096 are taken, 4,104, 0x2008 and bit 31 are
    # not. The start_px field has 12 bits, so 2,056 lies past a 24-pixel line and 4,104 is 8.
    cases.append({
        "name": "4,096-pixel width range and start_px field",
        "max_width": 4096,
        "fill": [{"write": {"LINE_WIDTH": 2056, "FRAME_ROWS": 1, "BORDER": 3}},
                 {"write": {"LINE_WIDTH": 4104}}, {"write": {"LINE_WIDTH": 0x2008}},
                 {"write": {"LINE_WIDTH": 0x80000010}},
                 {"rows": 1, "words": 257, "base": 0},
                 {"write": {"LINE_WIDTH": 0x1007}}, {"write": {"LINE_WIDTH": 4104}},
                 {"rows": 1, "words": 512, "base": 0x10},
                 {"write": {"LINE_WIDTH": 24}},
                 {"rows": 2, "words": 3, "base": 0x20, "step": 0x20}],
        "commands": [{"start_px": 2052, "run_start": 1}, {"start_px": 4095, "run_start": 1},
                     {"start_px": 2056, "run_start": 1}, {"start_px": 4104, "run_start": 1}],
        "expect": [expand("00-07 07x8") * 9, expand("0b-0f 0fx11") * 9, [0] * STRIP_BYTES,
                   expand("44-53") * 9],
        "pending": 0, "overflow": 0})

    # short row padded, long row truncated, at width 24 in a four-row frame
    rows = {"0": None, "1": None, "2": None, "3": None}
    at_8 = {"0": "04-13", "1": "24-27 27x12", "2": "44-53", "3": "64-73"}
    at_16 = {"0": "0c-17 17x4", "1": "27x16", "2": "4c-57 57x4", "3": "6c-77 77x4"}
    cases.append({
        "name": "short and long rows",
        "fill": [{"write": {"LINE_WIDTH": 24, "FRAME_ROWS": 4, "BORDER": 3}},
                 {"rows": 1, "words": 3, "base": 0},
                 {"rows": 1, "words": 3, "base": 0x20, "eol_at": 0},
                 {"words": pattern_words(0x40, 3) + [0xEEEEEEEEEEEEEEEE, 0xDDDDDDDDDDDDDDDD]},
                 {"rows": 1, "words": 3, "base": 0x60}],
        "commands": [{"start_px": 16, "run_start": 1}, {"start_px": 8, "run_start": 1},
                     {"start_px": 0, "run_start": 0}],
        "expect": [window(at_16, "000001233"), window(at_8, "000012333"),
                   window(at_16, "000012333")],
        "pending": 0, "overflow": OVERFLOW_LONG | OVERFLOW_SHORT})

    # fill reset in mid-row cuts the frame at the last complete row, and a fill reset
    # after the last row of a frame cuts nothing
    rows = {"0": "04-0f 0fx4", "1": "24-2f 2fx4", "2": "44-4f 4fx4",
            "a": "84-8f 8fx4", "b": "a4-af afx4", "c": "c4-cf cfx4", "d": "e4-ef efx4"}
    cases.append({
        "name": "fill reset in mid-row",
        "fill": [{"write": {"LINE_WIDTH": 16, "FRAME_ROWS": 0, "BORDER": 3}},
                 {"rows": 3, "words": 2, "base": 0, "step": 0x20},
                 {"words": [0xEEEEEEEEEEEEEEEE], "eol": False},
                 {"fill_reset": True},
                 {"write": {"FRAME_ROWS": 2}},
                 {"rows": 2, "words": 2, "base": 0x80, "step": 0x20},
                 {"fill_reset": True},
                 {"rows": 2, "words": 2, "base": 0xc0, "step": 0x20}],
        "commands": [{"start_px": 8, "run_start": 1}] * 7,
        "expect": [window(rows, "000001222"), window(rows, "000012222"),
                   window(rows, "000122222"), window(rows, "aaaaabbbb"),
                   window(rows, "aaaabbbbb"), window(rows, "cccccdddd"),
                   window(rows, "ccccddddd")],
        "pending": 0, "overflow": 0, "cuts": [3]})

    # latching: ignored width writes, a write in mid-frame, runs and first commands
    at_8 = {"0": "04-0f 0fx4", "1": "24-2f 2fx4"}
    at_0 = {"0": "00x5 01-0b", "1": "20x5 21-2b"}
    at_4 = {"0": "00-0f", "1": "20-2f"}
    at_12 = {"0": "08-0f 0fx8", "1": "28-2f 2fx8"}
    narrow = {"0": "40x5 41-47 47x4", "1": "60x5 61-67 67x4"}
    cases.append({
        "name": "configuration latched at frame start",
        "fill": [{"write": {"LINE_WIDTH": 0x17}}, {"write": {"LINE_WIDTH": 4}},
                 {"write": {"LINE_WIDTH": 2056}}, {"write": {"LINE_WIDTH": 0x1010}},
                 {"write": {"FRAME_ROWS": 2, "BORDER": 3}},
                 {"rows": 1, "words": 2, "base": 0},
                 {"write": {"LINE_WIDTH": 8}},
                 {"rows": 1, "words": 2, "base": 0x20},
                 {"rows": 2, "words": 1, "base": 0x40, "step": 0x20}],
        "commands": [{"start_px": 8, "run_start": 0}, {"start_px": 0, "run_start": 1},
                     {"start_px": 4, "run_start": 1}, {"start_px": 99, "run_start": 0},
                     {"start_px": 0, "run_start": 1}, {"start_px": 0, "run_start": 1}],
        "expect": [window(at_8, "000001111"), window(at_0, "000011111"),
                   window(at_4, "000011111"), window(at_12, "000011111"),
                   window(narrow, "000001111"), window(narrow, "000011111")],
        "pending": 0, "overflow": 0})

    # a new width ends a frame without end at the previous row
    rows = {"0": "00x5 01-0b", "1": "20x5 21-2b", "2": "40x5 41-4b", "3": "60x5 61-6b",
            "4": "80x5 81-8b", "a": "a0x5 a1-a7 a7x4", "b": "a8x5 a9-af afx4",
            "c": "b0x5 b1-b7 b7x4", "d": "b8x5 b9-bf bfx4", "e": "c0x5 c1-c7 c7x4"}
    cases.append({
        "name": "width change in an endless frame",
        "fill": [{"write": {"LINE_WIDTH": 16, "FRAME_ROWS": 0, "BORDER": 3}},
                 {"rows": 5, "words": 2, "base": 0, "step": 0x20},
                 {"write": {"LINE_WIDTH": 8}},
                 {"rows": 5, "words": 1, "base": 0xa0, "step": 0x08}],
        "commands": [{"lines": 5, "runs": [0]}, {"start_px": 0, "run_start": 1}],
        "select": {2: window(rows, "000012344"), 8: window(rows, "012344444"),
                   10: window(rows, "aaaaabcde")},
        "strips": 11, "pending": 0, "overflow": 0, "cuts": []})

    # A height latched in a frame without end keeps its row count. Row 3 latches 2 and is
    # already past row 1, so it ends the frame. Row 1 of the next endless frame latches 4,
    # and that frame ends with row 3.
    rows = {}
    for i in range(11):
        rows["%x" % i] = "%02xx5 %02x-%02x %02xx4" % (0x10 * i, 0x10 * i + 1, 0x10 * i + 7,
                                                       0x10 * i + 7)
    cases.append({
        "name": "height latched in an endless frame",
        "fill": [{"write": {"LINE_WIDTH": 8, "FRAME_ROWS": 0, "BORDER": 3}},
                 {"rows": 3, "words": 1, "base": 0, "step": 0x10},
                 {"write": {"FRAME_ROWS": 2}},
                 {"rows": 3, "words": 1, "base": 0x30, "step": 0x10},
                 {"write": {"FRAME_ROWS": 0}},
                 {"rows": 1, "words": 1, "base": 0x60},
                 {"write": {"FRAME_ROWS": 4}},
                 {"rows": 3, "words": 1, "base": 0x70, "step": 0x10},
                 {"write": {"FRAME_ROWS": 1}},
                 {"rows": 1, "words": 1, "base": 0xa0}],
        "commands": [{"start_px": 0, "run_start": 1}] * 11,
        "expect": [window(rows, "000001233"), window(rows, "000012333"),
                   window(rows, "000123333"), window(rows, "001233333"),
                   window(rows, "444445555"), window(rows, "444455555"),
                   window(rows, "666667899"), window(rows, "666678999"),
                   window(rows, "666789999"), window(rows, "667899999"),
                   window(rows, "aaaaaaaaa")],
        "pending": 0, "overflow": 0, "cuts": []})

    # a new border alone applies from the next row, in the same frame
    rows = {"z": "00x16"}
    for i in range(8):
        rows[str(i)] = "%02xx5 %02x-%02x %02xx4" % (0x10 * i, 0x10 * i + 1, 0x10 * i + 7, 0x10 * i + 7)
        rows["n" + str(i)] = "00x4 %02x-%02x 00x4" % (0x10 * i, 0x10 * i + 7)
    cases.append({
        "name": "border change in an endless frame",
        "fill": [{"write": {"LINE_WIDTH": 8, "FRAME_ROWS": 0, "BORDER": 3}},
                 {"rows": 3, "words": 1, "base": 0, "step": 0x10},
                 {"write": {"BORDER": 0}},
                 {"rows": 5, "words": 1, "base": 0x30, "step": 0x10}],
        "commands": [{"start_px": 0, "run_start": 1}] * 5,
        "select": {2: window(rows, "000123456"),
                   3: expand(rows["z"]) + sum((expand(rows["n" + str(i)]) for i in range(8)), [])},
        "strips": 4, "pending": 1, "overflow": 0, "cuts": []})

    # Run starts at the width, 3 and 4 past it, at 2,047 and past the width after a run give
    # zero strips that end their lines, with either border setting
    zero = [0] * STRIP_BYTES
    rows = {"z": "00x16", "0": "00x4 80-8b", "1": "00x4 a0-ab", "2": "00x4 c0-cb",
            "a": "84-8f 00x4", "b": "a4-af 00x4", "c": "c4-cf 00x4"}
    cases.append({
        "name": "run starts at or past the width",
        "fill": [{"write": {"LINE_WIDTH": 16, "FRAME_ROWS": 3, "BORDER": 3}},
                 {"rows": 3, "words": 2, "base": 0, "step": 0x20},
                 {"write": {"BORDER": 0}},
                 {"rows": 3, "words": 2, "base": 0x80, "step": 0x20}],
        "commands": [{"start_px": 16, "run_start": 1}, {"start_px": 19, "run_start": 1},
                     {"start_px": 20, "run_start": 0}, {"start_px": 2047, "run_start": 1},
                     {"start_px": 0, "run_start": 1}, {"start_px": 17, "run_start": 1},
                     {"start_px": 0, "run_start": 1}, {"start_px": 8, "run_start": 0}],
        "expect": [zero, zero, zero, zero, window(rows, "zzz012zzz"), zero,
                   window(rows, "zz012zzzz"), window(rows, "zzabczzzz")],
        "pending": 0, "overflow": 0, "cuts": []})

    # Two cuts in a row: each is reported when its frame's last line opens, in turn, and the
    # frame after each cut starts with its own row 0
    rows = {"0": "c0x5 c1-cb", "1": "e0x5 e1-eb"}
    cases.append({
        "name": "two cuts in a row",
        "fill": [{"write": {"LINE_WIDTH": 16, "FRAME_ROWS": 100, "BORDER": 3}},
                 {"rows": 5, "words": 2, "base": 0, "step": 0x10},
                 {"words": [0xEEEEEEEEEEEEEEEE], "eol": False},
                 {"fill_reset": True},
                 {"rows": 3, "words": 2, "base": 0x60, "step": 0x10},
                 {"words": [0xDDDDDDDDDDDDDDDD], "eol": False},
                 {"fill_reset": True},
                 {"write": {"FRAME_ROWS": 2}},
                 {"rows": 2, "words": 2, "base": 0xc0, "step": 0x20}],
        "commands": [{"lines": 10, "runs": [0]}],
        "select": {16: window(rows, "000001111")},
        "strips": 20, "pending": 0, "overflow": 0, "cuts": [5, 3],
        "reports": [(0, 4), (1, 2)], "after_cut": [10, 16]})

    # a cut whose frame's last line is never opened is not reported
    cases.append({
        "name": "cut frame without its last line",
        "fill": [{"write": {"LINE_WIDTH": 8, "FRAME_ROWS": 0, "BORDER": 3}},
                 {"rows": 4, "words": 1, "base": 0, "step": 0x10},
                 {"fill_reset": True}],
        "commands": [{"start_px": 0, "run_start": 1}] * 3,
        "select": {}, "strips": 3, "pending": 0, "overflow": 0, "cuts": []})

    # the count of a cut frame saturates at 65,535 rows
    rows = CUT_COUNT_LIMIT + 5
    cases.append({
        "name": "FRAME_CUT count at saturation",
        "fill": [{"write": {"LINE_WIDTH": 8, "FRAME_ROWS": 0, "BORDER": 3}},
                 {"rows": rows, "words": 1, "base": 0, "step": 1},
                 {"fill_reset": True}],
        "commands": [{"lines": rows, "runs": [0]}],
        "select": {}, "strips": rows, "pending": 0, "overflow": 0, "cuts": [CUT_COUNT_LIMIT],
        "reports": [(0, rows - 1)]})

    return cases


def check_case(case):
    result = run_case(case)
    strips = result["strips"]
    problems = []
    if "expect" in case:
        wanted = dict(enumerate(case["expect"]))
        count = len(case["expect"])
    else:
        wanted = case["select"]
        count = case["strips"]
    if len(strips) != count:
        problems.append("%d strips, expected %d" % (len(strips), count))
    for number, expected in sorted(wanted.items()):
        if number >= len(strips):
            break
        if strip_data(strips[number]) != expected:
            problems.append("strip %d (frame %d line %d start_px %d): got %s, expected %s" % (
                number, strips[number]["frame"], strips[number]["line"],
                strips[number]["start_px"], strip_hex(strip_data(strips[number])),
                strip_hex(expected)))
    if result["pending"] != case["pending"]:
        problems.append("%d commands pending, expected %d" % (result["pending"], case["pending"]))
    if result["overflow"] != case["overflow"]:
        problems.append("OVERFLOW %d, expected %d" % (result["overflow"], case["overflow"]))
    if "cuts" in case and result["cuts"] != case["cuts"]:
        problems.append("FRAME_CUT counts %r, expected %r" % (result["cuts"], case["cuts"]))
    reported = [(report["frame"], report["line"]) for report in result["reports"]]
    if "reports" in case and reported != case["reports"]:
        problems.append("FRAME_CUT reported at frame and line %r, expected %r" % (
            reported, case["reports"]))
    held = [number for number, record in enumerate(strips) if record.get("after_cut")]
    if "after_cut" in case and held != case["after_cut"]:
        problems.append("strips after a cut %r, expected %r" % (held, case["after_cut"]))
    return problems


def self_test(directory):
    failed = 0
    cases = self_test_cases()
    for number, case in enumerate(cases, 1):
        problems = check_case(case)
        status = "ok" if not problems else "FAIL"
        print("case %d/%d %s: %s" % (number, len(cases), case["name"], status), flush=True)
        for problem in problems:
            print("  " + problem)
        failed += 1 if problems else 0

    # stored cases must still run and agree with their recorded results
    checked = len(cases)
    if directory and os.path.isdir(directory):
        for name in sorted(os.listdir(directory)):
            if not name.endswith(".json"):
                continue
            with open(os.path.join(directory, name)) as handle:
                case = json.load(handle)
            result = run_case(case)
            problems = []
            if not case.get("about"):
                problems.append("no about line")
            recorded = case.get("results", {})
            for key, value in (("strips", len(result["strips"])),
                               ("pending_commands", result["pending"]),
                               ("overflow", result["overflow"]),
                               ("frame_cuts", result["cuts"])):
                if key in recorded and recorded[key] != value:
                    problems.append("%s %s, recorded %s" % (key, value, recorded[key]))
            status = "ok" if not problems else "FAIL"
            print("stored case %s: %d strips, %s" % (name, len(result["strips"]), status),
                  flush=True)
            for problem in problems:
                print("  " + problem)
            checked += 1
            failed += 1 if problems else 0

    print("%d passed, %d failed" % (checked - failed, failed))
    if failed:
        print("MODEL FAIL")
        return 1
    print("MODEL PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="lbuf reference model")
    parser.add_argument("--self-test", action="store_true",
                        help="check the model against hand-worked cases")
    parser.add_argument("--cases", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"),
        help="folder of stored cases checked by --self-test")
    parser.add_argument("--case", help="JSON case to run")
    parser.add_argument("--max-width", type=int,
                        help="longest line in pixels for --case, %d unless the case gives its own" % MAX_WIDTH)
    parser.add_argument("--out", default="build/model/cases",
                        help="folder for the fill, command and strip files of --case")
    arguments = parser.parse_args()

    # each case of the self-test carries its own maximum width
    if arguments.self_test:
        if arguments.max_width is not None:
            parser.error("--max-width applies to --case only")
        return self_test(arguments.cases)
    if arguments.case:
        with open(arguments.case) as handle:
            case = json.load(handle)
        name = os.path.splitext(os.path.basename(arguments.case))[0]
        print("running %s" % arguments.case, flush=True)
        try:
            result = run_case(case, arguments.max_width)
        except CaseError as error:
            print("%s: %s" % (name, error))
            return 1
        write_outputs(case, result, arguments.out, name)
        print("%s: %d strips, %d commands pending, OVERFLOW %d, lines of up to %d pixels, files in %s" % (
            name, len(result["strips"]), result["pending"], result["overflow"], result["max_width"],
            arguments.out))
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())

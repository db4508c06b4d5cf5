# lbuf pin order tables
import argparse
import difflib
import hashlib
import re
import sys
import textwrap

EDGES = ["north", "east", "south", "west", "area"]
HEADER = ["name", "edge", "index", "layer", "x_um", "y_um"]
BEGIN = ".. begin generated pin order"
END = ".. end generated pin order"
NAME = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$")
COLUMNS = [
    ("Edge", 5),
    ("Layer", 9),
    ("Pins", 5),
    ("Ports", 28),
    ("West or south end", 18),
    ("Place (um)", 22),
    ("Pitch (um)", 14),
    ("Notes", 24),
]


def fail(message):
    print(f"pin_tables: FAIL, {message}", flush=True)
    sys.exit(1)


class Pin:
    def __init__(self, name, edge, index, layer, x, y):
        self.name = name
        self.edge = edge
        self.index = index
        self.layer = layer
        self.x = x
        self.y = y
        base, bit = NAME.match(name).groups()
        self.base = base
        self.bit = None if bit is None else int(bit)
        self.along = y if edge in ("east", "west") else x
        self.across = x if edge in ("east", "west") else y


def read_table(path):
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        fail(f"cannot read the pin table {path}: {error.strerror}")
    if not lines or lines[0].split() != HEADER:
        fail(f"{path}:1: the header is not '{' '.join(HEADER)}'")

    # Parse every row, refusing any that is not exactly a pin
    pins = {edge: [] for edge in EDGES}
    rows_of = {edge: [] for edge in EDGES}
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        try:
            name, edge, index, layer, x, y = words
            if not NAME.match(name) or edge not in EDGES:
                raise ValueError
            pin = Pin(name, edge, int(index), layer, float(x), float(y))
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line}'")
        pins[edge].append((number, pin))
        rows_of[edge].append(" ".join(words))

    # Check that each edge counts from 1 in order along the edge
    for edge in EDGES:
        for position, (number, pin) in enumerate(pins[edge], start=1):
            if pin.index != position:
                fail(f"{path}:{number}: {pin.name} has index {pin.index} on the {edge} edge, expected {position}")
            if position > 1 and pin.along < pins[edge][position - 2][1].along - 1e-6:
                fail(f"{path}:{number}: {pin.name} lies before the pin of index {position - 1} on the {edge} edge")
        pins[edge] = [pin for _, pin in pins[edge]]
    return pins, rows_of


def group_key(name):
    # Relate single ports by their first word, ignoring clock and reset prefixes
    key = re.sub(r"^(clk|rst)_", "", name)
    key = re.sub(r"_n$", "", key)
    return key.split("_")[0].lower()


def steps_of(pins):
    bits = [pin.bit for pin in pins]
    return {b - a for a, b in zip(bits, bits[1:])}


def stack_end(pins, start):
    # Find the end of the shapes of one port stacked at one place along the edge
    end = start + 1
    while end < len(pins) and pins[end].name == pins[start].name and abs(pins[end].along - pins[start].along) < 1e-6:
        end += 1
    return end


def free(pins, index):
    return index < len(pins) and stack_end(pins, index) == index + 1


def interleave_at(pins, start):
    # Find buses or repeated ports that take turns pin by pin from start, three turns at least
    for period in (2, 3, 4):
        heads = pins[start:start + period]
        if len(heads) < period or len({pin.base for pin in heads}) < period \
                or not all(free(pins, start + offset) for offset in range(period)):
            continue
        if len({pin.layer for pin in heads}) > 1:
            continue
        end = start + period
        while free(pins, end) and pins[end].base == pins[end - period].base and pins[end].layer == heads[0].layer:
            end += 1
        if end - start < 3 * period:
            continue
        members = [pins[start + offset:end:period] for offset in range(period)]
        good = True
        for member in members:
            steps = steps_of(member) if member[0].bit is not None else {0}
            if len(steps) != 1 or steps.pop() not in ((1, -1) if member[0].bit is not None else (0,)):
                good = False
        if good:
            return end, members
    return None


def split_rows(pins):
    # Cut an edge into runs of one bus, interleaved runs and groups of related single ports
    rows = []
    start = 0
    while start < len(pins):
        end = stack_end(pins, start)
        if end > start + 1:
            rows.append({"pins": pins[start:end], "members": [pins[start:end]]})
            start = end
            continue
        found = interleave_at(pins, start)
        if found:
            end, members = found
            rows.append({"pins": pins[start:end], "members": members})
            start = end
            continue
        first = pins[start]
        end = start + 1
        if first.bit is not None:
            step = None
            while free(pins, end) and pins[end].base == first.base and pins[end].bit is not None \
                    and pins[end].layer == first.layer:
                this = pins[end].bit - pins[end - 1].bit
                if this not in (1, -1) or (step is not None and this != step):
                    break
                step = this
                if interleave_at(pins, end):
                    break
                end += 1
        else:
            while free(pins, end) and pins[end].bit is None and pins[end].layer == first.layer \
                    and group_key(pins[end].name) == group_key(first.name) and not interleave_at(pins, end):
                end += 1
        rows.append({"pins": pins[start:end], "members": [pins[start:end]]})
        start = end

    # Let lone single ports next to each other share a row
    merged = []
    for row in rows:
        lone = len(row["pins"]) == 1 and row["pins"][0].bit is None
        if lone and merged and merged[-1].get("lone") and merged[-1]["pins"][-1].layer == row["pins"][0].layer:
            merged[-1]["pins"] += row["pins"]
            merged[-1]["members"][0] += row["pins"]
            continue
        merged.append(dict(row, lone=lone))
    return merged


def number(value):
    text = f"{value:,.3f}"
    return text[:-1] if text.endswith("0") else text


def names(pins):
    listed = []
    for pin in pins:
        if pin.name not in listed:
            listed.append(pin.name)
    return listed


def port_text(member):
    first = member[0]
    if first.bit is None:
        return ", ".join(f"``{name}``" for name in names(member))
    bits = [pin.bit for pin in member]
    return f"``{first.base}[{max(bits)}:{min(bits)}]``" if len(bits) > 1 else f"``{first.name}``"


def spacing_text(spacings):
    values = [round(value, 3) for value in spacings]
    if len(set(values)) == 1:
        return number(values[0])
    for period in (2, 3, 4):
        if len(values) >= 2 * period and all(values[i] == values[i - period] for i in range(period, len(values))):
            return ", ".join(number(value) for value in values[:period]) + " repeating"
    mean = sum(values) / len(values)
    link = "or" if len(set(values)) == 2 else "to"
    return f"{number(min(values))} {link} {number(max(values))}, mean {number(mean)}"


def describe(row, edge):
    pins = row["pins"]
    members = row["members"]
    axis = "y" if edge in ("east", "west") else "x"
    other = "x" if axis == "y" else "y"
    first, last = pins[0], pins[-1]
    cells = {
        "Edge": edge.capitalize(),
        "Layer": first.layer,
        "Pins": f"{len(pins):,}",
        "Ports": ", ".join(port_text(member) for member in members),
        "West or south end": f"``{first.name}``",
        "Pitch (um)": "",
        "Notes": "",
    }
    notes = []

    # Give the place along the edge, or across it for shapes stacked at one place
    if abs(last.along - first.along) < 1e-6:
        cells["Place (um)"] = f"{axis} {number(first.along)}"
        if len(pins) > 1:
            spots = [number(pin.across) for pin in pins]
            notes.append(f"{len(pins)} shapes at {other} " + ", ".join(spots[:-1]) + f" and {spots[-1]}")
        cells["Notes"] = " ".join(notes)
        return cells
    cells["Place (um)"] = f"{axis} {number(first.along)} to {number(last.along)}"

    # Take the usual pitch from the spacings, and name any spacing well above it a gap
    spacings = [b.along - a.along for a, b in zip(pins, pins[1:])]
    usual = sorted(spacings)[len(spacings) // 2]
    gaps = [index for index, spacing in enumerate(spacings) if spacing > 1.5 * usual + 1e-6]
    regular = [spacing for index, spacing in enumerate(spacings) if index not in gaps]
    cells["Pitch (um)"] = spacing_text(regular)
    for index in gaps:
        a, b = pins[index], pins[index + 1]
        notes.append(f"gap of {number(spacings[index])} from ``{a.name}`` at {axis} {number(a.along)} "
                     f"to ``{b.name}`` at {number(b.along)}")

    if len(members) > 1:
        turns = " and ".join(f"``{member[0].base}``" for member in members)
        notes.append(f"{turns} alternate")
    if len({round(pin.across, 3) for pin in pins}) > 1 and edge != "area":
        notes.append(f"{other} varies from {number(min(p.across for p in pins))} to {number(max(p.across for p in pins))}")
    cells["Notes"] = ", ".join(notes)
    return cells


def grid_table(rows):
    # Wrap each cell to its column and draw an RST grid table
    widths = []
    for title, limit in COLUMNS:
        texts = [title] + [row[title] for row in rows]
        longest_word = max(len(word) for text in texts for word in text.split() or [""])
        longest_line = max(len(text) for text in texts)
        widths.append(max(longest_word, min(limit, longest_line)))

    def wrap(text, width):
        return textwrap.wrap(text, width, break_long_words=False, break_on_hyphens=False) or [""]

    def line(fill):
        return "+" + "+".join(fill * (width + 2) for width in widths) + "+"

    def body(cells):
        wrapped = [wrap(cell, width) for cell, width in zip(cells, widths)]
        height = max(len(lines) for lines in wrapped)
        out = []
        for index in range(height):
            parts = [(lines[index] if index < len(lines) else "").ljust(width) for lines, width in zip(wrapped, widths)]
            out.append("| " + " | ".join(parts) + " |")
        return out

    lines = [line("-")] + body([title for title, _ in COLUMNS]) + [line("=")]
    for row in rows:
        lines += body([row[title] for title, _ in COLUMNS]) + [line("-")]
    return lines


def region_text(pins, rows_of, revision, edges):
    rows = []
    for edge in edges:
        if not pins[edge]:
            rows.append({"Edge": edge.capitalize(), "Layer": "", "Pins": "0", "Ports": "none",
                         "West or south end": "", "Place (um)": "", "Pitch (um)": "", "Notes": ""})
            continue
        for row in split_rows(pins[edge]):
            rows.append(describe(row, edge))
    sentence = f"The table below is generated by ``flow/pin_tables.py`` from the pin table of the {revision} revision."

    # Record a digest of the rows tabulated, since a pin can move without changing the summary
    digest = hashlib.sha256("\n".join(row for edge in edges for row in rows_of[edge]).encode()).hexdigest()
    scope = f"the {edges[0]} edge" if len(edges) == 1 else "edges " + ", ".join(edges[:-1]) + f" and {edges[-1]}"
    comment = f".. sha256 of the pin table rows of {scope}: {digest}"
    return [sentence, "", comment, ""] + grid_table(rows), len(rows)


def find_region(lines, path):
    begins = [index for index, line in enumerate(lines) if line.startswith(BEGIN)]
    ends = [index for index, line in enumerate(lines) if line.rstrip() == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        fail(f"{path} needs exactly one '{BEGIN} ...' line and one '{END}' line after it")
    return begins[0], ends[0]


def main():
    parser = argparse.ArgumentParser(description="Write or check the pin order table of a document")
    parser.add_argument("table", help="pin table written by flow/pin_order.py")
    parser.add_argument("document", help="RST document that holds the generated region")
    parser.add_argument("--revision", required=True, help="revision named in the region, such as base or ECO")
    parser.add_argument("--edge", action="append", choices=EDGES, help="edge to tabulate, every edge if not given")
    parser.add_argument("--check", action="store_true", help="compare the region with the table instead of writing it")
    options = parser.parse_args()
    edges = options.edge or EDGES

    # Build the region from the pin table
    pins, rows_of = read_table(options.table)
    print(f"pin_tables: read {options.table}, " +
          ", ".join(f"{edge} {len(pins[edge])}" for edge in EDGES), flush=True)
    generated, count = region_text(pins, rows_of, options.revision, edges)

    # Find the region of the document
    try:
        with open(options.document) as channel:
            lines = channel.read().split("\n")
    except OSError as error:
        fail(f"cannot read {options.document}: {error.strerror}")
    begin, end = find_region(lines, options.document)
    wanted = [""] + generated + [""]
    present = lines[begin + 1:end]

    # Compare, or replace the region's content
    if options.check:
        if present == wanted:
            print(f"pin_tables: PASS, the table in {options.document} ({count} rows) matches {options.table}", flush=True)
            return
        difference = list(difflib.unified_diff(present, wanted, "document", "pin table", lineterm="", n=0))
        for text in difference[:40]:
            print(text, flush=True)
        if len(difference) > 40:
            print(f"... {len(difference) - 40} more lines of difference", flush=True)
        fail(f"the table in {options.document} differs from {options.table}, run make pin-tables")
    lines[begin + 1:end] = wanted
    with open(options.document, "w") as channel:
        channel.write("\n".join(lines))
    print(f"pin_tables: wrote {count} rows from {options.table} into {options.document}", flush=True)


if __name__ == "__main__":
    main()

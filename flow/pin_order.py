# lbuf pin order
import re
import sys

EDGES = ["north", "east", "south", "west", "area"]


def fail(message):
    print(f"pin_order: {message}", flush=True)
    sys.exit(1)


def place(box, origin, orientation):
    x1, y1, x2, y2 = box
    turns = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (-y, x),
        "W": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x),
        "FW": lambda x, y: (-y, -x),
    }
    turn = turns[orientation]
    corners = [turn(x1, y1), turn(x2, y2)]
    xs = [x + origin[0] for x, _ in corners]
    ys = [y + origin[1] for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    with open(path) as channel:
        text = channel.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"no PINS section in {path}")
    # Collect each pin's shapes, placed by the origin and orientation of its port
    pins = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = []
        pending = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                numbers = [int(value) for value in words[index + 3:index + 10] if value.lstrip("-").isdigit()]
                if len(numbers) < 4:
                    fail(f"pin {name} has a shape that is not a rectangle")
                pending.append((layer, numbers[:4]))
                index += 2
            elif word in ("FIXED", "PLACED", "COVER"):
                origin = (int(words[index + 2]), int(words[index + 3]))
                orientation = words[index + 5]
                for layer, box in pending:
                    shapes.append((layer, place(box, origin, orientation)))
                pending = []
                index += 6
            else:
                index += 1
        if pending or not shapes:
            fail(f"pin {name} is not placed")
        pins.append((name, use, shapes))
    return units, die, pins


def edge_of(box, die):
    x1, y1, x2, y2 = box
    # Name the die edge that the shape touches, or the area for a strap inside
    touched = []
    if y2 >= die[3]:
        touched.append("north")
    if x2 >= die[2]:
        touched.append("east")
    if y1 <= die[1]:
        touched.append("south")
    if x1 <= die[0]:
        touched.append("west")
    if len(touched) > 1:
        return None
    return touched[0] if touched else "area"


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_order.py DEF TABLE")
    units, die, pins = read_def(sys.argv[1])

    # Sort every pin shape onto its edge, in microns from the die's lower-left corner
    rows = {edge: [] for edge in EDGES}
    for name, use, shapes in pins:
        for layer, box in shapes:
            edge = edge_of(box, die)
            if edge is None:
                fail(f"pin {name} touches two edges")
            if edge == "area" and use == "SIGNAL":
                fail(f"signal pin {name} is not on an edge")
            x = ((box[0] + box[2]) / 2 - die[0]) / units
            y = ((box[1] + box[3]) / 2 - die[1]) / units
            rows[edge].append((name, layer, x, y))

    # Number each edge from its west or south end
    table = [("name", "edge", "index", "layer", "x_um", "y_um")]
    for edge in EDGES:
        along = 1 if edge in ("east", "west") else 0
        ordered = sorted(rows[edge], key=lambda row: (row[2 + along], row[3 - along], row[0]))
        for index, (name, layer, x, y) in enumerate(ordered, start=1):
            table.append((name, edge, str(index), layer, f"{x:.3f}", f"{y:.3f}"))
        if ordered:
            print(f"pin_order: {edge} {len(ordered)} pins", flush=True)

    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    with open(sys.argv[2], "w") as channel:
        for row in table:
            channel.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    print(f"pin_order: wrote {sys.argv[2]}, {len(table) - 1} rows", flush=True)


if __name__ == "__main__":
    main()

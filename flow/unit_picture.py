# lbuf unit pictures
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

BY_NETS = "by nets"
HIDDEN = "hidden"
SPARE = "spare cells"
TREES = "clocks, resets and test"

# Legend order, with the colour of each group
GROUPS = [
    ("fill FIFO", 0xD62728),
    ("fill control", 0xF7B6D2),
    ("registers", 0x8C564B),
    ("load unit", 0x9467BD),
    ("rotate-merge", 0x2CA02C),
    ("window shifter", 0x17BECF),
    ("output buffer", 0x1F77B4),
    ("banks", 0xFF7F0E),
    (TREES, 0x303030),
    (SPARE, 0xFFD21F),
    ("between units", 0xC8C8C8),
]
COLOURS = dict(GROUPS)
SRAM_FILL = 0xEDEDED
SRAM_FRAME = 0x505050
DIE_FRAME = 0x000000
TEXT_COLOUR = 0x000000
REGION_COLOUR = 0x606060
MOVED_COLOUR = 0xD62728
MOVED_PIN_COLOUR = 0x1F77B4
SPARE_FRAME = 0x6B5500
USED_COLOUR = 0xD62728
JOINED_COLOUR = 0x8C8C8C
WIRE_COLOURS = {"Metal2": 0x1F4FE0, "Metal3": 0x00A050}

# Unit of each top-level instance of the RTL
HIERARCHY = [
    (r"u_fill_fifo", "fill FIFO"),
    (r"u_fill_ctrl", "fill control"),
    (r"u_regs", "registers"),
    (r"u_load_unit", "load unit"),
    (r"u_rotate_merge", "rotate-merge"),
    (r"u_window_shifter", "window shifter"),
    (r"u_out_buffer", "output buffer"),
    (r"g_bank\[\d\]", "banks"),
    (r"u_reset_(core|fifo_fill|reg)|u_gate_(write|load|bank)", TREES),
]

# Cells without hierarchy in their names: synthesized logic, the flow's buffers and hold
# cells, the clock tree, fill and antenna diodes
FLAT = [
    (r"_\d+_", BY_NETS),
    (r"(load_slew|fanout|rebuffer|max_cap|remap|input|output|wire)\d+", BY_NETS),
    (r"(hold|sram_hold)\d+|write_data_hold_\d+", BY_NETS),
    (r"clkbuf_\w+|sram_clock\d+|capture_clock\d+", TREES),
    (r"clockgate\\?\$_\d+|gated_clock\d+", TREES),
    (r"(test_mode|scan_en|reset)_tree_(\d+_\d+|repeater_\d+|split_\d+)", TREES),
    (r"FILLER_\d+_\d+|ANTENNA_\d+", HIDDEN),
]

# Pin groups take the colour of the unit that their port serves
PIN_GROUPS = [
    (r"ld_\w+(\[\d+\])?", "load unit"),
    (r"win_\w+(\[\d+\])?", "output buffer"),
    (r"fill_\w+(\[\d+\])?", "fill FIFO"),
    (r"reg_\w+(\[\d+\])?", "registers"),
    (r"clk_\w+|rst_\w+|scan_\w+(\[\d+\])?|test_mode", TREES),
]

# Scan data and clock pins join cells of different units, so they carry no vote
SKIPPED_PINS = {"SCD", "CLK", "A_CLK"}


def fail(message):
    print(f"unit_picture: FAIL, {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"unit_picture: {message}", flush=True)


def tcl_value(settings, name, depth=0):
    found = re.search(rf"^set\s+{name}\s+(\S+)\s*$", settings, re.M)
    if not found or depth > 8:
        fail(f"no plain value for {name} in the settings")
    value = found.group(1)

    def environment(match):
        if match.group(1) not in os.environ:
            fail(f"{match.group(1)} is not set in the environment, the settings need it for {name}")
        return os.environ[match.group(1)]

    value = re.sub(r"\$::env\((\w+)\)", environment, value)
    return re.sub(r"\$\{?(\w+)\}?", lambda match: tcl_value(settings, match.group(1), depth + 1), value)


def read_settings(paths):
    # Put a later file's values first, since a derivative's settings replace the base's
    texts = []
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as handle:
            texts.append(handle.read())
    return "\n".join(reversed(texts))


def read_macros(settings):
    # Give each LEF macro its size and its output pins
    sizes = {}
    outputs = defaultdict(set)
    for variable in ("cell_lef", "sram_lef"):
        path = tcl_value(settings, variable)
        if not os.path.isfile(path):
            fail(f"{path} ({variable}) is missing")
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
        note(f"read {path}, {len(sizes)} cell sizes so far")
    if not sizes or not outputs:
        fail("the LEF files give no cell sizes or no output pins")
    return sizes, outputs


def def_section(text, name, path):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not found:
        fail(f"no {name} section in {path}")
    return [statement for statement in found.group(1).split(";") if statement.strip()]


def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


ROUTE_OPTIONS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "SHAPE": 1, "MASK": 1, "VIRTUAL": 0}


def route_shapes(statement, scale, path):
    # Turn a net's wiring into (layer, "line" or "rect", x1, y1, x2, y2) entries, leaving
    # out vias and Metal1
    name = statement.split()[1]
    shapes = []
    for option in re.split(r"\s\+\s*", statement)[1:]:
        kind = option.split(None, 1)
        if kind[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            continue
        if len(kind) < 2:
            fail(f"{path}: {kind[0]} without wires in {name}")
        for part in re.split(r"\bNEW\b", kind[1]):
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                fail(f"{path}: empty wire part in {name}")
            layer, index, points = words[0], 1, []
            while index < len(words):
                word = words[index]
                if word in ROUTE_OPTIONS:
                    index += 1 + ROUTE_OPTIONS[word]
                elif word == "(" and ")" in words[index:]:
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if len(values) not in (2, 3) or ("*" in values[:2] and not points):
                        fail(f"{path}: unparsed point ( {' '.join(values)} ) in {name}")
                    x = points[-1][0] if values[0] == "*" else int(values[0]) * scale
                    y = points[-1][1] if values[1] == "*" else int(values[1]) * scale
                    points.append((x, y))
                    index = close + 1
                elif word == "RECT" and words[index + 1:index + 2] == ["("] and words[index + 6:index + 7] == [")"] and points:
                    left, bottom, right, top = (int(value) * scale for value in words[index + 2:index + 6])
                    x, y = points[-1]
                    shapes.append((layer, "rect", x + left, y + bottom, x + right, y + top))
                    index += 7
                elif re.fullmatch(r"[A-Za-z]\w*", word) and index == len(words) - 1 and points:
                    index += 1
                else:
                    fail(f"{path}: unparsed word {word} in the wires of {name}")
            for start, end in zip(points, points[1:]):
                shapes.append((layer, "line", *start, *end))
    return [shape for shape in shapes if shape[0] != "Metal1"]


def read_def(path, sizes, with_nets, wired=()):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or no rectangular DIEAREA")
    scale = 1.0 / int(units.group(1))
    design = {"die": db.DBox(*[int(value) * scale for value in die.groups()])}

    # Read the placed cells with their outlines
    cells = {}
    unplaced = 0
    for statement in def_section(text, "COMPONENTS", path):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component in {path}: {' '.join(words[:6])}")
        name, master = words[1], words[2]
        where = placement(words)
        if where is None:
            unplaced += 1
            continue
        if master not in sizes:
            fail(f"{path}: no LEF size for {master} of {name}")
        width, height = sizes[master]
        if where[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = where[0] * scale, where[1] * scale
        cells[name] = {"master": master, "orient": where[2], "box": db.DBox(x, y, x + width, y + height)}
    if unplaced:
        fail(f"{path} has {unplaced} cells without a place")
    if not cells:
        fail(f"{path} has no placed cells")
    design["cells"] = cells

    # Read the signal pins with the edge that each one sits on
    pins = {}
    for statement in def_section(text, "PINS", path):
        words = statement.split()
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        where = placement(words)
        if where is None:
            fail(f"{path}: pin {name} has no place")
        x, y = where[0] * scale, where[1] * scale
        box = design["die"]
        distances = {"west": x - box.left, "east": box.right - x, "south": y - box.bottom, "north": box.top - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 2.0:
            fail(f"{path}: pin {name} lies {distances[edge]:.2f} um inside the die")
        pins[name] = {"x": x, "y": y, "edge": edge}
    if not pins:
        fail(f"{path} has no signal pins")
    design["pins"] = pins

    # Keep each net's cell pins, without the wires
    if with_nets:
        nets = []
        for statement in def_section(text, "NETS", path):
            head = statement.split("+", 1)[0]
            nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        if not nets:
            fail(f"{path} has no nets")
        design["nets"] = nets

    # Keep the cell pins and wires of the nets asked for
    if wired:
        design["wired"] = {}
        for statement in def_section(text, "NETS", path):
            words = statement.split(None, 2)
            if len(words) >= 2 and words[1] in wired:
                head = statement.split("+", 1)[0]
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                design["wired"][words[1]] = {"pins": connections, "shapes": route_shapes(statement, scale, path)}
    note(f"read {path}: {len(cells)} cells, {len(pins)} signal pins")
    return design


def unescape(name):
    return name.replace("\\", "")


def leading_hierarchy(name):
    found = re.match(r"((?:\\.|[^./\\])+)[./]", name)
    return unescape(found.group(1)) if found else None


def spare_pattern(settings):
    return re.compile(rf"{re.escape(tcl_value(settings, 'spare_prefix'))}(\d+)_\w+")


def spare_islands(cells, spares):
    islands = defaultdict(list)
    for name in cells:
        found = spares.fullmatch(name)
        if found:
            islands[int(found.group(1))].append(name)
    return islands


def classify(design, sram_master, spares):
    groups = {}
    unknown = Counter()
    for name, cell in design["cells"].items():
        if cell["master"] == sram_master:
            groups[name] = "SRAM"
            continue
        if spares.fullmatch(name):
            groups[name] = SPARE
            continue
        top = leading_hierarchy(name)
        rules = HIERARCHY if top else FLAT
        subject = top if top else name
        group = next((group for pattern, group in rules if re.fullmatch(pattern, subject)), None)
        if group is None:
            unknown[top if top else re.sub(r"\d+", "N", name)] += 1
            continue
        groups[name] = group
    if unknown:
        for prefix, count in unknown.most_common():
            note(f"unknown cell name {prefix}: {count} cells")
        fail(f"{sum(unknown.values())} cells in {len(unknown)} unknown name groups")
    return groups


def assign_by_nets(design, groups, outputs):
    # Seed with the named cells of the units, the SRAMs belonging to the banks
    labels = {}
    for name, group in groups.items():
        if group == "SRAM":
            labels[name] = "banks"
        elif group in COLOURS and group not in (TREES, SPARE):
            labels[name] = group
    open_cells = {name for name, group in groups.items() if group == BY_NETS}

    # Split each net into its driver and its loads
    cells = design["cells"]
    drivers = defaultdict(set)
    loads = defaultdict(set)
    for connections in design["nets"]:
        members = [(cell, pin) for cell, pin in connections
                   if pin not in SKIPPED_PINS and (cell in labels or cell in open_cells)]
        sources = {cell for cell, pin in members if pin in outputs[cells[cell]["master"]]}
        sinks = {cell for cell, pin in members if pin not in outputs[cells[cell]["master"]]}
        for sink in sinks:
            drivers[sink].update(sources - {sink})
        for source in sources:
            loads[source].update(sinks - {source})

    def spread(neighbours):
        # A cell takes the unit that most of the neighbours labelled in the last step have
        found = dict(labels)
        frontier = sorted(found)
        while frontier:
            votes = defaultdict(Counter)
            for cell in frontier:
                for other in neighbours[cell]:
                    if other not in found:
                        votes[other][found[cell]] += 1
            for cell, counter in votes.items():
                found[cell] = min(counter, key=lambda group: (-counter[group], group))
            frontier = sorted(votes)
        return found

    # Give each cell the unit of the named cells on both sides of it. A cell with named
    # cells of two units around it stays grey, because synthesis kept no hierarchy in
    # its name and either unit may own it.
    ahead = spread(drivers)
    behind = spread(loads)
    units = {}
    alone = 0
    for name, group in groups.items():
        if group == BY_NETS:
            sides = sorted({ahead.get(name), behind.get(name)} - {None})
            units[name] = sides[0] if len(sides) == 1 else "between units"
            alone += not sides
        elif group not in ("SRAM", HIDDEN):
            units[name] = group
    return units, alone


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.generator = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, width=1, pattern=0):
        index = len(self.layers) + 1
        self.layers.append((self.layout.layer(index, 0), index, fill, frame if frame is not None else fill, width, pattern))
        return self.layers[-1][0]

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def text(self, layer, string, x, y, height, centred=False):
        region = self.generator.text(string, self.layout.dbu, height / self.generator.dheight())
        width = region.bbox().width()
        region.move(int(round(x / self.layout.dbu)) - (width // 2 if centred else 0), int(round(y / self.layout.dbu)))
        self.top.shapes(layer).insert(region)
        return width * self.layout.dbu

    def text_width(self, string, height):
        region = self.generator.text(string, self.layout.dbu, height / self.generator.dheight())
        return region.bbox().width() * self.layout.dbu

    def save(self, path, window, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for layer, index, fill, frame, line_width, pattern in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{index}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.width = line_width
            properties.dither_pattern = pattern
            view.insert_layer(view.end_layers(), properties)
        view.save_image_with_options(path, width, height, 0, 1, 0, window, False)
        size = os.path.getsize(path)
        note(f"wrote {path}, {width} x {height} px, {size // 1024} KB")


def draw_pins(canvas, pins, layers, die, length, width):
    for pin in pins.values():
        layer = layers[pin["group"]]
        x, y = pin["x"], pin["y"]
        if pin["edge"] == "north":
            canvas.box(layer, db.DBox(x - width / 2, die.top, x + width / 2, die.top + length))
        elif pin["edge"] == "south":
            canvas.box(layer, db.DBox(x - width / 2, die.bottom - length, x + width / 2, die.bottom))
        elif pin["edge"] == "west":
            canvas.box(layer, db.DBox(die.left - length, y - width / 2, die.left, y + width / 2))
        else:
            canvas.box(layer, db.DBox(die.right, y - width / 2, die.right + length, y + width / 2))


def pin_groups(pins, path):
    unknown = []
    for name, pin in pins.items():
        group = next((group for pattern, group in PIN_GROUPS if re.fullmatch(pattern, name)), None)
        if group is None:
            unknown.append(name)
        pin["group"] = group
    if unknown:
        fail(f"{path}: {len(unknown)} pins of no known port group, such as {', '.join(sorted(unknown)[:5])}")


def draw_legend(canvas, entries, left, top, right, pixel):
    # Lay the entries out in rows of swatches and labels, and give the bottom of the last
    text_height = 12 * pixel
    x, y = left, top - text_height
    for label, layer in entries:
        label_width = canvas.text_width(label, text_height)
        if x > left and x + 18 * pixel + label_width > right:
            x, y = left, y - 22 * pixel
        canvas.box(layer, db.DBox(x, y, x + text_height, y + text_height))
        canvas.text(canvas.text_layer, label, x + 18 * pixel, y, text_height)
        x += 18 * pixel + label_width + 24 * pixel
    return y


def label_islands(canvas, islands, cells, tag_layer, height, pixel, shift=0.0, inside=None, prefix=""):
    # Put each island's number on a tag above its cells
    for island, names in sorted(islands.items()):
        extent = db.DBox()
        for name in names:
            extent += cells[name]["box"]
        if inside is not None and not extent.overlaps(inside):
            continue
        label = f"{prefix}{island}"
        width = canvas.text_width(label, height)
        x, y = extent.center().x + shift, extent.top + 3 * pixel
        canvas.box(tag_layer, db.DBox(x - width / 2 - 2 * pixel, y, x + width / 2 + 2 * pixel, y + height + 4 * pixel))
        canvas.text(canvas.text_layer, label, x, y + 2 * pixel, height, centred=True)


def unit_picture(arguments, sizes, outputs, sram_master, spares):
    design = read_def(arguments.def_file, sizes, with_nets=True)
    groups = classify(design, sram_master, spares)
    units, alone = assign_by_nets(design, groups, outputs)
    pin_groups(design["pins"], arguments.def_file)

    # Report the counts of each group
    named = Counter(group for group in groups.values() if group in COLOURS)
    inferred = Counter(units[name] for name, group in groups.items() if group == BY_NETS)
    hidden = sum(1 for group in groups.values() if group == HIDDEN)
    srams = sum(1 for group in groups.values() if group == "SRAM")
    for group, _ in GROUPS:
        note(f"{group:24s} {named[group] + inferred[group]:6d} cells ({named[group]} by name, {inferred[group]} by nets)")
    note(f"SRAMs {srams}, fill and antenna cells not drawn {hidden}")
    islands = spare_islands(design["cells"], spares)
    sizes_seen = Counter(len(names) for names in islands.values())
    if len(sizes_seen) == 1:
        note(f"{len(islands)} spare islands of {next(iter(sizes_seen))} cells each, ties included")
    else:
        note(f"{len(islands)} spare islands, ties included: "
             f"{', '.join(f'{size} cells in {count}' for size, count in sorted(sizes_seen.items()))}")
    if not islands:
        fail(f"{arguments.def_file} has no spare cells")
    if srams != 10:
        fail(f"{srams} SRAMs of {sram_master}, the floorplan has 10")
    # Allow a few cells without a named neighbour, such as the tie cells of unused pins.
    # Many more mean that the nets were not read.
    note(f"{alone} cells reach no named cell through their nets")
    if alone > 0.02 * len(units):
        fail(f"{alone} of {len(units)} cells reach no named cell through their nets")

    # Fit the die and a legend of three rows below it into the picture
    die = design["die"]
    margin, legend = 18, 74
    pixel = max(die.width() / (arguments.width - 2 * margin), die.height() / (arguments.height - 2 * margin - legend))
    width = int(round(die.width() / pixel)) + 2 * margin
    height = int(round(die.height() / pixel)) + 2 * margin + legend
    window = db.DBox(die.left - margin * pixel, die.top + margin * pixel - height * pixel,
                     die.left - margin * pixel + width * pixel, die.top + margin * pixel)

    canvas = Canvas()
    die_layer = canvas.layer(0xFFFFFF, DIE_FRAME, 1, 1)
    sram_layer = canvas.layer(SRAM_FILL, SRAM_FRAME, 2)
    unit_layers = {group: canvas.layer(colour, SPARE_FRAME if group == SPARE else None) for group, colour in GROUPS}
    tag_layer = canvas.layer(0xFFFFFF, SPARE_FRAME)
    canvas.text_layer = canvas.layer(TEXT_COLOUR)

    # Draw the SRAMs with their banks' numbers, then the cells of each unit over them
    canvas.box(die_layer, die)
    text_height = 12 * pixel
    for name, group in sorted(groups.items()):
        if group == "SRAM":
            box = design["cells"][name]["box"]
            canvas.box(sram_layer, box)
            label = re.sub(r"g_bank\[(\d+)\].*", r"bank \1", unescape(name))
            canvas.text(canvas.text_layer, label, box.center().x, box.center().y - 7 * pixel, 14 * pixel, centred=True)
    for name, group in sorted(units.items()):
        canvas.box(unit_layers[group], design["cells"][name]["box"])
    draw_pins(canvas, design["pins"], unit_layers, die, 10 * pixel, pixel)
    label_islands(canvas, islands, design["cells"], tag_layer, 9 * pixel, pixel)

    # Name the regions around the SRAM columns
    srams = [design["cells"][name]["box"] for name, group in groups.items() if group == "SRAM"]
    west = min(box.left for box in srams)
    east = max(box.right for box in srams)
    spine_left = max(box.right for box in srams if box.left == west)
    spine_right = min(box.left for box in srams if box.right == east)
    field_top = max(box.top for box in srams)
    region_layer = canvas.layer(REGION_COLOUR)
    canvas.text(region_layer, "west strip", (die.left + west) / 2, field_top - 40 * pixel, 13 * pixel, centred=True)
    canvas.text(region_layer, "spine", (spine_left + spine_right) / 2, die.bottom + 40 * pixel, 13 * pixel, centred=True)
    canvas.text(region_layer, "north band", die.left + 12 * pixel, field_top + 16 * pixel, 13 * pixel)

    # Add the legend below the die
    entries = [(group, unit_layers[group]) for group, _ in GROUPS if named[group] + inferred[group]]
    entries.append(("SRAM", sram_layer))
    bottom = draw_legend(canvas, entries, die.left, die.bottom - 16 * pixel, die.right, pixel)
    canvas.text(canvas.text_layer, "Logic and buffers: unit of the named cells on both sides, else grey. "
                "Pin ticks: unit that the port serves. Tags: spare island numbers.",
                die.left, bottom - 22 * pixel, text_height)
    canvas.save(arguments.out, window, width, height)


def eco_picture(arguments, sizes, sram_master):
    base = read_def(arguments.before, sizes, with_nets=False)
    eco = read_def(arguments.after, sizes, with_nets=False)
    if base["die"] != eco["die"]:
        fail(f"the dies differ: {base['die']} and {eco['die']}")

    # Compare the placements of every cell but fill, and the pins
    def placed(design):
        return {name: cell for name, cell in design["cells"].items() if not name.startswith("FILLER_")}

    before, after = placed(base), placed(eco)
    moved = sorted(name for name in before.keys() & after.keys()
                   if (before[name]["box"], before[name]["orient"]) != (after[name]["box"], after[name]["orient"]))
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    if base["pins"].keys() != eco["pins"].keys():
        fail("the two layouts have different pins")
    shifted = sorted(name for name in base["pins"] if base["pins"][name] != eco["pins"][name])
    masters = Counter(before[name]["master"] for name in moved)
    note(f"{len(moved)} cells moved ({', '.join(f'{count} {master}' for master, count in masters.most_common())})")
    note(f"{len(added)} cells added, {len(removed)} removed, fill not counted")
    edges = Counter((base["pins"][name]["edge"], eco["pins"][name]["edge"]) for name in shifted)
    note(f"{len(shifted)} pins moved ({', '.join(f'{count} {old} to {new}' for (old, new), count in edges.items())})")
    if not shifted or not moved:
        fail("no pin or no cell moved between the two layouts")

    # Frame the moved cells and pins at both places, with room for the pin ticks and a
    # strip of the nearest SRAM to the east
    focus = db.DBox()
    for name in moved:
        focus += before[name]["box"]
        focus += after[name]["box"]
    for name in added:
        focus += after[name]["box"]
    for name in shifted:
        focus += db.DPoint(base["pins"][name]["x"], base["pins"][name]["y"])
        focus += db.DPoint(eco["pins"][name]["x"], eco["pins"][name]["y"])
    die = base["die"]
    focus = focus.enlarged(15, 15) & die.enlarged(12, 12)
    srams = {name: cell["box"] for name, cell in after.items() if cell["master"] == sram_master}
    east = [box.left for box in srams.values()
            if focus.left < box.left < focus.right + 100 and box.bottom < focus.top]
    if east:
        focus.right = max(focus.right, min(east) + 50)

    # Lay the two panels side by side with titles above and the legend below
    margin, gap, title, legend = 14, 30, 26, 52
    pixel = max(focus.width() / ((arguments.width - 2 * margin - gap) / 2),
                focus.height() / (arguments.height - 2 * margin - title - legend))
    panel = int(round(focus.width() / pixel))
    width = 2 * panel + 2 * margin + gap
    height = int(round(focus.height() / pixel)) + 2 * margin + title + legend
    offset = (panel + gap) * pixel
    window = db.DBox(focus.left - margin * pixel, focus.bottom - (margin + legend) * pixel,
                     focus.left - margin * pixel + width * pixel, focus.bottom - (margin + legend) * pixel + height * pixel)

    canvas = Canvas()
    die_layer = canvas.layer(0xFFFFFF, DIE_FRAME, 1, 1)
    sram_layer = canvas.layer(SRAM_FILL, SRAM_FRAME, 2)
    cell_layer = canvas.layer(0xD4D4D4, 0xB8B8B8)
    moved_layer = canvas.layer(MOVED_COLOUR, 0x000000)
    pin_layer = canvas.layer(0x808080)
    moved_pin_layer = canvas.layer(MOVED_PIN_COLOUR)
    canvas.text_layer = canvas.layer(TEXT_COLOUR)

    # Draw each layout clipped to the frame, the ECO one shifted to the right
    panels = ((0, base, before, "before the ECO (base)"), (offset, eco, after, "after the ECO"))
    for shift, design, cells, heading in panels:
        move = db.DCplxTrans(1, 0, False, shift, 0)
        canvas.box(die_layer, move * (die & focus))
        for name, box in srams.items():
            visible = box & focus
            if box.overlaps(focus):
                canvas.box(sram_layer, move * visible)
                label = re.sub(r"g_bank\[(\d+)\].*", r"bank \1", unescape(name))
                if canvas.text_width(label, 12 * pixel) < visible.width() - 8 * pixel:
                    canvas.text(canvas.text_layer, label, shift + visible.center().x, visible.center().y - 6 * pixel,
                                12 * pixel, centred=True)
        for name, cell in cells.items():
            if cell["box"].inside(focus) and name not in moved and name not in added:
                canvas.box(cell_layer, move * cell["box"])
        for name in moved + (added if design is eco else []):
            canvas.box(moved_layer, move * cells[name]["box"])
        ticks = {name: dict(pin, group=name in shifted) for name, pin in design["pins"].items()
                 if focus.contains(db.DPoint(pin["x"], pin["y"]))}
        draw_pins(canvas, {name: dict(pin, x=pin["x"] + shift) for name, pin in ticks.items()},
                  {True: moved_pin_layer, False: pin_layer}, move * die, 8 * pixel, 1.5 * pixel)
        canvas.text(canvas.text_layer, heading, shift + focus.left, focus.top + 10 * pixel, 14 * pixel)

    # Add the legend and a scale bar
    entries = [("moved or added cell" if added else "moved cell", moved_layer), ("moved pin", moved_pin_layer), ("other pin", pin_layer),
               ("other cell", cell_layer), ("SRAM", sram_layer)]
    bottom = draw_legend(canvas, entries, focus.left, focus.bottom - 18 * pixel, focus.left + width * pixel, pixel)
    bar = 50.0
    canvas.box(canvas.text_layer, db.DBox(focus.left, bottom - 24 * pixel, focus.left + bar, bottom - 22 * pixel))
    canvas.text(canvas.text_layer, f"{bar:.0f} um", focus.left + bar + 8 * pixel, bottom - 28 * pixel, 12 * pixel)
    canvas.save(arguments.out, window, width, height)


def read_used(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        used = [line.strip() for line in handle if line.strip()]
    if not used:
        fail(f"{path} names no used spare")
    return used


def read_changes(path):
    # Each changed net maps to None when it was routed whole, else to the cells of its new branches
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    changes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "whole" and len(words) == 2:
                changes[words[1]] = None
            elif words[0] == "branch" and len(words) >= 3 and all("/" in word for word in words[2:]):
                if changes.get(words[1], set()) is not None:
                    changes.setdefault(words[1], set()).update(word.rsplit("/", 1)[0] for word in words[2:])
            else:
                fail(f"{path}: unparsed line: {line.strip()}")
    if not changes:
        fail(f"{path} lists no changed net")
    return changes


def mfix_picture(arguments, sizes, sram_master, spares):
    used = read_used(arguments.used)
    changes = read_changes(arguments.routes)
    base = read_def(arguments.before, sizes, with_nets=False, wired=set(changes))
    fixed = read_def(arguments.after, sizes, with_nets=False, wired=set(changes))
    if base["die"] != fixed["die"]:
        fail(f"the dies differ: {base['die']} and {fixed['die']}")
    before, after = base["cells"], fixed["cells"]

    # Every used spare must be a spare in both layouts, at the same place
    for name in used:
        if not spares.fullmatch(name):
            fail(f"{name} in {arguments.used} is not named as a spare cell")
        for design, path in ((before, arguments.before), (after, arguments.after)):
            if name not in design:
                fail(f"used spare {name} is missing from {path}")
        if (before[name]["box"], before[name]["orient"]) != (after[name]["box"], after[name]["orient"]):
            fail(f"used spare {name} has moved from {before[name]['box']} to {after[name]['box']}")
        if before[name]["master"] != after[name]["master"]:
            fail(f"used spare {name} has changed from {before[name]['master']} to {after[name]['master']}")
    masters = Counter(after[name]["master"] for name in used)
    used_islands = sorted({int(spares.fullmatch(name).group(1)) for name in used})
    islands = {island: names for island, names in spare_islands(after, spares).items() if island in used_islands}
    note(f"{len(used)} used spares on island {', '.join(map(str, used_islands))} "
         f"({', '.join(f'{count} {master}' for master, count in masters.most_common())}), "
         f"{sum(map(len, islands.values())) - len(used)} other spares and ties there")

    # Take the wires of the changed nets from the fixed layout, of a new branch only the
    # wires that the base did not have
    drawn, joined, same = {}, {}, []
    for net, branch in changes.items():
        if net not in fixed["wired"]:
            fail(f"changed net {net} is not in {arguments.after}")
        old = base["wired"].get(net, {"pins": [], "shapes": []})
        new = fixed["wired"][net]
        if sorted(old["pins"]) == sorted(new["pins"]) and sorted(old["shapes"]) == sorted(new["shapes"]):
            same.append(net)
            continue
        if branch is None:
            drawn[net] = new["shapes"]
            branch = {cell for cell, pin in new["pins"] if cell != "PIN"}
        else:
            drawn[net] = [shape for shape in new["shapes"] if shape not in set(old["shapes"])]
        for cell in sorted(branch):
            joined.setdefault(cell, net)
    whole = sum(1 for net, branch in changes.items() if branch is None and net not in same)
    note(f"{len(changes) - len(same)} nets changed ({whole} whole, {len(changes) - len(same) - whole} by a branch)")
    if same:
        note(f"{len(same)} listed nets are the same in both layouts: {', '.join(same[:5])}")
    if len(same) == len(changes):
        fail("no listed net changed between the two layouts")
    missing = sorted(cell for cell in joined if cell not in after)
    if missing:
        fail(f"{len(missing)} cells on the changed nets are not in {arguments.after}, such as {missing[0]}")
    joined = {cell: net for cell, net in joined.items() if not spares.fullmatch(cell)}
    lengths = Counter()
    for shape in (shape for shapes in drawn.values() for shape in shapes):
        if shape[1] == "line":
            lengths[shape[0]] += abs(shape[4] - shape[2]) + abs(shape[5] - shape[3])
    note(f"{sum(map(len, drawn.values()))} wire pieces drawn "
         f"({', '.join(f'{layer} {length:.1f} um' for layer, length in sorted(lengths.items()))}), "
         f"{len(joined)} other cells joined")
    if not lengths:
        fail("the changed nets have no wires on Metal2 or above")

    # Frame the islands, the cells that the fix joins and their wires. With --reach, a
    # joined cell farther than that from the islands stays out of the frame with its net's
    # wires, which are clipped at the edge, so that a long scan or tree net does not shrink
    # the islands to a few pixels.
    island_box = db.DBox()
    for names in islands.values():
        for name in names:
            island_box += after[name]["box"]
    reach = island_box.enlarged(arguments.reach, arguments.reach) if arguments.reach is not None else None
    far = {cell: net for cell, net in joined.items() if reach is not None and not after[cell]["box"].inside(reach)}
    focus = db.DBox(island_box)
    for name in joined:
        if name not in far:
            focus += after[name]["box"]
    for net, shapes in drawn.items():
        if net not in far.values():
            for shape in shapes:
                focus += db.DBox(*shape[2:])
    die = base["die"]
    focus = focus.enlarged(15, 15) & die
    for cell, net in sorted(far.items()):
        centre = after[cell]["box"].center()
        note(f"left out of the frame: {cell} of {net} at ({centre.x:.1f}, {centre.y:.1f})")
    note(f"frame {focus.width():.1f} x {focus.height():.1f} um at ({focus.left:.1f}, {focus.bottom:.1f})")

    # Lay the two panels side by side with titles above and the legend below
    margin, gap, title, legend = 14, 30, 26, 52
    pixel = max(focus.width() / ((arguments.width - 2 * margin - gap) / 2),
                focus.height() / (arguments.height - 2 * margin - title - legend))
    panel = int(round(focus.width() / pixel))
    width = 2 * panel + 2 * margin + gap
    height = int(round(focus.height() / pixel)) + 2 * margin + title + legend
    offset = (panel + gap) * pixel
    window = db.DBox(focus.left - margin * pixel, focus.bottom - (margin + legend) * pixel,
                     focus.left - margin * pixel + width * pixel, focus.bottom - (margin + legend) * pixel + height * pixel)

    canvas = Canvas()
    die_layer = canvas.layer(0xFFFFFF, DIE_FRAME, 1, 1)
    sram_layer = canvas.layer(SRAM_FILL, SRAM_FRAME, 2)
    cell_layer = canvas.layer(0xD4D4D4, 0xB8B8B8)
    joined_layer = canvas.layer(JOINED_COLOUR, 0x000000)
    spare_layer = canvas.layer(COLOURS[SPARE], SPARE_FRAME)
    used_layer = canvas.layer(USED_COLOUR, 0x000000)
    wire_layers = {layer: canvas.layer(colour) for layer, colour in WIRE_COLOURS.items()}
    other_wire_layer = canvas.layer(0x505050)
    tag_layer = canvas.layer(0xFFFFFF, SPARE_FRAME)
    canvas.text_layer = canvas.layer(TEXT_COLOUR)

    # Draw each layout clipped to the frame, the fixed one shifted to the right
    srams = {name: cell["box"] for name, cell in after.items() if cell["master"] == sram_master}
    half = 0.8 * pixel
    panels = ((0, before, "before the fix (base)"), (offset, after, "after the metal fix"))
    for shift, cells, heading in panels:
        move = db.DCplxTrans(1, 0, False, shift, 0)
        canvas.box(die_layer, move * focus)
        for name, box in srams.items():
            if box.overlaps(focus):
                canvas.box(sram_layer, move * (box & focus))
        for name, cell in cells.items():
            if not cell["box"].inside(focus) or name.startswith("FILLER_") or cell["master"] == sram_master:
                continue
            if name in used:
                layer = used_layer
            elif spares.fullmatch(name):
                layer = spare_layer
            elif name in joined:
                layer = joined_layer
            else:
                layer = cell_layer
            canvas.box(layer, move * cell["box"])
        if cells is after:
            for shape in (shape for shapes in drawn.values() for shape in shapes):
                box = db.DBox(*shape[2:]).enlarged(half, half) & focus
                if not box.empty():
                    canvas.box(wire_layers.get(shape[0], other_wire_layer), move * box)
        label_islands(canvas, islands, after, tag_layer, 11 * pixel, pixel, shift, focus, "island ")
        canvas.text(canvas.text_layer, heading, shift + focus.left, focus.top + 10 * pixel, 14 * pixel)

    # Add the legend and a scale bar
    entries = [("used spare", used_layer), ("other spare or tie", spare_layer), ("cell on a changed net", joined_layer),
               ("other cell", cell_layer)]
    entries += [(f"{layer} of the changed nets", wire_layers[layer]) for layer in WIRE_COLOURS]
    if any(shape[0] not in WIRE_COLOURS for shapes in drawn.values() for shape in shapes):
        entries.append(("upper metal of the changed nets", other_wire_layer))
    if any(box.overlaps(focus) for box in srams.values()):
        entries.append(("SRAM", sram_layer))
    bottom = draw_legend(canvas, entries, focus.left, focus.bottom - 18 * pixel, focus.left + width * pixel, pixel)
    bar = 10.0 if focus.width() < 150 else 50.0
    canvas.box(canvas.text_layer, db.DBox(focus.left, bottom - 24 * pixel, focus.left + bar, bottom - 22 * pixel))
    canvas.text(canvas.text_layer, f"{bar:.0f} um", focus.left + bar + 8 * pixel, bottom - 28 * pixel, 12 * pixel)
    if far:
        where = ", ".join(f"{unescape(net)} to {unescape(cell)} at ({after[cell]['box'].center().x:.0f}, "
                          f"{after[cell]['box'].center().y:.0f}) um" for cell, net in sorted(far.items()))
        canvas.text(canvas.text_layer, f"Beyond the frame: {where}.", focus.left + bar + 80 * pixel, bottom - 28 * pixel,
                    12 * pixel)
    canvas.save(arguments.out, window, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", action="append", help="settings file, repeated for a derivative's own")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--height", type=int, default=750)
    modes = parser.add_subparsers(dest="mode", required=True)
    units = modes.add_parser("units")
    units.add_argument("--def", dest="def_file", required=True)
    units.add_argument("--out", required=True)
    eco = modes.add_parser("eco")
    eco.add_argument("--before", required=True)
    eco.add_argument("--after", required=True)
    eco.add_argument("--out", required=True)
    fix = modes.add_parser("mfix")
    fix.add_argument("--before", required=True)
    fix.add_argument("--after", required=True)
    fix.add_argument("--used", required=True)
    fix.add_argument("--routes", required=True)
    fix.add_argument("--reach", type=float)
    fix.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings or ["flow/settings.tcl"])
    sizes, outputs = read_macros(settings)
    sram_master = tcl_value(settings, "sram_master")
    if arguments.mode == "units":
        unit_picture(arguments, sizes, outputs, sram_master, spare_pattern(settings))
    elif arguments.mode == "eco":
        eco_picture(arguments, sizes, sram_master)
    else:
        mfix_picture(arguments, sizes, sram_master, spare_pattern(settings))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Floorplan and scan target check
import argparse
import os
import re
import sys
from collections import defaultdict

# targets from the specification
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
START_UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.5
SCAN_CHAINS = 8
SIGNAL_TOP_LAYER = "Metal5"
GRID_LAYERS = {"Metal5", "TopMetal1"}
FORBIDDEN_LAYERS = {"TopMetal2"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SITE_HEIGHT = 3.78
# the base's SRAM and pin edges, unless the settings name others
SRAM_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_ORIENTATIONS = ["FS", "N", "FS", "N", "FS"]

NORTH = ["clk_core", "rst_core_n", "ld_*", "win_*"]
WEST = ["clk_fill", "rst_fill_n", "clk_reg", "rst_reg_n", "fill_*", "reg_*"]
SOUTH = ["scan_*", "test_mode"]

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")


def lef_files():
    return [
        f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{SRAM_MASTER}.lef",
    ]


# the base's views, which the scan check reads for the spare cells' pins
LEF_FILES = lef_files()


def last_setting(texts, name):
    """Return the value of a top-level 'set NAME VALUE' in the last settings file that sets it."""
    value = None
    for text in texts:
        for found in re.finditer(rf"^set\s+{name}\s+(\S+)\s*$", text, re.M):
            value = found.group(1)
    return value


def take_variant_settings(texts):
    """Take the SRAM master and the fill pins' edge from the settings, read in order."""
    global SRAM_MASTER, WEST, SOUTH
    master = last_setting(texts, "sram_master")
    if master:
        SRAM_MASTER = master
    edge = last_setting(texts, "fill_pin_edge")
    if edge == "south":
        WEST = [pattern for pattern in WEST if pattern != "fill_*"]
        SOUTH = SOUTH + ["fill_*"]
    elif edge not in (None, "west"):
        report("fill pin edge", False, f"fill_pin_edge {edge} is neither west nor south")

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths):
    """Return the signal pins of each cell with their direction, and the antenna cells."""
    pins = defaultdict(dict)
    antennas = set()
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master, pin = words[1], None
                elif master and words[0] == "CLASS" and "ANTENNACELL" in words:
                    antennas.add(master)
                elif master and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    pins[master][pin] = [None, "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    pins[master][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    pins[master][pin][1] = words[1]
                elif pin and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
    signals = {master: {name: direction for name, (direction, use) in cell.items() if use not in ("POWER", "GROUND")}
               for master, cell in pins.items()}
    return signals, antennas


def read_spare_settings(settings):
    """Return the spare prefix, the island's mix, the tie fanout and the pins tied high."""
    prefix = re.search(r"^set\s+spare_prefix\s+(\S+)", settings, re.M)
    mix = re.search(r"^set\s+spare_mix\s+\{([^}]*)\}", settings, re.M)
    fanout = re.search(r"^set\s+spare_tie_fanout\s+(\d+)", settings, re.M)
    high = re.search(r"^set\s+spare_tie_high\s+\{([^}]*)\}", settings, re.M)
    if not (prefix and mix and fanout and high):
        return None
    words = mix.group(1).split()
    if len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        return None
    return {"prefix": prefix.group(1), "mix": {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)},
            "fanout": int(fanout.group(1)), "high": set(high.group(1).split())}


def spare_kind(master):
    """Name part of a spare: the cell without the kit prefix and the drive strength."""
    if master == "sg13g2_tielo":
        return "tie_lo"
    if master == "sg13g2_tiehi":
        return "tie_hi"
    return re.sub(r"_\d+$", "", re.sub(r"^sg13g2_", "", master))


def def_statements(path):
    # split a DEF into statements ending with ';', keeping the section
    section = None
    buffer = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and not buffer:
                section = words[0]
                continue
            if words[0] == "END" and not buffer and len(words) > 1:
                section = None
                continue
            buffer.extend(words)
            if stripped.endswith(";"):
                yield section, buffer
                buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "wire_layers": set(), "blockages": []}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                design["die"] = numbers
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "ROW":
                count = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
                step = float(words[11]) if len(words) > 11 and words[10] == "STEP" else 0.0
                design.setdefault("rows", []).append((float(words[3]), float(words[4]), count * step))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            placed = None
            orient = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    placed = (float(words[index + 2]), float(words[index + 3]))
                    orient = words[index + 5]
            design["components"][name] = (master, placed, orient)
        elif section == "PINS" and words[0] == "-":
            name = words[1]
            layer = None
            placed = None
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                if word in ("PLACED", "FIXED"):
                    placed = (float(words[index + 2]), float(words[index + 3]))
            if "POWER" in words or "GROUND" in words:
                continue
            design["pins"][name] = (layer, placed)
        elif section == "NETS" and words[0] == "-":
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][name] = connections
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW") and index + 1 < len(words):
                    design["wire_layers"].add(words[index + 1])
        elif section == "SPECIALNETS" and words[0] == "-":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])
        elif section == "BLOCKAGES" and words[0] == "-":
            design["blockages"].append(words)
    return design


def matches(name, patterns):
    base = name.split("[")[0]
    for pattern in patterns:
        if pattern.endswith("*") and base.startswith(pattern[:-1]):
            return True
        if base == pattern:
            return True
    return False


def check_outline(design, sizes):
    dbu = design["dbu"]
    x0, y0, x1, y1 = [v / dbu for v in design["die"]]
    width = x1 - x0
    height = y1 - y0
    aspect = width / height
    report("outline", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
           f"die {width:.2f} x {height:.2f} um, width over height {aspect:.3f} (target {ASPECT})")
    rows = design.get("rows", [])
    if not rows:
        report("rows", False, "no ROW statements in the DEF")
        return None
    return (x0, y0, x1, y1), None


def check_utilization(design, sizes, core_area):
    standard = 0.0
    macro = 0.0
    missing = set()
    for name, (master, placed, orient) in design["components"].items():
        if master not in sizes:
            missing.add(master)
            continue
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        area = sizes[master][0] * sizes[master][1]
        if master == SRAM_MASTER:
            macro += area
        else:
            standard += area
    if missing:
        report("utilization", False, f"masters without a LEF size: {sorted(missing)[:5]}")
        return
    utilization = 100.0 * (standard + macro) / core_area
    report("utilization", abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of the core (cells {standard:.0f} um2, SRAMs {macro:.0f} um2,"
           f" core {core_area:.0f} um2; target {START_UTILIZATION}% +- {UTILIZATION_TOLERANCE})")


def check_macros(design, sizes, core, halo):
    dbu = design["dbu"]
    macros = []
    for name, (master, placed, orient) in design["components"].items():
        if master == SRAM_MASTER:
            if placed is None:
                report("macros", False, f"{name} is not placed")
                return
            width, height = sizes[master]
            x = placed[0] / dbu
            y = placed[1] / dbu
            macros.append((name, x, y, x + width, y + height, orient))
    report("macro count", len(macros) == 10, f"{len(macros)} SRAMs")
    inside = all(core[0] - 1e-3 <= m[1] and m[3] <= core[2] + 1e-3 and core[1] - 1e-3 <= m[2]
                 for m in macros)
    report("macros inside", inside, "every SRAM lies inside the core" if inside else "an SRAM leaves the core")
    columns = defaultdict(list)
    for macro in macros:
        columns[round(macro[1], 1)].append(macro)
    report("macro columns", len(columns) == 2 and all(len(c) == 5 for c in columns.values()),
           f"columns at x {sorted(columns)} with {[len(c) for c in columns.values()]} SRAMs")
    for x, column in sorted(columns.items()):
        column.sort(key=lambda m: m[2])
        orients = [m[5] for m in column]
        report(f"macro orientation x={x}", orients == SRAM_ORIENTATIONS,
               f"bottom to top {orients} (target {SRAM_ORIENTATIONS})")
    # keep-outs: no standard cell within the halo of an SRAM
    intruders = []
    for name, (master, placed, orient) in design["components"].items():
        if master == SRAM_MASTER or placed is None or master not in sizes:
            continue
        width, height = sizes[master]
        x0 = placed[0] / dbu
        y0 = placed[1] / dbu
        x1 = x0 + width
        y1 = y0 + height
        for macro in macros:
            if x1 > macro[1] - halo + 1e-3 and x0 < macro[3] + halo - 1e-3 and \
               y1 > macro[2] - halo + 1e-3 and y0 < macro[4] + halo - 1e-3:
                intruders.append(name)
                break
    report("keep-outs", not intruders,
           f"{len(intruders)} cells within {halo} um of an SRAM" + (f", first {intruders[:3]}" if intruders else ""))


def check_pins(design, die):
    x0, y0, x1, y1 = die
    dbu = design["dbu"]
    wrong = []
    sides = {}
    for name, (layer, placed) in design["pins"].items():
        if placed is None:
            wrong.append(f"{name} unplaced")
            continue
        x = placed[0] / dbu
        y = placed[1] / dbu
        distances = {"north": abs(y1 - y), "south": abs(y - y0), "west": abs(x - x0), "east": abs(x1 - x)}
        side = min(distances, key=distances.get)
        sides[name] = (side, x, y)
        if matches(name, NORTH):
            expected = "north"
        elif matches(name, WEST):
            expected = "west"
        elif matches(name, SOUTH):
            expected = "south"
        else:
            expected = None
        if expected and side != expected:
            wrong.append(f"{name} on {side}, expected {expected}")
        if expected is None:
            wrong.append(f"{name} has no planned side")
        if layer in FORBIDDEN_LAYERS:
            wrong.append(f"{name} on {layer}")
    report("pin sides", not wrong, f"{len(sides)} pins checked" + (f", {wrong[:4]}" if wrong else ""))
    if "clk_core" in sides and "clk_fill" in sides and "clk_reg" in sides:
        middle = (x0 + x1) / 2
        offset = abs(sides["clk_core"][1] - middle)
        report("clk_core pin", offset <= 0.05 * (x1 - x0), f"{offset:.1f} um from the middle of the north edge")
        low = sides["clk_fill"][2]
        high = sides["clk_reg"][2]
        middle_y = (y0 + y1) / 2
        report("west clock pins", low < middle_y < high,
               f"clk_fill at y {low:.1f}, clk_reg at y {high:.1f} (die middle {middle_y:.1f})")
    else:
        report("clock pins", False, "a clock pin is missing")


def check_layers(design, settings):
    special = design["special_layers"]
    layers_ok = GRID_LAYERS <= special and not (special & FORBIDDEN_LAYERS)
    report("grid layers", layers_ok, f"supply wiring on {sorted(special)}")
    top = LAYER_ORDER.index(SIGNAL_TOP_LAYER)
    above = [layer for layer in design["wire_layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top]
    report("signal layers", not above,
           f"signal wiring on {sorted(l for l in design['wire_layers'] if l in LAYER_ORDER) or 'no layer yet'}")
    found = re.search(r"set\s+signal_layers\s+(\S+)-(\S+)", settings)
    report("routing layer setting", bool(found) and found.group(2) == SIGNAL_TOP_LAYER,
           f"signal_layers {found.group(0).split()[-1] if found else 'not set'} (top layer target {SIGNAL_TOP_LAYER})")


def read_used_spares(path):
    """Return the instance names of a used spare list, one a line."""
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def check_spares(design, lef_pins, antennas, spares, reference=None, used=None):
    """Check that every spare is whole, tied to its island's ties and open at its outputs.
    The spares in used are logic: they keep their master and place, but their pins may go
    anywhere. Returns the spare flops that are not used and those that are."""
    if spares is None:
        report("spare settings", False, "spare_prefix, spare_mix, spare_tie_fanout or spare_tie_high is missing")
        return set(), set()
    used = set(used or ())
    components = design["components"]
    prefix = spares["prefix"]
    name_pattern = re.compile(re.escape(prefix) + r"(\d+)_(.+)_(\d+)$")
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    # Sort the spares into islands and compare each with the mix
    islands = defaultdict(lambda: defaultdict(int))
    masters = defaultdict(int)
    ties = {}
    problems = []
    for name, (master, placed, orient) in components.items():
        if not name.startswith(prefix):
            continue
        found = name_pattern.match(name)
        if not found or found.group(2) != spare_kind(master):
            problems.append(f"{name} ({master}) does not follow the spare names")
            continue
        if master not in lef_pins:
            problems.append(f"{name} has a master without a LEF, {master}")
            continue
        if placed is None:
            problems.append(f"{name} is not placed")
        if master in ("sg13g2_tielo", "sg13g2_tiehi"):
            ties[name] = (found.group(1), "high" if master == "sg13g2_tiehi" else "low")
        else:
            islands[found.group(1)][master] += 1
            masters[master] += 1
    for island, counts in sorted(islands.items(), key=lambda item: int(item[0])):
        if dict(counts) != spares["mix"]:
            problems.append(f"island {island} holds {dict(counts)}, not the mix")
    numbers = sorted(int(island) for island in islands)
    if numbers != list(range(len(numbers))):
        problems.append(f"islands are numbered {numbers[:3]} to {numbers[-3:]}, with gaps")
    if reference is not None:
        lost = sorted(name for name, cell in reference.items() if components.get(name, (None,))[0] != cell[0])
        if lost:
            problems.append(f"{len(lost)} spares of the reference are missing or changed, first {lost[:3]}")
        moved = sorted(name for name, cell in reference.items() if name not in lost and components[name][1:] != cell[1:])
        if moved:
            problems.append(f"{len(moved)} spares of the reference moved, first {moved[:3]}")
    count = sum(masters.values())
    flops = {name for name, (master, placed, orient) in components.items()
             if name.startswith(prefix) and re.match(r"sg13g2_s?df", master)}
    report("spare islands", count > 0 and not problems,
           f"{len(islands)} islands, {count} spares ({len(flops)} flip-flops), {len(ties)} tie cells"
           + (": " + ", ".join(f"{masters[m]} {m}" for m in sorted(masters)) if masters
              else f", none named {prefix}N_...")
           + (f"; {len(problems)} wrong, first {problems[:3]}" if problems else ""))

    # Used spares: each a spare of this layout, its inputs connected and an output driving a net
    if used:
        problems = []
        for name in sorted(used):
            if name not in components or not name_pattern.match(name):
                problems.append(f"{name} is not a spare of the layout")
                continue
            master = components[name][0]
            if master not in lef_pins:
                continue
            directions = lef_pins[master]
            outputs = [pin for pin, direction in directions.items() if direction == "OUTPUT"]
            if outputs and not any((name, pin) in pin_net for pin in outputs):
                problems.append(f"{name} is listed as used, but its outputs are open")
            floating = [pin for pin, direction in sorted(directions.items())
                        if direction != "OUTPUT" and master not in antennas and (name, pin) not in pin_net]
            if floating:
                problems.append(f"{name} is used with its inputs {floating} unconnected")
        found = [name for name in used if name in components and name_pattern.match(name)]
        report("used spares", not problems,
               f"{len(found)} spares used as logic, {len(flops & used)} of them flip-flops"
               + (f"; {len(problems)} wrong, first {problems[:3]}" if problems else ""))

    # Tie nets: driven by a spare tie, loaded only by spares of the same island
    problems = []
    tie_nets = {}
    for tie, (island, level) in ties.items():
        net = pin_net.get((tie, "L_HI" if level == "high" else "L_LO"))
        if net is None:
            problems.append(f"{tie} drives nothing")
            continue
        tie_nets[net] = (island, level)
        if tie in used:
            continue
        loads = [c for c in design["nets"][net] if c[0] != tie]
        strangers = [f"{i}/{p}" for i, p in loads if not i.startswith(f"{prefix}{island}_")]
        if strangers:
            problems.append(f"tie net {net} also reaches {strangers[:3]}")
        if len(loads) > spares["fanout"]:
            problems.append(f"tie net {net} has {len(loads)} pins, over {spares['fanout']}")

    # Every input on a tie net of its own island at its level, every output and the diode's pin open
    pins_checked = 0
    for name, (master, placed, orient) in components.items():
        if not name.startswith(prefix) or name in ties or name in used or master not in lef_pins:
            continue
        island = name[len(prefix):].split("_")[0]
        for pin, direction in sorted(lef_pins[master].items()):
            net = pin_net.get((name, pin))
            pins_checked += 1
            if direction == "OUTPUT" or master in antennas:
                if net is not None:
                    problems.append(f"{name}/{pin} is on net {net}, not open")
                continue
            level = "high" if pin in spares["high"] else "low"
            if net is None:
                problems.append(f"{name}/{pin} is unconnected, not tied {level}")
            elif net not in tie_nets:
                problems.append(f"{name}/{pin} is on net {net}, not a tie net of its island")
            elif tie_nets[net] != (island, level):
                problems.append(f"{name}/{pin} is on tie net {net} of island {tie_nets[net][0]} "
                                f"({tie_nets[net][1]}), not tied {level} in island {island}")
    kept = f"{count - len(used & set(components))} unused" if used else f"{count}"
    report("spare ties", count > 0 and not problems,
           f"{pins_checked} pins of {kept} spares: inputs on their island's {len(tie_nets)} tie nets "
           f"(flip-flop clock and scan enable low, {' '.join(sorted(spares['high']))} high), outputs and diodes open"
           + (f"; {len(problems)} wrong, first {problems[:3]}" if problems else ""))
    return flops - used, flops & used


def read_spare_cells(path, prefix):
    """Return the spare cells of a reference DEF with their masters, places and orientations."""
    return {name: cell for name, cell in read_def(path)["components"].items() if name.startswith(prefix)}


def check_chains(design, spare_flops, used_flops=None):
    components = design["components"]
    sequential = {n for n, (m, p, o) in components.items() if re.match(r"sg13g2_s?df", m)} - spare_flops
    plain = sorted(n for n in sequential if not components[n][0].startswith("sg13g2_sdf"))
    unused = "unused " if used_flops is not None else ""
    report("scan flops", not plain, f"{len(sequential)} flip-flops besides {len(spare_flops)} {unused}spares"
           + (f" ({len(used_flops)} used {'spare' if len(used_flops) == 1 else 'spares'} among them)"
              if used_flops is not None else "")
           + f", {len(plain)} without scan" + (f", first {plain[:3]}" if plain else ""))
    pin_net = {}
    loads = defaultdict(list)
    drivers = {}
    output_pins = {"Q", "X", "Y", "GCLK", "Q_N", "A_DOUT"}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if pin.startswith("scan_out") or not matches(pin, ["*"]):
                    loads[net].append((instance, pin))
                else:
                    drivers.setdefault(net, (instance, pin))
                    loads[net].append((instance, pin))
            elif pin.split("[")[0] in output_pins:
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    # clock domain of each flop, traced back through buffers and gates
    def clock_root(net, depth=0):
        driver = drivers.get(net)
        if driver is None or depth > 64:
            return None
        instance, pin = driver
        if instance == "PIN":
            return pin
        master = components[instance][0]
        if "gcp" in master:
            return clock_root(pin_net.get((instance, "CLK")), depth + 1)
        if re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)", master):
            return clock_root(pin_net.get((instance, "A")), depth + 1)
        return None

    domain = {flop: clock_root(pin_net.get((flop, "CLK"))) for flop in sequential}

    def next_scan_flop(net, inverted=False, depth=0):
        # follow buffers and inverters from a chain net to the next SCD or scan_out
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin, inverted))
            elif (instance in sequential or instance in spare_flops) and pin == "SCD":
                found.append((instance, pin, inverted))
            elif instance != "PIN" and depth < 16:
                master = components[instance][0]
                if re.match(r"sg13g2_(buf|dlygate)", master):
                    found.extend(next_scan_flop(pin_net.get((instance, "X")), inverted, depth + 1))
                elif re.match(r"sg13g2_inv", master):
                    found.extend(next_scan_flop(pin_net.get((instance, "Y")), not inverted, depth + 1))
        return found

    in_chain = set()
    problems = []
    lengths = []
    for index in range(SCAN_CHAINS):
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            problems.append(f"scan_in[{index}] drives nothing")
            continue
        step = next_scan_flop(start)
        chain = []
        domains = set()
        ended = False
        while len(step) == 1 and step[0][0] != "PIN":
            flop = step[0][0]
            if step[0][2]:
                problems.append(f"chain {index} inverts before {flop}")
            if flop in in_chain:
                problems.append(f"{flop} met twice")
                break
            if flop in spare_flops:
                problems.append(f"chain {index} passes the spare {flop}")
                break
            in_chain.add(flop)
            chain.append(flop)
            domains.add(domain[flop])
            step = next_scan_flop(pin_net.get((flop, "Q")))
        if len(step) == 1 and step[0][:2] == ("PIN", f"scan_out[{index}]"):
            ended = not step[0][2]
        if not ended:
            problems.append(f"chain {index} does not end on scan_out[{index}] after {len(chain)} flops")
        if len(domains) != 1:
            problems.append(f"chain {index} mixes clock domains {sorted(str(d) for d in domains)}")
        if chain:
            last = chain[-1]
            data = drivers.get(pin_net.get((last, "D")))
            if data and (data[0] == "PIN" or (data[0] in sequential and domain.get(data[0]) != domain[last])):
                problems.append(f"chain {index} ends on a synchronizer's first stage {last}")
        lengths.append(len(chain))
    missing = sequential - in_chain
    outside = sorted(n for n in used_flops or () if n in missing)
    if outside:
        problems.append(f"the used spares {outside[:3]} are in no chain")
    report("scan chains", not problems and not missing,
           f"{SCAN_CHAINS} chains of {lengths} flops, {len(missing)} flops outside them, "
           f"{len(spare_flops)} {unused}spare flops counted apart"
           + (f", {problems[:3]}" if problems else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings file; a derivative's settings follow the base's")
    parser.add_argument("--start-def", help="scan-inserted DEF before placement repair, for the starting utilization")
    parser.add_argument("--scan", action="store_true", help="also trace the scan chains")
    parser.add_argument("--spares-from", help="earlier DEF whose spare cells must all be present with their masters and places")
    parser.add_argument("--used-spares", help="list of the spares that a metal fix uses as logic, one a line")
    arguments = parser.parse_args()

    texts = []
    for path in arguments.settings:
        with open(path) as handle:
            texts.append(handle.read())
    settings = "\n".join(texts)
    take_variant_settings(texts)
    print(f"SRAM {SRAM_MASTER}, fill pins on the {'south' if 'fill_*' in SOUTH else 'west'} edge", flush=True)

    print(f"reading {arguments.def_file}", flush=True)
    sizes = read_lef_sizes(lef_files())
    lef_pins, antennas = read_lef_pins(lef_files())
    design = read_def(arguments.def_file)
    found = re.search(r"set\s+sram_halo\s+([\d.]+)", settings)
    halo = float(found.group(1)) if found else None
    report("halo setting", halo is not None and 0 < halo < 40,
           f"sram_halo {halo} um (small explicit halo, under the 40 um default)")

    outline = check_outline(design, sizes)
    if outline:
        die = outline[0]
        dbu = design["dbu"]
        rows = design["rows"]
        core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
                max(r[0] + r[2] for r in rows) / dbu, max(r[1] for r in rows) / dbu + SITE_HEIGHT)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        print(f"core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}", flush=True)
        if arguments.start_def:
            print(f"reading {arguments.start_def} for the starting utilization", flush=True)
            check_utilization(read_def(arguments.start_def), sizes, core_area)
        else:
            check_utilization(design, sizes, core_area)
        check_macros(design, sizes, core, halo or 0.0)
        check_pins(design, die)
    check_layers(design, settings)
    spares = read_spare_settings(settings)
    reference = None
    if arguments.spares_from and spares:
        print(f"reading {arguments.spares_from} for its spare cells", flush=True)
        reference = read_spare_cells(arguments.spares_from, spares["prefix"])
    used = None
    if arguments.used_spares:
        print(f"reading {arguments.used_spares} for the spares in use", flush=True)
        if not os.path.isfile(arguments.used_spares):
            report("used spares", False, f"{arguments.used_spares} is missing")
            used = []
        else:
            used = read_used_spares(arguments.used_spares)
            if not used:
                report("used spares", False, f"{arguments.used_spares} names no spare")
    spare_flops, used_flops = check_spares(design, lef_pins, antennas, spares, reference, used)
    if arguments.scan:
        check_chains(design, spare_flops, used_flops if used is not None else None)
    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    main()

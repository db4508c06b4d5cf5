# lbuf load unit nets
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import (TREES, assign_by_nets, classify, def_section, read_def, read_macros,  # noqa: E402
                          read_settings, spare_pattern, tcl_value)

LOAD_UNIT = "load unit"
BETWEEN = "between units"
ADDRESS = "SRAM A_ADDR, A_MEN, A_REN"
COMMAND = "ld_cmd ports"

# Clock, scan and reset pins tie every register to its trees, so they carry no pull
SKIPPED_PINS = {"CLK", "A_CLK", "SCD", "SCE", "RESET_B"}
SEQUENTIAL = re.compile(r"sg13g2_(sdfrbpq|dfrbpq|dfrbp|slgcp|lgcp|dlhq)_\d+")

# Order of the partners in the table
PARTNERS = ["fill control", ADDRESS, "banks", "rotate-merge", "window shifter", "output buffer",
            COMMAND, "registers", "fill FIFO", "other ports", BETWEEN]


def fail(message):
    print(f"load_unit_pull: FAIL, {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"load_unit_pull: {message}", flush=True)


def routed_nets(path, scale):
    # Give each signal net its cell pins and its routed length in um, vias left out
    with open(path) as handle:
        text = handle.read()
    nets = {}
    for statement in def_section(text, "NETS", path):
        head, _, wiring = statement.partition("+")
        words = head.split()
        if words[:1] != ["-"] or len(words) < 2:
            fail(f"unparsed net in {path}: {' '.join(words[:4])}")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        length = 0.0
        for option in re.split(r"\s\+\s*", "+" + wiring)[1:]:
            kind = option.split(None, 1)
            if not kind or kind[0] not in ("ROUTED", "FIXED", "COVER"):
                continue
            for part in re.split(r"\bNEW\b", kind[1]):
                points = []
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part.split("RECT")[0]):
                    last = points[-1] if points else None
                    if last is None and "*" in (x, y):
                        fail(f"{path}: a wire of {words[1]} starts at a point with *")
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                for start, end in zip(points, points[1:]):
                    length += (abs(end[0] - start[0]) + abs(end[1] - start[1])) * scale
        nets[words[1]] = {"pins": pins, "length": length}
    return nets


def centre(box):
    return ((box.left + box.right) / 2, (box.bottom + box.top) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", action="append", help="settings file, repeated for a derivative's own")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()

    # Label every cell with its unit as the unit picture does
    settings = read_settings(arguments.settings or ["flow/settings.tcl"])
    sizes, outputs = read_macros(settings)
    sram_master = tcl_value(settings, "sram_master")
    design = read_def(arguments.def_file, sizes, with_nets=True)
    groups = classify(design, sram_master, spare_pattern(settings))
    units, _ = assign_by_nets(design, groups, outputs)
    cells = design["cells"]

    # Read the nets again with their names and routed lengths
    with open(arguments.def_file) as handle:
        units_line = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", handle.read(4096), re.M)
    if not units_line:
        fail(f"no UNITS line near the top of {arguments.def_file}")
    nets = routed_nets(arguments.def_file, 1.0 / int(units_line.group(1)))
    die_wire = sum(net["length"] for net in nets.values())
    if die_wire == 0:
        fail(f"{arguments.def_file} holds no routed wires")
    note(f"{len(nets)} nets, {die_wire / 1000:.1f} mm routed")

    # Split the load unit into the spine below the SRAM columns' top, the west strip and
    # the north band, with the column edges taken from the SRAMs
    srams = [cells[name]["box"] for name, group in groups.items() if group == "SRAM"]
    west = min(box.left for box in srams)
    east = max(box.right for box in srams)
    spine_left = max(box.right for box in srams if box.left == west)
    spine_right = min(box.left for box in srams if box.right == east)
    field_top = max(box.top for box in srams)
    region = {}
    for name, unit in units.items():
        if unit != LOAD_UNIT:
            continue
        x, y = centre(cells[name]["box"])
        if spine_left < x < spine_right and y < field_top:
            region[name] = "spine"
        elif y >= field_top:
            region[name] = "north band"
        else:
            region[name] = "west strip"
    if not region:
        fail("no cell is labelled as the load unit")
    counts = Counter(region.values())
    note(f"load unit: {len(region)} cells, {counts['spine']} in the spine between x {spine_left:.1f} and "
         f"{spine_right:.1f} um below y {field_top:.1f} um, {counts['west strip']} in the west strip, "
         f"{counts['north band']} in the north band")

    # Split each net into drivers and loads, a port driving only where no cell does
    drivers = {}
    loads = {}
    for name, net in nets.items():
        pins = [(cell, pin) for cell, pin in net["pins"] if pin not in SKIPPED_PINS]
        sources = [(cell, pin) for cell, pin in pins if cell != "PIN" and pin in outputs[cells[cell]["master"]]]
        ports = [(cell, pin) for cell, pin in pins if cell == "PIN"]
        sinks = [(cell, pin) for cell, pin in pins if cell != "PIN" and (cell, pin) not in sources]
        if sources:
            sinks += ports
        else:
            sources = ports
        drivers[name] = sources
        loads[name] = sinks
    driven_by = defaultdict(list)
    loading = defaultdict(list)
    for name in nets:
        for cell, _ in drivers[name]:
            loading[cell].append(name)
        for cell, _ in loads[name]:
            driven_by[cell].append(name)

    def stop(cell):
        return cell == "PIN" or cells[cell]["master"] == sram_master or SEQUENTIAL.fullmatch(cells[cell]["master"])

    def endpoint(cell, pin):
        if cell == "PIN":
            return COMMAND if pin.startswith("ld_cmd_") else "other ports"
        if cells[cell]["master"] == sram_master:
            if re.fullmatch(r"A_(ADDR|MEN|REN)(\[\d+\])?", pin):
                return ADDRESS
            return "SRAM " + re.sub(r"\[\d+\]", "", pin)
        return units.get(cell, groups.get(cell))

    # Follow a cell between units through its logic to the registers, SRAM pins and
    # ports beyond it, on the side away from the load unit
    cones = {}

    def cone(cell, forward):
        key = (cell, forward)
        if key in cones:
            return cones[key]
        cones[key] = set()
        found = set()
        for net in (loading if forward else driven_by)[cell]:
            for other, pin in (loads if forward else drivers)[net]:
                found |= {endpoint(other, pin)} if stop(other) else cone(other, forward)
        cones[key] = found
        return found

    def partners(net, cell):
        # Give the units that a net of a load unit cell reaches, across cells between units
        found = set()
        driving = any(member == cell for member, _ in drivers[net])
        for other, pin in drivers[net] + loads[net]:
            if other == cell or (other != "PIN" and units.get(other) == LOAD_UNIT):
                continue
            if other != "PIN" and units.get(other) == BETWEEN:
                # A cell that only merges the load unit's own signals with another unit's,
                # such as a select of fill control's bank state, takes that unit from behind
                beyond = cone(other, driving) - {LOAD_UNIT, BETWEEN}
                if not beyond:
                    beyond = cone(other, not driving) - {LOAD_UNIT, BETWEEN}
                found |= beyond if beyond else {BETWEEN}
            else:
                found.add(endpoint(other, pin))
        return found - {None}

    # Count the nets of the load unit's cells in the spine by the units at their other end
    table = {partner: {"nets": set(), "ours": [], "theirs": []} for partner in PARTNERS}
    internal = set()
    unit_nets = set()
    for name, place in region.items():
        for net in loading[name] + driven_by[name]:
            unit_nets.add(net)
            if place != "spine":
                continue
            found = partners(net, name)
            if not found:
                internal.add(net)
            for partner in found:
                if partner not in table:
                    table[partner] = {"nets": set(), "ours": [], "theirs": []}
                row = table[partner]
                if net not in row["nets"]:
                    row["nets"].add(net)
                    members = drivers[net] + loads[net]
                    row["ours"] += [centre(cells[cell]["box"]) for cell, _ in members
                                    if cell != "PIN" and region.get(cell) == "spine"]
                    row["theirs"] += [centre(cells[cell]["box"]) if cell != "PIN"
                                      else (design["pins"][pin]["x"], design["pins"][pin]["y"])
                                      for cell, pin in members
                                      if cell == "PIN" or units.get(cell) != LOAD_UNIT]
    if TREES in table:
        note(f"{len(table[TREES]['nets'])} nets reach only the clock, reset and test trees")

    # Write the table: nets, where their pins lie on either side, and their wire
    def mean(points, axis):
        return sum(point[axis] for point in points) / len(points) if points else float("nan")

    lines = [f"load unit nets of {arguments.def_file}, cells in the spine below y {field_top:.1f} um",
             f"{'other end':26s} {'nets':>5s} {'load unit x, y um':>18s} {'other end x, y um':>18s} "
             f"{'wire mm':>8s} {'mean um':>8s}"]
    for partner, row in table.items():
        if not row["nets"]:
            continue
        wire = sum(nets[net]["length"] for net in row["nets"])
        lines.append(f"{partner:26s} {len(row['nets']):5d} "
                     f"{mean(row['ours'], 0):8.0f}, {mean(row['ours'], 1):7.0f} "
                     f"{mean(row['theirs'], 0):8.0f}, {mean(row['theirs'], 1):7.0f} "
                     f"{wire / 1000:8.2f} {wire / len(row['nets']):8.1f}")
    wire = sum(nets[net]["length"] for net in internal)
    lines.append(f"{'load unit only':26s} {len(internal):5d} {'':18s} {'':18s} {wire / 1000:8.2f} "
                 f"{wire / max(len(internal), 1):8.1f}")

    # Compare the wire of every net of the load unit with the die's
    unit_wire = sum(nets[net]["length"] for net in unit_nets)
    lines.append(f"nets of the load unit's cells: {len(unit_nets)}, {unit_wire / 1000:.1f} mm of "
                 f"{die_wire / 1000:.1f} mm on the die ({100 * unit_wire / die_wire:.1f}%)")
    lines.append(f"mean routed length of a net on the die: {die_wire / len(nets):.1f} um")
    within = defaultdict(list)
    for net in nets:
        labels = {units.get(cell) for cell, _ in drivers[net] + loads[net]}
        if drivers[net] and loads[net] and len(labels) == 1:
            within[labels.pop()].append(nets[net]["length"])
    for unit in ("fill control", LOAD_UNIT, "output buffer"):
        lengths = within[unit]
        lines.append(f"nets within the {unit}: {len(lengths)}, mean {sum(lengths) / max(len(lengths), 1):.1f} um")

    # List the load unit's registers by their RTL names, from the south end up
    registers = defaultdict(list)
    for name in region:
        if groups[name] == LOAD_UNIT:
            signal = re.sub(r"\\?\[\d+\\?\]", "", name.split("$")[0]).removeprefix("u_load_unit.")
            registers[signal].append(centre(cells[name]["box"]))
    lines.append(f"{'load unit register':22s} {'bits':>5s} {'x, y um':>14s}")
    for signal, points in sorted(registers.items(), key=lambda item: mean(item[1], 1)):
        lines.append(f"{signal:22s} {len(points):5d} {mean(points, 0):6.0f}, {mean(points, 1):6.0f}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(report)
        note(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()

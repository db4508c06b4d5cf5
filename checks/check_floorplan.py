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
SRAM_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_ORIENTATIONS = ["FS", "N", "FS", "N", "FS"]

NORTH = ["clk_core", "rst_core_n", "ld_*", "win_*"]
WEST = ["clk_fill", "rst_fill_n", "clk_reg", "rst_reg_n", "fill_*", "reg_*"]
SOUTH = ["scan_*", "test_mode"]

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LEF_FILES = [
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{SRAM_MASTER}.lef",
]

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


def check_chains(design):
    components = design["components"]
    sequential = {n for n, (m, p, o) in components.items() if re.match(r"sg13g2_s?df", m)}
    plain = sorted(n for n in sequential if not components[n][0].startswith("sg13g2_sdf"))
    report("scan flops", not plain, f"{len(sequential)} flip-flops, {len(plain)} without scan"
           + (f", first {plain[:3]}" if plain else ""))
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
            elif instance in sequential and pin == "SCD":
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
    report("scan chains", not problems and not missing,
           f"{SCAN_CHAINS} chains of {lengths} flops, {len(missing)} flops outside them"
           + (f", {problems[:3]}" if problems else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start-def", help="scan-inserted DEF before placement repair, for the starting utilization")
    parser.add_argument("--scan", action="store_true", help="also trace the scan chains")
    arguments = parser.parse_args()

    print(f"reading {arguments.def_file}", flush=True)
    sizes = read_lef_sizes(LEF_FILES)
    design = read_def(arguments.def_file)
    with open(arguments.settings) as handle:
        settings = handle.read()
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
    if arguments.scan:
        check_chains(design)
    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    main()

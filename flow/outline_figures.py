# lbuf outline from a scan-inserted netlist
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import read_def, read_macros, read_settings, tcl_value  # noqa: E402


def fail(message):
    print(f"outline_figures: FAIL, {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"outline_figures: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Size the core from the cells of a placed DEF")
    parser.add_argument("--settings", action="append", help="settings file, repeated for a derivative's own")
    parser.add_argument("--def", dest="def_file", required=True, help="scan-inserted DEF")
    parser.add_argument("--utilization", type=float, default=46.0, help="starting utilization in percent")
    parser.add_argument("--aspect", type=float, default=2.0, help="core width over height")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings or ["flow/settings.tcl"])
    sizes, _ = read_macros(settings)
    sram_master = tcl_value(settings, "sram_master")
    row_height = float(tcl_value(settings, "row_height"))
    rows_set = int(tcl_value(settings, "core_rows"))
    design = read_def(arguments.def_file, sizes, with_nets=False)

    # Add up the cells and the SRAMs, leaving out fill
    cells = 0
    cell_area = 0.0
    srams = 0
    sram_area = 0.0
    for cell in design["cells"].values():
        width, height = sizes[cell["master"]]
        if cell["master"] == sram_master:
            srams += 1
            sram_area += width * height
        elif not cell["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cells += 1
            cell_area += width * height
    if srams != 10:
        fail(f"{srams} SRAMs of {sram_master} in {arguments.def_file}, the floorplan has 10")
    sram_width, sram_height = sizes[sram_master]
    note(f"{cells} standard cells of {cell_area:,.0f} um2, {srams} SRAMs of {sram_width} x {sram_height} um "
         f"= {sram_area:,.0f} um2")

    # Size the core at the utilization and aspect ratio, in whole rows
    core_area = (cell_area + sram_area) / (arguments.utilization / 100.0)
    height = math.sqrt(core_area / arguments.aspect)
    rows = round(height / row_height)
    note(f"core at {arguments.utilization:g}%: ({cell_area:,.0f} + {sram_area:,.0f}) / "
         f"{arguments.utilization / 100.0:g} = {core_area:,.0f} um2")
    note(f"height at {arguments.aspect:g} to 1: sqrt({core_area:,.0f} / {arguments.aspect:g}) = {height:,.1f} um, "
         f"{rows} rows of {row_height} um ({rows * row_height:,.2f} um)")

    # Compare with the core of the DEF, whose rows the settings gave
    units = None
    rows_found = []
    with open(arguments.def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["ROW"]:
                if len(words) < 12 or words[6] != "DO" or words[10] != "STEP":
                    fail(f"{arguments.def_file}: cannot parse '{line.strip()}'")
                rows_found.append((int(words[3]), int(words[4]), int(words[3]) + int(words[7]) * int(words[11])))
    if units is None or not rows_found:
        fail(f"{arguments.def_file} has no UNITS or no rows")
    count = len({row[1] for row in rows_found})
    width = (max(row[2] for row in rows_found) - min(row[0] for row in rows_found)) / units
    core = width * count * row_height
    note(f"core of the DEF: {count} rows, {width:,.2f} x {count * row_height:,.2f} um = {core:,.0f} um2, "
         f"utilization {100.0 * (cell_area + sram_area) / core:.1f}%")
    if count != rows_set:
        fail(f"the settings give {rows_set} rows and {arguments.def_file} has {count}")
    if rows != rows_set:
        note(f"the settings give {rows_set} rows, this netlist needs {rows}")

if __name__ == "__main__":
    main()

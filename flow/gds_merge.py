# lbuf GDS merge
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_master = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# A derivative names its own SRAM in the settings that it reads after the base's
variant_settings = os.environ.get("VARIANT_SETTINGS", "")
if variant_settings:
    with open(variant_settings) as handle:
        named = re.findall(r"^set\s+sram_master\s+(\S+)\s*$", handle.read(), re.M)
    if named:
        sram_master = named[-1]
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", f"{sram_master}.lef"),
]
gds_files = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(platform, "gds", f"{sram_master}.gds"),
]
layer_map = os.path.join(platform, "sg13g2.map")
top_name = "lbuf"


def fail(message):
    print(f"gds_merge: {message}", flush=True)
    sys.exit(1)


# Read the cell and SRAM layouts, which replace the LEF views of the DEF's instances
macro_layouts = []
gds_cells = set()
for path in gds_files:
    if not os.path.exists(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    layout.read(path)
    macro_layouts.append(layout)
    gds_cells.update(cell.name for cell in layout.each_cell())
    print(f"gds_merge: read {path}, {layout.cells()} cells", flush=True)

# Read the routed DEF with absolute LEF paths, so that the vias do not depend on the
# folder the DEF lies in, and the kit's layer map, which puts pin shapes on datatype 2
# and pin labels on datatype 25
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = layer_map
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_pins = True
config.produce_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.macro_resolution_mode = 0
config.macro_layouts = macro_layouts
if not os.path.exists(def_file):
    fail(f"{def_file} is missing")
design = db.Layout()
design.read(def_file, options)
print(f"gds_merge: read {def_file}", flush=True)

# Check that the top cell is the design and that every instance has its GDS view
tops = [cell.name for cell in design.top_cells()]
if tops != [top_name]:
    fail(f"top cells {tops}, expected {top_name}")
top = design.cell(top_name)
used = {design.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used if name not in gds_cells and not name.startswith("VIA"))
if missing:
    fail(f"{len(missing)} masters have no GDS view: {missing[:10]}")
instances = sum(1 for _ in top.each_inst())
print(f"gds_merge: {instances} instances of {len(used)} cells", flush=True)

# Report the pin layers, then write the merged layout
pins = set()
for index in design.layer_indexes():
    info = design.get_info(index)
    if info.datatype in (2, 25) and not top.shapes(index).is_empty():
        pins.add(f"{info.layer}/{info.datatype}")
print(f"gds_merge: top level pins and labels on {sorted(pins)}", flush=True)
design.write(gds_file)
print(f"gds_merge: wrote {gds_file}", flush=True)

# lbuf hand-off GDS
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"handoff_gds: {message}", flush=True)
    sys.exit(1)


# Find the die's lower-left corner in the final DEF
for path in (def_file, gds_in):
    if not os.path.exists(path):
        fail(f"{path} is missing")
with open(def_file) as channel:
    head = channel.read(4096)
found = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \)", head, re.M)
if not found:
    fail(f"no DIEAREA near the start of {def_file}")
left, bottom = (int(value) for value in found.groups())

# Move the top cell so that the die's lower-left corner is the origin, as in the abstract
layout = db.Layout()
layout.read(gds_in)
if layout.dbu != 0.001 or len(layout.top_cells()) != 1:
    fail(f"{gds_in} needs one top cell and a unit of 1 nm")
top = layout.top_cell()
top.transform(db.Trans(db.Vector(-left, -bottom)))
box = top.dbbox()
print(f"handoff_gds: moved {top.name} by ({-left / 1000:.3f}, {-bottom / 1000:.3f}) um, outline {box}", flush=True)
if box.left != 0 or box.bottom != 0:
    fail(f"the outline of {top.name} does not start at the origin")
layout.write(gds_out)
print(f"handoff_gds: wrote {gds_out}", flush=True)

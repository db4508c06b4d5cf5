#!/usr/bin/env python3
# Hand-off GDS read-back

import argparse
import sys

import klayout.db as db

CHECK = "readback-gds"
failures = 0


def verdict(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures += 1


def cannot_run(message):
    print(f"FAIL input: {message}", flush=True)
    print(f"{CHECK}: FAIL, the check could not run", flush=True)
    sys.exit(2)


def close():
    if failures:
        print(f"{CHECK}: FAIL, {failures} comparison{'s' if failures > 1 else ''} failed", flush=True)
        return 1
    print(f"{CHECK}: PASS, every comparison passed", flush=True)
    return 0


def sample(names):
    names = sorted(names)
    return ", ".join(names[:5]) + (", ..." if len(names) > 5 else "")


def read_layer_map(path):
    """Map GDS layer and datatype to the routing layer, for pin shapes and for labels."""
    shapes = {}
    labels = {}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, layer, datatype = words
            key = (int(layer), int(datatype))
            if name == "NAME" and purposes.endswith("/PIN"):
                labels[key] = purposes[:-len("/PIN")]
            elif "LEFPIN" in purposes.split(",") and int(datatype) == 2:
                shapes[key] = name
    if not labels or not shapes:
        cannot_run(f"no pin or label layers in {path}")
    return shapes, labels


def read_lef(path, macro):
    """Size, origin and pin rectangles of one macro, in database units."""
    with open(path) as channel:
        lines = channel.read().splitlines()
    units = None
    size = None
    origin = (0, 0)
    foreign = None
    pins = {}
    pin = None
    layer = None
    inside = False
    for number, line in enumerate(lines, start=1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", macro]:
            break
        elif words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "ORIGIN":
            origin = (round(float(words[1]) * units), round(float(words[2]) * units))
        elif words[0] == "FOREIGN":
            offset = words[2:4] if len(words) > 3 and words[2] != ";" else ["0", "0"]
            foreign = (words[1], round(float(offset[0]) * units), round(float(offset[1]) * units))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"shapes": [], "direction": None, "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
            pins[pin]["shapes"].append((layer, db.Box(x1, y1, x2, y2)))
        elif pin and words[0] in ("POLYGON", "VIA", "PATH"):
            cannot_run(f"{path} line {number}: pin shape '{words[0]}' is not read by this check")
        elif words[:2] == ["END", pin]:
            pin = None
    if units is None or size is None or not pins:
        cannot_run(f"{path} has no units, no size or no pins for macro {macro}")
    return units, size, origin, foreign, pins


def cell_contents(layout, cell):
    """Shapes per layer and child instances of a cell and of every cell below it, by name."""
    contents = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        member = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            count = member.shapes(layer).size()
            if count:
                info = layout.get_info(layer)
                shapes[(info.layer, info.datatype)] = count
        contents[member.name] = (shapes, member.child_instances())
    return contents


def check_macro(layout, top, name, kit_path, count):
    """The macro's layout against the kit's GDS, and its placements in the top cell."""
    kit = db.Layout()
    try:
        kit.read(kit_path)
    except RuntimeError as error:
        cannot_run(f"{kit_path} could not be read: {error}")
    if not kit.has_cell(name):
        cannot_run(f"{kit_path} has no cell {name}")
    if not layout.has_cell(name):
        verdict(False, "macro layout", f"the GDS has no cell {name}")
        return
    cell = layout.cell(name)
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    ours = cell_contents(layout, cell)
    theirs = cell_contents(kit, kit.cell(name))
    differing = sorted(member for member in set(ours) | set(theirs) if ours.get(member) != theirs.get(member))
    problems = []
    if placed != count:
        problems.append(f"{placed} placements of {name}, expected {count}")
    if differing:
        problems.append(f"{len(differing)} of the {len(theirs)} cells of {name} differ from the kit's"
                        f" in shapes or instances ({sample(differing)})")
    verdict(not problems, "macro layout", ", ".join(problems) if problems else
            f"{count} placements of {name}, whose {len(theirs)} cells equal the kit's in shapes and instances")


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off GDS back and compare it with the abstract.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--top", default="lbuf")
    parser.add_argument("--labels", help="write the top cell's pin labels to this file")
    parser.add_argument("--labels-only", action="store_true", help="write the labels and compare nothing")
    parser.add_argument("--macro", help="a macro whose layout the GDS must hold as the kit gives it")
    parser.add_argument("--macro-gds", help="the kit's GDS of that macro")
    parser.add_argument("--macro-count", type=int, default=1, help="placements of the macro in the top cell")
    arguments = parser.parse_args()
    if arguments.macro and not arguments.macro_gds:
        parser.error("--macro needs --macro-gds")

    # Read the GDS and find its top cell
    print(f"{CHECK}: reading {arguments.gds}", flush=True)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        cannot_run(f"{arguments.gds} could not be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    print(f"{CHECK}: {layout.cells()} cells, top cells {tops}, unit {layout.dbu} um", flush=True)
    if tops != [arguments.top]:
        verdict(False, "top cell", f"top cells {tops}, expected exactly one named {arguments.top}")
        return close()
    verdict(True, "top cell", f"exactly one, {arguments.top}")
    top = layout.cell(arguments.top)

    # Collect the labels of the top cell itself on the kit's pin label layers
    pin_layers, label_layers = read_layer_map(arguments.map)
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            key = (info.layer, info.datatype)
            if key in label_layers:
                labels.append((shape.text_string, label_layers[key], shape.text_pos))
    print(f"{CHECK}: {len(labels)} pin labels in the top cell", flush=True)
    if arguments.labels:
        with open(arguments.labels, "w") as channel:
            channel.write(f"# generated by checks/readback_gds.py from {arguments.gds}: name layer x_um y_um\n")
            for name, layer, position in sorted(labels):
                channel.write(f"{name} {layer} {position.x * layout.dbu:.3f} {position.y * layout.dbu:.3f}\n")
        print(f"{CHECK}: wrote {arguments.labels}", flush=True)
    if arguments.labels_only:
        return 0 if labels else 2

    # Read the abstract
    print(f"{CHECK}: reading {arguments.lef}", flush=True)
    units, size, origin, foreign, pins = read_lef(arguments.lef, arguments.top)
    gds_units = round(1 / layout.dbu)
    verdict(gds_units == units, "database unit", f"GDS {gds_units} and abstract {units} units per um")
    if gds_units != units:
        return close()

    # The abstract's origin and its foreign cell both stand at the GDS origin, so the two
    # share their coordinates
    foreign_text = f"{foreign[0]} ({foreign[1] / units:.3f}, {foreign[2] / units:.3f})" if foreign else "none"
    verdict(origin == (0, 0) and foreign == (arguments.top, 0, 0), "origin",
            f"abstract ORIGIN ({origin[0] / units:.3f}, {origin[1] / units:.3f}), FOREIGN {foreign_text}")

    # Outline against the abstract's size
    box = top.bbox()
    expected = db.Box(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    verdict(box == expected, "outline",
            f"GDS {box.to_dtype(layout.dbu)}, abstract SIZE {size[0] / units:.3f} BY {size[1] / units:.3f}"
            f" at origin ({origin[0] / units:.3f}, {origin[1] / units:.3f})")

    # Label names against pin names
    label_names = [name for name, _, _ in labels]
    doubled = {name for name in label_names if label_names.count(name) > 1}
    missing = set(pins) - set(label_names)
    extra = set(label_names) - set(pins)
    problems = []
    if missing:
        problems.append(f"{len(missing)} pins without a label ({sample(missing)})")
    if extra:
        problems.append(f"{len(extra)} labels without a pin ({sample(extra)})")
    if doubled:
        problems.append(f"{len(doubled)} pins labelled twice ({sample(doubled)})")
    verdict(not problems, "label names",
            ", ".join(problems) if problems else f"{len(labels)} labels name the {len(pins)} pins of the abstract")

    # Each label on a shape of its own pin, on the same layer
    astray = []
    for name, layer, position in labels:
        shapes = pins.get(name, {"shapes": []})["shapes"]
        if not any(shape_layer == layer and shape.contains(position) for shape_layer, shape in shapes):
            astray.append(f"{name} at ({position.x * layout.dbu:.3f}, {position.y * layout.dbu:.3f}) on {layer}")
    verdict(not astray, "labels on pins",
            f"{len(astray)} of {len(labels)} labels off their pin's shapes ({sample(astray)})" if astray
            else f"every label lies on a shape of its pin on the same layer")

    # Pin shapes of the top cell against the abstract's rectangles
    gds_shapes = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = pin_layers.get((info.layer, info.datatype))
        if layer:
            for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons):
                polygon = shape.polygon
                if polygon.is_box():
                    gds_shapes.add((layer, str(polygon.bbox())))
                else:
                    gds_shapes.add((layer, str(polygon)))
    lef_shapes = {(layer, str(shape)) for pin in pins.values() for layer, shape in pin["shapes"]}
    missing = lef_shapes - gds_shapes
    extra = gds_shapes - lef_shapes
    problems = []
    if missing:
        problems.append(f"{len(missing)} abstract rectangles without a GDS pin shape")
    if extra:
        problems.append(f"{len(extra)} GDS pin shapes not in the abstract")
    verdict(not problems, "pin shapes",
            ", ".join(problems) if problems else f"{len(gds_shapes)} pin shapes equal the abstract's rectangles")

    # The SRAM's own layout, merged from the kit
    if arguments.macro:
        check_macro(layout, top, arguments.macro, arguments.macro_gds, arguments.macro_count)

    return close()


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Damaged copies of the hand-off views

import argparse
import re
import sys


def fail(message):
    print(f"readback damage: {message}", flush=True)
    sys.exit(1)


def read(path):
    with open(path) as channel:
        return channel.read()


def write(path, text):
    with open(path, "w") as channel:
        channel.write(text)
    print(f"readback damage: written to {path}", flush=True)


def drop_lef_pin(arguments):
    text = read(arguments.input)
    pattern = re.compile(rf"^  PIN {re.escape(arguments.pin)}\n.*?^  END {re.escape(arguments.pin)}\n", re.M | re.S)
    text, count = pattern.subn("", text)
    if count != 1:
        fail(f"pin {arguments.pin} found {count} times in {arguments.input}")
    print(f"readback damage: pin {arguments.pin} taken out of the abstract", flush=True)
    write(arguments.output, text)


def shift_lib_arc(arguments):
    text = read(arguments.input)
    start = text.find(f'pin("{arguments.pin}") {{')
    if start < 0:
        fail(f"pin {arguments.pin} not found in {arguments.input}")
    end = text.find("\n    pin(", start + 1)
    body = text[start:end]
    # Find the pin's timing group of the given type and add the shift to each of its values
    groups = list(re.finditer(r"timing\(\) \{.*?\n      \}\n", body, re.S))
    chosen = [group for group in groups if f"timing_type : {arguments.type};" in group.group(0)]
    if len(chosen) != 1:
        fail(f"pin {arguments.pin} has {len(chosen)} timing groups of type {arguments.type}")
    group = chosen[0].group(0)
    shifted = re.sub(r'values\((.*?)\);',
                     lambda match: "values(" + re.sub(
                         r"-?\d+\.\d+",
                         lambda number: f"{float(number.group(0)) + arguments.shift:.5f}",
                         match.group(1)) + ");",
                     group, flags=re.S)
    body = body.replace(group, shifted)
    print(f"readback damage: {arguments.type} arc of {arguments.pin} moved by {arguments.shift:+.3f} ns", flush=True)
    write(arguments.output, text[:start] + body + text[end:])


def rename_netlist_cell(arguments):
    text = read(arguments.input)
    pattern = re.compile(rf"^(\s*)(\S+)(\s+{re.escape(arguments.instance)}\s*\()", re.M)
    match = pattern.search(text)
    if not match:
        fail(f"instance {arguments.instance} not found in {arguments.input}")
    cell = match.group(2)
    print(f"readback damage: instance {arguments.instance} turned from {cell} to {arguments.cell}", flush=True)
    write(arguments.output, text[:match.start(2)] + arguments.cell + text[match.end(2):])


def rename_spef_net(arguments):
    text = read(arguments.input)
    # Rename the net in the name map, so that its parasitics name a net the netlist lacks
    pattern = re.compile(rf"^(\*\d+ ){re.escape(arguments.net)}$", re.M)
    text, count = pattern.subn(rf"\g<1>{arguments.to}", text, count=1)
    if count != 1:
        fail(f"net {arguments.net} not in the name map of {arguments.input}")
    print(f"readback damage: net {arguments.net} renamed {arguments.to} in the parasitics", flush=True)
    write(arguments.output, text)


def edit_gds_label(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    found = 0
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            if shape.text_string != arguments.label:
                continue
            found += 1
            text = shape.text
            if arguments.to:
                text.string = arguments.to
            text.move(db.Vector(round(arguments.dx / layout.dbu), round(arguments.dy / layout.dbu)))
            shape.text = text
    if found != 1:
        fail(f"label {arguments.label} found {found} times in {arguments.input}")
    change = f"renamed {arguments.to}" if arguments.to else f"moved by ({arguments.dx}, {arguments.dy}) um"
    print(f"readback damage: label {arguments.label} {change}", flush=True)
    layout.write(arguments.output)
    print(f"readback damage: written to {arguments.output}", flush=True)


def empty_gds_cell(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.input)
    if not layout.has_cell(arguments.cell):
        fail(f"no cell {arguments.cell} in {arguments.input}")
    cell = layout.cell(arguments.cell)

    # Drop the cells below it that nothing else uses, so that no new top cell appears
    below = len(cell.called_cells())
    layout.prune_subcells(cell.cell_index(), -1)
    cell.clear_shapes()
    print(f"readback damage: cell {arguments.cell} emptied, {below} cells below it removed", flush=True)
    layout.write(arguments.output)
    print(f"readback damage: written to {arguments.output}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of one hand-off view.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("lef-drop-pin", help="take a pin out of the abstract")
    command.add_argument("--pin", required=True)
    command.set_defaults(run=drop_lef_pin)

    command = commands.add_parser("lib-shift-arc", help="move every value of one timing group of a pin")
    command.add_argument("--pin", required=True)
    command.add_argument("--type", required=True, help="timing_type of the group")
    command.add_argument("--shift", type=float, required=True, help="ns")
    command.set_defaults(run=shift_lib_arc)

    command = commands.add_parser("netlist-rename-cell", help="give one instance a cell that no library has")
    command.add_argument("--instance", required=True)
    command.add_argument("--cell", required=True)
    command.set_defaults(run=rename_netlist_cell)

    command = commands.add_parser("spef-rename-net", help="rename one net in the parasitics")
    command.add_argument("--net", required=True)
    command.add_argument("--to", required=True)
    command.set_defaults(run=rename_spef_net)

    command = commands.add_parser("gds-label", help="move or rename one label of the top cell")
    command.add_argument("--label", required=True)
    command.add_argument("--to", help="new text")
    command.add_argument("--dx", type=float, default=0.0, help="um")
    command.add_argument("--dy", type=float, default=0.0, help="um")
    command.set_defaults(run=edit_gds_label)

    command = commands.add_parser("gds-empty-cell", help="take every shape and child cell out of one cell")
    command.add_argument("--cell", required=True)
    command.set_defaults(run=empty_gds_cell)

    for command in commands.choices.values():
        command.add_argument("input")
        command.add_argument("output")
    arguments = parser.parse_args()
    arguments.run(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Damaged netlist copies

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def pin_connection(text, instance, pin):
    start, end = instance.span
    return re.compile(r"\." + pin + r"\s*\(([^()]*)\)").search(text, start, end)


def output_flop(instances, port):
    """Follow an output port back through buffers to the flop that drives it."""
    driven_by = netlist.drivers(instances)
    net = port
    while net in driven_by:
        instance, _ = driven_by[net]
        if netlist.is_repeater(instance) and not instance.cell.startswith("sg13g2_inv"):
            net = instance.pins["A"]
        elif "RESET_B" in instance.pins:
            return instance
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with one pin of some cells tied to a constant.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--free-reset", action="append", default=[], metavar="PORT",
                        help="tie off the reset of the flop that drives this output port")
    parser.add_argument("--open-gate", action="append", default=[], metavar="INSTANCE",
                        help="tie the enable of the clock gates that match this pattern high")
    parser.add_argument("--test-enable-low", action="append", default=[], metavar="INSTANCE",
                        help="tie the test enable of the clock gates that match this pattern low")
    arguments = parser.parse_args()

    text, instances = netlist.read_netlist(arguments.netlist)
    edits = []

    # Release the reset of each named output's flop for good
    for port in arguments.free_reset:
        flop = output_flop(instances, port)
        if flop is None:
            print(f"netlist damage: no flop with a reset drives {port}")
            return 1
        edits.append((pin_connection(text, flop, "RESET_B"), "1'b1"))
        print(f"netlist damage: reset of {flop.name} ({flop.cell}), which drives {port}, tied inactive")

    # Hold each named clock gate open, on the net of a tie-high cell
    ties = [instance.pins["L_HI"] for instance in instances.values() if "L_HI" in instance.pins]
    for pattern in arguments.open_gate:
        gates = [instance for instance in instances.values()
                 if "GATE" in instance.pins and fnmatch.fnmatchcase(instance.name, pattern)]
        if not gates or not ties:
            print(f"netlist damage: no clock gate matches {pattern}, or no tie-high net holds it open")
            return 1
        for gate in gates:
            edits.append((pin_connection(text, gate, "GATE"), ties[0]))
            print(f"netlist damage: enable of {gate.name} ({gate.cell}) moved from {gate.pins['GATE']} "
                  f"to the tie-high net {ties[0]}")

    # Take each named clock gate's test enable off scan enable, so that it stays shut in shift
    for pattern in arguments.test_enable_low:
        gates = [instance for instance in instances.values()
                 if "SCE" in instance.pins and fnmatch.fnmatchcase(instance.name, pattern)]
        if not gates:
            print(f"netlist damage: no clock gate with a test enable matches {pattern}")
            return 1
        for gate in gates:
            edits.append((pin_connection(text, gate, "SCE"), "1'b0"))
            print(f"netlist damage: test enable of {gate.name} ({gate.cell}) moved from {gate.pins['SCE']} to 1'b0")

    if not edits or None in (match for match, _ in edits):
        print("netlist damage: nothing to damage, or a pin was not found")
        return 1

    # Apply the edits from the end of the file, so that earlier positions stay valid
    for match, net in sorted(edits, key=lambda edit: edit[0].start(1), reverse=True):
        text = text[:match.start(1)] + net + text[match.end(1):]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"netlist damage: written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Netlist copy with one gate changed

import argparse
import re
import sys


# Gates that keep their pins when their function is swapped
SWAPS = [("and2", "or2"), ("or2", "and2"), ("nand2", "nor2"), ("nor2", "nand2"), ("xor2", "xnor2")]


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with one two-input gate beside a unit given another function.")
    parser.add_argument("source")
    parser.add_argument("destination")
    parser.add_argument("--unit", default="u_fill_ctrl", help="instance whose nets the gate must touch")
    parser.add_argument("--net", default="write_address", help="register of the unit whose net the gate must touch")
    arguments = parser.parse_args()

    with open(arguments.source) as channel:
        text = channel.read()

    # Find the first two-input gate of a swappable kind with a pin on the named register of the
    # unit, or on a net that buffers or inverters drive from it, up to two cells deep. A
    # register a few edges from a port keeps the difference within the prover's reach,
    # where a deep counter such as the frame's row count left it undecided.
    found = None
    net = "\\" + arguments.unit + "." + arguments.net
    nets = {name for name in re.findall(r"(\\\S+)", text) if name.startswith(net)}
    repeater = re.compile(r"^\s*sg13g2_(?:buf|inv)_\d+\s+\S+\s*\(([^;]*)\)\s*;", re.M)
    for _ in range(2):
        for cell in repeater.finditer(text):
            pins = dict(re.findall(r"\.(\w+)\(\s*(\S+)\s*\)", cell.group(1)))
            if pins.get("A") in nets:
                nets.add(pins.get("X", pins.get("Y")))
    for kind, other in SWAPS:
        gate = re.compile(r"^(\s*)sg13g2_" + kind + r"_(\d+)(\s+(\S+)\s*\(([^;]*)\)\s*;)", re.M)
        for candidate in gate.finditer(text):
            pins = re.findall(r"\.\w+\(\s*(\S+)\s*\)", candidate.group(5))
            if any(pin in nets for pin in pins):
                found = candidate
                break
        if found:
            break
    if not found:
        sys.exit(f"equiv: no two-input gate to swap on {arguments.unit}.{arguments.net} in {arguments.source}")

    # Swap it for the other function of the same drive
    replacement = f"{found.group(1)}sg13g2_{other}_{found.group(2)}{found.group(3)}"
    text = text[:found.start()] + replacement + text[found.end():]
    with open(arguments.destination, "w") as channel:
        channel.write(text)
    print(f"equiv: {arguments.destination} has {found.group(4)} changed from sg13g2_{kind}_{found.group(2)} to sg13g2_{other}_{found.group(2)}")


if __name__ == "__main__":
    main()

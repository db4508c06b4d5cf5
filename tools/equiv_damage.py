#!/usr/bin/env python3
# Netlist copy with one gate changed

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with one AND gate beside a unit turned into an OR.")
    parser.add_argument("source")
    parser.add_argument("destination")
    parser.add_argument("--unit", default="u_fill_ctrl", help="instance whose nets the gate must touch")
    arguments = parser.parse_args()

    with open(arguments.source) as channel:
        text = channel.read()

    # Find the first two-input AND with a pin on a net of the unit
    gate = re.compile(r"^(\s*)sg13g2_and2_(\d+)(\s+(\S+)\s*\(([^;]*)\)\s*;)", re.M)
    for found in gate.finditer(text):
        if "\\" + arguments.unit + "." in found.group(5):
            break
    else:
        sys.exit(f"equiv: no sg13g2_and2 gate on a net of {arguments.unit} in {arguments.source}")

    # Swap it for the OR of the same drive, which has the same pins
    replacement = f"{found.group(1)}sg13g2_or2_{found.group(2)}{found.group(3)}"
    text = text[:found.start()] + replacement + text[found.end():]
    with open(arguments.destination, "w") as channel:
        channel.write(text)
    print(f"equiv: {arguments.destination} has {found.group(4)} changed from sg13g2_and2_{found.group(2)} to sg13g2_or2_{found.group(2)}")


if __name__ == "__main__":
    main()

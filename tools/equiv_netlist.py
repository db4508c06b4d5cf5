#!/usr/bin/env python3
# Netlist copy without ports

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist, turning the given outputs into internal wires.")
    parser.add_argument("source")
    parser.add_argument("destination")
    parser.add_argument("--remove-port", action="append", default=[], help="output port to take off")
    arguments = parser.parse_args()

    with open(arguments.source) as channel:
        text = channel.read()

    # Find the port list of the first module
    header = re.search(r"\bmodule\s+\S+?\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"equiv: no module header in {arguments.source}")
    ports = [port.strip() for port in header.group(1).split(",")]

    for name in arguments.remove_port:
        if name not in ports:
            sys.exit(f"equiv: {arguments.source} has no port {name}")
        ports.remove(name)

        # Declare the port as a wire, or drop the declaration where a wire exists already
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?" + re.escape(name) + r"\s*;[ \t]*\n", re.M)
        found = declaration.search(text)
        if not found:
            sys.exit(f"equiv: no output declaration of {name} in {arguments.source}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(name) + r"\s*;", re.M)
        replacement = "" if wire.search(text) else f"{found.group(1)}wire {found.group(2) or ''}{name};\n"
        text = text[:found.start()] + replacement + text[found.end():]

    # Write the shorter port list back
    header = re.search(r"\bmodule\s+\S+?\s*\((.*?)\)\s*;", text, re.S)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    with open(arguments.destination, "w") as channel:
        channel.write(text)
    print(f"equiv: {arguments.destination} without {' '.join(arguments.remove_port) or 'no port'}")


if __name__ == "__main__":
    main()

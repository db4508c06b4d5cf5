#!/usr/bin/env python3
# Damaged DEF for the floorplan check
import argparse
import re
import sys


def move_pin_south(text, pin):
    # put one north pin at the bottom edge
    pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?(?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"damage: pin {pin} not found")
    return text[:found.start()] + f"{found.group(1)}{found.group(2)} 0{found.group(4)}S" + text[found.end():]


def turn_sram(text):
    # turn the first SRAM the other way up
    pattern = re.compile(r"(- \S+ RM_IHPSG13_1P_256x64_c2_bm_bist .*?(?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(N|FS)")
    found = pattern.search(text)
    if not found:
        sys.exit("damage: no SRAM found")
    turned = "N" if found.group(2) == "FS" else "FS"
    return text[:found.start()] + found.group(1) + turned + text[found.end():]


def cut_chain(text):
    # take the scan input of the first chain off its first flop
    pattern = re.compile(r"(- scan_in\[0\] \( PIN scan_in\[0\] \)) \( (\S+) (\S+) \)")
    found = pattern.search(text)
    if not found:
        sys.exit("damage: scan_in[0] drives nothing")
    return text[:found.start()] + found.group(1) + text[found.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--damage", choices=["pin", "orientation", "chain"], required=True)
    arguments = parser.parse_args()
    text = open(arguments.source).read()
    if arguments.damage == "pin":
        text = move_pin_south(text, "win_data[0]")
    elif arguments.damage == "orientation":
        text = turn_sram(text)
    else:
        text = cut_chain(text)
    open(arguments.out, "w").write(text)
    print(f"damage: wrote {arguments.out} with a damaged {arguments.damage}")


if __name__ == "__main__":
    main()

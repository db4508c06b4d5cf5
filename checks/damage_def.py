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
    pattern = re.compile(r"(- \S+ RM_IHPSG13_1P_\S+_bm_bist .*?(?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(N|FS)")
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


def nets_section(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("damage: no NETS section")
    return start, end


def clock_spare(text, prefix):
    # move the clock pin of the first spare flop from its tie net onto a functional clock net
    start, end = nets_section(text)
    spare = re.compile(r" \( (" + re.escape(prefix) + r"\d+_sdfrbpq_0) CLK \)")
    found = spare.search(text, start, end)
    if not found:
        sys.exit(f"damage: no spare flop {prefix}N_sdfrbpq_0 with a tied clock")
    text = text[:found.start()] + text[found.end():]
    end -= found.end() - found.start()
    clock = re.compile(r"\( (?!" + re.escape(prefix) + r")\S+ CLK \)")
    load = clock.search(text, start, end)
    if not load:
        sys.exit("damage: no functional clock pin found")
    net = text.rfind("\n    - ", start, load.start())
    name = text[net:].split()[1]
    print(f"damage: {found.group(1)}/CLK moved onto the clock net {name}")
    return text[:load.end()] + f" ( {found.group(1)} CLK )" + text[load.end():]


def open_spare_input(text, prefix):
    # take one input of the first spare NAND gate off its tie net
    start, end = nets_section(text)
    found = re.compile(r" \( (" + re.escape(prefix) + r"\d+_nand2_0) A \)").search(text, start, end)
    if not found:
        sys.exit(f"damage: no spare gate {prefix}N_nand2_0 with a tied input")
    print(f"damage: {found.group(1)}/A left unconnected")
    return text[:found.start()] + text[found.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--damage", choices=["pin", "orientation", "chain", "spare-clock", "spare-input"], required=True)
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    arguments = parser.parse_args()
    text = open(arguments.source).read()
    if arguments.damage == "pin":
        text = move_pin_south(text, "win_data[0]")
    elif arguments.damage == "orientation":
        text = turn_sram(text)
    elif arguments.damage == "chain":
        text = cut_chain(text)
    elif arguments.damage == "spare-clock":
        text = clock_spare(text, arguments.prefix)
    else:
        text = open_spare_input(text, arguments.prefix)
    open(arguments.out, "w").write(text)
    print(f"damage: wrote {arguments.out} with a damaged {arguments.damage}")


if __name__ == "__main__":
    main()

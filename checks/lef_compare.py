#!/usr/bin/env python3
"""Drop-in comparison of two abstracts"""

import argparse
import re
import sys


def read_abstract(path):
    """Size, pins and blockages of the one macro in a LEF file."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} holds no macro")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise ValueError(f"{path}: macro {name} has no size")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.M | re.S):
        pin_body = pin.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        pins[pin.group(1)] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "",
            "shapes": shapes(pin_body),
            "antenna": sorted(re.findall(r"^\s*(ANTENNA\S+ .*?) ;", pin_body, re.M)),
        }
    blockage = re.search(r"^  OBS$(.*?)^  END$", body, re.M | re.S)
    return {
        "name": name,
        "size": (size.group(1), size.group(2)),
        "pins": pins,
        "obstructions": shapes(blockage.group(1)) if blockage else [],
    }


def shapes(body):
    """Each rectangle of a PORT or OBS body with its layer, in order."""
    found = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(words[1:5])))
    return sorted(found)


def move_pin(path, out, pin_name):
    """Write a copy of the LEF with one rectangle of a pin moved by one placement site."""
    with open(path) as handle:
        text = handle.read()
    pin = re.search(rf"^  PIN {re.escape(pin_name)}$.*?^  END {re.escape(pin_name)}$", text, re.M | re.S)
    if not pin:
        raise ValueError(f"{path} has no pin {pin_name}")
    rect = re.search(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", pin.group(0))
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    moved = f"RECT {x1 + 0.48:.3f} {y1:.3f} {x2 + 0.48:.3f} {y2:.3f} ;"
    start = pin.start() + rect.start()
    text = text[:start] + moved + text[pin.start() + rect.end():]
    with open(out, "w") as handle:
        handle.write(text)
    print(f"lef compare: moved {pin_name} by 0.48 um east in {out}")


def main():
    parser = argparse.ArgumentParser(description="Compare a grade's abstract with the base's for a drop-in.")
    parser.add_argument("--base", required=True, help="the base revision's LEF")
    parser.add_argument("--grade", required=True, help="the grade's LEF")
    parser.add_argument("--move-pin", help="write a copy of --grade with this pin moved to --out, and stop")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    if arguments.move_pin:
        move_pin(arguments.grade, arguments.out, arguments.move_pin)
        return 0

    try:
        base = read_abstract(arguments.base)
        grade = read_abstract(arguments.grade)
    except (OSError, ValueError) as error:
        print(f"FAIL lef compare: {error}")
        print("lef compare: FAIL, the check could not run")
        return 2
    print(f"lef compare: {arguments.grade} against {arguments.base}")

    failures = 0

    def verdict(ok, name, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failures += 1

    # Compare the macro's name and size
    verdict(base["name"] == grade["name"], "macro", f"{grade['name']} against {base['name']}")
    verdict(base["size"] == grade["size"], "size", f"{' by '.join(grade['size'])} against {' by '.join(base['size'])} um")

    # Compare the pin names
    missing = sorted(set(base["pins"]) - set(grade["pins"]))
    extra = sorted(set(grade["pins"]) - set(base["pins"]))
    verdict(not missing and not extra, "pin names",
            f"{len(grade['pins'])} pins against {len(base['pins'])}, {len(missing)} missing, {len(extra)} extra"
            + (f", first {(missing + extra)[0]}" if missing or extra else ""))

    # Compare each common pin's direction, use, layers and rectangles
    differing = []
    for name in sorted(set(base["pins"]) & set(grade["pins"])):
        first, second = base["pins"][name], grade["pins"][name]
        for field in ("direction", "use", "shapes"):
            if first[field] != second[field]:
                differing.append((name, field))
    shape_count = sum(len(pin["shapes"]) for pin in grade["pins"].values())
    labels = {"direction": "direction", "use": "use", "shapes": "layers or rectangles"}
    for name, field in differing[:10]:
        print(f"FAIL pin {name}: its {labels[field]} differ from the base's")
    verdict(not differing, "pins",
            f"{len(differing)} differences in direction, use, layer or rectangle; {shape_count} rectangles compared")

    # Compare the blockages
    verdict(base["obstructions"] == grade["obstructions"], "obstructions",
            f"{len(grade['obstructions'])} rectangles against {len(base['obstructions'])}")

    # Note the antenna figures, which follow each layout's own wires and may differ
    antenna = sum(1 for name in set(base["pins"]) & set(grade["pins"])
                  if base["pins"][name]["antenna"] != grade["pins"][name]["antenna"])
    print(f"lef compare: note, {antenna} pins have other antenna figures, which follow each layout's wires")

    if failures:
        print(f"lef compare: FAIL, {failures} of the comparisons failed")
        return 1
    print("lef compare: PASS, the abstracts agree in size, pin names, layers and rectangles")
    return 0


if __name__ == "__main__":
    sys.exit(main())

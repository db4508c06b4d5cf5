# Net splice between two DEFs

import argparse
import re
import sys


def sections(text, name):
    """Return the start and end offsets of a DEF section's body."""
    match = re.search(rf"^{name}\s+(\d+)\s*;\s*$", text, re.M)
    if not match:
        return None
    end = re.search(rf"^END {name}\s*$", text[match.end():], re.M)
    if not end:
        raise SystemExit(f"FAIL {name}: the section has no end")
    return match.start(), match.end(), match.end() + end.start(), match.end() + end.end()


def entries(body):
    """Split a section body into its '- NAME ... ;' entries, keyed by name."""
    found = {}
    order = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.M | re.S):
        name = match.group(1)
        found[name] = match.group(0).strip("\n")
        order.append(name)
    return found, order


VIA_AT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+(\w+)")


def first_vias(wires):
    """Return the points of the first-layer vias of a net's wires."""
    return [(int(x), int(y)) for x, y, via in VIA_AT.findall(wires) if via.startswith("Via1")]


def add_branch(kept, branch, name, spacing=500):
    """Append a branch's wires to a net that keeps its own. Where the branch lands on a pin
    with a via of its own next to the net's old one, the old via serves, since two cuts
    closer than the spacing break the rules; the branch's Metal2 wire overlaps its pad."""
    if "+ ROUTED" not in branch:
        sys.exit(f"FAIL net {name}: the routed DEF has no wires for its branch")
    wires = branch.split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
    kept = kept.rstrip().rstrip(";").rstrip()
    old = first_vias(kept.split("+ ROUTED", 1)[1]) if "+ ROUTED" in kept else []
    pieces = []
    snaps = []
    for piece in re.split(r"\s+NEW\s+", wires):
        match = re.fullmatch(r"\s*Metal1\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(Via1\w*)\s*", piece)
        if match:
            x, y = int(match.group(1)), int(match.group(2))
            near = [(ox, oy) for ox, oy in old if abs(x - ox) < spacing and abs(y - oy) < spacing]
            if near:
                print(f"splice: {name}: the branch's via at ({x}, {y}) gives way to the old via at {near[0]}")
                snaps.append(((x, y), near[0]))
                continue
        pieces.append(piece.strip())

    # Move the branch's wires that start at a dropped via onto the old via's lines, so
    # that the two wires of the net overlap instead of leaving a notch, and drop the
    # router's patches at the dropped via
    for (x, y), (ox, oy) in snaps:
        moved = []
        for piece in pieces:
            patch = re.fullmatch(rf"\s*(\w+)\s+\(\s*{x}\s+{y}\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*", piece)
            if patch:
                # A patch of the router's at the dropped via fills a notch beside it. Where the
                # old via lies on the same row or column, the patch stretches from the old via
                # to its own place, so that it still fills the notch; elsewhere it goes.
                layer = patch.group(1)
                left, bottom, right, top = (int(patch.group(i)) for i in range(2, 6))
                if oy == y or ox == x:
                    left, right = min(left, left + ox - x), max(right, right + ox - x)
                    bottom, top = min(bottom, bottom + oy - y), max(top, top + oy - y)
                    moved.append(f"{layer} ( {x} {y} ) RECT ( {left} {bottom} {right} {top} )")
                continue
            piece = re.sub(rf"\(\s*{x}\s+", f"( {ox} ", piece)
            piece = re.sub(rf"\(\s*(-?\d+|\*)\s+{y}(\s*\))", rf"( \1 {oy}\2", piece)
            moved.append(piece)
        pieces = moved
    if not pieces:
        sys.exit(f"FAIL net {name}: nothing of its branch is left")
    wires = "\n      NEW ".join(pieces)
    if "+ ROUTED" in kept:
        return f"{kept}\n      NEW {wires} ;"
    return f"{kept}\n      + ROUTED {wires} ;"


def main():
    parser = argparse.ArgumentParser(description="replace the given nets of a DEF with those of another")
    parser.add_argument("--base", required=True, help="DEF whose other nets stay as they are")
    parser.add_argument("--routed", required=True, help="DEF that holds the new routing of the nets")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    kinds = {}
    with open(arguments.nets) as handle:
        for line in handle:
            if line.strip():
                words = line.split()
                kinds[words[1]] = words[0]
    names = list(kinds)
    with open(arguments.base) as handle:
        base = handle.read()
    with open(arguments.routed) as handle:
        routed = handle.read()
    print(f"splice: {len(names)} nets from {arguments.routed} into {arguments.base}")

    # Take each net's entry from the routed DEF
    start, body_start, body_end, end = sections(base, "NETS")
    base_nets, order = entries(base[body_start:body_end])
    routed_span = sections(routed, "NETS")
    routed_nets, _ = entries(routed[routed_span[1]:routed_span[2]])
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = escaped if escaped in routed_nets else name
        if key not in routed_nets:
            sys.exit(f"FAIL net {name}: not among the routed DEF's nets")
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed_nets[key].split("+")[0]))
        if "+ ROUTED" not in routed_nets[key] and "+ FIXED" not in routed_nets[key] and pins > 1:
            sys.exit(f"FAIL net {name}: the routed DEF has no wires for its {pins} pins")
        if kinds[name] == "branch":
            base_nets[key] = add_branch(base_nets[key], routed_nets[key], name)
        else:
            if key not in base_nets:
                order.append(key)
            base_nets[key] = routed_nets[key]

    # Add the vias that the new wires use and the base lacks
    vias_added = 0
    base_vias = sections(base, "VIAS")
    routed_vias = sections(routed, "VIAS")
    if routed_vias:
        new_vias, new_order = entries(routed[routed_vias[1]:routed_vias[2]])
        if base_vias:
            old_vias, old_order = entries(base[base_vias[1]:base_vias[2]])
        else:
            old_vias, old_order = {}, []
        wires = "\n".join(base_nets[name] for name in names if name in base_nets)
        for name in new_order:
            if name in old_vias:
                if " ".join(old_vias[name].split()) != " ".join(new_vias[name].split()):
                    sys.exit(f"FAIL via {name}: defined differently in the two DEFs")
                continue
            if re.search(rf"\s{re.escape(name)}\s", wires):
                old_vias[name] = new_vias[name]
                old_order.append(name)
                vias_added += 1
    else:
        old_vias, old_order = None, None

    # Write the base with the new nets and vias
    text = base[:start] + f"NETS {len(order)} ;\n" + "\n".join(base_nets[name] for name in order) + "\n" + base[body_end:]
    if vias_added:
        span = sections(text, "VIAS")
        body = "\n".join(old_vias[name] for name in old_order)
        if span:
            text = text[:span[0]] + f"VIAS {len(old_order)} ;\n" + body + "\n" + text[span[2]:]
        else:
            position = text.index("\nCOMPONENTS")
            text = text[:position] + f"\nVIAS {len(old_order)} ;\n" + body + "\nEND VIAS\n" + text[position:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"splice: wrote {arguments.out}, {len(names)} nets replaced, {vias_added} vias added")


if __name__ == "__main__":
    main()

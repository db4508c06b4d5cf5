# lbuf congestion map
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import Canvas, draw_legend, read_def, read_macros, read_settings, tcl_value  # noqa: E402

# Bins of the share of a gcell's tracks taken in the worse direction
BINS = [
    (0.50, 0.70, 0xFFE680, "50 to 70%"),
    (0.70, 0.85, 0xFFA040, "70 to 85%"),
    (0.85, 1.00, 0xE03020, "85 to 100%"),
    (1.00, None, 0x700000, "full or over"),
]
SRAM_FILL = 0xEDEDED
FRAME = 0x000000
TEXT = 0x000000


def fail(message):
    print(f"congestion_map: FAIL, {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"congestion_map: {message}", flush=True)


def read_map(path):
    # Read the gcells: corners, then used and available tracks of each direction
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    gcells = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "x0":
                continue
            try:
                x0, y0, x1, y1 = (float(value) for value in words[:4])
                h_used, h_tracks, v_used, v_tracks = (int(value) for value in words[4:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            gcells.append((db.DBox(x0, y0, x1, y1), h_used, h_tracks, v_used, v_tracks))
    if not gcells:
        fail(f"{path} holds no gcell")
    return gcells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", action="append", help="settings file, repeated for a derivative's own")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True, help="gcell table of flow/place_figures.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", help="line above the legend, such as the arrangement's name")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--height", type=int, default=800)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings or ["flow/settings.tcl"])
    sizes, _ = read_macros(settings)
    sram_master = tcl_value(settings, "sram_master")
    design = read_def(arguments.def_file, sizes, with_nets=False)
    gcells = read_map(arguments.map)
    srams = [cell["box"] for cell in design["cells"].values() if cell["master"] == sram_master]
    if len(srams) != 10:
        fail(f"{len(srams)} SRAMs of {sram_master} in {arguments.def_file}, the floorplan has 10")

    # Fit the die and a legend below it into the picture
    die = design["die"]
    margin, legend = 18, 60 + (22 if arguments.title else 0)
    pixel = max(die.width() / (arguments.width - 2 * margin), die.height() / (arguments.height - 2 * margin - legend))
    width = int(round(die.width() / pixel)) + 2 * margin
    height = int(round(die.height() / pixel)) + 2 * margin + legend
    window = db.DBox(die.left - margin * pixel, die.top + margin * pixel - height * pixel,
                     die.left - margin * pixel + width * pixel, die.top + margin * pixel)

    # Draw the gcells of each bin, then the SRAMs over them, since an SRAM blocks the
    # lower layers and would read as full
    canvas = Canvas()
    die_layer = canvas.layer(0xFFFFFF, FRAME, 1)
    bin_layers = [canvas.layer(colour) for _, _, colour, _ in BINS]
    sram_layer = canvas.layer(SRAM_FILL, 0x505050, 2)
    band_layer = canvas.layer(0xFFFFFF, 0x1F4FE0, 2, 1)
    canvas.text_layer = canvas.layer(TEXT)
    canvas.box(die_layer, die)
    counts = [0] * len(BINS)
    for box, h_used, h_tracks, v_used, v_tracks in gcells:
        shares = [used / tracks for used, tracks in ((h_used, h_tracks), (v_used, v_tracks)) if tracks]
        if not shares:
            continue
        share = max(shares)
        for index, (low, high, _, _) in enumerate(BINS):
            if share >= low and (high is None or share < high):
                canvas.box(bin_layers[index], box)
                if not any(sram.contains(box.center()) for sram in srams):
                    counts[index] += 1
    for box in srams:
        canvas.box(sram_layer, box)
    field_top = max(box.top for box in srams)
    canvas.box(band_layer, db.DBox(die.left, field_top, die.right, die.top))
    canvas.text(canvas.text_layer, "north band", die.left + 12 * pixel, field_top + 10 * pixel, 13 * pixel)
    for label, count in zip((label for *_, label in BINS), counts):
        note(f"gcells outside the SRAMs at {label} of their tracks: {count}")

    # Add the title and the legend
    top = die.bottom - 16 * pixel
    if arguments.title:
        canvas.text(canvas.text_layer, arguments.title, die.left, top - 12 * pixel, 12 * pixel)
        top -= 22 * pixel
    entries = [(label, layer) for (*_, label), layer in zip(BINS, bin_layers)]
    entries.append(("SRAM", sram_layer))
    bottom = draw_legend(canvas, entries, die.left, top, die.right, pixel)
    canvas.text(canvas.text_layer, "Share of the tracks of a gcell that wires and blockages take in the worse "
                "direction, on the global route on every track.",
                die.left, bottom - 22 * pixel, 12 * pixel)
    canvas.save(arguments.out, window, width, height)


if __name__ == "__main__":
    main()

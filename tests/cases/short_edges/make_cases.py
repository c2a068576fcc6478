#!/usr/bin/env python3
"""Write the layouts that the spacing-at-short-edges deck is tried on.

Each bad layout breaks one rule once, and is named after it. good.gds holds
the same shapes moved to legal gaps, with wires that run side by side on
adjacent tracks and a line-end pair on one track, none of which the deck may
report.
"""
import sys

import klayout.db as db

NM = 0.001


def layout():
    result = db.Layout()
    result.dbu = 0.00025
    return result, result.create_cell("cases")


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(cell.layout().layer(layer, 0)).insert(db.DBox(x1 * NM, y1 * NM, x2 * NM, y2 * NM))


def short_to_long(cell, layer, width, pad, gap):
    box(cell, layer, 0, 0, width, 1000)
    box(cell, layer, width + gap, 400, width + gap + 90, 400 + pad)


def line_ends(cell, layer, width, spacing, gap, vertical):
    pitch = width + spacing
    shapes = [(0, 0, width, 500), (pitch, 500 + gap, pitch + width, 1000)]
    for x1, y1, x2, y2 in shapes:
        if vertical:
            box(cell, layer, x1, y1, x2, y2)
        else:
            box(cell, layer, y1, x1, y2, x2)


RULES = {
    "M2.S.2": lambda cell, gap: short_to_long(cell, 20, 18, 34, gap),
    "M3.S.2": lambda cell, gap: short_to_long(cell, 30, 18, 34, gap),
    "M8.S.2": lambda cell, gap: short_to_long(cell, 80, 200, 60, gap),
    "M9.S.2": lambda cell, gap: short_to_long(cell, 90, 200, 60, gap),
    "M4.S.3": lambda cell, gap: line_ends(cell, 40, 24, 24, gap, False),
    "M5.S.3": lambda cell, gap: line_ends(cell, 50, 24, 24, gap, True),
    "M6.S.3": lambda cell, gap: line_ends(cell, 60, 32, 32, gap, False),
    "M7.S.3": lambda cell, gap: line_ends(cell, 70, 32, 32, gap, True),
}
BAD_GAP = {"M2.S.2": 21, "M3.S.2": 21, "M8.S.2": 41, "M9.S.2": 41}
GOOD_GAP = {"M2.S.2": 26, "M3.S.2": 26, "M8.S.2": 44, "M9.S.2": 44}


def main(folder):
    good, good_cell = layout()
    for at, (rule, draw) in enumerate(sorted(RULES.items())):
        bad, bad_cell = layout()
        draw(bad_cell, BAD_GAP.get(rule, 30))
        bad.write(f"{folder}/{rule}.gds")
        print(f"cases: {rule}.gds")

        # Shift each rule's legal shapes to a place of their own
        part = good.create_cell(rule)
        draw(part, GOOD_GAP.get(rule, 44))
        good_cell.insert(db.DCellInstArray(part.cell_index(), db.DTrans(at * 10.0, 0)))

    # Add parallel wires on adjacent tracks and a legal pair on one track
    for layer, width, vertical in ((40, 24, False), (50, 24, True), (60, 32, False), (70, 32, True)):
        x = 100000 + layer * 100
        pairs = [(0, 0, width, 2000), (2 * width, 0, 3 * width, 2000), (0, 2040, width, 3000)]
        for x1, y1, x2, y2 in pairs:
            if vertical:
                box(good_cell, layer, x + x1, y1, x + x2, y2)
            else:
                box(good_cell, layer, y1, x + x1, y2, x + x2)
    good.write(f"{folder}/good.gds")
    print("cases: good.gds")


if __name__ == "__main__":
    main(sys.argv[1])

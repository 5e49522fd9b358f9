#!/usr/bin/env python3
# Layout of an antenna case
#
# Lines, in um:
#   box LAYER/DATATYPE x0 y0 x1 y1   a box in the current cell
#   cell NAME                        boxes and places that follow go into NAME
#   place NAME x y [ANGLE]           NAME placed in the current cell, turned by 0, 90, 180 or 270
#   deck "OLD" "NEW"                 OLD replaced by NEW, once, in a copy of the kit's antenna deck
# The top cell is 'case'. With deck lines the copy goes into a kit folder of
# its own, given as the third argument, which links the rest of the kit's
# files that the deck reads.

import os
import shlex
import sys

import klayout.db as db

DECKS = "libs.tech/klayout/tech/drc/rule_decks"


def write_kit(kit, folder, edits):
    with open(os.path.join(kit, DECKS, "antenna.drc"), encoding="utf-8") as text:
        deck = text.read()
    for old, new in edits:
        if deck.count(old) != 1:
            sys.exit(f"antenna_layout: the kit's deck has {deck.count(old)} of {old!r}, not 1")
        deck = deck.replace(old, new)
    decks = os.path.join(folder, DECKS)
    os.makedirs(decks, exist_ok=True)
    with open(os.path.join(decks, "antenna.drc"), "w", encoding="utf-8") as out:
        out.write(deck)

    # Link the rule values the deck reads beside it and in the kit's cells
    for part in (os.path.join(DECKS, "sg13g2_tech_default.json"), "libs.tech/klayout/python"):
        link = os.path.join(folder, part)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.join(kit, part), link)


def main():
    case, gds = sys.argv[1:3]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    current = top
    edits = []
    with open(case, encoding="utf-8") as text:
        for line in text:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "box" and len(fields) == 6:
                layer, datatype = (int(value) for value in fields[1].split("/"))
                current.shapes(layout.layer(layer, datatype)).insert(db.DBox(*map(float, fields[2:6])))
            elif fields[0] == "cell" and len(fields) == 2:
                current = layout.cell(fields[1]) or layout.create_cell(fields[1])
            elif fields[0] == "place" and len(fields) in (4, 5):
                child = layout.cell(fields[1]) or layout.create_cell(fields[1])
                angle = int(fields[4]) if len(fields) == 5 else 0
                if angle not in (0, 90, 180, 270):
                    sys.exit(f"antenna_layout: unread line: {line.strip()}")
                trans = db.DTrans(angle // 90, False, float(fields[2]), float(fields[3]))
                current.insert(db.DCellInstArray(child.cell_index(), trans))
            elif fields[0] == "deck":
                words = shlex.split(line)
                if len(words) != 3:
                    sys.exit(f"antenna_layout: unread line: {line.strip()}")
                edits.append((words[1], words[2]))
            else:
                sys.exit(f"antenna_layout: unread line: {line.strip()}")
    layout.write(gds)

    if edits:
        if len(sys.argv) < 4:
            sys.exit("antenna_layout: the case edits the deck, but no kit folder is given")
        write_kit(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2"), sys.argv[3], edits)


if __name__ == "__main__":
    main()

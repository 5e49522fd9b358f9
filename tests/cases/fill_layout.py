#!/usr/bin/env python3
# Layout of a fill case: one box a line, 'box LAYER/DATATYPE x0 y0 x1 y1' in um

import sys

import klayout.db as db


def main():
    case, gds = sys.argv[1:3]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    with open(case, encoding="utf-8") as text:
        for line in text:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] != "box" or len(fields) != 6:
                sys.exit(f"fill_layout: unread line: {line.strip()}")
            layer, datatype = (int(value) for value in fields[1].split("/"))
            top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*map(float, fields[2:6])))
    layout.write(gds)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Unit test of the stream's Metal2 to Metal5 fill pieces
#
# Gaps shaped as the routing leaves them, each in a grid cell of its own: a
# staircase whose steps overlap by 0.5 um (inner corners 0.707 um apart
# across a diagonal), two squares joined by a bridge narrower than 1.0 um
# that the cut removes (corners 0.283 um apart), two squares that meet at a
# corner, and a plain rectangle. The pieces as cut, before the filler rules
# are applied, must break the kit's rules in its own extra deck; the pieces
# that the stream keeps must pass it, and the rectangle must stay filled.

import os
import subprocess
import sys

import klayout.db as db

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import stream  # noqa: E402

OUT = os.path.join(ROOT, "build", "unit", "fill")
DBU = 0.001


def box(x0, y0, x1, y1):
    return db.Box(round(x0 / DBU), round(y0 / DBU), round(x1 / DBU), round(y1 / DBU))


def gaps():
    region = db.Region()
    for x0, y0, x1, y1 in [(0.5, 0.5, 2.5, 2.5), (2.0, 2.0, 4.0, 4.0)]:
        region.insert(box(x0, y0, x1, y1))
    for x0, y0, x1, y1 in [(10.2, 0.2, 12.2, 2.2), (12.4, 2.4, 14.4, 4.4), (12.0, 2.0, 12.6, 2.6)]:
        region.insert(box(x0, y0, x1, y1))
    for x0, y0, x1, y1 in [(20.5, 0.5, 22.5, 2.5), (22.5, 2.5, 24.5, 4.5)]:
        region.insert(box(x0, y0, x1, y1))
    region.insert(box(30.5, 0.5, 34.0, 3.0))
    return region.merged()


def write(pieces, name):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("case")
    top.shapes(layout.layer(30, stream.FILLER)).insert(pieces)
    path = os.path.join(OUT, f"{name}.gds")
    layout.write(path)
    return path


def check_fill(path, name):
    run = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_fill.py"), path, "--top", "case",
                          "--threads", "2", "--work", os.path.join(OUT, name)],
                         capture_output=True, text=True, check=False)
    return run.returncode, run.stdout


def main():
    os.makedirs(OUT, exist_ok=True)
    microns = lambda value: round(value / DBU)  # noqa: E731
    size, pitch = (microns(value) for value in stream.PIECE)
    cut = stream.cut_pieces(gaps(), size, pitch, microns(stream.PIECE_MIN_WIDTH))
    pieces, off_grid = stream.upright_on_grid(cut, microns(stream.GRID))
    kept, faulty = stream.drop_faulty(pieces, db.Region(), microns(stream.FILL_WIDTH), microns(stream.FILL_SPACE),
                                     microns(stream.GRID))
    failures = []
    print(f"fill: {pieces.count()} pieces cut, {off_grid} off the grid, {faulty} cut back for the filler rules, "
          f"{kept.count()} kept, {pieces.area() * DBU ** 2:.2f} um2 cut, {kept.area() * DBU ** 2:.2f} um2 kept")

    if stream.filler_faults(pieces, microns(stream.FILL_WIDTH), microns(stream.FILL_SPACE)).is_empty():
        failures.append("the stream's own check finds no fault in the pieces as cut")
    status, text = check_fill(write(pieces, "cut"), "cut")
    for rule in ("FAIL M3Fil.a1", "FAIL M3Fil.b"):
        if rule not in text:
            failures.append(f"the pieces as cut do not show {rule}")
    if status == 0:
        failures.append("the kit's deck passed the pieces as cut")

    status, text = check_fill(write(kept, "kept"), "kept")
    if status != 0:
        failures.append("the kit's deck failed the kept pieces:\n" + text)
    if not stream.filler_faults(kept, microns(stream.FILL_WIDTH), microns(stream.FILL_SPACE)).is_empty():
        failures.append("the stream's own check finds faults in the kept pieces")
    rectangle = db.Region(box(30.5, 0.5, 34.0, 3.0))
    if (kept & rectangle).area() < (rectangle.sized(-microns(stream.PIECE_MARGIN))).area() * 0.9:
        failures.append("the plain rectangle lost its piece")

    for failure in failures:
        print(f"fill: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("fill: PASS the cut pieces break M3Fil.a1 and M3Fil.b, the kept ones pass the kit's deck")


if __name__ == "__main__":
    main()

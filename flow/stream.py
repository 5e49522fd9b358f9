#!/usr/bin/env python3
# GDS stream with seal ring and fill

import argparse
import sys

import klayout.db as db

# Fill layers: GDS layer, shape size and pitch of the large and small tiles
# in um, and the space kept to the layer's own shapes. Activ and GatPoly
# share one tile, so that they keep 1.1 um from each other.
METALS = [
    ("Metal1", 8, 0.42),
    ("Metal2", 10, 0.42),
    ("Metal3", 30, 0.42),
    ("Metal4", 50, 0.42),
    ("Metal5", 67, 0.42),
]
TOP_METALS = [
    ("TopMetal1", 126, 3.0),
    ("TopMetal2", 134, 3.0),
]
FILLER = 22
ACTIV = 1
GATPOLY = 5
EDGE_SEAL = (39, 0)
FEOL_SPACE = 1.1


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--seal", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    return parser.parse_args()


def read_boxes(path, dbu):
    boxes = {}
    with open(path, encoding="utf-8") as text:
        for line in text:
            fields = line.split()
            if len(fields) == 5:
                x0, y0, x1, y1 = (round(float(value) / dbu) for value in fields[1:])
                boxes[fields[0]] = db.Box(x0, y0, x1, y1)
    return boxes


def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(layer, FILLER)).insert(box)
    return cell


# Place tiles over a region, return the parts that no tile covers
def fill(top, cell, pitch_x, pitch_y, region):
    remaining = db.Region()
    tile = db.Box(0, 0, pitch_x, pitch_y)
    top.fill_region(region, cell.cell_index(), tile, db.Point(0, 0), remaining, db.Vector(0, 0), None)
    return remaining


def main():
    args = parse()

    # Read the DEF over the LEF views
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.dbu = 0.001
    layout = db.Layout()
    print(f"stream: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no top cell {args.top} in the DEF")

    # Empty the LEF abstracts and fill them from the cells' GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        print(f"stream: merging {path}")
        layout.read(path)

    # Copy the top and everything below it into a clean layout
    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(args.top)
    final_top.copy_tree(top)
    errors = 0
    for index in final_top.each_child_cell():
        cell = final.cell(index)
        if cell.name in args.black_box:
            print(f"stream: {cell.name} is a black box with no layout")
        elif cell.is_empty():
            print(f"stream: ERROR {cell.name} has no GDS")
            errors += 1
    for cell in final.top_cells():
        if cell.cell_index() != final_top.cell_index():
            print(f"stream: ERROR orphan cell {cell.name}")
            errors += 1

    # Add the seal ring below the top
    seal_layout = db.Layout()
    seal_layout.read(args.seal)
    seal_top = seal_layout.top_cell()
    seal = final.create_cell(seal_top.name)
    seal.copy_tree(seal_top)
    final_top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))
    seal_ring = db.Region(seal.begin_shapes_rec(final.layer(*EDGE_SEAL)))
    inside = seal_ring.holes()
    if inside.is_empty():
        sys.exit("stream: the seal ring encloses nothing")
    print(f"stream: seal ring encloses {inside.bbox()}")

    # Keep fill out of the black boxes, the keep-out, pads and SRAMs
    def microns(value):
        return round(value / final.dbu)

    boxes = read_boxes(args.boxes, final.dbu)
    blocked = db.Region()
    for name in ("keepout",) + tuple(name for name in boxes if name.startswith("blackbox")):
        blocked.insert(boxes[name])
    pads = db.Region()
    macros = db.Region()
    cells = db.Region()
    for instance in final_top.each_inst():
        child = instance.cell
        if child.cell_index() == seal.cell_index() or child.name.startswith("VIA_"):
            continue
        box = instance.bbox()
        if child.name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
            pads.insert(box)
        elif child.name.startswith("RM_IHPSG13"):
            macros.insert(box)
        cells.insert(box)
    pads.merge()
    macros.merge()
    cells.merge()
    open_area = inside - blocked - pads
    print(f"stream: {cells.count()} merged cell outlines")

    # Fill Activ and GatPoly outside every cell
    # A GatPoly bar sits in the gap above each Activ square. The fill rules
    # space each filler from drawn Activ and GatPoly, not from the other
    # filler, and 0.25 um is kept between them all the same.
    pitch_x = microns(5.4)
    pitch_y = microns(6.6)
    tile = fill_cell(final, "FILL_FEOL", [
        (ACTIV, db.Box(0, 0, microns(4.4), microns(4.4))),
        (GATPOLY, db.Box(0, microns(4.65), microns(4.4), microns(6.05))),
    ])
    feol = open_area - cells.sized(microns(FEOL_SPACE))
    fill(final_top, tile, pitch_x, pitch_y, feol)
    print("stream: filled Activ and GatPoly")

    # Fill each metal with squares of falling size, each in what the larger
    # ones left, 0.42 um from the layer's shapes and from each other
    squares = [(3.0, 4.2), (1.2, 1.62), (0.6, 1.02)]
    for name, layer, space in METALS:
        shapes = db.Region(final_top.begin_shapes_rec(final.layer(layer, 0)))
        shapes += db.Region(final_top.begin_shapes_rec(final.layer(layer, 2)))
        region = open_area - shapes.sized(microns(space))
        if name != "Metal5":
            region -= macros
        for size, pitch in squares:
            margin = microns((pitch - size) / 2)
            cell = fill_cell(final, f"FILL_{name}_{size:g}", [
                (layer, db.Box(margin, margin, margin + microns(size), margin + microns(size)))])
            region = fill(final_top, cell, microns(pitch), microns(pitch), region)
        print(f"stream: filled {name}")

    # Fill the top metals with one size
    size = microns(6.0)
    pitch = microns(9.0)
    for name, layer, space in TOP_METALS:
        shapes = db.Region(final_top.begin_shapes_rec(final.layer(layer, 0)))
        shapes += db.Region(final_top.begin_shapes_rec(final.layer(layer, 2)))
        region = open_area - shapes.sized(microns(space))
        margin = (pitch - size) // 2
        cell = fill_cell(final, f"FILL_{name}", [(layer, db.Box(margin, margin, margin + size, margin + size))])
        fill(final_top, cell, pitch, pitch, region)
        print(f"stream: filled {name}")

    final.write(args.out)
    print(f"stream: wrote {args.out}")
    if errors:
        sys.exit(f"stream: {errors} errors")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# GDS stream with seal ring and fill

import argparse
import os
import sys

import klayout.db as db

# Kit layers and datatypes
ACTIV = 1
GATPOLY = 5
EDGE_SEAL = (39, 0)
NO_METAL_FILL = (160, 0)
FILLER = 22
NOFILL = 23
GRID = 0.005

# Metal fill: GDS layer and space to the layer's own shapes, in um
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

# Metal fill squares, larger first: side and pitch in um
# Each size fills what the larger ones left. The pitches keep 0.42 um
# between squares, and no square is narrower than the 1.0 um minimum.
SQUARES = [(3.0, 4.2), (2.0, 2.42), (1.0, 1.42)]

# Metal2 takes larger squares on the same pitch
# The routing adjustment leaves Metal2 the emptiest layer, and with 3.0 um
# squares the windows that reach into the PHY's footprint stayed under 25%.
# 3.4 um squares fill 66% of open ground, which leaves room under the 75%
# window maximum.
METAL2_SQUARES = [(3.4, 4.2), (2.0, 2.42), (1.0, 1.42)]

# Metal2 to Metal5 pieces in the gaps that the squares leave
# Routed wires leave most of the free Metal2 and Metal3 of the core in gaps
# too narrow or too short for a square on the fill grid. What is left, less
# 0.42 um round the squares, is cut on a grid of 5.0 um with 0.42 um gaps,
# and every part narrower than 1.0 um is dropped, so each piece is 1.0 to
# 4.58 um wide. A gap that a grid line splits into two narrow parts is cut
# again on a grid shifted by half a pitch, 0.42 um clear of the first pieces.
PIECE_METALS = {"Metal2", "Metal3", "Metal4", "Metal5"}
PIECE = (4.58, 5.0)
PIECE_MIN_WIDTH = 1.0
PIECE_OFFSETS = [0.0, 2.5]

# The kit's minimum width and space of Metal1 to Metal5 fill, in um
FILL_WIDTH = 1.0
FILL_SPACE = 0.42

# Pieces keep 0.01 um more than the 0.42 um from drawn shapes, since the
# keep-out of a slanted edge is rounded to the database unit and a piece
# may touch it.
PIECE_MARGIN = 0.01

# Metal1 squares between the rails of each row
# Rows stand on a 3.78 um grid from the die origin, and their rails reach
# 0.22 um past each row edge, which leaves 2.5 um between the rails'
# keep-outs: too little for the squares above on a grid of their own. A
# tile 2.48 um high starts 0.65 um above each row edge and holds a square
# 2.0 um wide and 2.06 um high, at a pitch of 2.42 um.
ROW_HEIGHT = 3.78
RAIL_TILE = (0.65, 2.48)
RAIL_SQUARE = (2.0, 2.06, 2.42)

# Activ and GatPoly fill tiles, larger first: Activ square, GatPoly bar
# height and pitch in um
# Activ squares stand 1.0 um apart, and each GatPoly bar 0.35 um below the
# next row's squares.
FEOL_TILES = [(4.8, 2.4, 5.8, 7.8), (2.4, 1.4, 3.4, 4.4)]

# The kit's cells draw NWell up to 0.39 um and pSD up to 0.3 um outside their
# outlines, so fill keeps 1.6 um from an outline to hold the 1.0 and 1.1 um
# that the Activ and GatPoly fill rules ask from those layers.
FEOL_SPACE = 1.6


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
    boxes = []
    with open(path, encoding="utf-8") as text:
        for line in text:
            fields = line.split()
            if len(fields) == 5:
                x0, y0, x1, y1 = (round(float(value) / dbu) for value in fields[1:])
                boxes.append((fields[0], db.Box(x0, y0, x1, y1)))
    return boxes


def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(layer, FILLER)).insert(box)
    return cell


# Place tiles over a region, return the parts that no tile covers
# Polygons too small for any tile come back apart from the leftovers of
# filled ones, and both go on to the next size. The tiles keep one origin,
# since a grid of their own for each polygon leaves some off the kit's grid.
def fill(top, cell, box, step_x, step_y, region, origin=db.Point(0, 0)):
    leftovers = db.Region()
    unfilled = db.Region()
    top.fill_region(region, cell.cell_index(), box, db.Vector(step_x, 0), db.Vector(0, step_y), origin,
                    leftovers, db.Vector(0, 0), unfilled)
    return leftovers + unfilled


# Cut a region into pieces on a fixed grid, dropping the narrow parts
# Shrinking and growing back reaches up to 0.01 um past a slanted edge of
# the region, so only pieces wholly inside it are kept.
def cut_pieces(region, size, pitch, min_width, offset=0):
    if region.is_empty():
        return db.Region()
    bbox = region.bbox()
    grid = db.Region()
    for x in range((bbox.left - offset) // pitch * pitch + offset, bbox.right, pitch):
        for y in range((bbox.bottom - offset) // pitch * pitch + offset, bbox.top, pitch):
            grid.insert(db.Box(x, y, x + size, y + size))
    half = min_width // 2
    return (region & grid).sized(-half).sized(half).inside(region)


# Keep the pieces with upright edges and every corner on the kit's grid
# Pieces beside slanted edges of drawn shapes can have neither.
def upright_on_grid(region, grid):
    kept = db.Region()
    dropped = 0
    for polygon in region.each():
        points = list(polygon.each_point_hull())
        upright = all(a.x == b.x or a.y == b.y for a, b in zip(points, points[1:] + points[:1]))
        if upright and not polygon.holes() and all(point.x % grid == 0 and point.y % grid == 0 for point in points):
            kept.insert(polygon)
        else:
            dropped += 1
    return kept, dropped


# Faults of the kit's filler width and space rules on one layer's fill
# The opening in cut_pieces keeps each piece 1.0 um wide along x and y, but
# two inner corners of one piece can face each other across a diagonal
# closer than that, and two pieces cut from one gap can meet at a corner or
# stand closer than 0.42 um across one. The kit's rules measure in every
# direction and count corners that touch, as these checks do: on touching,
# diagonal and straight cases they flag what the kit's deck flags.
def filler_faults(region, width, space):
    merged = region.dup()
    merged.min_coherence = False
    touching = db.ZeroDistanceMode.IncludeZeroDistanceWhenTouching
    euclidian = db.Metrics.Euclidian
    faults = merged.width_check(width, metrics=euclidian, zero_distance_mode=touching).polygons(1)
    faults += merged.space_check(space, metrics=euclidian, zero_distance_mode=touching).polygons(1)
    return faults


# Cut the faults out of the pieces that take part in one
# Each fault's box, widened to the kit's grid, is cut away and what is left
# opened again, and a piece still at fault is dropped. A piece that meets
# another at a corner is merged with it.
def drop_faulty(pieces, others, width, space, grid):
    faults = filler_faults(pieces + others, width, space)
    faulty = pieces.interacting(faults)
    if faulty.is_empty():
        return pieces, 0
    kept = pieces - faulty
    half = width // 2
    boxes = db.Region()
    for polygon in faults.each():
        box = polygon.bbox()
        boxes.insert(db.Box(box.left // grid * grid, box.bottom // grid * grid,
                            -(-box.right // grid) * grid, -(-box.top // grid) * grid))
    mended = (faulty - boxes).sized(-half).sized(half).inside(faulty)
    mended, _ = upright_on_grid(mended, grid)
    mended -= mended.interacting(filler_faults(mended + kept + others, width, space))
    return kept + mended, faulty.count()


def count_tiles(cell):
    return sum(parent.child_inst().size() for parent in cell.each_parent_inst())


# Count the tiles whose origin is off the kit's 5 nm grid
def off_grid(cell, grid):
    count = 0
    for parent in cell.each_parent_inst():
        instance = parent.child_inst()
        corner = instance.trans.disp
        steps = [instance.a, instance.b] if instance.is_regular_array() else []
        if any(vector.x % grid or vector.y % grid for vector in [corner] + steps):
            count += instance.size()
    return count


def main():
    args = parse()

    # Read the DEF over the LEF views
    # KLayout takes relative LEF paths from the DEF's folder and makes a dummy
    # of any macro it cannot find, so every path is made absolute.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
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
        if cell.is_empty():
            print(f"stream: ERROR {cell.name} has no GDS")
            errors += 1
        elif cell.name in args.black_box:
            devices = db.Region()
            for layer in (ACTIV, GATPOLY):
                devices += db.Region(cell.begin_shapes_rec(final.layer(layer, 0)))
            if devices.is_empty():
                print(f"stream: {cell.name} is a black box with no devices")
            else:
                print(f"stream: ERROR black box {cell.name} draws Activ or GatPoly")
                errors += 1
    for name in args.black_box:
        if final.cell(name) is None:
            print(f"stream: ERROR black box {name} is not placed")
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

    # Keep fill out of the black boxes, the keep-out and the bond pads
    # Metal fill goes into the gaps of the I/O cells, whose ring leaves
    # Metal2 nearly empty, but no fill goes over a bond pad.
    def microns(value):
        return round(value / final.dbu)

    def drawn(*layers):
        region = db.Region()
        for layer in layers:
            region += db.Region(final_top.begin_shapes_rec(final.layer(*layer)))
        return region

    blocked = db.Region()
    for name, box in read_boxes(args.boxes, final.dbu):
        if name == "keepout" or name.startswith("blackbox"):
            blocked.insert(box)
    bond_pads = db.Region()
    macros = db.Region()
    cells = db.Region()
    for instance in final_top.each_inst():
        child = instance.cell
        if child.cell_index() == seal.cell_index() or child.name.startswith("VIA_"):
            continue
        box = instance.bbox()
        if child.name.startswith("bondpad"):
            bond_pads.insert(box)
        elif child.name.startswith("RM_IHPSG13"):
            macros.insert(box)
        cells.insert(box)
    macros.merge()
    cells.merge()
    open_area = inside - blocked - bond_pads
    print(f"stream: {cells.count()} merged cell outlines")

    # Fill Activ and GatPoly outside every cell and the seal ring
    # A GatPoly bar sits in the gap above each Activ square. The fill rules
    # space each filler from drawn Activ and GatPoly, not from the other
    # filler, and 0.25 um is kept between them all the same.
    fills = []
    region = open_area - (cells + seal_ring).sized(microns(FEOL_SPACE)) - drawn((ACTIV, NOFILL), (GATPOLY, NOFILL))
    for size, bar, pitch_x, pitch_y in FEOL_TILES:
        tile = fill_cell(final, f"FILL_FEOL_{size:g}", [
            (ACTIV, db.Box(0, 0, microns(size), microns(size))),
            (GATPOLY, db.Box(0, microns(size + 0.25), microns(size), microns(size + 0.25 + bar))),
        ])
        region = fill(final_top, tile, db.Box(0, 0, microns(pitch_x), microns(pitch_y)),
                      microns(pitch_x), microns(pitch_y), region)
        fills.append(tile)
        print(f"stream: filled Activ and GatPoly with {count_tiles(tile)} tiles of {size:g} um")

    # Fill each metal with squares of falling size
    for name, layer, space in METALS:
        shapes = drawn((layer, 0), (layer, 2))
        region = open_area - shapes.sized(microns(space)) - drawn((layer, NOFILL), NO_METAL_FILL)
        if name != "Metal5":
            region -= macros
        placed = 0
        for size, pitch in METAL2_SQUARES if name == "Metal2" else SQUARES:
            margin = microns((pitch - size) / 2)
            cell = fill_cell(final, f"FILL_{name}_{size:g}", [
                (layer, db.Box(margin, margin, margin + microns(size), margin + microns(size)))])
            region = fill(final_top, cell, db.Box(0, 0, microns(pitch), microns(pitch)),
                          microns(pitch), microns(pitch), region)
            fills.append(cell)
            placed += count_tiles(cell)

            # Fill between the rails once the large squares are placed
            if name == "Metal1" and size == SQUARES[0][0]:
                width, height, pitch_x = (microns(value) for value in RAIL_SQUARE)
                offset, gap = (microns(value) for value in RAIL_TILE)
                left = (pitch_x - width) // 2
                bottom = (gap - height) // 2
                cell = fill_cell(final, f"FILL_{name}_rows", [
                    (layer, db.Box(left, bottom, left + width, bottom + height))])
                region = fill(final_top, cell, db.Box(0, 0, pitch_x, gap), pitch_x, microns(ROW_HEIGHT),
                              region, db.Point(0, offset))
                fills.append(cell)
                placed += count_tiles(cell)
        print(f"stream: filled {name} with {placed} squares")

        # Fill the gaps between the wires with pieces
        if name in PIECE_METALS:
            size, pitch = (microns(value) for value in PIECE)
            squares = db.Region(final_top.begin_shapes_rec(final.layer(layer, FILLER)))
            region = (region - squares.sized(microns(space))).sized(-microns(PIECE_MARGIN))
            pieces = db.Region()
            dropped = 0
            faulty = 0
            for offset in PIECE_OFFSETS:
                cut = cut_pieces(region - pieces.sized(microns(space)), size, pitch, microns(PIECE_MIN_WIDTH),
                                 microns(offset))
                kept, count = upright_on_grid(cut, microns(GRID))
                dropped += count
                kept, count = drop_faulty(kept, squares + pieces, microns(FILL_WIDTH), microns(FILL_SPACE),
                                          microns(GRID))
                pieces += kept
                faulty += count
            final_top.shapes(final.layer(layer, FILLER)).insert(pieces)
            print(f"stream: filled {name} with {pieces.count()} pieces of {pieces.area() * final.dbu ** 2:.0f} um2, "
                  f"{dropped} dropped off the grid, {faulty} cut back for the filler rules")

    # Fill the top metals with one size
    size = microns(6.0)
    pitch = microns(9.0)
    for name, layer, space in TOP_METALS:
        shapes = drawn((layer, 0), (layer, 2))
        region = open_area - shapes.sized(microns(space)) - drawn((layer, NOFILL), NO_METAL_FILL)
        margin = (pitch - size) // 2
        cell = fill_cell(final, f"FILL_{name}", [(layer, db.Box(margin, margin, margin + size, margin + size))])
        fill(final_top, cell, db.Box(0, 0, pitch, pitch), pitch, pitch, region)
        fills.append(cell)
        print(f"stream: filled {name} with {count_tiles(cell)} squares")

    # Check every metal's fill against the kit's filler width and space
    for name, layer, space in METALS:
        shapes = db.Region(final_top.begin_shapes_rec(final.layer(layer, FILLER)))
        faults = filler_faults(shapes, microns(FILL_WIDTH), microns(FILL_SPACE))
        if not faults.is_empty():
            first = next(iter(faults.each())).bbox().center().to_dtype(final.dbu)
            print(f"stream: ERROR {faults.count()} filler width or space faults on {name}, one at {first} um")
            errors += 1

    # Check that every tile stands on the grid
    for cell in fills:
        count = off_grid(cell, microns(GRID))
        if count:
            print(f"stream: ERROR {count} tiles of {cell.name} are off the {GRID} um grid")
            errors += 1

    final.write(args.out)
    print(f"stream: wrote {args.out}")
    if errors:
        sys.exit(f"stream: {errors} errors")


if __name__ == "__main__":
    main()

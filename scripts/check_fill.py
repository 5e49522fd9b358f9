#!/usr/bin/env python3
# Fill of a GDS against the filler rules of the kit's extra rule deck
#
# The kit's main deck checks fill against drawn shapes and its largest size;
# the width and space of the fill itself (AFil, GFil, M1Fil to M5Fil, TM1Fil
# and TM2Fil) are rules of its extra deck, which the sign-off command leaves
# out of a release run of a die this size. This check copies the fill layers
# of a GDS, with the layers that those rules measure against, into a layout of
# their own, runs the kit's extra deck on it, and counts the filler rules
# alone: the copy holds nothing else for the other rules to judge. Every
# filler rule must report, with no marker.

import argparse
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

# Fill (datatype 22) of Activ, GatPoly, Metal1 to Metal5 and the top metals,
# with TRANS and PWell:block, which the filler rules measure against
LAYERS = [(1, 22), (5, 22), (8, 22), (10, 22), (30, 22), (50, 22), (67, 22), (126, 22), (134, 22),
          (26, 0), (46, 21)]

# The filler rules of the extra deck, each of which must report
RULES = ["AFil.a", "AFil.a1", "AFil.b", "AFil.i", "GFil.a", "GFil.b", "GFil.c", "GFil.f", "GFil.j"]
for metal in ["M1", "M2", "M3", "M4", "M5"]:
    RULES += [f"{metal}Fil.a1", f"{metal}Fil.b", f"{metal}Fil.d"]
for metal in ["TM1", "TM2"]:
    RULES += [f"{metal}Fil.a", f"{metal}Fil.b", f"{metal}Fil.d"]

DECK = "libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
COUNT = re.compile(r"^Rule (\S+): (\d+) error\(s\)$")


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", help="folder for the copy, the deck's log and its markers")
    return parser.parse_args()


# Copy the listed layers of the top cell and everything below it
def copy_fill(gds, top_name, path):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"check_fill: FAIL no top cell {top_name} in {gds}")
    for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        other.prune_cell()
    kept = set(LAYERS)
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in kept:
            layout.delete_layer(index)
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(1 for _ in top.begin_shapes_rec(index).each())
        shapes[f"{info.layer}/{info.datatype}"] = count
    layout.write(path)
    return shapes


def main():
    args = parse()
    deck = os.path.join(args.kit, DECK)
    if not os.path.isfile(deck):
        raise SystemExit(f"check_fill: FAIL no kit deck {deck}")
    if not os.path.isfile(args.gds):
        raise SystemExit(f"check_fill: FAIL no GDS {args.gds}")
    work = args.work or tempfile.mkdtemp(prefix="check_fill.")
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, "fill.gds")
    shapes = copy_fill(args.gds, args.top, copy)
    for layer, count in sorted(shapes.items()):
        print(f"check_fill: {count} shapes on {layer}")
    metal_fill = sum(count for layer, count in shapes.items() if layer.endswith("/22"))
    if metal_fill == 0:
        raise SystemExit("check_fill: FAIL the GDS holds no fill")

    # Run the kit's extra deck on the copy
    report = os.path.join(work, "fill.lyrdb")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={copy}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep",
               "-rd", f"log={os.path.join(work, 'deck.log')}"]
    run = subprocess.run(command, capture_output=True, text=True, check=False)
    with open(os.path.join(work, "deck.out"), "w", encoding="utf-8") as out:
        out.write(run.stdout + run.stderr)
    if run.returncode != 0:
        print(run.stderr[-2000:])
        raise SystemExit(f"check_fill: FAIL the kit's deck exited with {run.returncode}")

    # Count each filler rule's markers; a rule that did not report fails
    counts = {}
    for line in run.stdout.splitlines():
        match = COUNT.match(line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    failed = 0
    for rule in RULES:
        if rule not in counts:
            print(f"check_fill: FAIL {rule} did not report")
            failed += 1
        elif counts[rule]:
            print(f"check_fill: FAIL {rule} {counts[rule]} markers (in {report})")
            failed += 1
        else:
            print(f"check_fill: {rule} 0 markers")
    if failed:
        print(f"check_fill: FAIL {failed} of {len(RULES)} filler rules")
        sys.exit(1)
    print(f"check_fill: PASS {len(RULES)} filler rules, no marker")


if __name__ == "__main__":
    main()

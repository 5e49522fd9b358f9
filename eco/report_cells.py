"""Cells that the ECO added, removed and moved, and where the new ones stand.

Run as: openroad -python -no_init eco/report_cells.py START.odb FINAL.odb

Compares the final database with the start by instance name, fill and
antenna diodes counted apart, and prints the added cells by kind with the
box and centre of each kind, their distance from the register block's
centre, and every start cell that moved or changed its master.
"""
import os
import re
import sys

import odb

FILL = re.compile(r"^sg13g2_(fill|decap)_")
DIODE = "sg13g2_antennanp"


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    cells = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        cells[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(),
                                 ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    return db, block, cells


def kind(name, master):
    if FILL.match(master):
        return "fill"
    if master == DIODE:
        return "antenna diode"
    if re.match(r"^sg13g2_s?dfr", master):
        return "flop"
    if name.startswith("u_pclk_"):
        return "clock buffer"
    if name.startswith("eco_oc_"):
        return "patch cone cell"
    if name.startswith("hold") or master.startswith("sg13g2_dlygate"):
        return "hold buffer or delay cell"
    return "repair cell"


def main():
    if len(sys.argv) != 3:
        print("ERROR usage: report_cells.py START.odb FINAL.odb")
        return 1
    _, start_block, start = read(sys.argv[1])
    _, final_block, final = read(sys.argv[2])
    dbu = final_block.getDbUnitsPerMicron()
    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    moved = [name for name in final if name in start and final[name][1] != start[name][1]]
    resized = [name for name in final if name in start and final[name][0] != start[name][0]]
    regs = [c for n, (m, _, c) in final.items() if n.startswith("u_core.u_regs.") and re.match(r"^sg13g2_s?dfr", m)]
    if not regs:
        print("ERROR no register of u_core.u_regs in the final database")
        return 1
    centre = (sum(c[0] for c in regs) / len(regs), sum(c[1] for c in regs) / len(regs))
    print(f"register block centre ({centre[0] / dbu:.0f}, {centre[1] / dbu:.0f}) um, {len(regs)} flops")
    for title, names in (("added", added), ("removed", removed)):
        groups = {}
        for name in names:
            master = (final if title == "added" else start)[name][0]
            groups.setdefault(kind(name, master), []).append(name)
        print(f"{title}: {len(names)} cells")
        for group, members in sorted(groups.items()):
            points = [(final if title == "added" else start)[n][2] for n in members]
            xs = [p[0] / dbu for p in points]
            ys = [p[1] / dbu for p in points]
            far = max(abs(p[0] - centre[0]) + abs(p[1] - centre[1]) for p in points) / dbu
            print(f"  {group:26} {len(members):6}  box ({min(xs):.0f}, {min(ys):.0f}) to ({max(xs):.0f}, {max(ys):.0f}) um, "
                  f"centre ({sum(xs) / len(xs):.0f}, {sum(ys) / len(ys):.0f}), at most {far:.0f} um from the register block's centre")
    print(f"start cells moved: {len(moved)}")
    for name in moved:
        print(f"  moved {name} {start[name][0]} -> {final[name][0]}")
    print(f"start cells resized: {len(resized)}")
    for name in resized:
        print(f"  resized {name} {start[name][0]} -> {final[name][0]}")
    sys.stdout.flush()
    return 0


status = main()
sys.stdout.flush()
os._exit(status)

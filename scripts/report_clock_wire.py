"""Routed wire of the clock trees, by tree.

Run as: openroad -python -no_init scripts/report_clock_wire.py DATABASE

Walks each clock tree from its root (the PHY's pclk pin, the spi_sck and
jtag_tck pads) through buffers, inverters, delay cells, muxes and clock
gates, as scripts/report_clock_power.tcl does, and sums the routed length
of every net it reaches. A net without a wire is counted and named; a
missing root stops the script with an error.
"""
import os
import re
import sys

import odb

CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|mux2|slgcp|lgcp)")
ROOTS = (("PCLK", "u_phy", "pclk"), ("SCK", "u_pad_spi_sck", "p2c"),
         ("TCK", "u_pad_jtag_tck", "p2c"))


def main():
    if len(sys.argv) != 2:
        print("ERROR usage: report_clock_wire.py DATABASE")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    seen = set()
    failed = False
    total = 0
    print(f"{'tree':6} {'nets':>6} {'wire, mm':>9} {'no wire':>8}")
    for name, inst_name, pin in ROOTS:
        inst = block.findInst(inst_name)
        iterm = inst.findITerm(pin) if inst else None
        if iterm is None or iterm.getNet() is None:
            print(f"ERROR no clock root at {inst_name}/{pin}")
            return 1
        queue = [iterm.getNet()]
        nets = 0
        length = 0
        unrouted = []
        while queue:
            net = queue.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            nets += 1
            wire = net.getWire()
            if wire is None:
                unrouted.append(net.getName())
            else:
                length += wire.getLength()
            for it in net.getITerms():
                if not it.isInputSignal():
                    continue
                cell = it.getInst()
                if not CELL.match(cell.getMaster().getName()):
                    continue
                if it.getMTerm().getName() not in ("A", "A0", "A1", "CLK"):
                    continue
                for out in cell.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        queue.append(out.getNet())
        total += length
        print(f"{name:6} {nets:6d} {length / dbu / 1000.0:9.2f} {len(unrouted):8d}")
        if unrouted:
            failed = True
            print(f"ERROR {name}: nets without a wire, such as {unrouted[:5]}")
    print(f"Clock wire, routed: {total / dbu / 1000.0:.2f} mm")
    return 1 if failed else 0


# The tool's Python shell prints a trace on SystemExit, so leave by os._exit
status = main()
sys.stdout.flush()
os._exit(status)


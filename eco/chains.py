"""Scan chains of a database, traced from their scan-in pads.

Run as: openroad -python -no_init eco/chains.py DATABASE REPORT

Follows each chain from its port_oc_n pad through the scan inputs, buffers,
delay cells and lockup latches to its last flop, and writes the chain
report in the form that the chain stage writes: flops, lockup latches, the
Manhattan length between successive cells and the first and last flop,
and beside it chain_N.txt, each chain's cells in shift order. A
chain that forks or ends early stops the script with an error.
"""
import os
import re
import sys

import odb

CHAINS = 4


def fail(message):
    print(f"ERROR {message}")
    sys.stdout.flush()
    os._exit(1)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def chain_sinks(net):
    """Scan inputs fed by a net, through buffers and delay cells."""
    found = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for it in current.getITerms():
            if not it.isInputSignal():
                continue
            inst = it.getInst()
            pin = it.getMTerm().getName()
            kind = inst.getMaster().getName()
            if pin == "SCD" or (inst.getName().startswith("u_scan_lockup_") and pin == "D"):
                found.append(it)
            elif re.match(r"^sg13g2_(buf_\d+|dlygate\w+)$", kind):
                queue.append(inst.findITerm("X").getNet())
    return found


def trace_chains(block, scan_in_pad):
    """Each chain as its list of (cell, scan input iterm), from the scan-in pad."""
    chains = []
    for chain in range(CHAINS):
        pad = block.findInst(f"{scan_in_pad}{chain}")
        if pad is None:
            fail(f"no scan-in pad {scan_in_pad}{chain}")
        net = pad.findITerm("p2c").getNet()
        cells = []
        while True:
            sinks = chain_sinks(net)
            if not sinks:
                break
            if len(sinks) > 1:
                fail(f"chain {chain} forks after {cells[-1][0].getName() if cells else 'its pad'}")
            sink = sinks[0]
            cells.append((sink.getInst(), sink))
            net = sink.getInst().findITerm("Q").getNet()
            if len(cells) > 100000:
                fail(f"chain {chain} does not end")
        chains.append(cells)
    return chains



def main():
    if len(sys.argv) != 3:
        fail("usage: chains.py DATABASE REPORT")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    lines = ["%-6s %-20s %-20s %7s %8s %10s  %s" % ("chain", "in", "out", "flops", "lockups", "wire (um)",
                                                   "first and last flop")]
    counts = []
    chains = trace_chains(block, "u_pad_port_oc_n_")
    for chain, cells in enumerate(chains):
        flops = [inst for inst, _ in cells if not inst.getName().startswith("u_scan_lockup_")]
        lockups = len(cells) - len(flops)
        point = centre(block.findInst(f"u_pad_port_oc_n_{chain}"))
        wire = 0
        for inst, _ in cells:
            wire += abs(centre(inst)[0] - point[0]) + abs(centre(inst)[1] - point[1])
            point = centre(inst)
        counts.append(len(flops))
        lines.append("%-6d %-20s %-20s %7d %8d %10.0f  %s, %s" % (
            chain, f"port_oc_n[{chain}]", f"port_pwr_en[{chain}]", len(flops), lockups, wire / dbu,
            flops[0].getName(), flops[-1].getName()))
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    # Each chain's cells in shift order, lockup latches too, beside the
    # report, as the scan step writes them for release 1.2's die
    for chain, cells in enumerate(chains):
        with open(os.path.join(os.path.dirname(os.path.abspath(sys.argv[2])), f"chain_{chain}.txt"), "w") as handle:
            handle.write("".join(f"{inst.getName()}\n" for inst, _ in cells))
    print("\n".join(lines))
    if max(counts) - min(counts) > 1:
        fail(f"chains differ by more than one flop: {counts}")
    sys.stdout.flush()
    os._exit(0)


if __name__ == "__main__":
    main()

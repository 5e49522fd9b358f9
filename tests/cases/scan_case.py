#!/usr/bin/env python3
"""Write a scan bad case for the chains of one layout.

A case template names flops by their place on a chain, since the chain order
changes with every placement. Tokens:
  @FLOP(c,i)@   flop i of chain c, as a sed pattern for its netlist name
  @SCD(c,i)@    the net on that flop's scan input, as a sed replacement
  @LEN(c)@      the length of chain c, @LEN(c)-1@ one less
  @LOCKUP@      the first chain that has a lockup latch
Every token must resolve, or the script fails.
"""
import re
import sys


def fail(message):
    print(f"scan_case: {message}", file=sys.stderr)
    sys.exit(1)


def chain_flops(reports, chain):
    path = f"{reports}/chain_{chain}.txt"
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    flops = [name.replace("\\", "") for name in names if not name.startswith("u_scan_lockup")]
    if not flops:
        fail(f"{path} lists no flops")
    return flops


def summary(reports):
    lengths, lockups = {}, {}
    with open(f"{reports}/chains.txt") as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[3])
                lockups[int(fields[0])] = int(fields[4])
    if len(lengths) != 4:
        fail(f"{reports}/chains.txt gives {len(lengths)} chains, not 4")
    return lengths, lockups


def scan_input(netlist, name):
    head = re.search(r" \\" + re.escape(name) + r"\s+\(", netlist)
    if not head:
        fail(f"flop {name} is not in the netlist")
    end = netlist.find(";", head.start())
    found = re.search(r"\.SCD\(([^)]*)\)", netlist[head.start():end])
    if not found:
        fail(f"flop {name} has no scan input in the netlist")
    return found.group(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_case.py TEMPLATE CHAIN_REPORT_DIR NETLIST")
    template, reports, netlist_path = sys.argv[1:]
    text = open(template).read()
    netlist = open(netlist_path).read()
    lengths, lockups = summary(reports)

    def flop(match):
        chain, index = int(match.group(1)), int(match.group(2))
        name = chain_flops(reports, chain)[index]
        return re.sub(r"([\\.\[\]*^$])", r"\\\1", "\\" + name)

    def scd(match):
        chain, index = int(match.group(1)), int(match.group(2))
        net = scan_input(netlist, chain_flops(reports, chain)[index])
        return re.sub(r"([\\/&])", r"\\\1", net)

    def length(match):
        return str(lengths[int(match.group(1))] - (1 if match.group(2) else 0))

    def lockup(_match):
        chains = [chain for chain in sorted(lockups) if lockups[chain] > 0]
        if not chains:
            fail("no chain has a lockup latch")
        return str(chains[0])

    text = re.sub(r"@FLOP\((\d),(\d+)\)@", flop, text)
    text = re.sub(r"@SCD\((\d),(\d+)\)@", scd, text)
    text = re.sub(r"@LEN\((\d)\)(-1)?@", length, text)
    text = re.sub(r"@LOCKUP@", lockup, text)
    if "@" in text:
        fail(f"unresolved token in {template}: {re.search(r'@[^@]*@', text).group(0)}")
    sys.stdout.write(text)


main()

#!/usr/bin/env python3
# Map of the antenna diodes on the die

import argparse
import re
import struct
import zlib

BACKGROUND = (250, 250, 250)
CORE = (225, 225, 225)
BLOCK = (120, 120, 140)
OLD = (40, 90, 220)
NEW = (220, 30, 30)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--new", default="eco_antenna_diode_", help="name prefix of the new diodes")
    parser.add_argument("--diode", default="sg13g2_antennanp")
    parser.add_argument("--size", type=int, default=1000)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# Read each macro's size from the LEF files
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


# Read the die, the units and the placed components of the DEF
def read_def(path):
    units = None
    die = None
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
    if units is None or die is None or not components:
        raise SystemExit(f"diode_map: no units, die area or placed components in {path}")
    return units, die, components


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    args = parse()
    sizes = read_sizes(args.lef)
    units, die, components = read_def(args.def_file)
    width = height = args.size
    scale = width / ((die[2] - die[0]) / units)
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(height - y1 * scale)), min(height, int(height - y0 * scale) + 1)):
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[row][column] = colour

    # Draw the hardened blocks, then the diodes over them
    blocks = 0
    for name, master, x, y, orient in components:
        if master.startswith("RM_IHPSG13_") or master == "usb_ss_phy":
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            fill(x / units, y / units, x / units + w, y / units + h, BLOCK)
            blocks += 1
    counts = {"new": 0, "old": 0}
    for name, master, x, y, orient in components:
        if master != args.diode:
            continue
        new = name.startswith(args.new)
        counts["new" if new else "old"] += 1
        cx, cy = x / units, y / units
        fill(cx - 1.5 / scale, cy - 1.5 / scale, cx + 1.5 / scale, cy + 1.5 / scale, NEW if new else OLD)
    write_png(args.out, pixels, width, height)
    print(f"diode_map: {blocks} hardened blocks, {counts['new']} new diodes (red), "
          f"{counts['old']} other diodes (blue), {width} x {height} px, written to {args.out}")


main()

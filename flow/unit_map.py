#!/usr/bin/env python3
"""Picture of a placed DEF with each cell coloured by its unit."""

import argparse
import re
import struct
import zlib

# unit prefix and colour; the cluster table is told apart from the rest of
# the accumulator
UNITS = [
    ("u_accum.g_entry", (230, 60, 60)),
    ("u_accum", (250, 150, 150)),
    ("u_share0", (60, 120, 230)),
    ("u_share1", (120, 170, 250)),
    ("u_arbiter", (240, 180, 40)),
    ("u_lanes", (60, 190, 90)),
    ("u_ctrl", (200, 80, 220)),
    ("u_ingest", (40, 200, 200)),
    ("u_ring", (140, 90, 40)),
    ("u_bank", (255, 255, 255)),
    ("u_rec_store", (255, 255, 255)),
    ("u_acc_store", (255, 255, 255)),
]
OTHER = (150, 150, 150)
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per micron")
    args = parser.parse_args()

    dbu = 1000
    die = None
    cells = []
    sizes = {}
    in_components = False
    with open(args.def_file) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                die = (max(numbers[0::2]) / dbu, max(numbers[1::2]) / dbu)
            elif text.startswith("COMPONENTS"):
                in_components = True
            elif text.startswith("END COMPONENTS"):
                break
            elif in_components and text.startswith("-"):
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match and not match.group(2).startswith(SKIPPED):
                    name = match.group(1).replace("\\", "")
                    cells.append((name, match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu))
    if die is None:
        raise SystemExit(f"{args.def_file}: no DIEAREA")

    width = int(die[0] * args.scale) + 1
    height = int(die[1] * args.scale) + 1
    pixels = bytearray(width * height * 3)
    for name, master, x, y in cells:
        # macros are drawn as their footprint, cells as one dot
        span = sizes.get(master)
        if span is None:
            span = (8.36, 33.6) if master.startswith("fakeregfile") else (0.0, 0.0)
            sizes[master] = span
        colour = colour_of(name)
        for px in range(int(x * args.scale), int((x + span[0]) * args.scale) + 1):
            for py in range(int(y * args.scale), int((y + span[1]) * args.scale) + 1):
                if 0 <= px < width and 0 <= py < height:
                    offset = ((height - 1 - py) * width + px) * 3
                    pixels[offset:offset + 3] = bytes(colour)
    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {len(cells)} cells on {die[0]} x {die[1]} um")


if __name__ == "__main__":
    main()

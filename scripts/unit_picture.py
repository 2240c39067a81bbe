#!/usr/bin/env python3
"""Small picture of a placed DEF: each standard cell coloured by its unit, macros dark, north at the top."""
import argparse
import re
import struct
import sys
import zlib
from collections import Counter

import spare_cells

# unit prefixes in the order of the bands, north to south, with their colours
UNITS = [
    ("u_ahb", (230, 159, 0)),
    ("u_cdc", (230, 159, 0)),
    ("u_regs", (240, 228, 66)),
    ("u_desc_slice", (86, 180, 233)),
    ("u_context", (86, 180, 233)),
    ("u_injector", (0, 158, 115)),
    ("u_expander", (0, 114, 178)),
    ("u_ring", (0, 114, 178)),
    ("u_ghash", (204, 121, 167)),
    ("u_framer", (213, 94, 0)),
    ("u_tx_slice", (213, 94, 0)),
]
OTHER = (200, 200, 200)
EMPTY = (255, 255, 255)
MACRO = (40, 40, 40)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FREE_SPARE = (0, 255, 0)
USED_SPARE = (255, 0, 255)
NEW_CELL = (255, 0, 0)


class PictureError(Exception):
    pass


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise PictureError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    outline = [int(value) / scale for value in die.groups()]
    cells = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if words[0] != "-" or len(words) < 3 or not placed:
            raise PictureError(f"{path}: unparsed or unplaced component: {' '.join(words)[:80]}")
        cells.append((words[1], words[2], int(placed.group(1)) / scale, int(placed.group(2)) / scale, placed.group(3)))
    return outline, cells


def colour(name):
    for prefix, rgb in UNITS:
        if name == prefix or name.startswith(prefix + "."):
            return rgb
    return OTHER


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(channel for rgb in pixels[row * width:(row + 1) * width] for channel in rgb)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the sizes of every master")
    parser.add_argument("--width", type=int, default=120, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", action="store_true", help="mark the spare cells over the units, free and used apart")
    parser.add_argument("--floorplan", help="the flow's floorplan data of a release whose bands are not release 1.3's")
    parser.add_argument("--mark", help="names of cells to mark over everything, one a line, such as an ECO's new cells")
    args = parser.parse_args()
    try:
        sizes = read_sizes(args.lef)
        (x0, y0, x1, y1), cells = read_def(args.def_file)
        step = (x1 - x0) / args.width
        height = int(round((y1 - y0) / step))
        votes = [Counter() for _ in range(args.width * height)]
        macros = []
        for name, master, x, y, _ in cells:
            if master not in sizes:
                raise PictureError(f"no LEF size for {master}")
            if PHYSICAL.match(master):
                continue
            width, tall = sizes[master]
            if width > 5 and tall > 5:
                macros.append((x, y, width, tall))
                continue
            column = min(args.width - 1, int((x + width / 2 - x0) / step))
            row = min(height - 1, int((y1 - (y + tall / 2)) / step))
            votes[row * args.width + column][colour(name)] += width * tall
        pixels = [count.most_common(1)[0][0] if count else EMPTY for count in votes]
        for x, y, width, tall in macros:
            for row in range(int((y1 - y - tall) / step), int((y1 - y) / step)):
                for column in range(int((x - x0) / step), int((x + width - x0) / step)):
                    if 0 <= row < height and 0 <= column < args.width:
                        pixels[row * args.width + column] = MACRO
        if not macros:
            raise PictureError("no macro found")

        # spares over everything else, one pixel at the centre of each
        # used spares are drawn last, so that a pixel shared with free ones shows the used one
        marked = Counter()
        if args.spares:
            if args.floorplan:
                spare_cells.band_edges.update(spare_cells.read_floorplan(args.floorplan)[0])
            spares, _ = spare_cells.read_spares(args.def_file, spare_cells.read_lef(args.lef))
            for cell in sorted(spares, key=lambda cell: cell["state"] == "used"):
                column = min(args.width - 1, int(cell["x"] / step))
                row = min(height - 1, int((y1 - y0 - cell["y"]) / step))
                pixels[row * args.width + column] = FREE_SPARE if cell["state"] == "free" else USED_SPARE
                marked[cell["state"]] += 1

        # an ECO's new cells over the rest, one pixel at the centre of each
        if args.mark:
            names = {line.strip() for line in open(args.mark) if line.strip() and "*" not in line}
            found = 0
            for name, master, x, y, _ in cells:
                if name not in names:
                    continue
                width, tall = sizes[master]
                column = min(args.width - 1, int((x + width / 2 - x0) / step))
                row = min(height - 1, int((y1 - (y + tall / 2)) / step))
                pixels[row * args.width + column] = NEW_CELL
                found += 1
            if found != len(names):
                raise PictureError(f"{len(names) - found} of the {len(names)} cells to mark are not in {args.def_file}")
            marked["new"] = found

        write_png(args.out, pixels, args.width, height)
        print(f"unit_picture: {args.out}, {args.width} x {height} pixels, {len(macros)} macros"
              + (f", {marked['free']} free and {marked['used']} used spare cells marked" if args.spares else "")
              + (f", {marked['new']} new cells marked" if args.mark else ""))
    except (PictureError, spare_cells.SpareError, OSError) as error:
        print(f"unit_picture: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Count a functional ECO's new cells by band and spare kind, beside the free spares that could have served them.

Each new cell is matched, nearest first, to a free spare of its kind in its band whose centre lies within the
band's reach of the cell's place; a cell of a kind that no island holds (a complex gate, say) counts as one that
spares serve only as several gates.
"""
import argparse
import json
import math
import re
import sys
from collections import Counter

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import spare_cells  # noqa: E402

KIND_OF = [(re.compile(r"^SDFH"), "flop"), (re.compile(r"^(INV|CKINV)"), "inv"), (re.compile(r"^(BUF|HB)"), "buf"),
           (re.compile(r"^NAND2x"), "nand2"), (re.compile(r"^NOR2x"), "nor2"), (re.compile(r"^NOR3x"), "nor3"),
           (re.compile(r"^AND2x"), "and2"), (re.compile(r"^AND3x"), "and3"), (re.compile(r"^AND4x"), "and4"),
           (re.compile(r"^OR4x"), "or4"), (re.compile(r"^AO21x"), "ao21"), (re.compile(r"^AO22x"), "ao22"),
           (re.compile(r"^AOI22x"), "aoi22"), (re.compile(r"^XOR2x"), "xor2")]


def kind_of(master):
    for pattern, kind in KIND_OF:
        if pattern.match(master):
            return kind
    return "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True, help="DEF of the start, whose spares are counted free or used")
    parser.add_argument("--final", required=True, help="DEF of the ECO's layout, where the new cells stand")
    parser.add_argument("--added", required=True, help="names of the new cells, one a line (fillers left out)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--reach", nargs="+", required=True, help="BAND=UM: each band's reach")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    try:
        masters = spare_cells.read_lef(args.lef)
        edges, _, _ = spare_cells.read_floorplan(args.floorplan)
        spare_cells.band_edges.update(edges)
        spares, _ = spare_cells.read_spares(args.start, masters)
        reach = {band: float(value) for band, value in (item.split("=") for item in args.reach)}
        if sorted(reach) != sorted(spare_cells.BANDS):
            raise spare_cells.SpareError(f"reach given for {sorted(reach)}, bands are {sorted(spare_cells.BANDS)}")
        (x0, y0), components, _, _, _ = spare_cells.read_def(args.final)
        names = [line.strip() for line in open(args.added) if line.strip() and "*" not in line]
        cells = []
        for name in names:
            if name not in components:
                raise spare_cells.SpareError(f"new cell {name} is not in {args.final}")
            master, location = components[name]
            width, height, _ = spare_cells.master_of(masters, master)
            x = location[0] - x0 + width / 2
            y = location[1] - y0 + height / 2
            band = next((band for band, (bottom, top) in spare_cells.band_edges.items() if bottom <= y <= top), None)
            if band is None:
                raise spare_cells.SpareError(f"new cell {name} at y = {y:.2f} um lies in no band")
            cells.append({"name": name, "master": master, "kind": kind_of(master), "band": band, "x": x, "y": y})
    except (spare_cells.SpareError, OSError, ValueError) as error:
        print(f"eco_count: {error}", file=sys.stderr)
        sys.exit(2)

    free = [spare for spare in spares if spare["state"] == "free"]
    taken = set()
    pairs = []
    for cell in cells:
        for spare in free:
            if spare["kind"] == cell["kind"] and spare["band"] == cell["band"]:
                distance = math.hypot(spare["x"] - cell["x"], spare["y"] - cell["y"])
                if distance <= reach[cell["band"]]:
                    pairs.append((distance, cell["name"], spare["instance"]))
    matched = {}
    for distance, name, spare in sorted(pairs):
        if name not in matched and spare not in taken:
            matched[name] = (spare, distance)
            taken.add(spare)

    rows = []
    needed = Counter((cell["band"], cell["kind"]) for cell in cells)
    served = Counter((cell["band"], cell["kind"]) for cell in cells if cell["name"] in matched)
    in_band = Counter((spare["band"], spare["kind"]) for spare in free)
    for band in spare_cells.BAND_ORDER:
        for kind in spare_cells.KINDS + ["none"]:
            if needed[band, kind]:
                rows.append({"band": band, "kind": kind, "new": needed[band, kind], "free_in_band": in_band[band, kind],
                             "within_reach": served[band, kind]})
    print(f"{'band':5s} {'kind':6s} {'new':>4s} {'free in band':>13s} {'within reach':>13s}")
    for row in rows:
        print(f"{row['band']:5s} {row['kind']:6s} {row['new']:4d} {row['free_in_band']:13d} {row['within_reach']:13d}")
    print(f"new cells {len(cells)}, of a kind that islands hold {sum(1 for cell in cells if cell['kind'] != 'none')}, "
          f"servable by a free spare within reach {len(matched)}")
    json.dump({"rows": rows, "cells": cells, "matched": matched}, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()

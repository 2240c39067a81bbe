#!/usr/bin/env python3
"""Reads a block's GDS in KLayout and prints its top cell, outline, cells and
layers. Exits 1 where the file has other than one top cell, the top cell is
not the block, its outline differs from the LEF's size, or a master of the
physical netlist has no cell; and 2 where a file cannot be read. Cells that
hold nothing are listed."""

import argparse
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(")


def fail(message):
    print(f"gds_summary: error: {message}", file=sys.stderr)
    sys.exit(2)


def report(misses):
    for miss in misses:
        print(f"gds_summary: miss: {miss}")
    print(f"gds_summary: {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


def lef_size(path, macro):
    in_macro = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            in_macro = True
        elif in_macro and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    fail(f"no SIZE of {macro} in {path}")


def layer_names(path):
    names = {}
    if not path:
        return names
    for properties in tree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name and source:
            names[source.split("@")[0]] = " ".join(name.split()[3:])
    return names


def netlist_masters(path):
    masters = set()
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    for line in open(path):
        match = INSTANCE.match(line)
        if match and match.group(1) not in keywords:
            masters.add(match.group(1))
    if not masters:
        fail(f"no instance in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="netlist with the physical cells")
    parser.add_argument("--layer-properties")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"KLayout cannot read {args.gds}: {error}")
    misses = []

    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds_summary: {layout.cells()} cells, top cells {' '.join(tops)}, database unit {layout.dbu} um")
    if tops != [args.top]:
        misses.append(f"top cells are {tops}, not [{args.top}]")
    top = layout.cell(args.top)
    if top is None:
        misses.append(f"no cell {args.top}")
        report(misses)

    box = top.dbbox()
    width, height = lef_size(args.lef, args.top)
    print(f"gds_summary: outline ({box.left}, {box.bottom}) to ({box.right}, {box.top}) um, "
          f"LEF size {width} x {height} um")
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.width() - width) > 1e-6 \
            or abs(box.height() - height) > 1e-6:
        misses.append(f"outline {box} is not the LEF's {width} x {height} um")

    missing = sorted(netlist_masters(args.netlist) - {cell.name for cell in layout.each_cell()} - {args.top})
    if missing:
        misses.append(f"{len(missing)} masters of the netlist have no cell: {' '.join(missing[:10])}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    print(f"gds_summary: {len(empty)} cells hold nothing: {' '.join(empty) if empty else 'none'}")

    names = layer_names(args.layer_properties)
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        key = f"{info.layer}/{info.datatype}"
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        print(f"gds_summary: layer {key:8} {names.get(key, 'unnamed'):24} {shapes} shapes in all cells")

    report(misses)


if __name__ == "__main__":
    main()

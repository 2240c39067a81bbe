#!/usr/bin/env python3
"""Writes the generated tables of the integration notes from the hand-off
views and their read-back: the pin table and the supply straps from the LEF
abstract, and the clock arrivals and port slacks from make views-check."""

import argparse
import json
import math
import os
import re
import sys
import textwrap

BIT = re.compile(r"^(\w+)\[(\d+)\]$")
EDGES = {"west": "left", "east": "right", "south": "bottom", "north": "top"}
GROUPS = [
    ("descriptors", ("desc_",)),
    ("output stream", ("tx_",)),
    ("AHB-Lite and irq", ("ahb_", "irq")),
    ("scan", ("scan_in", "scan_out")),
]


def fail(message):
    print(f"integration_tables: error: {message}", file=sys.stderr)
    sys.exit(2)


def read_lef(path, macro):
    """(width, height, {pin: {'direction', 'use', 'shapes': [(layer, rect)]}})"""
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            in_macro = True
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[:2] == ["END", macro]:
            break
    if size is None or not pins:
        fail(f"no macro {macro} with pins in {path}")
    return size[0], size[1], pins


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    if x1 <= 1e-6:
        return "west", (y1 + y2) / 2
    if x2 >= width - 1e-6:
        return "east", (y1 + y2) / 2
    if y1 <= 1e-6:
        return "south", (x1 + x2) / 2
    if y2 >= height - 1e-6:
        return "north", (x1 + x2) / 2
    fail(f"pin shape {rect} touches no edge")


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def pin_rows(width, height, pins):
    ports = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {name} has {len(pin['shapes'])} shapes")
        layer, rect = pin["shapes"][0]
        edge, position = edge_of(rect, width, height)
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        ports.setdefault(base, []).append((bit, pin["direction"], edge, layer, position))
    rows = []
    order = {"north": 0, "west": 1, "east": 2, "south": 3}
    for base, bits in sorted(ports.items(), key=lambda item: (order[item[1][0][2]], -max(b[4] for b in item[1])
                                                             if item[1][0][2] in ("west", "east")
                                                             else min(b[4] for b in item[1]))):
        bits.sort(key=lambda entry: -1 if entry[0] is None else entry[0])
        directions = {entry[1] for entry in bits}
        edges = {entry[2] for entry in bits}
        layers = {entry[3] for entry in bits}
        if len(directions) != 1 or len(edges) != 1:
            fail(f"port {base} spans directions {directions} or edges {edges}")
        edge = edges.pop()
        axis = "y" if edge in ("west", "east") else "x"
        if bits[0][0] is None:
            name = base
            position = f"{axis} = {bits[0][4]:.3f}"
        else:
            name = f"{base}[{bits[-1][0]}:0]"
            steps = {round(later[4] - earlier[4], 3) for earlier, later in zip(bits, bits[1:])}
            position = f"bit 0 at {axis} = {bits[0][4]:.3f}, bit {bits[-1][0]} at {axis} = {bits[-1][4]:.3f}"
            if len(steps) == 1:
                position += f", {abs(steps.pop()):.3f} apart"
            else:
                position += ", not evenly spaced"
        rows.append([f"``{name}``", directions.pop(), edge, " and ".join(sorted(layers)), position])
    return rows


def strap_rows(pins):
    rows = []
    for net in ("VDD", "VSS"):
        if net not in pins:
            fail(f"no supply pin {net}")
        by_layer = {}
        for layer, (x1, y1, x2, y2) in pins[net]["shapes"]:
            if layer == "M9" and y2 - y1 > 1.0:
                by_layer.setdefault(layer, set()).add((round((x1 + x2) / 2, 3), round(x2 - x1, 3), y1, y2))
            elif layer == "M8":
                by_layer.setdefault(layer, set()).add((round((y1 + y2) / 2, 3), round(y2 - y1, 3), x1, x2))
        for layer, straps in sorted(by_layer.items(), reverse=True):
            centres = sorted(strap[0] for strap in straps)
            widths = {strap[1] for strap in straps}
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            axis = "x" if layer == "M9" else "y"
            span = f"{min(strap[2] for strap in straps):.3f} to {max(strap[3] for strap in straps):.3f}"
            rows.append([net, layer, str(len(centres)), " ".join(f"{w:.3f}" for w in sorted(widths)),
                         f"{axis} = {centres[0]:.3f} to {centres[-1]:.3f}",
                         " ".join(f"{s:.3f}" for s in sorted(steps)) if steps else "one strap",
                         f"{'y' if layer == 'M9' else 'x'} = {span}"])
    return rows


def read_arrivals(work, top, corners):
    arrivals = {}
    for corner in corners:
        path = os.path.join(work, f"{top}_{corner.lower()}.arrival.tsv")
        if not os.path.isfile(path):
            fail(f"clock arrivals not found: {path}")
        for line in open(path):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}: unparsed line: {line.strip()}")
            arrivals[(corner, fields[0])] = [float(value) for value in fields[2:]]
    return arrivals


def read_port_registers(path, corners):
    if not os.path.isfile(path):
        fail(f"clock report not found: {path}")
    report = json.load(open(path))
    found = {}
    for corner in corners:
        key = f"func/{corner}"
        if key not in report:
            fail(f"{path} has no session {key}")
        for clock, figures in report[key]["ports"].items():
            found[(corner, clock)] = figures
    return found


def read_port_slacks(check, corners):
    slacks = {}
    for corner in corners:
        path = os.path.join(check, f"top_{corner}.tsv")
        if not os.path.isfile(path):
            fail(f"top-level slacks not found: {path}")
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}: unparsed line: {line.strip()}")
            slacks[(corner, fields[0])] = [math.inf if value == "INF" else float(value) for value in fields[2:]]
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of make views")
    parser.add_argument("--top", default="kasai_msg")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--run", required=True, help="name of the run record of these views")
    parser.add_argument("--pins-out", required=True)
    parser.add_argument("--arrivals-out", required=True)
    parser.add_argument("--slacks-out", required=True)
    args = parser.parse_args()

    width, height, pins = read_lef(os.path.join(args.views, f"{args.top}.lef"), args.top)
    stamp = (f".. generated by doc/integration_tables.py (make integration-tables) from make views and\n"
             f"   make views-check, run {args.run}; edits here are lost at the next rebuild\n\n")

    pin_text = stamp
    pin_text += textwrap.fill(f"The block is {width:.2f} by {height:.2f} um. Positions are the centre of each pin "
                              f"shape in um from the block's lower left corner, along the edge that the pin "
                              f"touches.", 79) + "\n\n"
    pin_text += table(["port", "direction", "edge", "layer", "position (um)"], pin_rows(width, height, pins))
    pin_text += "\n" + textwrap.fill("The supply pins of the abstract are the straps of the mesh above M7. "
                                     "Positions are strap centres in um from the lower left corner.", 79) + "\n\n"
    pin_text += table(["net", "layer", "straps", "width (um)", "centres", "pitch (um)", "extent"], strap_rows(pins))
    with open(args.pins_out, "w") as out:
        out.write(pin_text)

    arrivals = read_arrivals(os.path.join(args.views, "work"), args.top, args.corners)
    registers = read_port_registers(os.path.join(args.views, "work", "clock", "clock_report.json"), args.corners)
    rows = []
    for corner in args.corners:
        for clock in ("core_clk", "fabric_clk"):
            early, late, mean = arrivals[(corner, clock)]
            ports = registers[(corner, clock)]
            rows.append([corner, f"``{clock}``", f"{mean:.1f}", f"{early:.1f} / {late:.1f}",
                         f"{ports['registers']}", f"{ports['mean_ps']:.1f}",
                         f"-{ports['below_ps']:.1f} / +{ports['above_ps']:.1f}"])
    arrival_text = stamp + table(["corner", "clock", "mean arrival, every register (ps)",
                                 "early / late means, bare clock pin (ps)", "port registers",
                                 "port registers, late mean (ps)", "spread about it (ps)"], rows)

    slacks = read_port_slacks(os.path.join(args.views, "check"), args.corners)
    rows = []
    for group, prefixes in GROUPS:
        row = [group]
        for corner in args.corners:
            for index in (0, 1):
                values = [value[index] for (at, port), value in slacks.items()
                          if at == corner and port.startswith(prefixes) and not math.isinf(value[index])]
                if not values:
                    fail(f"no slack for {group} at {corner}")
                row.append(f"{min(values):.1f}")
        rows.append(row)
    header = ["ports"] + [f"{corner} {check} (ps)" for corner in args.corners for check in ("setup", "hold")]
    with open(args.arrivals_out, "w") as out:
        out.write(arrival_text)
    with open(args.slacks_out, "w") as out:
        out.write(stamp + table(header, rows))
    print(f"integration_tables: wrote {args.pins_out}, {args.arrivals_out} and {args.slacks_out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Drops the obstructions of a block abstract on its supply layers.

The abstract writer obstructs every shape, the supply straps too. On the
layers named here each obstruction must lie inside a supply pin shape of the
same layer; it is then dropped, so that the chip sees those layers as supply
pins alone. Exits 1 where an obstruction on such a layer lies outside every
supply pin, and 2 where the file cannot be read.
"""

import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
EPSILON = 1e-6


def fail(message, code=2):
    print(f"abstract_lef: {message}", file=sys.stderr)
    sys.exit(code)


def supply_shapes(lines):
    """{layer: [rect]} of the pins whose USE is POWER or GROUND."""
    shapes = {}
    pin = None
    supply = False
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin, supply, layer = words[1], False, None
        elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif pin and words[0] == "USE":
            supply = words[1] in ("POWER", "GROUND")
        elif pin and (match := LAYER.match(line)):
            layer = match.group(1)
        elif pin and supply and (match := RECT.match(line)):
            if layer is None:
                fail(f"a RECT of pin {pin} before any LAYER")
            shapes.setdefault(layer, []).append(tuple(float(value) for value in match.groups()))
    return shapes


def inside(rect, shapes):
    x1, y1, x2, y2 = rect
    return any(x1 >= a - EPSILON and y1 >= b - EPSILON and x2 <= c + EPSILON and y2 <= d + EPSILON
               for a, b, c, d in shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines = open(args.lef).read().splitlines()
    except OSError as error:
        fail(str(error))
    shapes = supply_shapes(lines)
    for layer in args.layers:
        if layer not in shapes:
            fail(f"no supply pin on {layer}")

    kept = []
    in_obstruction = False
    layer = None
    dropped = {layer: 0 for layer in args.layers}
    outside = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:1] == ["END"]:
            in_obstruction = False
        elif in_obstruction and (match := LAYER.match(line)):
            layer = match.group(1)
            if layer in args.layers:
                continue
        elif in_obstruction and layer in args.layers:
            match = RECT.match(line)
            if not match:
                fail(f"line {number}: unparsed obstruction line on {layer}: {line.strip()}")
            rect = tuple(float(value) for value in match.groups())
            if not inside(rect, shapes[layer]):
                outside.append(f"{layer} {' '.join(match.groups())} (line {number})")
            dropped[layer] += 1
            continue
        kept.append(line)

    if outside:
        for shape in outside:
            print(f"abstract_lef: obstruction outside every supply pin: {shape}")
        sys.exit(1)
    with open(args.out, "w") as out:
        out.write("\n".join(kept) + "\n")
    for layer in args.layers:
        print(f"abstract_lef: {layer}: {len(shapes[layer])} supply pin shapes, "
              f"{dropped[layer]} obstructions inside them dropped")


if __name__ == "__main__":
    main()

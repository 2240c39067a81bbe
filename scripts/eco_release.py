#!/usr/bin/env python3
"""Held nets that a metal-only ECO must route again: every net that the router's report of the ECO's route shows
in a violation with a changed net. Such a violation against held wiring can only be cleared by moving one of the
two wires, and the held one is the one that is free to move. A violation between two changed nets, or of a changed
net against a pin, frees every held signal wire within a micron of it on M1 to M4 (clock wires stay), so that the router has room to reach
the pins there; without the routed DEF, or with no held wire near, it stops the script. A changed wire that meets
only a clock keep-clear is no violation of the layout, as in the route session."""

import argparse
import re
import sys

# layers whose held wires can block the escape of a pin on M1 to M3
NEAR_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}


class ReleaseError(Exception):
    pass


def held_wires(path):
    """Every held net's wire boxes on the lower layers (um), from the special wiring of the ECO's routed DEF."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not section:
        raise ReleaseError(f"{path}: no units or no special wiring")
    scale = float(units.group(1))
    wires = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        # the supply and the clock nets keep their wires: the chip's clocking rests on the tree's arrivals
        if len(words) < 2 or words[0] != "-" or words[1] in ("VDD", "VSS") or "+ USE CLOCK" in " ".join(words[:6]):
            continue
        boxes = []
        for layer, width, x1, y1, rest in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+)[^)]*\)((?: \( [-\d*]+ [-\d*]+[^)]*\))?)",
                statement):
            if layer not in NEAR_LAYERS:
                continue
            x2, y2 = x1, y1
            end = re.match(r" \( ([-\d*]+) ([-\d*]+)", rest)
            if end:
                x2 = x1 if end.group(1) == "*" else end.group(1)
                y2 = y1 if end.group(2) == "*" else end.group(2)
            half = int(width) / 2
            x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
            boxes.append((layer, (min(x1, x2) - half) / scale, (min(y1, y2) - half) / scale,
                          (max(x1, x2) + half) / scale, (max(y1, y2) + half) / scale))
        if boxes:
            wires[words[1]] = boxes
    return wires


def release(path, changed, wires=None, radius=1.0):
    held = set()
    found = 0
    sources = None
    kind = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if text.startswith("violation type:"):
            kind = text[len("violation type:"):].strip()
            sources = None
        elif text.startswith("srcs:"):
            sources = text[len("srcs:"):].split()
        elif text.startswith("bbox"):
            if sources is None:
                raise ReleaseError(f"{path}:{number}: a violation without sources")
            nets = [source[4:] for source in sources if source.startswith("net:")]
            if not any(net in changed for net in nets):
                continue
            others = [net for net in nets if net and net not in changed]
            fixed = [source for source in sources
                     if source == "net:" or not (source.startswith("net:") or source.startswith("obstruction:"))]
            between = len([net for net in nets if net in changed]) > 1
            if not others and not fixed and not between:
                continue
            found += 1
            if others and not fixed:
                held.update(others)
                continue

            # two changed nets, or a changed net against a pin or other unnamed metal: the held wires around the
            # place go too, so that the router has room to reach its pins
            box = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
            if wires is None or not box:
                raise ReleaseError(f"{path}:{number}: {kind} of {' '.join(sources)} at {text[7:]}: a changed net "
                                   f"against fixed metal or another changed net, and no routed DEF to free its "
                                   f"surroundings")
            left, bottom, right, top = (float(value) for value in box.groups())
            near = {net for net, boxes in wires.items() if net not in changed and any(
                x1 <= right + radius and x2 >= left - radius and y1 <= top + radius and y2 >= bottom - radius
                for _, x1, y1, x2, y2 in boxes)}
            if not near:
                raise ReleaseError(f"{path}:{number}: {kind} of {' '.join(sources)} at {text[7:]}: no held wire "
                                   f"within {radius} um to free")
            held.update(near)
        elif text:
            raise ReleaseError(f"{path}:{number}: unparsed line: {text}")
    if not found:
        raise ReleaseError(f"{path}: no violation of a changed net against held wiring")
    return sorted(held)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="the router's violation report of the ECO's route")
    parser.add_argument("--nets", required=True, help="the nets that the ECO routes, one a line")
    parser.add_argument("--def", dest="def_file", help="the ECO's routed DEF, whose held wiring near a violation "
                                                       "between changed nets or against a pin is freed")
    parser.add_argument("--radius", type=float, default=1.0, help="distance (um) within which held wires are freed")
    args = parser.parse_args()
    try:
        changed = set(open(args.nets).read().split())
        if not changed:
            raise ReleaseError(f"{args.nets}: no net")
        held = release(args.drc, changed, held_wires(args.def_file) if args.def_file else None, args.radius)
    except (ReleaseError, OSError) as error:
        print(f"eco_release: error: {error}", file=sys.stderr)
        return 2
    print(f"eco_release: {len(held)} held nets to route again: {' '.join(held)}", file=sys.stderr)
    print("\n".join(held))
    return 0


if __name__ == "__main__":
    sys.exit(main())

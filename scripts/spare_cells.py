#!/usr/bin/env python3
"""Spare cells of a placed DEF for metal-only ECOs: where each one is, its clock and whether it is still free."""
import argparse
import csv
import os
import re
import sys
import math
from collections import Counter, defaultdict

# kinds of the spare names in the order of the tables, and the flop's master
# a kind of any other lower-case name is accepted where the master is named after it (oai22 on an OAI22x1)
KINDS = ["inv", "buf", "nand2", "nor2", "nor3", "and2", "and3", "and4", "or4", "ao21", "ao22", "aoi22", "xor2", "flop"]
FLOP_MASTER = "SDFHx"
TIE_MASTER = "TIELOx"
FLOP_DATA = "D"
FLOP_CLOCK = "CLK"

# bands from north to south, from and to y in core coordinates (um), and the die's margin around the core
BANDS = {"A": (324.54, 346.95), "B": (245.43, 324.54), "C": (159.30, 245.43), "D1": (110.43, 159.30),
         "D2": (0.0, 110.43)}
DIE_MARGIN = 2.16
BAND_ORDER = list(BANDS)
# band edges in die coordinates; a floorplan of the flow's (--floorplan) replaces them
band_edges = {band: tuple(edge + DIE_MARGIN for edge in edges) for band, edges in BANDS.items()}
REACH_STEP = 0.5
ROW_HEIGHT = 0.27

SPARE_NAME = re.compile(r"^spare\.(?P<island>(?P<band>A|B|C|D1|D2)_\d\d)\."
                        r"(?:(?P<tie>tie_lo)|(?P<kind>[a-z][a-z0-9]*)_(?P<index>\d))$")
NAME_RULE = "spare.<band>_<nn>.<kind>_<k> or spare.<band>_<nn>.tie_lo"

# cells that pass a clock on, and the input that each takes it from
# clock gates are passed as well, because a leaf behind a gate still belongs to the gate's clock
CLOCK_PASS = [(re.compile(r"^(BUFx|HB\dx|INVx|CKINVDCx)"), None), (re.compile(r"^ICGx"), "CLK")]
ROTATED = {"E", "W", "FE", "FW"}


class SpareError(Exception):
    pass


def read_lef(paths):
    """{master: (width, height, {pin: direction})} from LEF files."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SpareError(f"LEF not found: {path}")
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = [0.0, 0.0, {}]
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                masters[macro][0] = float(words[1])
                masters[macro][1] = float(words[3])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                masters[macro][2][pin] = words[1]
            elif words[0] == "END" and words[1] == pin:
                pin = None
            elif words[0] == "END" and words[1] == macro:
                macro = None
    return {name: tuple(value) for name, value in masters.items()}


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise SpareError(f"{path}: cannot read the DEF, no complete {name} section")
    statements = [statement.strip() for statement in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    for statement in statements:
        if not statement.startswith("- ") or len(statement.split(None, 2)) < 2:
            raise SpareError(f"{path}: cannot read the DEF, unparsed {name} statement: {statement[:80]}")
    if len(statements) != int(match.group(1)):
        raise SpareError(f"{path}: cannot read the DEF, {len(statements)} {name} read where it declares {match.group(1)}")
    return statements


def read_def(path):
    """Die origin, components, port directions and the connections of every net."""
    if not os.path.isfile(path):
        raise SpareError(f"DEF not found: {path}")
    text = open(path, errors="replace").read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \)", text)
    if not (units and die):
        raise SpareError(f"{path}: cannot read the DEF, no UNITS or DIEAREA")
    scale = float(units.group(1))
    origin = (int(die.group(1)) / scale, int(die.group(2)) / scale)

    components = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if len(words) < 3:
            raise SpareError(f"{path}: cannot read the DEF, unparsed component: {statement[:80]}")
        location = (int(placed.group(1)) / scale, int(placed.group(2)) / scale, placed.group(3)) if placed else None
        components[words[1]] = (words[2], location)

    ports = {}
    for statement in section(text, "PINS", path):
        words = statement.split(None, 2)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        ports[words[1]] = direction.group(1) if direction else None

    nets = {}
    pin_nets = {}
    for statement in section(text, "NETS", path):
        words = statement.split("+", 1)[0].split()
        name = words[1]
        connections = []
        at = 2
        while at < len(words) and words[at] == "(":
            if at + 3 >= len(words) or words[at + 3] != ")":
                raise SpareError(f"{path}: cannot read the DEF, unparsed connection of net {name}")
            connections.append((words[at + 1], words[at + 2]))
            at += 4
        if at < len(words):
            raise SpareError(f"{path}: cannot read the DEF, unparsed net {name}: {' '.join(words[:8])[:80]}")
        nets[name] = connections
        for connection in connections:
            pin_nets[connection] = name
    return origin, components, ports, nets, pin_nets


def master_of(masters, master):
    if master not in masters:
        raise SpareError(f"no LEF for master {master}")
    return masters[master]


def driver(design, masters, net):
    _, components, ports, nets, _ = design
    drivers = []
    for instance, pin in nets[net]:
        if instance == "PIN":
            if ports.get(pin) == "INPUT":
                drivers.append((instance, pin))
        elif instance in components:
            if master_of(masters, components[instance][0])[2].get(pin) == "OUTPUT":
                drivers.append((instance, pin))
    return drivers


def trace_clock(design, masters, name):
    _, components, _, _, pin_nets = design
    net = pin_nets.get((name, FLOP_CLOCK))
    stage = name
    seen = set()
    while True:
        if net is None:
            raise SpareError(f"clock of spare flop {name} cannot be traced: {stage} has an unconnected clock input")
        if net in seen:
            raise SpareError(f"clock of spare flop {name} cannot be traced: loop at net {net}")
        seen.add(net)
        drivers = driver(design, masters, net)
        if len(drivers) != 1:
            raise SpareError(f"clock of spare flop {name} cannot be traced: net {net} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if instance == "PIN":
            return pin
        master = components[instance][0]
        inputs = [pin for pin, direction in master_of(masters, master)[2].items() if direction == "INPUT"]
        passed = None
        for pattern, clock_pin in CLOCK_PASS:
            if pattern.match(master):
                passed = clock_pin if clock_pin else (inputs[0] if len(inputs) == 1 else None)
        if passed is None:
            raise SpareError(f"clock of spare flop {name} cannot be traced: net {net} is driven by {instance} "
                             f"({master}), which is no clock buffer, inverter or gate")
        stage = instance
        net = pin_nets.get((instance, passed))


def read_spares(def_path, masters, clock_ports=None):
    """Every spare cell of a DEF with its island, place, clock and state, and the tie cells by island."""
    design = read_def(def_path)
    (x0, y0), components, _, nets, pin_nets = design
    spares = []
    ties = {}
    for name, (master, location) in components.items():
        if not name.startswith("spare"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise SpareError(f"spare name {name} does not follow the convention {NAME_RULE}, "
                             f"with a lower-case kind (such as {', '.join(KINDS)})")
        if location is None:
            raise SpareError(f"spare {name} is not placed")
        kind = "tie" if match.group("tie") else match.group("kind")
        prefix = {"tie": TIE_MASTER, "flop": FLOP_MASTER}.get(kind, kind.upper() + "x")
        if not master.startswith(prefix):
            raise SpareError(f"spare {name} is a {master}, where its kind {kind} needs a {prefix}* cell")
        width, height, pins = master_of(masters, master)
        if location[2] in ROTATED:
            width, height = height, width
        x = location[0] - x0 + width / 2
        y = location[1] - y0 + height / 2
        band = match.group("band")
        bottom, top = band_edges[band]
        if not bottom <= y <= top:
            raise SpareError(f"spare {name} lies at y = {y:.3f} um, outside its band {band} "
                             f"({bottom:.2f} to {top:.2f} um in die coordinates)")
        cell = {"instance": name, "cell": master, "kind": kind, "island": match.group("island"), "band": band,
                "x": x, "y": y, "location": location, "area": width * height, "pins": pins, "clock": ""}
        if kind == "tie":
            ties[cell["island"]] = cell
        else:
            spares.append(cell)
    if not spares:
        raise SpareError(f"{def_path}: no spare cells (no instance named {NAME_RULE})")

    for cell in spares:
        island = cell["island"]
        if island not in ties:
            raise SpareError(f"island {island} of spare {cell['instance']} has no tie cell spare.{island}.tie_lo")
        tie = ties[island]
        tie_outputs = [pin for pin, direction in tie["pins"].items() if direction == "OUTPUT"]
        tie_net = pin_nets.get((tie["instance"], tie_outputs[0])) if tie_outputs else None
        name = cell["instance"]
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "INPUT"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "OUTPUT"]
        if cell["kind"] == "flop":
            free = tie_net is not None and pin_nets.get((name, FLOP_DATA)) == tie_net
            cell["clock"] = trace_clock(design, masters, name)
            if clock_ports and cell["clock"] not in clock_ports:
                raise SpareError(f"clock of spare flop {name} cannot be traced: it reaches port {cell['clock']}, "
                                 f"not one of {', '.join(clock_ports)}")
        else:
            tied = tie_net is not None and all(pin_nets.get((name, pin)) == tie_net for pin in inputs)
            loaded = any(len(nets[pin_nets[(name, pin)]]) > 1 for pin in outputs if (name, pin) in pin_nets)
            free = tied and not loaded
        cell["state"] = "free" if free else "used"
    spares.sort(key=lambda cell: (BAND_ORDER.index(cell["band"]), cell["island"], cell["instance"]))
    return spares, ties


def read_floorplan(path):
    """Band edges, core and macro halo from the flow's floorplan data (die coordinates, um)."""
    text = open(path).read()
    edges = {band: (float(bottom), float(top)) for band, bottom, top in
             re.findall(r"^set ::floorplan\(band,(\w+)\) \{([\d.]+) ([\d.]+)\}$", text, re.M)}
    core = re.search(r"^set ::floorplan\(core\) \{([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\}$", text, re.M)
    halo = re.search(r"^set ::floorplan\(halo\) \{([\d.]+) ([\d.]+)\}$", text, re.M)
    if sorted(edges) != sorted(BANDS) or not core or not halo:
        raise SpareError(f"floorplan {path}: bands {sorted(edges)}, core or halo missing")
    return edges, tuple(float(value) for value in core.groups()), tuple(float(value) for value in halo.groups())


def reach(spares, design, masters, core, halo):
    """Each band's reach: the farthest that a point of its logic area, outside the macros and their halos, lies
    from the centre of the nearest island of that band."""
    (x0, y0), components = design[0], design[1]
    keepouts = []
    for master, location in components.values():
        if location is None or master not in masters:
            continue
        width, height, _ = masters[master]
        if width > 5 and height > 5:
            if location[2] in ROTATED:
                width, height = height, width
            left, bottom = location[0] - x0, location[1] - y0
            # a row that the keep-out enters is lost to cells at that x, so the keep-out ends on row edges
            low = core[1] + math.floor(round((bottom - halo[1] - core[1]) / ROW_HEIGHT, 6)) * ROW_HEIGHT
            high = core[1] + math.ceil(round((bottom + height + halo[1] - core[1]) / ROW_HEIGHT, 6)) * ROW_HEIGHT
            keepouts.append((left - halo[0], low, left + width + halo[0], high))
    centres = defaultdict(list)
    for cell in spares:
        centres[cell["band"], cell["island"]].append((cell["x"], cell["y"]))
    result = {}
    for band in BAND_ORDER:
        islands = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                   for (owner, _), points in centres.items() if owner == band]
        if not islands:
            result[band] = (0, None)
            continue
        bottom, top = band_edges[band]
        farthest = 0.0
        y = bottom + REACH_STEP / 2
        while y < top:
            x = core[0] + REACH_STEP / 2
            while x < core[2]:
                if not any(left <= x <= right and low <= y <= high for left, low, right, high in keepouts):
                    farthest = max(farthest, min(math.hypot(x - ix, y - iy) for ix, iy in islands))
                x += REACH_STEP
            y += REACH_STEP
        result[band] = (len(islands), farthest)
    return result


def summary_rows(spares):
    counts = Counter()
    areas = Counter()
    for cell in spares:
        counts[cell["band"], cell["kind"], cell["state"]] += 1
        areas[cell["band"], cell["kind"]] += cell["area"]
    rows = []
    present = {cell["kind"] for cell in spares}
    kinds = [kind for kind in KINDS[:-1] if kind in present] + sorted(present - set(KINDS)) + ["flop"]
    for band in BAND_ORDER:
        present = [kind for kind in kinds if counts[band, kind, "free"] + counts[band, kind, "used"]]
        if not present:
            continue
        for kind in present:
            rows.append((band, kind, counts[band, kind, "free"], counts[band, kind, "used"], areas[band, kind]))
        rows.append((band, "all", sum(counts[band, kind, "free"] for kind in kinds),
                     sum(counts[band, kind, "used"] for kind in kinds), sum(areas[band, kind] for kind in kinds)))
    rows.append(("all", "all", sum(1 for cell in spares if cell["state"] == "free"),
                 sum(1 for cell in spares if cell["state"] == "used"), sum(cell["area"] for cell in spares)))
    return rows


def table(rows, header=None):
    if header is None:
        header = ("band", "kind", "free", "used", "area (um2)")
        cells = [header] + [(band, kind, str(free), str(used), f"{area:.3f}") for band, kind, free, used, area in rows]
    else:
        cells = [header] + list(rows)
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def compare(spares, ties, start_spares, start_ties):
    now = {cell["instance"]: cell for cell in spares + list(ties.values())}
    problems = []
    for cell in start_spares + list(start_ties.values()):
        name = cell["instance"]
        if name not in now:
            problems.append(f"vanished: {name}")
        elif now[name]["cell"] != cell["cell"]:
            problems.append(f"master changed: {name} from {cell['cell']} to {now[name]['cell']}")
        elif now[name]["location"] != cell["location"]:
            before = "{:.3f} {:.3f} {}".format(*cell["location"])
            after = "{:.3f} {:.3f} {}".format(*now[name]["location"])
            problems.append(f"moved: {name} from ( {before} ) to ( {after} )")
    was_free = {cell["instance"] for cell in start_spares if cell["state"] == "free"}
    used = [cell for cell in spares if cell["state"] == "used" and cell["instance"] in was_free]
    return used, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the size and pins of every master")
    parser.add_argument("--csv", required=True, help="write the spare-cell list here")
    parser.add_argument("--summary", help="write the counts and areas here as a reStructuredText table")
    parser.add_argument("--start", help="DEF of the start database, before the ECO")
    parser.add_argument("--clock-ports", nargs="+", help="ports that the clock of every spare flop must reach")
    parser.add_argument("--floorplan", help="the flow's floorplan data, whose bands replace release 1.3's; each "
                                            "band's reach is then reported")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        if args.floorplan:
            edges, core, halo = read_floorplan(args.floorplan)
            band_edges.update(edges)
        spares, ties = read_spares(args.def_file, masters, args.clock_ports)
        if args.start:
            start_spares, start_ties = read_spares(args.start, masters, args.clock_ports)
    except (SpareError, OSError) as error:
        print(f"spare_cells: error: {error}", file=sys.stderr)
        sys.exit(2)

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "cell", "kind", "island", "band", "x_um", "y_um", "clock", "state"])
        for cell in spares:
            writer.writerow([cell["instance"], cell["cell"], cell["kind"], cell["island"], cell["band"],
                             f"{cell['x']:.3f}", f"{cell['y']:.3f}", cell["clock"], cell["state"]])
    text = table(summary_rows(spares))
    if args.floorplan:
        try:
            reaches = reach(spares, read_def(args.def_file), masters, core, halo)
        except (SpareError, OSError) as error:
            print(f"spare_cells: error: {error}", file=sys.stderr)
            sys.exit(2)
        text += "\n\n" + table([(band, str(count), "no island" if distance is None else f"{distance:.1f}")
                                for band, (count, distance) in reaches.items()],
                               ("band", "islands", "reach (um)"))
    islands = sorted({cell["island"] for cell in spares})
    print(f"spare_cells: {args.def_file}: {len(spares)} spare cells in {len(islands)} islands, "
          f"{sum(cell['state'] == 'used' for cell in spares)} used")
    print(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(f"Spare cells of ``{os.path.basename(args.def_file)}`` in {len(islands)} islands, "
                         f"as counted by ``scripts/spare_cells.py``. The areas are the LEF sizes of the spare "
                         f"cells, without the tie cells.\n\n{text}\n")

    if args.start:
        used, problems = compare(spares, ties, start_spares, start_ties)
        print(f"spare_cells: used by the ECO against {args.start}: {len(used)}")
        for cell in used:
            print(f"  {cell['instance']}  {cell['cell']}  {cell['x']:.3f} {cell['y']:.3f}")
        if problems:
            for problem in problems:
                print(f"spare_cells: {problem}", file=sys.stderr)
            print(f"spare_cells: FAIL, {len(problems)} spare instances of the start database changed", file=sys.stderr)
            sys.exit(1)
        print("spare_cells: every spare instance of the start database is in place with its master")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold the placed kasai_msg and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
LEAST_HALO = (2.0, 1.0)
EDGE_TOLERANCE = 0.1
CORE_CHAINS = 7
CORE_CLOCK = "core_clk"
FABRIC_CLOCK = "fabric_clk"
ASYNC_INPUTS = ("core_rst_n", "fabric_rst_n")
ROUTING_LAYERS = ("M2", "M7")

PIN_SIDES = [
    (re.compile(r"^desc_"), "west"),
    (re.compile(r"^tx_"), "east"),
    (re.compile(r"^(ahb_|irq$|core_clk$|fabric_clk$|core_rst_n$|fabric_rst_n$)"), "north"),
    (re.compile(r"^scan_"), "south"),
]

# master, owning unit, name pattern, edge; memory 0 of the ring holds the odd rounds
MACRO_EDGES = [
    ("fakeregfile_64x64", "u_context", None, "west"),
    ("fakeram7_64x256", "u_injector", None, "east"),
    ("fakeram_256x128", "u_ring", r"g_memory\[0\]|odd", "west"),
    ("fakeram_256x128", "u_ring", r"g_memory\[1\]|even", "east"),
    ("fakeram7_128x64", "u_injector", None, "east"),
    ("fakeram_256x128", "u_framer", None, "west"),
]
# fakeram pins lie on the macro's west side in N (R0)
ORIENT_FOR_EDGE = {"west": "FN", "east": "N"}


class InputError(Exception):
    pass


def section_statements(lines, start, section):
    """Statements of a DEF section and the index after its END line."""
    found = []
    buffer = []
    for index in range(start, len(lines)):
        number, text = lines[index]
        if text.split()[:2] == ["END", section]:
            if buffer:
                raise InputError(f"line {number}: statement without ';' before END {section}")
            return found, index + 1
        buffer.append(text)
        if text.endswith(";"):
            statement = " ".join(buffer)
            buffer = []
            if not statement.startswith("-"):
                raise InputError(f"line {number}: unparsed line in {section}: {statement[:60]}")
            found.append((number, statement))
    raise InputError(f"END {section} missing")


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    lines = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            if text.strip() and not text.lstrip().startswith("#"):
                lines.append((number, text.strip()))
    design = dict(units=None, die=None, rows=[], components={}, pins={}, nets={}, blockages=[],
                  sections=set())
    index = 0
    simple = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID")
    sections = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "COMPONENTS",
                "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "SCANCHAINS", "STYLES", "FILLS",
                "COMPONENTMASKSHIFT")
    while index < len(lines):
        number, text = lines[index]
        words = text.split()
        index += 1
        if words[0] in simple and text.endswith(";"):
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(v) for v in re.findall(r"-?\d+", text)]
            xs, ys = points[0::2], points[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            match = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text)
            if not match:
                raise InputError(f"line {number}: unparsed ROW")
            _, _, x, y, _, count_x, count_y, step_x, _ = match.groups()
            design["rows"].append((int(x), int(y), int(count_x) * int(step_x or 0), int(count_y)))
        elif words[0] in sections:
            design["sections"].add(words[0])
            found, index = section_statements(lines, index, words[0])
            parse_section(design, words[0], found)
        elif words[:2] == ["END", "DESIGN"]:
            design["sections"].add("END")
            break
        else:
            raise InputError(f"line {number}: unparsed line: {text[:60]}")
    if "END" not in design["sections"]:
        raise InputError("END DESIGN missing")
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in design["sections"]:
            raise InputError(f"section {needed} missing")
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise InputError("UNITS, DIEAREA or ROW missing")
    return design


def parse_section(design, section, found):
    for number, statement in found:
        words = statement.replace(";", " ; ").split()
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            status = None
            place = None
            for key in ("PLACED", "FIXED", "FIRM", "COVER", "UNPLACED"):
                if key in words:
                    status = key
                    at = words.index(key)
                    if key != "UNPLACED":
                        place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            design["components"][unescape(name)] = dict(master=master, status=status, place=place)
        elif section == "PINS":
            name = unescape(words[1])
            pin = dict(net=None, direction=None, use="SIGNAL", layer=None, rect=None, place=None)
            position = 2
            while position < len(words):
                word = words[position]
                if word == "NET":
                    pin["net"] = unescape(words[position + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[position + 1]
                elif word == "USE":
                    pin["use"] = words[position + 1]
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[position + 1]
                    numbers = [int(v) for v in words[position + 2:position + 10] if re.match(r"^-?\d+$", v)]
                    pin["rect"] = tuple(numbers[:4])
                elif word in ("PLACED", "FIXED", "FIRM", "COVER") and pin["place"] is None:
                    pin["place"] = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
                position += 1
            design["pins"][name] = pin
        elif section == "NETS":
            name = unescape(words[1])
            head = statement.split("+", 1)[0]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            design["nets"][name] = [(unescape(a), unescape(b)) for a, b in members]
        elif section == "BLOCKAGES":
            design["blockages"].append(statement)


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        master = None
        pin = None
        with open(path) as handle:
            for text in handle:
                words = text.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    cells[master] = dict(size=None, kind="", pins={})
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    cells[master]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    cells[master]["kind"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[master]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    cells[master]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return cells


def read_settings(path, settings=None):
    if not os.path.isfile(path):
        raise InputError(f"missing settings {path}")
    if settings is None:
        settings = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#") or text.startswith("-include "):
                continue
            # stage settings beside the file are read in place, since the flow reads them too
            if text.startswith("include "):
                included = text.split(None, 1)[1].replace("$(FLOW_DIR)", os.path.dirname(os.path.abspath(path)))
                if "$" in included:
                    raise InputError(f"{path}:{number}: unparsed include: {text[:60]}")
                read_settings(included, settings)
                continue
            match = re.match(r"^(?:export\s+)?(\w+)\s*(\+?=|\?=|:=)\s*(.*)$", text)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {text[:60]}")
            name, operator, value = match.groups()
            settings[name] = (settings.get(name, "") + " " + value).strip() if operator == "+=" else value
    return settings


class Checker:
    target_utilization = TARGET_UTILIZATION

    def __init__(self, placed, floorplan, settings, cells):
        self.placed = placed
        self.floorplan = floorplan
        self.settings = settings
        self.cells = cells
        self.failures = []
        self.scale = float(placed["units"])
        self.core = self.core_box(placed)
        self.driver = {}
        self.loads = defaultdict(list)
        self.instance_nets = defaultdict(dict)
        for net, members in placed["nets"].items():
            for instance, pin in members:
                if instance == "PIN":
                    port = placed["pins"].get(pin)
                    if port is None:
                        self.fail(f"net {net} names an unknown port {pin}")
                    elif port["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                component = placed["components"].get(instance)
                if component is None:
                    self.fail(f"net {net} names an unknown instance {instance}")
                    continue
                direction = self.cell(component["master"])["pins"].get(pin)
                if direction is None:
                    self.fail(f"{instance} ({component['master']}) has no pin {pin}")
                    continue
                self.instance_nets[instance][pin] = net
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def fail(self, message):
        self.failures.append(message)

    def cell(self, master):
        if master not in self.cells:
            raise InputError(f"no LEF for {master}")
        return self.cells[master]

    def core_box(self, design):
        boxes = [(x, y, x + width, y + height) for x, y, width, height in
                 ((x, y, w, 270 * design["units"] // 1000 * count) for x, y, w, count in design["rows"])]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                max(b[3] for b in boxes))

    def is_macro(self, master):
        return self.cell(master)["kind"].startswith("BLOCK")

    def box_of(self, design, name):
        component = design["components"][name]
        width, height = self.cell(component["master"])["size"]
        x, y, orient = component["place"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + round(width * self.scale), y + round(height * self.scale))

    def check_utilization(self):
        design = self.floorplan
        scale = float(design["units"])
        llx, lly, urx, ury = self.core_box(design)
        core_area = (urx - llx) * (ury - lly) / scale ** 2
        macro_area = 0.0
        cell_area = 0.0
        for name, component in design["components"].items():
            width, height = self.cell(component["master"])["size"]
            if self.is_macro(component["master"]):
                macro_area += width * height
            else:
                cell_area += width * height
        if core_area <= macro_area:
            self.fail("floorplan core is no larger than its macros")
            return
        utilization = 100.0 * cell_area / (core_area - macro_area)
        print(f"utilization at the floorplan: {utilization:.1f}% (cells and taps {cell_area:.1f} um2, "
              f"core {core_area:.1f} um2, macros {macro_area:.1f} um2)")
        if abs(utilization - self.target_utilization) > UTILIZATION_TOLERANCE:
            self.fail(f"utilization {utilization:.1f}% is outside {self.target_utilization} +- {UTILIZATION_TOLERANCE}")

        # the placed database, with the repair buffers and any spare cells
        placed_area = 0.0
        spare_area = 0.0
        for name, component in self.placed["components"].items():
            if self.is_macro(component["master"]):
                continue
            width, height = self.cell(component["master"])["size"]
            placed_area += width * height
            if name.startswith("spare."):
                spare_area += width * height
        placed = 100.0 * placed_area / (core_area - macro_area)
        print(f"utilization placed: {placed:.1f}% (cells and taps {placed_area:.1f} um2, of them spare cells "
              f"{spare_area:.1f} um2, {100.0 * spare_area / (core_area - macro_area):.2f}% of the core less macros)")

    def check_placed(self):
        unplaced = [n for n, c in self.placed["components"].items() if c["place"] is None]
        if unplaced:
            self.fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
        for name, pin in self.placed["pins"].items():
            if pin["place"] is None:
                self.fail(f"port {name} is not placed")

    def check_macros(self):
        llx, lly, urx, ury = self.core
        macros = {n: c for n, c in self.placed["components"].items() if self.is_macro(c["master"])}
        if len(macros) != len(MACRO_EDGES):
            self.fail(f"{len(macros)} macros, {len(MACRO_EDGES)} expected")
        taken = set()
        halo_x = round(LEAST_HALO[0] * self.scale)
        halo_y = round(LEAST_HALO[1] * self.scale)
        for master, unit, hint, edge in MACRO_EDGES:
            found = [n for n, c in macros.items() if c["master"] == master and re.match(re.escape(unit) + r"[./]", n)
                     and n not in taken and (hint is None or re.search(hint, n))]
            if len(found) != 1:
                self.fail(f"{len(found)} macros {master} under {unit}{' named ' + hint if hint else ''}")
                continue
            name = found[0]
            taken.add(name)
            component = macros[name]
            if component["status"] not in ("FIXED", "FIRM"):
                self.fail(f"macro {name} is {component['status']}, not fixed")
            box = self.box_of(self.placed, name)
            gap = (box[0] - llx) if edge == "west" else (urx - box[2])
            if abs(gap) > EDGE_TOLERANCE * self.scale:
                self.fail(f"macro {name} is {gap / self.scale:.3f} um off the {edge} core edge")
            orient = component["place"][2]
            if orient != ORIENT_FOR_EDGE[edge]:
                self.fail(f"macro {name} on the {edge} edge is {orient}, its pins must face the logic "
                          f"({ORIENT_FOR_EDGE[edge]})")

            # keep-out: no row and no standard cell within the halo
            keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
            for x, y, width, count in self.placed["rows"]:
                row = (x, y, x + width, y + 270 * self.placed["units"] // 1000 * count)
                if overlaps(row, keep_out):
                    self.fail(f"a row at y {y / self.scale:.2f} runs into the keep-out of {name}")
                    break
        boxes = {name: self.box_of(self.placed, name) for name in macros}
        slack = EDGE_TOLERANCE * self.scale
        for name, box in boxes.items():
            if box[0] < llx - slack or box[1] < lly - slack or box[2] > urx + slack or box[3] > ury + slack:
                self.fail(f"macro {name} lies outside the core")
            for other, other_box in boxes.items():
                if other < name and overlaps(box, other_box):
                    self.fail(f"macros {other} and {name} overlap")
        print(f"macros: {len(taken)} checked for edge, orientation, fixed status, overlap and keep-out")
        for name, component in self.placed["components"].items():
            if self.is_macro(component["master"]) or component["place"] is None:
                continue
            box = self.box_of(self.placed, name)
            for macro in taken:
                macro_box = self.box_of(self.placed, macro)
                keep_out = (macro_box[0] - halo_x, macro_box[1] - halo_y, macro_box[2] + halo_x, macro_box[3] + halo_y)
                if overlaps(box, keep_out):
                    self.fail(f"cell {name} lies in the keep-out of {macro}")

    def check_pins(self):
        die = self.placed["die"]
        signals = [n for n, p in self.placed["pins"].items() if p["use"] not in ("POWER", "GROUND")]
        print(f"ports: {len(signals)} signal ports checked for their edge")
        for name, pin in self.placed["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            side = None
            for pattern, wanted in PIN_SIDES:
                if pattern.match(name):
                    side = wanted
            if side is None:
                self.fail(f"port {name} belongs to no interface")
                continue
            if pin["place"] is None:
                continue
            x, y, _ = pin["place"]
            if pin["rect"] is None or len(pin["rect"]) != 4:
                self.fail(f"port {name} has no shape")
                continue
            left, bottom, right, top = x + pin["rect"][0], y + pin["rect"][1], x + pin["rect"][2], y + pin["rect"][3]
            actual = {die[0]: "west"}.get(left) or {die[2]: "east"}.get(right) \
                or {die[1]: "south"}.get(bottom) or {die[3]: "north"}.get(top)
            if actual != side:
                self.fail(f"port {name} is on the {actual or 'inside'} edge, not {side}")
            if pin["layer"] not in ("M4", "M5", "M6", "M7", "M3", "M2"):
                self.fail(f"port {name} is on {pin['layer']}, outside the signal layers")

    def check_layers(self):
        low = self.settings.get("MIN_ROUTING_LAYER")
        high = self.settings.get("MAX_ROUTING_LAYER")
        print(f"routing layers in the settings: {low} to {high}")
        if (low, high) != ROUTING_LAYERS:
            self.fail(f"routing layers are {low} to {high}, not {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")

    def clock_of(self, instance):
        net = self.instance_nets[instance].get("CLK")
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            nets = self.instance_nets[source]
            if "CLK" in nets:
                net = nets["CLK"]
            else:
                inputs = [n for p, n in nets.items()
                          if self.cell(self.placed["components"][source]["master"])["pins"][p] == "INPUT"]
                if len(inputs) != 1:
                    return None
                net = inputs[0]
        return None

    def first_sync_stage(self, instance, clock):
        pending = [self.instance_nets[instance].get("D")]
        seen = set()
        while pending and len(seen) < 24:
            net = pending.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            source, pin = self.driver.get(net, (None, None))
            if source == "PIN":
                if pin in ASYNC_INPUTS:
                    return True
                continue
            if source is None:
                continue
            master = self.placed["components"][source]["master"]
            if re.match(r"^(SDF|DFF|DHL|DLL)", master):
                if self.clock_of(source) != clock:
                    return True
                continue
            pins = self.cell(master)["pins"]
            pending.extend(n for p, n in self.instance_nets[source].items() if pins.get(p) == "INPUT")
        return False

    def behind(self, net):
        """Loads of a net, through buffers and inverters, each with the inverters passed."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "PIN":
                    found.append((instance, pin, inverted))
                    continue
                master = self.placed["components"][instance]["master"]
                if re.match(r"^(BUF|INV|HB|CKINV)", master):
                    pins = self.cell(master)["pins"]
                    for out_pin, out_net in self.instance_nets[instance].items():
                        if pins[out_pin] == "OUTPUT":
                            pending.append((out_net, inverted + bool(re.match(r"^(CK)?INV", master))))
                else:
                    found.append((instance, pin, inverted))
        return found

    def check_chains(self):
        scan_flops = {n for n, c in self.placed["components"].items() if c["master"].startswith("SDF")}
        if not scan_flops:
            self.fail("no scan flops")
            return
        plain = [n for n, c in self.placed["components"].items() if re.match(r"^DFF", c["master"])]
        if plain:
            self.fail(f"{len(plain)} flops were not swapped for scan flops, such as {plain[0]}")
        chained = set()
        lengths = {}
        for index in range(CORE_CHAINS + 1):
            clock_wanted = CORE_CLOCK if index < CORE_CHAINS else FABRIC_CLOCK
            port = self.placed["pins"].get(f"scan_in[{index}]")
            if port is None or port["net"] is None:
                self.fail(f"scan_in[{index}] is missing or unconnected")
                continue
            net = port["net"]
            inverted = 0
            length = 0
            ended = False
            last = None
            while not ended:
                loads = self.behind(net)
                nexts = [(i, v) for i, p, v in loads if p == "SI" and i in scan_flops]
                outs = [v for i, p, v in loads if i == "PIN" and p == f"scan_out[{index}]"]
                if outs:
                    ended = True
                    inverted += outs[0]
                    break
                if len(nexts) != 1:
                    self.fail(f"chain {index} breaks after {length} flops on net {net}")
                    break
                flop = nexts[0][0]
                if flop in chained:
                    self.fail(f"chain {index} reaches {flop} a second time")
                    break
                chained.add(flop)
                length += 1
                inverted += 1 + nexts[0][1]
                last = flop
                clock = self.clock_of(flop)
                if clock != clock_wanted:
                    self.fail(f"chain {index} holds {flop} on {clock}, not {clock_wanted}")
                    break
                net = self.instance_nets[flop].get("QN")
            if not ended:
                continue
            lengths[index] = length
            if inverted % 2:
                self.fail(f"chain {index} inverts between scan_in and scan_out")
            if last and self.first_sync_stage(last, clock_wanted):
                self.fail(f"chain {index} ends on the first stage of a synchronizer, {last}")
            print(f"chain {index}: {length} flops on {clock_wanted}")
        left = scan_flops - chained
        if left:
            self.fail(f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}")
        core = [lengths[i] for i in range(CORE_CHAINS) if i in lengths]
        if len(core) == CORE_CHAINS and max(core) - min(core) > 1:
            self.fail(f"core chains are unbalanced: {min(core)} to {max(core)} flops")


PLAN_UTILIZATION = re.compile(r"starting utilization of release 2\.0\D*?(\d+(?:\.\d+)?)\s*%", re.I)


def plan_utilization(path):
    """Release 2.0's starting utilization, as the plan states it: one statement, or no check."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"plan {path}: {error.strerror}")
    found = PLAN_UTILIZATION.findall(" ".join(text.split()))
    if len(found) != 1:
        raise InputError(f"plan {path}: {len(found)} statements of release 2.0's starting utilization, one expected")
    return float(found[0])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--plan", help="take the starting utilization from the plan's statement for release 2.0 "
                                       "instead of the specification's 54%%")
    args = parser.parse_args()
    try:
        lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
        if not lefs:
            raise InputError(f"no LEF in {args.lef_dir}")
        cells = read_lefs(lefs)
        settings = read_settings(args.config)
        placed = read_def(args.placed)
        floorplan = read_def(args.floorplan_def)
        checker = Checker(placed, floorplan, settings, cells)
        if args.plan:
            checker.target_utilization = plan_utilization(args.plan)
            print(f"starting utilization from the plan: {checker.target_utilization}%")
        for check in (checker.check_utilization, checker.check_placed, checker.check_macros,
                      checker.check_pins, checker.check_layers, checker.check_chains):
            check()
    except InputError as error:
        print(f"check_placement: cannot check: {error}")
        return 2
    for failure in checker.failures[:40]:
        print(f"FAIL {failure}")
    if len(checker.failures) > 40:
        print(f"FAIL ... and {len(checker.failures) - 40} more")
    print("placement check " + ("failed" if checker.failures else "passed"))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Power at the workload by unit and by kind, from sign-off's per-instance power table.

Sign-off adds a fixed power to every SRAM beside the table. That adder comes from the specification's
limits (--limits) or, without them, from report.json as its total less its three sums, in equal shares.

Exit status: 1 when a power figure differs from report.json by more than 0.1 mW, 2 on an input that
cannot be read in full (an unparsed line, an unknown cell class, a pin without activity).
"""

import argparse
import json
import math
import re
import statistics
import sys
import tomllib
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.1

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
CELL_CLASSES = [
    ("physical", re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL(_WITH_FILLER)?)$")),
    ("clock gate", re.compile(r"^ICGx[\dp]+(DC)?$")),
    ("flop", re.compile(r"^(ASYNC_DFFH|DFFASRHQN|DFF[HL]QN?|D[HL]L|SDF[HL])x\d+$")),
    ("combinational", re.compile(r"^(INV|BUF|CKINVDC|HB[1-4]|N?AND[2-5]|N?OR[2-5]|XN?OR2|MAJI?|FA|HA|AOI?\d+|OAI?\d+"
                                 r"|A2O1A1I|A2O1A1O1I|O2A1O1I|TIEHI|TIELO)x(p?\d+)f?$")),
]

# instance names that the flow gives at the top level
TREE_NAME = re.compile(r"^(clkbuf_|clock_trunk_|clock_branch_|clkload)")
REPAIR_NAME = re.compile(r"^(rebuffer|hold|load_slew|input|output|wire|split|clone|max_length|fanout)\d+$")

# the input pin whose rate tells a tree cell's place in the tree
TREE_INPUT = {"clock gate": "CLK", "combinational": "A"}
FLOP_CLOCK = "CLK"
FLOP_DATA = "D"

# a macro clock is gated by its chip enable; a write enable alone only selects
ENABLE_PINS = ("ce_in", "ren_in", "wen_in")

KIND_ORDER = ["macro clock pins", "macro access", "macro internal and switching, not split", "macro leakage",
              "SRAM adder", "clock tree", "flops", "combinational", "fill, decap and tap"]
UNIT_TREE = "clock tree (top level)"
UNIT_REPAIR = "repair buffers (top level)"
UNIT_TOP = "other top-level cells"
UNIT_PHYSICAL = "fill, decap and tap"

CAP_UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
VOLT_UNITS = {"1V": 1.0, "1mV": 1e-3}


class BreakdownError(Exception):
    pass


def read_table(path, macro_cells):
    rows = []
    seen = set()
    try:
        with open(path, newline="") as handle:
            text = handle.read()
    except OSError as error:
        raise BreakdownError(f"cannot read the table: {error}")
    if not text:
        raise BreakdownError(f"{path}: empty table")
    if not text.endswith("\n"):
        raise BreakdownError(f"{path}: the table ends mid-line (truncated?): {text.splitlines()[-1][:80]!r}")
    lines = text.split("\n")[:-1]
    if lines[0].split("\t") != COLUMNS:
        raise BreakdownError(f"{path}: header is not {' '.join(COLUMNS)}: {lines[0][:80]!r}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise BreakdownError(f"{path}:{number}: unparsed line ({len(fields)} fields): {line[:80]!r}")
        instance, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise BreakdownError(f"{path}:{number}: unparsed line (not a number): {line[:80]!r}")
        values = (internal, switching, leakage, total)
        # a characterised library can give negative internal power, so only the other two must be positive
        if not instance or not all(map(math.isfinite, values)) or switching < 0 or leakage < 0:
            raise BreakdownError(f"{path}:{number}: unparsed line: {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * total:
            raise BreakdownError(f"{path}:{number}: total_w is not the sum of the three powers: {line[:80]!r}")
        if instance in seen:
            raise BreakdownError(f"{path}:{number}: instance {instance} listed twice")
        seen.add(instance)
        rows.append({"instance": instance, "cell": cell, "class": cell_class(cell, macro_cells, path, number),
                     "internal": internal, "switching": switching, "leakage": leakage, "total": total})
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def cell_class(cell, macro_cells, path, number):
    if cell in macro_cells:
        return "macro"
    match = STANDARD_CELL.match(cell)
    if match:
        for name, pattern in CELL_CLASSES:
            if pattern.match(match.group(1)):
                return name
    raise BreakdownError(f"{path}:{number}: unknown cell class: {cell}")


def unit_of(row):
    instance = row["instance"]
    if "." in instance:
        return instance.split(".", 1)[0]
    if row["class"] == "physical":
        return UNIT_PHYSICAL
    if TREE_NAME.match(instance):
        return UNIT_TREE
    if REPAIR_NAME.match(instance):
        return UNIT_REPAIR
    return UNIT_TOP


def is_tree_cell(row):
    leaf = row["instance"].rsplit(".", 1)[-1]
    return row["class"] == "clock gate" or (row["class"] == "combinational" and TREE_NAME.match(leaf) is not None)


# liberty groups, enough for the macros' views
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise BreakdownError(f"{path}: unparsed Liberty at offset {position}: {text[position:position + 40]!r}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)
    return tokens


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise BreakdownError(f"cannot read Liberty: {error}")
    tokens = liberty_tokens(text, path)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise BreakdownError(f"{path}: expected {token!r}, found {found!r}")
        position += 1

    def statements():
        nonlocal position
        body = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                body.append(("attribute", name, tokens[position].strip('"')))
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            expect("(")
            arguments = []
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            expect(")")
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                body.append(("group", name, arguments, statements()))
                expect("}")
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                body.append(("complex", name, arguments))
        return body

    library = statements()
    if position != len(tokens) or len(library) != 1 or library[0][0] != "group" or library[0][1] != "library":
        raise BreakdownError(f"{path}: not one library group")
    return library[0]


def groups(body, name):
    return [item for item in body if item[0] == "group" and item[1] == name]


def attribute(body, name):
    for item in body:
        if item[0] == "attribute" and item[1] == name:
            return item[2]
    return None


def complex_values(body, name):
    for item in body:
        if item[0] == "complex" and item[1] == name:
            return item[2]
    return None


def read_macro_liberty(path):
    """{cell: {clock pin: {"energy_j": per edge, rise and fall averaged, "enables": [pins]}}}"""
    library = parse_liberty(path)
    body = library[3]
    load_unit = complex_values(body, "capacitive_load_unit")
    volt_unit = attribute(body, "voltage_unit")
    if not load_unit or len(load_unit) != 2 or load_unit[1].lower() not in CAP_UNITS or volt_unit not in VOLT_UNITS:
        raise BreakdownError(f"{path}: capacitive_load_unit or voltage_unit not understood")
    # the timer reads internal energy in capacitance unit times voltage unit squared
    energy_unit = float(load_unit[0]) * CAP_UNITS[load_unit[1].lower()] * VOLT_UNITS[volt_unit] ** 2

    cells = {}
    for cell in groups(body, "cell"):
        pins = {}
        related = defaultdict(list)
        for pin in groups(cell[3], "pin") + groups(cell[3], "bus"):
            for timing in groups(pin[3], "timing"):
                if attribute(timing[3], "timing_type") == "setup_rising":
                    for name in pin[2]:
                        related[attribute(timing[3], "related_pin")].append(name)
            if attribute(pin[3], "clock") != "true":
                continue
            energies = []
            for power in groups(pin[3], "internal_power"):
                if attribute(power[3], "when") is not None:
                    raise BreakdownError(f"{path}: conditional internal power on clock pin {pin[2]} is not handled")
                for edge in ("rise_power", "fall_power"):
                    tables = groups(power[3], edge)
                    if len(tables) != 1:
                        raise BreakdownError(f"{path}: clock pin {pin[2]} has no single {edge} table")
                    values = [float(value) for text in complex_values(tables[0][3], "values")
                              for value in text.split(",")]
                    if max(values) - min(values) > 1e-9 * max(abs(value) for value in values):
                        raise BreakdownError(f"{path}: the {edge} of clock pin {pin[2]} depends on the slew,"
                                             " which the activity does not give")
                    energies.append(values[0])
            if not energies:
                raise BreakdownError(f"{path}: clock pin {pin[2]} has no internal power")
            for name in pin[2]:
                pins[name] = {"energy_j": sum(energies) / 2 * energy_unit}
        for name, clock in pins.items():
            clock["enables"] = [pin for pin in related.get(name, []) if pin in ENABLE_PINS]
            if len(clock["enables"]) != 1:
                raise BreakdownError(f"{path}: clock pin {name} of {cell[2][0]} has enable pins"
                                     f" {clock['enables'] or 'none'} among {', '.join(ENABLE_PINS)}")
        cells[cell[2][0]] = pins
    if not cells:
        raise BreakdownError(f"{path}: no cell")
    return cells


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """{pin: (toggles per second, probability of a one)}, names with dots as in the table"""
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read the activity: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            try:
                density, probability = float(match.group(2)), float(match.group(3))
            except (AttributeError, ValueError):
                raise BreakdownError(f"{path}:{number}: unparsed activity line: {line.strip()[:80]!r}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, probability)
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def pin_activity(activity, instance, pin, path):
    name = f"{instance}.{pin}"
    if name not in activity:
        raise BreakdownError(f"{path}: no activity for pin {name}")
    return activity[name]


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BreakdownError(f"cannot read the limits: {error}")
    adder = limits.get("power", {}).get("macro_mw")
    if not isinstance(adder, dict) or not adder:
        raise BreakdownError(f"{path}: no [power] macro_mw")
    return {cell: float(value) for cell, value in adder.items()}


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        return {name: float(figures[name]) for name in
                ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")} | \
               {name: float(figures[name]) for name in
                ("macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
                if name in figures}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"{path}: no power figures in the report: {error!r}")


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f}"


def simple_table(header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule])


def clock_rate_class(density, clocks):
    for name, rate in clocks.items():
        if abs(density - rate) <= 1e-3 * rate:
            return name
    return "gated" if density < max(clocks.values()) else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", help="report.json of that run, whose power figures the total must match")
    parser.add_argument("--limits", help="the specification's limits, whose [power] macro_mw gives the SRAM adder")
    parser.add_argument("--activity", help="activity/activity.tcl of that run")
    parser.add_argument("--macro-lib", nargs="*", default=[], help="Liberty of each macro")
    parser.add_argument("--clock", action="append", default=[], help="clock port, for the rates (with --activity)")
    parser.add_argument("--run", default="", help="what made the table, for the title")
    parser.add_argument("-o", "--output", help="write the tables here as well")
    args = parser.parse_args()

    try:
        text, failures = breakdown(args)
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 2
    print(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text + "\n")
    for failure in failures:
        print(f"MISS {failure}", file=sys.stderr)
    return 1 if failures else 0


def breakdown(args):
    adder_by_cell = read_limits(args.limits) if args.limits else {}
    liberty = {}
    for path in args.macro_lib:
        liberty.update(read_macro_liberty(path))
    macro_cells = set(adder_by_cell) | set(liberty)
    if not macro_cells:
        raise BreakdownError("no macro cells known: give --limits or --macro-lib")
    rows = read_table(args.table, macro_cells)
    report = read_report(args.report) if args.report else None
    activity = read_activity(args.activity) if args.activity else None
    split = activity is not None and bool(liberty)
    if activity is not None:
        if not args.clock:
            raise BreakdownError("--activity needs the clock ports (--clock)")
        clocks = {}
        for name in args.clock:
            if name not in activity:
                raise BreakdownError(f"{args.activity}: no activity for clock port {name}")
            clocks[name] = activity[name][0]

    macros = [row for row in rows if row["class"] == "macro"]
    sums = {key: sum(row[key] for row in rows) for key in ("internal", "switching", "leakage", "total")}
    notes = []

    # the adder that sign-off puts beside the table
    if adder_by_cell:
        for row in macros:
            if row["cell"] not in adder_by_cell:
                raise BreakdownError(f"the limits give no macro_mw for {row['cell']} ({row['instance']})")
            row["adder"] = adder_by_cell[row["cell"]] * 1e-3
        notes.append("The SRAM adder is the specification's, from the limits' macro_mw.")
    elif report is not None:
        remainder = report["power_mw"] - (report["internal_power_mw"] + report["switching_power_mw"]
                                          + report["leakage_power_mw"])
        if not macros:
            raise BreakdownError("the report has an adder but the table has no macro")
        for row in macros:
            row["adder"] = remainder * 1e-3 / len(macros)
        notes.append(f"The SRAM adder is report.json's total less its three sums ({remainder:.3f} mW),"
                     " in equal shares.")
    else:
        raise BreakdownError("no SRAM adder: give --limits or --report")
    for row in rows:
        row.setdefault("adder", 0.0)
    adder = sum(row["adder"] for row in rows)
    total = sums["total"] + adder

    # macro clock pins at their own rate
    macro_rows = []
    clock_power = saving = 0.0
    for row in macros:
        row["clock"] = 0.0
        if not split:
            continue
        if row["cell"] not in liberty:
            raise BreakdownError(f"no Liberty for macro {row['cell']} ({row['instance']})")
        for pin, clock in sorted(liberty[row["cell"]].items()):
            density = pin_activity(activity, row["instance"], pin, args.activity)[0]
            enable = clock["enables"][0]
            enabled = pin_activity(activity, row["instance"], enable, args.activity)[1]
            power = density * clock["energy_j"]
            row["clock"] += power
            clock_power += power
            saving += power * (1 - enabled)
            macro_rows.append([f"``{row['instance']}``", pin, f"{density / 2e9:.4f}", f"{clock['energy_j'] * 1e12:.3f}",
                               milliwatts(power), enable, f"{100 * enabled:.2f}", milliwatts(power * (1 - enabled))])
        if row["clock"] > row["internal"] * (1 + 1e-3) + 1e-9:
            raise BreakdownError(f"{row['instance']}: its clock pins draw {milliwatts(row['clock'])} mW by Liberty,"
                                 f" more than its internal power {milliwatts(row['internal'])} mW in the table")
        row["clock"] = min(row["clock"], row["internal"])

    def kinds_of(row):
        if row["class"] == "macro":
            if split:
                return {"macro clock pins": row["clock"],
                        "macro access": row["internal"] - row["clock"] + row["switching"],
                        "macro leakage": row["leakage"], "SRAM adder": row["adder"]}
            return {"macro internal and switching, not split": row["internal"] + row["switching"],
                    "macro leakage": row["leakage"], "SRAM adder": row["adder"]}
        if row["class"] == "physical":
            return {"fill, decap and tap": row["total"]}
        if is_tree_cell(row):
            return {"clock tree": row["total"]}
        if row["class"] == "flop":
            return {"flops": row["total"]}
        return {"combinational": row["total"]}

    by_unit = defaultdict(lambda: defaultdict(float))
    by_kind = defaultdict(float)
    matrix = defaultdict(lambda: defaultdict(float))
    for row in rows:
        unit = unit_of(row)
        row["unit"] = unit
        values = by_unit[unit]
        values["cells"] += 1
        for key in ("internal", "switching", "leakage", "adder"):
            values[key] += row[key]
        values["total"] += row["total"] + row["adder"]
        for kind, value in kinds_of(row).items():
            by_kind[kind] += value
            matrix[unit][kind] += value

    # both tables must add up to the total
    for name, part in (("units", sum(values["total"] for values in by_unit.values())),
                       ("kinds", sum(by_kind.values()))):
        if abs(part - total) > 1e-9 + 1e-9 * total:
            raise BreakdownError(f"the {name} add up to {milliwatts(part)} mW, not the total {milliwatts(total)} mW")

    units = sorted(by_unit, key=lambda unit: -by_unit[unit]["total"])
    kinds = [kind for kind in KIND_ORDER if kind in by_kind]
    out = []
    title = "Power at the workload" + (f", {args.run}" if args.run else "")
    out += [title, "=" * len(title), ""]
    out.append(f"Written by scripts/power_breakdown.py from ``{args.table}``. Figures in mW at the table's corner"
               f" and activity, with {milliwatts(adder)} mW of SRAM adder over {len(macros)}"
               f" SRAM{'s' if len(macros) != 1 else ''}.")
    out += ["", *notes, ""]

    out += ["By unit", "-------", ""]
    table = []
    for unit in units:
        values = by_unit[unit]
        table.append([unit, int(values["cells"]), milliwatts(values["internal"]), milliwatts(values["switching"]),
                      milliwatts(values["leakage"]), milliwatts(values["adder"]), milliwatts(values["total"]),
                      share(values["total"], total)])
    table.append(["total", len(rows), milliwatts(sums["internal"]), milliwatts(sums["switching"]),
                  milliwatts(sums["leakage"]), milliwatts(adder), milliwatts(total), "100.0"])
    out += [simple_table(["unit", "cells", "internal", "switching", "leakage", "SRAM adder", "total", "%"], table), ""]

    out += ["By kind", "-------", ""]
    table = [[kind, milliwatts(by_kind[kind]), share(by_kind[kind], total)] for kind in kinds]
    table.append(["total", milliwatts(total), "100.0"])
    out += [simple_table(["kind", "mW", "%"], table), ""]
    if not split:
        out += ["The macros' internal power is not split into clock pins and access, because that needs the"
                " activity and the macros' Liberty.", ""]

    out += ["Unit by kind", "------------", ""]
    short = {"macro clock pins": "macro clock", "macro internal and switching, not split": "macro unsplit",
             "macro leakage": "macro leak", "fill, decap and tap": "fill"}
    table = [[unit] + [milliwatts(matrix[unit][kind]) for kind in kinds] + [milliwatts(by_unit[unit]["total"])]
             for unit in units]
    table.append(["total"] + [milliwatts(by_kind[kind]) for kind in kinds] + [milliwatts(total)])
    out += [simple_table(["unit"] + [short.get(kind, kind) for kind in kinds] + ["total"], table), ""]

    if split:
        out += ["Macro clock pins", "----------------", ""]
        out.append("Each clock pin draws its Liberty energy per edge (rise and fall averaged) at its toggle rate in"
                   " the activity. Gated to its enable, it would toggle only in the enabled cycles, so the saving"
                   " is its power times the share of time the enable is low, before the gate's own power.")
        out.append("")
        macro_rows.append(["total", "", "", "", milliwatts(clock_power), "", "", milliwatts(saving)])
        out += [simple_table(["instance", "pin", "clock GHz", "pJ/edge", "mW", "enable", "enable high %",
                              "saving if gated"], macro_rows), ""]
        out += [f"With every macro clock pin gated to its enable, the total would be {milliwatts(total)} less"
                f" {milliwatts(saving)}, {milliwatts(total - saving)} mW.", ""]

    if activity is not None:
        out += flop_section(rows, activity, clocks, args.activity, units)
        out += tree_section(rows, activity, clocks, args.activity)

    failures = []
    if report is not None:
        out += ["Against report.json", "-------------------", ""]
        compared = [("power_mw", total, True), ("internal_power_mw", sums["internal"], True),
                    ("switching_power_mw", sums["switching"], True), ("leakage_power_mw", sums["leakage"], True)]
        macro_total = sum(row["total"] + row["adder"] for row in macros)
        informative = [("macro_power_mw", macro_total),
                       ("clock_power_mw", by_kind.get("clock tree", 0.0)),
                       ("sequential_power_mw", by_kind.get("flops", 0.0)),
                       ("combinational_power_mw",
                        by_kind.get("combinational", 0.0) + by_kind.get("fill, decap and tap", 0.0))]
        table = []
        for name, value, checked in compared + [(name, value, False) for name, value in informative]:
            if name not in report:
                continue
            difference = value * 1e3 - report[name]
            verdict = "checked" if checked else "not checked"
            if checked and abs(difference) > TOLERANCE_MW:
                verdict = "FAILS"
                failures.append(f"{name}: the table gives {milliwatts(value)} mW, report.json {report[name]:.3f} mW")
            table.append([name, f"{report[name]:.3f}", milliwatts(value), f"{difference:+.3f}", verdict])
        out.append(f"The first four must agree within {TOLERANCE_MW} mW. Sign-off's groups below them are set by"
                   " its timer's own clock network and are shown only.")
        out += ["", simple_table(["figure", "report.json", "tables", "difference", "check"], table), ""]
    return "\n".join(out).rstrip() + "\n", failures


def flop_section(rows, activity, clocks, path, units):
    counts = defaultdict(lambda: defaultdict(int))
    power = defaultdict(float)
    idle = defaultdict(list)
    for row in rows:
        if row["class"] != "flop":
            continue
        rate = clock_rate_class(pin_activity(activity, row["instance"], FLOP_CLOCK, path)[0], clocks)
        row["rate"] = rate
        counts[row["unit"]][rate] += 1
        power[row["unit"]] += row["total"]
        if rate in clocks and pin_activity(activity, row["instance"], FLOP_DATA, path)[0] == 0:
            idle[rate].append(row["internal"])
    floor = {rate: statistics.median(values) for rate, values in idle.items()}
    clocked = defaultdict(float)
    for row in rows:
        if row["class"] == "flop" and row["rate"] in floor:
            clocked[row["unit"]] += min(row["internal"], floor[row["rate"]])
    out = ["Flops", "-----", ""]
    out.append("Flops are counted by the toggle rate of their clock pin: that of a clock port (clocked every"
               " cycle) or a lower one (behind a clock gate). An ungated flop whose data never toggles still draws"
               " its clock pin's internal power, " +
               ", ".join(f"{value * 1e6:.3f} uW on {rate} (median of {len(idle[rate])} such flops)"
                         for rate, value in sorted(floor.items())) +
               ". The floor column sums that figure, or the flop's own internal power where lower, over the"
               " unit's ungated flops: the clock-driven part, which gating them could at most remove.")
    out.append("")
    rates = list(clocks) + ["gated", "other"]
    rates = [rate for rate in rates if any(counts[unit][rate] for unit in counts)]
    table = []
    totals = defaultdict(float)
    for unit in units:
        if unit not in counts:
            continue
        ungated = clocked[unit]
        flops = sum(counts[unit].values())
        table.append([unit, flops] + [counts[unit][rate] for rate in rates] + [milliwatts(power[unit]),
                                                                                milliwatts(ungated)])
        totals["flops"] += flops
        totals["power"] += power[unit]
        totals["floor"] += ungated
        for rate in rates:
            totals[rate] += counts[unit][rate]
    table.append(["total", int(totals["flops"])] + [int(totals[rate]) for rate in rates] +
                 [milliwatts(totals["power"]), milliwatts(totals["floor"])])
    header = ["unit", "flops"] + [f"every {rate} cycle" if rate in clocks else rate for rate in rates] + \
             ["mW", "floor mW"]
    if any(rate not in floor for rate in clocks if totals[rate]):
        out += ["No ungated flop with idle data was found on " +
                ", ".join(rate for rate in clocks if totals[rate] and rate not in floor) +
                ", so its floor is left at 0.", ""]
    return out + [simple_table(header, table), ""]


def tree_section(rows, activity, clocks, path):
    groups_found = defaultdict(lambda: [0, 0.0])
    for row in rows:
        if not is_tree_cell(row):
            continue
        pin = TREE_INPUT[row["class"]]
        rate = clock_rate_class(pin_activity(activity, row["instance"], pin, path)[0], clocks)
        label = f"{'clock gates' if row['class'] == 'clock gate' else 'buffers and inverters'}, " + \
                (f"input at the {rate} rate" if rate in clocks else f"input {rate}")
        groups_found[label][0] += 1
        groups_found[label][1] += row["total"]
    out = ["Clock tree", "----------", ""]
    out.append("Tree cells are grouped by the toggle rate at their input: the rate of a clock port (ungated)"
               " or a lower one (below a clock gate).")
    out.append("")
    table = [[label, count, milliwatts(value)] for label, (count, value) in
             sorted(groups_found.items(), key=lambda item: -item[1][1])]
    table.append(["total", sum(count for count, _ in groups_found.values()),
                  milliwatts(sum(value for _, value in groups_found.values()))])
    return out + [simple_table(["tree cells", "cells", "mW"], table), ""]


if __name__ == "__main__":
    sys.exit(main())

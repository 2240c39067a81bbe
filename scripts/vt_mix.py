#!/usr/bin/env python3
"""Vt mix, area and leakage at TT and SS of a netlist or a DEF.

Logic cells are counted by their threshold flavour (the kit's suffix R, L or
SL). Taps, fill and decap cells are physical only and are left out of the
shares; their leakage is added where the kit's Liberty gives it. Macro leakage is taken from
the macros' own Liberty where it gives one.
"""

import argparse
import glob
import gzip
import json
import os
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
POWER_UNITS = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3, "1W": 1.0}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
                "localparam", "logic", "timeunit", "timeprecision"}


class MixError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_leakage(path):
    """{cell: leakage in W} from one Liberty file."""
    unit = None
    cells = {}
    cell = None
    depth = 0
    cell_depth = None
    group = None
    group_depth = None
    values = {}
    with open_text(path) as liberty:
        for raw in liberty:
            line = raw.strip()
            if unit is None:
                match = re.match(r'leakage_power_unit\s*:\s*"?(\w+)"?\s*;', line)
                if match:
                    if match.group(1) not in POWER_UNITS:
                        raise MixError(f"{path}: unknown leakage unit {match.group(1)}")
                    unit = POWER_UNITS[match.group(1)]
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", line)
            if match and cell is None:
                cell = match.group(1)
                cell_depth = depth
                values = {"total": None, "plain": {}, "conditional": {}}
            elif cell and re.match(r"leakage_power\s*\(\s*\)\s*\{", line):
                group = {"value": None, "when": None, "pg": "VDD"}
                group_depth = depth
            elif cell and group is not None:
                if match := re.match(r"value\s*:\s*\"?([-\d.eE+]+)\"?\s*;", line):
                    group["value"] = float(match.group(1))
                elif match := re.match(r"when\s*:", line):
                    group["when"] = line
                elif match := re.match(r"related_pg_pin\s*:\s*\"?(\w+)\"?\s*;", line):
                    group["pg"] = match.group(1)
            elif cell and (match := re.match(r"cell_leakage_power\s*:\s*([-\d.eE+]+)\s*;", line)):
                values["total"] = float(match.group(1))
            depth += line.count("{") - line.count("}")
            if group is not None and depth <= group_depth:
                if group["value"] is None:
                    raise MixError(f"{path}: leakage_power group of {cell} without a value")
                kind = "conditional" if group["when"] else "plain"
                values[kind].setdefault(group["pg"], []).append(group["value"])
                group = None
            if cell and depth <= cell_depth:
                if values["total"] is not None:
                    leakage = values["total"]
                elif values["plain"]:
                    leakage = sum(sum(v) for v in values["plain"].values())
                elif values["conditional"]:
                    leakage = sum(sum(v) / len(v) for v in values["conditional"].values())
                else:
                    leakage = None
                cells[cell] = leakage
                cell = None
    if unit is None:
        raise MixError(f"{path}: no leakage_power_unit")
    return {name: (value * unit if value is not None else None) for name, value in cells.items()}


def read_areas(path):
    """{cell: area in um2} from one Liberty file."""
    areas = {}
    cell = None
    with open_text(path) as liberty:
        for raw in liberty:
            line = raw.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"area\s*:\s*([0-9.eE+-]+)\s*;?$", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def corner_libraries(lib_dir, corner):
    libraries = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{corner}_nldm_*.lib*")))
    libraries = [path for path in libraries if "FAKE" not in path and "SRAM" not in path]
    if len(libraries) < 15:
        raise MixError(f"expected the 15 {corner} Liberty files of three flavours in {lib_dir}, found {len(libraries)}")
    return libraries


def read_def(path):
    counts = Counter()
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise MixError(f"{path}: no COMPONENTS section")
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise MixError(f"{path}: unparsed component: {' '.join(words)[:80]}")
        counts[words[2]] += 1
    declared = int(section.group(1))
    if sum(counts.values()) != declared:
        raise MixError(f"{path}: {sum(counts.values())} components read, the DEF declares {declared}")
    return counts


def read_verilog(path, known_cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?\(.*?\)\s*;(.*?)\bendmodule\b", text, re.S):
        modules[match.group(1).lstrip("\\")] = match.group(2)
    if not modules:
        raise MixError(f"{path}: no module")
    instances = {}
    for name, body in modules.items():
        found = Counter()
        for statement in body.split(";"):
            words = statement.split()
            if not words or words[0] in DECLARATIONS:
                continue
            master = words[0].lstrip("\\")
            if master not in known_cells and master not in modules:
                raise MixError(f"{path}: unparsed statement in {name}: {' '.join(words)[:80]}")
            found[master] += 1
        instances[name] = found
    inner = {master for found in instances.values() for master in found if master in modules}
    tops = [name for name in modules if name not in inner]
    if len(tops) != 1:
        raise MixError(f"{path}: expected one top module, found {tops}")

    def flat(module):
        total = Counter()
        for master, count in instances[module].items():
            if master in modules:
                for leaf, leaf_count in flat(master).items():
                    total[leaf] += leaf_count * count
            else:
                total[master] += count
        return total

    return flat(tops[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--lib-dir", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--macro-lib", nargs="*", default=[], help="Liberty of each macro")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--label", default="")
    parser.add_argument("--max-slvt-pct", type=float, help="fail above this share of SLVT cells")
    parser.add_argument("--min-rvt-pct", type=float, help="fail below this share of RVT cells")
    parser.add_argument("--cell-leakage", help="write the TT leakage of every kit cell here, in W, one cell a line")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.layout):
            raise MixError(f"not found: {args.layout}")
        leakage = {}
        areas = {}
        libraries = corner_libraries(args.lib_dir, "TT")
        for path in libraries + args.macro_lib:
            if not os.path.isfile(path):
                raise MixError(f"Liberty not found: {path}")
            leakage.update(read_leakage(path))
            areas.update(read_areas(path))
        slow_leakage = {}
        for path in corner_libraries(args.lib_dir, "SS"):
            slow_leakage.update(read_leakage(path))
        macros = {os.path.basename(path).split(".lib")[0] for path in args.macro_lib}
        if args.cell_leakage:
            with open(args.cell_leakage, "w") as handle:
                for cell in sorted(leakage):
                    if cell not in macros and leakage[cell] is not None:
                        handle.write(f"{cell}\t{leakage[cell]:.6e}\n")

        if args.layout.endswith(".def"):
            counts = read_def(args.layout)
        else:
            counts = read_verilog(args.layout, set(leakage))
        if not counts:
            raise MixError(f"{args.layout}: no cell")

        flavours = Counter()
        flavour_area = Counter()
        flavour_leakage = Counter()
        slow_cell_leakage = 0.0
        physical = 0
        cell_leakage = 0.0
        macro_leakage = 0.0
        no_leakage = []
        physical_without_liberty = 0
        for master, count in counts.items():
            if master not in leakage and PHYSICAL.match(master):
                physical += count
                physical_without_liberty += count
                continue
            if master not in leakage:
                raise MixError(f"{args.layout}: cell {master} is in no Liberty given")
            if leakage[master] is None:
                if master not in macros:
                    raise MixError(f"{master} has no leakage in its Liberty")
                no_leakage.append(master)
            elif master in macros:
                macro_leakage += leakage[master] * count
            else:
                cell_leakage += leakage[master] * count
            if master in macros:
                continue
            match = CELL_NAME.match(master)
            if not match:
                raise MixError(f"{args.layout}: cell {master} has no flavour suffix")
            if PHYSICAL.match(master):
                physical += count
            else:
                flavour = FLAVOURS[match.group(1)]
                if master not in areas or slow_leakage.get(master) is None:
                    raise MixError(f"{master} has no area at TT or no leakage at SS in the kit's Liberty")
                flavours[flavour] += count
                flavour_area[flavour] += areas[master] * count
                flavour_leakage[flavour] += leakage[master] * count
                slow_cell_leakage += slow_leakage[master] * count
    except MixError as error:
        print(f"vt_mix: error: {error}", file=sys.stderr)
        sys.exit(2)

    logic = sum(flavours.values())
    if not logic:
        print("vt_mix: error: no logic cell", file=sys.stderr)
        sys.exit(2)
    figures = {
        "layout": args.layout,
        "label": args.label,
        "logic_cells": logic,
        "physical_cells": physical,
        "macros": sum(counts[m] for m in macros if m in counts),
        "leakage_cells_uw": round(cell_leakage * 1e6, 3),
        "leakage_macros_uw": round(macro_leakage * 1e6, 3),
        "leakage_logic_cells_ss_uw": round(slow_cell_leakage * 1e6, 3),
        "macros_without_leakage": sorted(no_leakage),
        "physical_cells_without_liberty": physical_without_liberty,
    }
    for flavour in FLAVOURS.values():
        figures[f"{flavour.lower()}_cells"] = flavours[flavour]
        figures[f"{flavour.lower()}_pct"] = round(100.0 * flavours[flavour] / logic, 2)
        figures[f"{flavour.lower()}_area_um2"] = round(flavour_area[flavour], 3)
        figures[f"{flavour.lower()}_leakage_tt_uw"] = round(flavour_leakage[flavour] * 1e6, 3)
    print(f"vt_mix: {args.label or args.layout}")
    print(f"  logic cells {logic} (taps, fill and decap left out: {physical})")
    print(f"  flavour   cells   share   area (um2)   leakage at TT (uW)")
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"  {flavour:5} {flavours[flavour]:9d}  {figures[flavour.lower() + '_pct']:6.2f} %"
              f"  {flavour_area[flavour]:11.2f}  {flavour_leakage[flavour] * 1e6:10.3f}")
    print(f"  leakage at TT: cells {figures['leakage_cells_uw']:.3f} uW, macros {figures['leakage_macros_uw']:.3f} uW (estimate, typical view only)"
          + (f" (no leakage in the Liberty of {', '.join(sorted(no_leakage))})" if no_leakage else ""))
    print(f"  leakage of the logic cells at SS: {figures['leakage_logic_cells_ss_uw']:.3f} uW")
    if physical_without_liberty:
        print(f"  {physical_without_liberty} taps, fill and decap cells have no Liberty, and their leakage is not counted")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    misses = []
    if args.max_slvt_pct is not None and figures["slvt_pct"] > args.max_slvt_pct:
        misses.append(f"SLVT {figures['slvt_pct']:.2f} % is over {args.max_slvt_pct:.2f} %")
    if args.min_rvt_pct is not None and figures["rvt_pct"] < args.min_rvt_pct:
        misses.append(f"RVT {figures['rvt_pct']:.2f} % is under {args.min_rvt_pct:.2f} %")
    for miss in misses:
        print(f"vt_mix: over: {miss}")
    if args.max_slvt_pct is not None or args.min_rvt_pct is not None:
        print(f"vt_mix: {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Compare an ECO's layout with its start: only the listed nets may change.

A metal-only ECO keeps every component. An all-layer ECO may add the cells that
its lists name (new logic and the gap fillers beside it) and remove the fillers
listed as lying under new cells; every other component keeps its master, place
and orientation, but for the start cells that its list of resized cells names,
which may take that list's master alone (a flavour of the same footprint).
"""
import argparse
import fnmatch
import re
import sys
from collections import Counter

ENTRY = re.compile(r"^\s*- (\S+)")


def fail(message, code=2):
    print(f"eco_wiring: {message}")
    sys.exit(code)


def read(path):
    try:
        return open(path).read().split("\n")
    except OSError as error:
        fail(str(error))


def section(lines, name, path):
    starts = [i for i, line in enumerate(lines) if line.startswith(f"{name} ") and line.rstrip().endswith(";")]
    ends = [i for i, line in enumerate(lines) if line.strip() == f"END {name}"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path} has no single {name} section")
    return lines[starts[0] + 1:ends[0]]


def entries(lines, name, path):
    found = {}
    current = None
    for number, line in enumerate(lines):
        match = ENTRY.match(line)
        if match:
            current = match.group(1)
            if current in found:
                fail(f"{path}: {name} entry {current} appears twice")
            found[current] = []
        elif current is None:
            if line.strip():
                fail(f"{path}: unparsed line in {name}: {line.strip()}")
            continue
        found[current].append(line.strip())
    return found


def split_net(lines):
    text = " ".join(lines)
    head, _, rest = text.partition(" + ROUTED ")
    return head, rest


def layers_of(route):
    return Counter(re.findall(r"(?:ROUTED|NEW) (M\d+)", "+ ROUTED " + route)) if route else Counter()


def compare(args):
    nets = {line.strip() for line in open(args.nets) if line.strip()}
    if not nets:
        fail("the ECO lists no changed net")
    start = read(args.start)
    final = read(args.final)
    problems = []

    added_patterns = [line.strip() for line in open(args.added) if line.strip()] if args.added else []
    removable = {line.strip() for line in open(args.removed) if line.strip()} if args.removed else set()
    resized = {}
    if args.resized:
        for line in read(args.resized):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                fail(f"{args.resized}: unparsed line: {line.strip()}")
            resized[fields[0]] = (fields[1], fields[2])
    swapped = 0
    added = 0
    removed = 0
    special = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        first = entries(section(start, name, args.start), name, args.start)
        second = entries(section(final, name, args.final), name, args.final)
        for key in sorted(set(first) | set(second)):
            if first.get(key) != second.get(key):
                what = "added" if key not in first else "removed" if key not in second else "changed"
                if name == "COMPONENTS" and what == "added" and (key in added_patterns or any(
                        "*" in pattern and fnmatch.fnmatchcase(key, pattern) for pattern in added_patterns)):
                    added += 1
                    continue
                if name == "COMPONENTS" and what == "removed" and key in removable:
                    removed += 1
                    continue
                if name == "COMPONENTS" and what == "changed" and key in resized:
                    old, new = resized[key]
                    line_first, line_second = " ".join(first[key]), " ".join(second[key])
                    if re.sub(rf"^- {re.escape(key)} {re.escape(old)} ", f"- {key} {new} ", line_first) == line_second \
                            and old != new:
                        swapped += 1
                        continue
                if name == "SPECIALNETS" and what == "changed" and key in args.special_nets:
                    special.append(key)
                    continue
                problems.append(f"{name.lower()} {key} {what}")
    final_components = entries(section(final, "COMPONENTS", args.final), "COMPONENTS", args.final)
    if any(key in final_components for key in removable):
        problems.append("a filler listed as removed is still in the final layout")
    if swapped != len(resized):
        problems.append(f"{len(resized) - swapped} cells listed as resized are not so in the final layout")

    first = entries(section(start, "NETS", args.start), "NETS", args.start)
    second = entries(section(final, "NETS", args.final), "NETS", args.final)
    rerouted = 0
    layers = Counter()
    for key in sorted(set(first) | set(second)):
        if key in nets:
            if key in second:
                rerouted += 1
                layers += layers_of(split_net(second[key])[1])
            continue
        if key not in first or key not in second:
            problems.append(f"net {key} {'added' if key not in first else 'removed'} outside the ECO's list")
        elif first[key] != second[key]:
            head_first, route_first = split_net(first[key])
            head_second, route_second = split_net(second[key])
            problems.append(f"net {key} outside the ECO's list has new {'pins' if head_first != head_second else 'wiring'}")
    missing = sorted(nets - set(second))
    if missing:
        problems.append(f"{len(missing)} listed nets are not in the final layout, such as {missing[0]}")

    lines = [
        f"start {args.start}",
        f"final {args.final}",
        f"nets compared: {len(set(first) | set(second))}, listed as changed: {len(nets)}, routed in the final layout: {rerouted}",
        "wires of the changed nets by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())),
        f"components added as listed: {added}, removed as listed: {removed}, given a listed master: {swapped}; "
        f"supply nets changed as listed: "
        f"{' '.join(special) or 'none'}",
        f"other components, pins and special nets: {'unchanged' if not [p for p in problems if not p.startswith('net')] else 'changed'}",
        f"nets outside the list with other pins or wiring: {len([p for p in problems if p.startswith('net')])}",
    ]
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(lines + problems) + "\n")
    print("\n".join(lines))
    if problems:
        for problem in problems[:20]:
            print(f"FAIL {problem}")
        fail(f"{len(problems)} differences outside the ECO's nets", 1)
    print("eco wiring: PASS")


def prune(args):
    """Drop from the ECO's list every freed net that the route put back exactly as it was: the [frozen] check
    refuses an exception that matches no change."""
    released = {line.strip() for line in open(args.prune_released) if line.strip()}
    listed = [line.strip() for line in open(args.nets) if line.strip()]
    if released - set(listed):
        fail(f"freed nets not in the ECO's list: {' '.join(sorted(released - set(listed))[:5])}")
    first = entries(section(read(args.start), "NETS", args.start), "NETS", args.start)
    second = entries(section(read(args.final), "NETS", args.final), "NETS", args.final)
    unchanged = sorted(name for name in released if name in first and first.get(name) == second.get(name))
    with open(args.nets, "w") as out:
        out.write("".join(f"{name}\n" for name in listed if name not in unchanged))
    print(f"eco wiring: {len(unchanged)} of {len(released)} freed nets routed as they were, left out of the list: "
          f"{' '.join(unchanged) or 'none'}")


def frozen_all_layers(args, nets):
    removed = sorted({line.strip() for line in open(args.removed) if line.strip()})
    sinks = sorted({line.strip() for line in open(args.sinks) if line.strip()}) if args.sinks else []
    target = args.eco_name.lower().replace(" ", "")
    return [
        f"# generated by scripts/eco_wiring.py from {args.eco_name}'s lists of changed nets, removed fillers and new flops;",
        f"# make {target}-frozen-table writes it again",
        f"# an all-layer ECO on {args.start_name}'s routed layout: outline, pins and their order stay, no start cell",
        "# moves, the clock tree keeps its cells and places with the new flops as its only new sinks, and every layer",
        "# keeps its wires except on the nets that the change connects; the placement check counts no filler, so the",
        f"# {len(removed)} fillers under new cells are held to their list by the project's wiring check instead",
        "[frozen]",
        f'start = "{args.start_path}"',
        'keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]',
        'layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]',
        "except = [" + ", ".join('"' + name.replace("\\", "\\\\") + '"'
                                 for name in nets + list(args.special_nets) + sinks) + "]",
        f'reason = "the nets that {args.eco_name} connects, each routed again by the ECO stage, the supply net that it gives '
        'via stacks to the rails beside the macros, and its new flops, each a new sink of the clock tree"',
    ]


def frozen(args):
    nets = sorted({line.strip() for line in open(args.nets) if line.strip()})
    if not nets:
        fail("the ECO lists no changed net")
    if args.removed:
        table = frozen_all_layers(args, nets)
        text = "\n".join(table) + "\n"
        if args.write:
            with open(args.frozen_toml, "w") as out:
                out.write(text)
            print(f"eco wiring: {args.frozen_toml} written with {len(nets)} nets")
            return
        try:
            present = open(args.frozen_toml).read()
        except OSError as error:
            fail(str(error))
        if present != text:
            fail(f"{args.frozen_toml} does not list the ECO's changes; make "
                 f"{args.eco_name.lower().replace(' ', '')}-frozen-table writes it", 1)
        print(f"eco wiring: {args.frozen_toml} lists the ECO's {len(nets)} changed nets and removed fillers")
        return
    table = [
        "# generated by scripts/eco_wiring.py from ECO 01's list of changed nets; make eco01-frozen-table writes it again",
        f"# the ECO changes metal alone: against {args.start_name}'s recovered layout, pins, outline and the base layers stay,",
        "# and every routing layer keeps its wires except on the nets that the change connects",
        "[frozen]",
        f'start = "{args.start_path}"',
        'keep = ["pins", "outline", "base_layers"]',
        'layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]',
        "except = [" + ", ".join(f'"{net}"' for net in nets) + "]",
        'reason = "the nets that ECO 01 connects to its spares, each routed again by the ECO stage"' if not args.released else
        'reason = "the nets that ECO 01 connects to its spares and the held nets that its route freed around them, '
        'each routed again by the ECO stage"',
    ]
    text = "\n".join(table) + "\n"
    if args.write:
        with open(args.frozen_toml, "w") as out:
            out.write(text)
        print(f"eco wiring: {args.frozen_toml} written with {len(nets)} nets")
        return
    try:
        present = open(args.frozen_toml).read()
    except OSError as error:
        fail(str(error))
    if present != text:
        fail(f"{args.frozen_toml} does not list the ECO's {len(nets)} changed nets; make eco01-frozen-table writes it", 1)
    print(f"eco wiring: {args.frozen_toml} lists the ECO's {len(nets)} changed nets")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--start")
    parser.add_argument("--final")
    parser.add_argument("--report")
    parser.add_argument("--frozen-toml")
    parser.add_argument("--start-path")
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--start-name", default="release 1.3", help="the release whose recovered layout the ECO starts from")
    parser.add_argument("--released", action="store_true", help="the list holds held nets that the route freed too")
    parser.add_argument("--added", help="patterns of the cells that an all-layer ECO adds, one a line")
    parser.add_argument("--removed", help="the fillers that an all-layer ECO removes, one a line")
    parser.add_argument("--resized", help="start cells given another master of the same footprint: name, start master, "
                                          "final master, one a line")
    parser.add_argument("--special-nets", nargs="*", default=[], help="supply nets whose wiring an all-layer ECO may add to")
    parser.add_argument("--sinks", help="the new flops on the clock tree, one a line, for the [frozen] table")
    parser.add_argument("--eco-name", default="ECO 01")
    parser.add_argument("--prune-released", help="the freed nets; with --start and --final, those routed as they were "
                                                 "leave the list")
    args = parser.parse_args()
    try:
        open(args.nets).close()
    except OSError as error:
        fail(str(error))
    if args.prune_released:
        if not (args.start and args.final):
            fail("--prune-released needs --start and --final")
        prune(args)
    elif args.frozen_toml:
        if not args.start_path:
            fail("--frozen-toml needs --start-path")
        frozen(args)
    elif args.start and args.final:
        compare(args)
    else:
        fail("give --start and --final, or --frozen-toml")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Put the routes of an ECO's changed nets into the patched DEF, which keeps every other net's wiring."""
import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+)")


def sections(path):
    try:
        text = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"eco_splice: {error}")
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        starts = [i for i, line in enumerate(text) if line.startswith(f"{name} ")]
        ends = [i for i, line in enumerate(text) if line == f"END {name}"]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            sys.exit(f"eco_splice: {path} has no single {name} section")
        found[name] = (starts[0], ends[0])
    return text, found


def nets(text, span):
    entries = {}
    order = []
    name = None
    for index in range(span[0] + 1, span[1]):
        match = ENTRY.match(text[index])
        if match:
            name = match.group(1)
            if name in entries:
                sys.exit(f"eco_splice: net {name} appears twice")
            entries[name] = []
            order.append(name)
        elif name is None:
            sys.exit(f"eco_splice: unparsed line {index + 1}: {text[index]}")
        entries[name].append(text[index])
    return entries, order


def connections(entry):
    joined = " ".join(line.strip() for line in entry)
    return joined.split(" + ")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="the patched DEF, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="the routing session's DEF")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--released", help="held nets that the route freed and routed again, one a line; their "
                                          "wires in the patched DEF are replaced")
    parser.add_argument("--kept-wires", action="store_true", help="changed nets may keep their wires in the patched "
                                                                    "DEF, which the routed DEF's replace")
    parser.add_argument("--moved", help="take every other net that the routing session moved as well, and write "
                                        "their names here, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    released = {line.strip() for line in open(args.released) if line.strip()} if args.released else set()
    if released - set(changed):
        sys.exit(f"eco_splice: released nets not in the list of changed nets: {' '.join(sorted(released - set(changed))[:5])}")
    if not changed:
        sys.exit("eco_splice: no changed nets listed")
    patched, patched_at = sections(args.patched)
    routed, routed_at = sections(args.routed)

    for name in ("COMPONENTS", "PINS"):
        first = patched[patched_at[name][0]:patched_at[name][1]]
        second = routed[routed_at[name][0]:routed_at[name][1]]
        if first != second:
            sys.exit(f"eco_splice: the routing session changed the {name} section")

    patched_nets, order = nets(patched, patched_at["NETS"])
    routed_nets, _ = nets(routed, routed_at["NETS"])
    unrouted = []
    for name in changed:
        if name not in patched_nets or name not in routed_nets:
            sys.exit(f"eco_splice: changed net {name} is missing from the patched or the routed DEF")
        if connections(patched_nets[name]) != connections(routed_nets[name]):
            sys.exit(f"eco_splice: net {name} has other pins in the routed DEF")
        if name not in released and not args.kept_wires and any("+ ROUTED" in line for line in patched_nets[name]):
            sys.exit(f"eco_splice: changed net {name} kept wires in the patched DEF")
        pins = connections(routed_nets[name]).count("(")
        if pins > 1 and not any("+ ROUTED" in line for line in routed_nets[name]):
            unrouted.append(name)
        patched_nets[name] = routed_nets[name]
    if unrouted:
        sys.exit(f"eco_splice: {len(unrouted)} changed nets were not routed: {' '.join(unrouted[:10])}")
    moved = []
    if args.moved:
        listed = set(changed)
        for name in order:
            if name in listed:
                continue
            if name not in routed_nets:
                sys.exit(f"eco_splice: net {name} is missing from the routed DEF")
            # a net held as fixed metal in the session comes back without wires of its own, and stays as patched
            if not any("+ ROUTED" in line for line in routed_nets[name]):
                continue
            if patched_nets[name] != routed_nets[name]:
                if connections(patched_nets[name]) != connections(routed_nets[name]):
                    sys.exit(f"eco_splice: net {name} has other pins in the routed DEF")
                patched_nets[name] = routed_nets[name]
                moved.append(name)
        with open(args.moved, "w") as out:
            out.write("".join(f"{name}\n" for name in moved))

    start, end = patched_at["NETS"]
    body = [line for name in order for line in patched_nets[name]]
    with open(args.out, "w") as out:
        out.write("\n".join(patched[:start + 1] + body + patched[end:]))
    print(f"eco_splice: {len(changed)} changed nets routed into {args.out}"
          + (f", and {len(moved)} nets that the route moved" if args.moved else ""))


if __name__ == "__main__":
    main()

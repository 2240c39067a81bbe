#!/usr/bin/env python3
"""Sets the port slacks of a block's timing view, timed in a top-level
session, beside sign-off's slacks at the same ports, corner by corner.

Sign-off records the worst path of each endpoint: an output port is an
endpoint of its own, and an input counts through every endpoint whose worst
path starts at it. Exits 1 where a port that sign-off times is unknown at the
top or has no path there, or reads a better slack at the top than in sign-off
by more than the margin that the integration notes give it (none where they
list none), and 2 where a file is missing or a line cannot be read.
"""

import argparse
import csv
import math
import os
import re
import sys

GROUPS = [
    ("descriptors", ("desc_",)),
    ("output stream", ("tx_",)),
    ("AHB-Lite and irq", ("ahb_", "irq")),
    ("scan", ("scan_in", "scan_out")),
    ("resets", ("core_rst_n", "fabric_rst_n")),
]


class ReadError(Exception):
    pass


# both timers print slacks to the hundredth of a ps and the model interpolates its tables, so a port that
# reads better by less than this is rounding
ROUNDING_PS = 0.05

def group_of(port):
    for name, prefixes in GROUPS:
        if port.startswith(prefixes):
            return name
    return None


def number(text, where):
    if text == "INF":
        return math.inf
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"{where}: not a number: {text}")


def read_top(path):
    """{port: (direction, setup ps, hold ps)}"""
    ports = {}
    if not os.path.isfile(path):
        raise ReadError(f"top-level slacks not found: {path}")
    for line_number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise ReadError(f"{path}:{line_number}: unparsed line: {line.strip()}")
        where = f"{path}:{line_number}"
        ports[fields[0]] = (fields[1], number(fields[2], where), number(fields[3], where))
    if not ports:
        raise ReadError(f"{path}: no port")
    return ports


def read_signoff(path):
    """{port: {'setup': ps, 'hold': ps}} from the slack lines that end or start at a port."""
    ports = {}
    if not os.path.isfile(path):
        raise ReadError(f"sign-off facts not found: {path}")
    slack_lines = 0
    for line_number, line in enumerate(open(path), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
            raise ReadError(f"{path}:{line_number}: unparsed slack line: {line.strip()}")
        slack_lines += 1
        check = "setup" if fields[1] == "max" else "hold"
        slack = number(fields[4], f"{path}:{line_number}") * 1000.0
        if fields[3] == "1":
            port = fields[5]
        elif "/" not in fields[6]:
            port = fields[6]
        else:
            continue
        entry = ports.setdefault(port, {})
        entry[check] = min(entry.get(check, math.inf), slack)
    if not slack_lines:
        raise ReadError(f"{path}: no slack line")
    return ports


def read_margins(path):
    """{(port, check): (ps, row)} of the ports that the chip times with a margin of its own; a row names
    one port, or the bits of a bus as NAME[FIRST:LAST]."""
    if not os.path.isfile(path):
        raise ReadError(f"margins not found: {path}")
    margins = {}
    with open(path, newline="") as table:
        rows = list(csv.reader(table))
    if not rows or [field.strip() for field in rows[0][:3]] != ["port", "check", "margin (ps)"]:
        raise ReadError(f"{path}: the first line must name the columns port, check, margin (ps)")
    for line_number, fields in enumerate(rows[1:], 2):
        if len(fields) < 3 or fields[1].strip() not in ("setup", "hold"):
            raise ReadError(f"{path}:{line_number}: unparsed line: {','.join(fields)}")
        name, check = fields[0].strip(), fields[1].strip()
        value = number(fields[2].strip(), f"{path}:{line_number}")
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if bus:
            first, last = sorted((int(bus.group(2)), int(bus.group(3))))
            ports = [f"{bus.group(1)}[{bit}]" for bit in range(first, last + 1)]
        elif re.fullmatch(r"\w+(\[\d+\])?", name):
            ports = [name]
        else:
            raise ReadError(f"{path}:{line_number}: not a port or a bus range: {name}")
        for port in ports:
            if (port, check) in margins:
                raise ReadError(f"{path}:{line_number}: {port} {check} is listed twice")
            margins[(port, check)] = (value, f"{name} {check}")
    return margins


def cell(value):
    return "none" if math.isinf(value) else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", action="append", required=True, help="CORNER=TSV of the top-level session")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the block")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--margins", help="CSV of port, check and the margin (ps) that the chip adds there")
    parser.add_argument("--out", required=True, help="table in reStructuredText")
    args = parser.parse_args()

    rows = []
    misses = []
    better = []
    notes = []
    used = set()
    try:
        margins = read_margins(args.margins) if args.margins else {}
        for item in args.top:
            if "=" not in item:
                raise ReadError(f"--top wants CORNER=TSV, not {item}")
            corner, path = item.split("=", 1)
            top = read_top(path)
            signoff = read_signoff(os.path.join(args.signoff, "timing", args.mode, corner, "sta.tsv"))
            for port, checks in sorted(signoff.items()):
                if port not in top:
                    misses.append(f"{corner}: sign-off times port {port}, which the top does not know")
                    continue
                for check, slack in checks.items():
                    top_slack = top[port][1 if check == "setup" else 2]
                    if math.isinf(top_slack):
                        misses.append(f"{corner}: {port} {check} {slack:.1f} ps in sign-off, no path at the top")
                        continue
                    margin, row = margins.get((port, check), (0.0, None))
                    if top_slack - slack > 0.0 and row:
                        used.add(row)
                    if top_slack - slack > margin + ROUNDING_PS:
                        better.append(f"{corner}: {port} {check} reads {top_slack - slack:.2f} ps better at the top "
                                      f"({top_slack:.2f} ps) than in sign-off ({slack:.2f} ps)"
                                      + (f", beyond its margin of {margin:.1f} ps" if margin else ""))
            unseen = [port for port, (direction, setup, hold) in top.items()
                      if port not in signoff and not (math.isinf(setup) and math.isinf(hold))]
            if unseen:
                notes.append(f"{corner}: {len(unseen)} ports with a path at the top are no endpoint's worst start "
                             f"in sign-off ({', '.join(sorted(unseen)[:6])}{', ...' if len(unseen) > 6 else ''})")
            for group, _ in GROUPS:
                for check in ("setup", "hold"):
                    index = 1 if check == "setup" else 2
                    pairs = [(top[port][index], checks[check]) for port, checks in signoff.items()
                             if group_of(port) == group and check in checks and port in top
                             and not math.isinf(top[port][index])]
                    tops = [value for port, entry in top.items() if group_of(port) == group
                            for value in [entry[index]] if not math.isinf(value)]
                    if not tops and not pairs:
                        continue
                    differences = [top_value - signoff_value for top_value, signoff_value in pairs]
                    rows.append([corner, group, check, str(len(pairs)),
                                 cell(min(tops) if tops else math.inf),
                                 cell(min((value for _, value in pairs), default=math.inf)),
                                 cell(min(differences, default=math.inf)),
                                 cell(max(differences, default=math.inf))])
    except ReadError as error:
        print(f"views_ports: error: {error}", file=sys.stderr)
        sys.exit(2)

    header = ["corner", "ports", "check", "compared", "worst at the top (ps)", "worst in sign-off (ps)",
              "top less sign-off, least (ps)", "most (ps)"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    width = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(width[i]) for i, value in enumerate(row)))
    for note in notes:
        print(f"views_ports: note: {note}")
    for row in sorted({row for _, row in margins.values()} - used):
        print(f"views_ports: note: margin {row} is not needed here, every bit reads no better than sign-off")
    for miss in misses:
        print(f"views_ports: miss: {miss}")
    for item in better:
        print(f"views_ports: better: {item}")
    failed = misses or better
    print(f"views_ports: {'FAIL' if failed else 'PASS'}, {len(misses)} unmatched, "
          f"{len(better)} better than sign-off beyond their margin")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

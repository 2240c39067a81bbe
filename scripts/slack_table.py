#!/usr/bin/env python3
"""Worst setup and hold slack of each mode, corner and path group, read from a sign-off run's timing reports."""
import argparse
import pathlib
import re
import sys


def worst_by_group(path):
    if not path.is_file():
        raise SystemExit(f"slack_table: missing report {path}")
    worst = {}
    group = None
    for line in path.read_text().splitlines():
        match = re.match(r"Path Group: (.+)$", line.strip())
        if match:
            group = match.group(1)
            continue
        match = re.match(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if group is None:
                raise SystemExit(f"slack_table: {path}: a slack with no path group before it")
            value = float(match.group(1))
            worst[group] = min(value, worst.get(group, value))
            group = None
    if not worst:
        raise SystemExit(f"slack_table: {path}: no slack read")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder, such as build/signoff/kasai_msg")
    args = parser.parse_args()
    rows = []
    if not (args.run / "timing").is_dir():
        raise SystemExit(f"slack_table: no timing folder in {args.run}")
    for mode_dir in sorted((args.run / "timing").iterdir()):
        for corner in ("SS", "TT", "FF"):
            setup = worst_by_group(mode_dir / corner / "setup.rpt")
            hold = worst_by_group(mode_dir / corner / "hold.rpt")
            for group in sorted(set(setup) | set(hold)):
                cells = [f"{1000 * table[group]:+.1f}" if group in table else "none" for table in (setup, hold)]
                rows.append([mode_dir.name, corner, group, *cells])
    header = ["mode", "corner", "path group", "setup (ps)", "hold (ps)"]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    negative = [row for row in rows if any(cell.startswith("-") for cell in row[3:])]
    print(f"\nTNS is 0 in every group, since no worst slack is negative." if not negative
          else f"\n{len(negative)} groups have negative slack.")
    sys.exit(1 if negative else 0)


if __name__ == "__main__":
    main()

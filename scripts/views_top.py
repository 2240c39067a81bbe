#!/usr/bin/env python3
"""Writes a top-level netlist that holds one instance of a block, every
signal pin of its LEF abstract joined to a top port of the same name."""

import argparse
import re
import sys

BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def fail(message):
    print(f"views_top: {message}", file=sys.stderr)
    sys.exit(2)


def signal_pins(lef_path, macro):
    """[(name, direction)] of the macro's pins whose USE is SIGNAL or CLOCK."""
    pins = []
    in_macro = False
    pin = None
    direction = use = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            in_macro = True
        elif in_macro and words[:2] == ["END", macro]:
            in_macro = False
        elif in_macro and words[0] == "PIN":
            pin, direction, use = words[1], None, "SIGNAL"
        elif in_macro and pin and words[0] == "DIRECTION":
            direction = words[1].lower()
        elif in_macro and pin and words[0] == "USE":
            use = words[1]
        elif in_macro and pin and words[:2] == ["END", pin]:
            if use in ("SIGNAL", "CLOCK"):
                if direction not in ("input", "output"):
                    fail(f"pin {pin} has direction {direction}")
                pins.append((pin, direction))
            pin = None
    if not pins:
        fail(f"no signal pin of {macro} in {lef_path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = {}
    for name, direction in signal_pins(args.lef, args.macro):
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, {"direction": direction, "bits": set()})
        if entry["direction"] != direction:
            fail(f"bus {base} mixes directions")
        if bit is not None:
            entry["bits"].add(bit)

    lines = [f"module {args.top} ({', '.join(ports)});"]
    for base, entry in ports.items():
        bits = entry["bits"]
        if bits:
            if bits != set(range(max(bits) + 1)):
                fail(f"bus {base} has gaps")
            lines.append(f"  {entry['direction']} [{max(bits)}:0] {base};")
        else:
            lines.append(f"  {entry['direction']} {base};")
    connections = ",\n".join(f"    .{base}({base})" for base in ports)
    lines.append(f"  {args.macro} {args.instance} (\n{connections}\n  );")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"views_top: {sum(max(len(entry['bits']), 1) for entry in ports.values())} signal pins in "
          f"{len(ports)} ports")


if __name__ == "__main__":
    main()

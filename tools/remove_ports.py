import argparse
import re

parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top module into inner wires.")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
start = re.search(r"^module\s+%s\s*\(" % re.escape(arguments.top), text, re.M)
if not start:
    raise SystemExit(f"module {arguments.top} not found in {arguments.netlist}")
header_end = text.index(");", start.end())
end = text.index("endmodule", header_end)
header = text[start.end():header_end]
body = text[header_end + 2:end]

for port in arguments.port:
    parts = header.split(",")
    kept = [part for part in parts if part.strip() != port]
    if len(kept) != len(parts) - 1:
        raise SystemExit(f"{port} is no port of {arguments.top}")
    header = ",".join(kept)

    # every declaration of the port goes, and one wire of its range takes its place
    declaration = re.compile(r"^\s*(output|wire)\s+(?:wire\s+)?(\[[^\]]+\]\s*)?%s\s*;\n" % re.escape(port), re.M)
    found = declaration.findall(body)
    if [kind for kind, _ in found].count("output") != 1:
        raise SystemExit(f"{port} is not declared once as an output of {arguments.top}")
    width = next(width for kind, width in found if kind == "output")
    body = declaration.sub("", body)
    body = f"\n  wire {width}{port};" + body

open(arguments.output, "w").write(text[:start.end()] + header + ");" + body + text[end:])

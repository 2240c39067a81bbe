#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write a shift testbench for them.

Each chain is followed from its scan_in port through buffers, inverters and
the SI pins of scan flops to its scan_out port. The testbench shifts a
pseudo-random sequence through every chain at once with scan_en high and
checks that each scan_out gives the sequence back after the chain's length,
inverted where the chain inverts. Every scan flop must lie on exactly one
chain.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
NET = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bh][0-9a-fA-FxXzZ]+)"


class ChainError(Exception):
    pass


def clean_net(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ChainError(f"{path}: no module {top}")
    if len(re.findall(r"\bmodule\b", text)) != 1:
        raise ChainError(f"{path}: the netlist must be flat, with {top} its only module")
    instances = {}
    aliases = []
    ports = {}
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", statement, re.S)
            for name in match.group(4).split(","):
                name = clean_net(name)
                if match.group(2) is not None:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if head in DECLARATIONS:
            continue
        if head == "assign":
            match = re.match(rf"assign\s+{NET}\s*=\s*{NET}\s*$", statement + " ")
            if not match:
                raise ChainError(f"unparsed assign: {statement[:80]}")
            aliases.append((clean_net(match.group(1)), clean_net(match.group(2))))
            continue
        match = re.match(r"(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ChainError(f"unparsed statement: {statement[:80]}")
        master, name, body = match.group(1).lstrip("\\"), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.\s*(\w+)\s*\(\s*([^()]*?)\s*\)", body + " "):
            if net:
                if net.startswith("{"):
                    # bus pins of macros are joined in one concatenation; no chain or clock passes them
                    if SCAN_FLOP.match(master) or BUFFER.match(master) or INVERTER.match(master) or master.startswith("ICG"):
                        raise ChainError(f"{name}: concatenation on pin {pin} is not read")
                    continue
                pins[pin] = clean_net(net + " ")
        instances[name] = (master, pins)
    if not instances:
        raise ChainError(f"{path}: no instance")
    return instances, aliases, ports


def build_graph(instances, aliases):
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[find(net)].append((name, pin))
    return find, loads


def output_pin(master):
    if SCAN_FLOP.match(master):
        return "QN"
    return "Y"


def trace_chain(index, instances, find, loads):
    start = find(f"scan_in[{index}]")
    end = find(f"scan_out[{index}]")
    flops = []
    inverted = False
    net = start
    for _ in range(1000000):
        if net == end:
            return flops, inverted
        followed = None
        for name, pin in loads.get(net, []):
            master = instances[name][0]
            step = None
            if SCAN_FLOP.match(master) and pin == "SI":
                step = (name, True, True)
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                step = (name, bool(INVERTER.match(master)), False)
            if step is None:
                continue
            name, flips, is_flop = step
            out = instances[name][1].get(output_pin(master))
            if out is None:
                raise ChainError(f"chain {index}: {name} has no output connected")
            if is_flop or reaches_scan(find(out), end, instances, find, loads):
                if followed is not None:
                    raise ChainError(f"chain {index}: net {net} feeds both {followed[0]} and {name} on the chain")
                followed = (name, flips, is_flop, find(out))
        if followed is None:
            raise ChainError(f"chain {index}: stops at net {net} after {len(flops)} flops")
        name, flips, is_flop, net = followed
        inverted ^= flips
        if is_flop:
            flops.append(name)
    raise ChainError(f"chain {index}: no end")


def reaches_scan(net, end, instances, find, loads, depth=0):
    """Whether a buffer's output leads on, through more buffers, to an SI pin or the chain's end."""
    if net == end:
        return True
    if depth > 32:
        return False
    for name, pin in loads.get(net, []):
        master = instances[name][0]
        if SCAN_FLOP.match(master) and pin == "SI":
            return True
        if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
            out = instances[name][1].get("Y")
            if out and reaches_scan(find(out), end, instances, find, loads, depth + 1):
                return True
    return False


def clock_of(flop, instances, find, clock_ports, drivers):
    net = find(instances[flop][1]["CLK"])
    for _ in range(64):
        for port in clock_ports:
            if net == find(port):
                return port
        if net not in drivers:
            return None
        net = find(drivers[net])
    return None


TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] history [CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  logic [31:0] lfsr = 32'h1;

  {top} dut (
{connections}
  );

  always #5 core_clk = ~core_clk;
  always #5 fabric_clk = ~fabric_clk;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle >= LENGTH[chain]) begin
            checked[chain]++;
            if (scan_out[chain] !== (history[cycle - LENGTH[chain]][chain] ^ INVERTS[chain])) errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
        scan_in[chain] = lfsr[0];
      end
      history[cycle] = scan_in;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: length %0d, %0d bits checked, %0d wrong", chain, LENGTH[chain], checked[chain], errors[chain]);
      if (checked[chain] == 0 || errors[chain] != 0) $fatal(1, "scan chain %0d fails", chain);
    end
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--tied-inputs", nargs="*", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--json", required=True)
    parser.add_argument("--testbench", required=True)
    args = parser.parse_args()

    try:
        instances, aliases, ports = read_netlist(args.netlist, args.top)
        find, loads = build_graph(instances, aliases)
        drivers = {}
        for name, (master, pins) in instances.items():
            if master.startswith("ICG") and "GCLK" in pins and "CLK" in pins:
                drivers[find(pins["GCLK"])] = pins["CLK"]
            elif (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins and "A" in pins:
                drivers[find(pins["Y"])] = pins["A"]
        for index in range(args.chains):
            for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
                if port not in ports:
                    raise ChainError(f"no port {port}")
        chains = []
        on_chain = {}
        for index in range(args.chains):
            flops, inverted = trace_chain(index, instances, find, loads)
            if not flops:
                raise ChainError(f"chain {index} holds no scan flop")
            for flop in flops:
                if flop in on_chain:
                    raise ChainError(f"{flop} is on chains {on_chain[flop]} and {index}")
                on_chain[flop] = index
            clocks = {clock_of(flop, instances, find, args.clock_ports, drivers) for flop in flops}
            if len(clocks) != 1 or None in clocks:
                raise ChainError(f"chain {index} is clocked by {sorted(map(str, clocks))}, expected one clock port")
            chains.append({"index": index, "length": len(flops), "inverts": inverted, "clock": clocks.pop(),
                           "first": flops[0], "last": flops[-1]})
        scan_flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
        missing = [name for name in scan_flops if name not in on_chain]
        if missing:
            raise ChainError(f"{len(missing)} scan flops lie on no chain, such as {missing[0]}")
    except ChainError as error:
        print(f"scan_chains: error: {error}", file=sys.stderr)
        sys.exit(2)

    ties = {}
    for tie in args.tied_inputs:
        name, value = tie.split("=")
        ties[name] = value
    connections = []
    for base in sorted({re.sub(r"\[\d+\]$", "", name) for name, direction in ports.items()}):
        bits = [name for name in ports if re.sub(r"\[\d+\]$", "", name) == base]
        direction = ports[bits[0]]
        if base in ("core_clk", "fabric_clk", "scan_in", "scan_out"):
            connections.append(f"    .{base}({base})")
        elif direction == "input":
            connections.append(f"    .{base}({ties.get(base, chr(39) + '0')})")
        else:
            connections.append(f"    .{base}()")
    cycles = max(chain["length"] for chain in chains) + 256
    with open(args.testbench, "w") as handle:
        handle.write(TESTBENCH.format(
            chains=args.chains, cycles=cycles, top=args.top,
            lengths=", ".join(str(chain["length"]) for chain in chains),
            inverts=", ".join("1'b1" if chain["inverts"] else "1'b0" for chain in chains),
            connections=",\n".join(connections)))
    with open(args.json, "w") as handle:
        json.dump({"netlist": args.netlist, "scan_flops": len(scan_flops), "chains": chains}, handle, indent=1)
    for chain in chains:
        print(f"scan_chains: chain {chain['index']} on {chain['clock']}: {chain['length']} flops"
              f"{', inverting' if chain['inverts'] else ''}")
    print(f"scan_chains: {len(scan_flops)} scan flops on {len(chains)} chains")


if __name__ == "__main__":
    main()

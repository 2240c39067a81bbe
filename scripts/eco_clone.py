#!/usr/bin/env python3
"""Derive a functional ECO's new logic from a flat netlist by cloning bit columns.

A new register has a sibling in the start netlist that the RTL change copies
bit for bit: same clock, same enable and the same next-state function, with
some of the registers it reads replaced by others (its column). The new
register's next-state logic is the sibling's cone with every gate that depends
on a replaced register cloned, and every gate that does not shared. The edit
list is written as JSON for the layout stage, which creates the cells, places
them and routes the changed nets.
"""

import argparse
import glob
import json
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from scan_chains import BUFFER, INVERTER, ChainError, build_graph, clock_of, read_netlist, trace_chain  # noqa: E402

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|TIEHI|TIELO)\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
PREFIX = "eco03"


class CloneError(Exception):
    pass


def read_directions(lef_files):
    outputs = {}
    for path in lef_files:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                outputs.setdefault(master, set())
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return outputs


class Netlist:
    def __init__(self, path, top, outputs):
        instances, aliases, ports = read_netlist(path, top)
        # assigned nets are one net; the start's names are kept, since a pin names the net it is on
        self.aliases = aliases
        self.instances = instances
        self.ports = ports
        self.outputs = outputs
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            if master not in outputs:
                # macros: their outputs drive nets that no cone passes
                for pin, net in pins.items():
                    self.driver.setdefault(net, (name, pin))
                continue
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.driver and self.instances[self.driver[net][0]][0] in outputs:
                        raise CloneError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, pins) in instances.items():
            match = re.match(r"^(.*)\$_[A-Z0-9_]+_$", name)
            if match and FLOP.match(master):
                self.registers[match.group(1)] = name

    def register(self, rtl_name):
        if rtl_name not in self.registers:
            raise CloneError(f"no register {rtl_name}")
        return self.registers[rtl_name]

    def master(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]

    def output_net(self, name):
        master, pins = self.instances[name]
        nets = [pins[pin] for pin in self.outputs.get(master, ()) if pin in pins]
        if len(nets) != 1:
            raise CloneError(f"{name}: {len(nets)} connected outputs")
        return nets[0]

    def is_leaf(self, name):
        master = self.master(name)
        return master not in self.outputs or bool(SEQUENTIAL.match(master))


class Cloner:
    def __init__(self, netlist, column):
        self.netlist = netlist
        self.column = column
        self.depends = {}
        self.clones = {}
        self.instances = []
        self.nets = []
        self.shared = defaultdict(list)
        self.count = 0

    def new_net(self, hint):
        self.count += 1
        name = f"{PREFIX}.{hint}_{self.count}"
        self.nets.append(name)
        return name

    def net_depends(self, net, trail=()):
        source = self.netlist.driver.get(net)
        if source is None:
            return False
        name = source[0]
        if self.netlist.is_leaf(name):
            return name in self.column
        if name in self.depends:
            return self.depends[name]
        if name in trail:
            raise CloneError(f"combinational loop through {name}")
        master, pins = self.netlist.instances[name]
        result = any(self.net_depends(net_in, trail + (name,)) for pin, net_in in pins.items()
                     if pin not in self.netlist.outputs[master])
        self.depends[name] = result
        return result

    def clone_net(self, net):
        source = self.netlist.driver.get(net)
        if source is None or not self.net_depends(net):
            return net
        name, pin = source
        if self.netlist.is_leaf(name):
            return self.column[name]
        if name in self.clones:
            return self.clones[name]
        master, pins = self.netlist.instances[name]
        output = self.new_net("net")
        self.clones[name] = output
        self.count += 1
        clone = f"{PREFIX}.gate_{self.count}"
        connections = {}
        for pin_name, net_in in sorted(pins.items()):
            if pin_name in self.netlist.outputs[master]:
                connections[pin_name] = output
                continue
            cloned = self.clone_net(net_in)
            connections[pin_name] = cloned
            if cloned == net_in:
                self.shared[net_in].append((clone, pin_name))
        self.instances.append({"name": clone, "master": master, "kind": "gate", "sibling": name,
                               "connections": connections})
        return output


def leaf_set(netlist, net, seen=None):
    seen = set() if seen is None else seen
    source = netlist.driver.get(net)
    if source is None:
        return {net}
    if netlist.is_leaf(source[0]):
        return {source[0]}
    if source[0] in seen:
        return set()
    seen.add(source[0])
    master, pins = netlist.instances[source[0]]
    return set().union(*(leaf_set(netlist, value, seen) for pin, value in pins.items()
                         if pin not in netlist.outputs[master]))


def add_gate(cloner, master, connections, hint):
    output = cloner.new_net(hint)
    cloner.count += 1
    name = f"{PREFIX}.{hint}_{cloner.count}"
    cloner.instances.append({"name": name, "master": master, "kind": "gate", "sibling": None,
                             "connections": dict(connections, Y=output)})
    return output


def tree(cloner, inputs, cells, hint):
    """An AND of the inputs in gates of at most four inputs."""
    while len(inputs) > 1:
        groups = [inputs[at:at + 4] for at in range(0, len(inputs), 4)]
        inputs = [group[0] if len(group) == 1 else
                  add_gate(cloner, cells[len(group)], {pin: net for pin, net in zip(("A", "B", "C", "D"), group)}, hint)
                  for group in groups]
    return inputs[0]


def apply_insert(netlist, cloner, insert, new_nets):
    """Edits that no sibling gives: a bit flipped on one net, or a term ORed into a register's next state."""
    if insert["kind"] == "xnor":
        # the net carries the named leaves' bit, and the gate that drives it has one input from the quiet leaf
        # alone; that input moves behind an XNOR with the register's inverted output, which flips the bit while
        # the register holds 1 and leaves the gate's other inputs, the thin path, as they are
        net = insert["net"]
        leaves = leaf_set(netlist, net)
        for pattern in insert["leaves"]:
            if not any(re.fullmatch(pattern, leaf) for leaf in leaves):
                raise CloneError(f"{net}: no leaf matches {pattern}")
        for leaf in leaves:
            if FLOP.match(netlist.master(leaf)) and not any(re.fullmatch(pattern, leaf) for pattern in
                                                             insert["leaves"] + insert.get("control", [])):
                raise CloneError(f"{net}: leaf {leaf} is not listed")
        gate, _ = netlist.driver[net]
        master, pins = netlist.instances[gate]
        quiet = [pin for pin, value in sorted(pins.items()) if pin not in netlist.outputs[master]
                 and all(re.fullmatch(insert["quiet"], leaf) for leaf in leaf_set(netlist, value))]
        if len(quiet) != 1:
            raise CloneError(f"{gate}: {len(quiet)} inputs come from {insert['quiet']} alone")
        output = add_gate(cloner, insert["cell"], {"A": pins[quiet[0]], "B": new_nets[insert["register"]]}, "flip")
        return [{"instance": gate, "pin": quiet[0], "net": output}]
    if insert["kind"] == "or_term":
        # next state ORed with the AND of register bits; the outputs are inverted, so a bit that must be 0
        # enters an AND as it is and a bit that must be 1 enters a NOR
        register = netlist.register(insert["register"])
        first = len(cloner.instances)
        output_net = lambda name: new_nets[name] if name in new_nets else netlist.output_net(netlist.register(name))
        ones = [output_net(name) for name in insert["one"]]
        zeros = [output_net(name) for name in insert["zero"]]
        if len(ones) > 3:
            raise CloneError("at most three bits that must be 1")
        high = add_gate(cloner, {1: "INVx1_ASAP7_75t_R", 2: "NOR2x1_ASAP7_75t_R", 3: "NOR3x1_ASAP7_75t_R"}[len(ones)],
                        {pin: net for pin, net in zip(("A", "B", "C"), ones)}, "select")
        term = tree(cloner, zeros + [high], {2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R",
                                             4: "AND4x1_ASAP7_75t_R"}, "select")
        next_state = add_gate(cloner, "OR2x2_ASAP7_75t_R", {"A": netlist.pins(register)["D"], "B": term}, "next")
        # the register bits are start nets that gain a load, so the stage's rule for thin nets applies to them
        start_nets = set(ones + zeros) - set(new_nets.values())
        for instance in cloner.instances[first:]:
            for pin, net in instance["connections"].items():
                if net in start_nets and pin != "Y":
                    cloner.shared[net].append((instance["name"], pin))
        return [{"instance": register, "pin": "D", "net": next_state}]
    raise CloneError(f"unknown insert {insert['kind']}")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def write_verilog(source, target, top, edits):
    """The start netlist with the edits, for an equivalence check before the layout stage."""
    text = open(source).read()
    moves = defaultdict(dict)
    for move in edits["reconnect"]:
        moves[move["instance"]][move["pin"]] = move["net"]
    for instance, pins in moves.items():
        start = text.find(f" {escaped(instance)}(")
        if start < 0:
            start = text.find(f" {escaped(instance)} (")
        if start < 0:
            raise CloneError(f"{instance} is not in {source}")
        end = text.index(";", start)
        statement = text[start:end]
        for pin, net in pins.items():
            statement, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda match: f".{pin}({escaped(net)})", statement)
            if count != 1:
                raise CloneError(f"{instance}/{pin} is not connected in {source}")
        text = text[:start] + statement + text[end:]
    # nets are declared ahead of their first use among the start's own declarations
    first = re.search(r"^\s*wire\s", text, re.M)
    if not first:
        raise CloneError(f"{source}: no wire declaration")
    declarations = "".join(f" wire {escaped(net)};\n" for net in edits["nets"])
    text = text[:first.start()] + declarations + text[first.start():]
    lines = []
    for instance in edits["instances"]:
        connections = dict(instance["connections"])
        if instance["kind"] == "register":
            # the chain is stitched after placement; the check holds scan_en at 0, so the flop's own output serves
            connections.setdefault("SI", connections["QN"])
        pins = ",\n    ".join(f".{pin}({escaped(net)})" for pin, net in sorted(connections.items()))
        lines.append(f" {instance['master']} {escaped(instance['name'])} (\n    {pins});")
    at = text.rindex("endmodule")
    open(target, "w").write(text[:at] + "\n".join(lines) + "\n" + text[at:])


def chain_map(netlist, count, clock_ports):
    """Each scan flop's chain and each chain's clock port, so that a new flop joins a chain of its own clock."""
    find, loads = build_graph(netlist.instances, netlist.aliases)
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        if master.startswith("ICG") and "GCLK" in pins and "CLK" in pins:
            drivers[find(pins["GCLK"])] = pins["CLK"]
        elif (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins and "A" in pins:
            drivers[find(pins["Y"])] = pins["A"]
    flops = {}
    chains = []
    for index in range(count):
        members, inverted = trace_chain(index, netlist.instances, find, loads)
        clocks = {clock_of(flop, netlist.instances, find, clock_ports, drivers) for flop in members}
        if len(clocks) != 1 or None in clocks:
            raise CloneError(f"chain {index} is clocked by {sorted(map(str, clocks))}")
        for flop in members:
            flops[flop] = index
        chains.append({"index": index, "clock": clocks.pop(), "length": len(members), "order": members})
    return {"flops": flops, "chains": chains}


def tcl(value):
    """A Tcl word for JSON-like data: dicts and lists as braced lists, names braced as they are."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(str(key))} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value).lower() if isinstance(value, bool) else str(value)
    if any(character in text for character in "{}\\\n"):
        raise CloneError(f"a name with a brace, backslash or line break: {text!r}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--spec", required=True, help="JSON: columns of new registers and leaf maps")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--verilog", help="the start netlist with the edits")
    parser.add_argument("--chains", type=int, required=True, help="scan chains of the start")
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--chain-map", required=True, help="JSON: each scan flop's chain and clock")
    args = parser.parse_args()

    try:
        lef_files = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
        if not lef_files:
            raise CloneError("no LEF file")
        netlist = Netlist(args.netlist, args.top, read_directions(lef_files))
        spec = json.load(open(args.spec))

        # every new register's name and the net of its output, then the column map of start instances
        registers = []
        column = {}
        for entry in spec["registers"]:
            sibling = netlist.register(entry["sibling"])
            suffix = sibling[len(entry["sibling"]):]
            name = entry["name"] + suffix
            if name in netlist.instances:
                raise CloneError(f"{name} exists in the start")
            output_pins = [pin for pin in netlist.outputs[netlist.master(sibling)] if pin in netlist.pins(sibling)]
            if len(output_pins) != 1:
                raise CloneError(f"{sibling}: {len(output_pins)} connected outputs")
            net = f"{PREFIX}.{entry['name']}"
            registers.append((entry, sibling, name, output_pins[0], net))
            column[sibling] = net
        new_nets = {entry["name"]: net for entry, *_, net in registers}
        for start, replacement in spec.get("leaves", {}).items():
            start_instance = netlist.register(start)
            if replacement in new_nets:
                column[start_instance] = new_nets[replacement]
            else:
                column[start_instance] = netlist.output_net(netlist.register(replacement))

        cloner = Cloner(netlist, column)
        cloner.nets.extend(net for *_, net in registers)
        for entry, sibling, name, output_pin, net in registers:
            master, pins = netlist.instances[sibling]
            connections = {}
            for pin, net_in in sorted(pins.items()):
                if pin == output_pin:
                    connections[pin] = net
                elif pin == "D":
                    connections[pin] = cloner.clone_net(net_in)
                elif pin in ("CLK", "SE"):
                    connections[pin] = net_in
                elif pin == "SI":
                    continue
                else:
                    raise CloneError(f"{sibling}: pin {pin} is not read")
            cloner.instances.append({"name": name, "master": master, "kind": "register", "sibling": sibling,
                                     "connections": connections})

        reconnect = []
        for insert in spec.get("inserts", []):
            reconnect += apply_insert(netlist, cloner, insert, new_nets)

        # shared inputs of cloned gates, with the start's load count, for the stage's buffering rule
        shared = []
        for net, pins in sorted(cloner.shared.items()):
            shared.append({"net": net, "loads": len(netlist.loads.get(net, [])), "pins": pins})
        edits = {"instances": cloner.instances, "nets": cloner.nets, "reconnect": reconnect, "shared": shared}
        # the router's Tcl reads no JSON, so both go out as Tcl dicts too
        chains = chain_map(netlist, args.chains, args.clock_ports)
        for data, path in ((edits, args.out), (chains, args.chain_map)):
            json.dump(data, open(path, "w"), indent=1)
            open(re.sub(r"\.json$", "", path) + ".tcl", "w").write(f"set data {tcl(data)}\n")
        if args.verilog:
            write_verilog(args.netlist, args.verilog, args.top, edits)
        kinds = defaultdict(int)
        for instance in cloner.instances:
            kinds[(instance["kind"], instance["master"])] += 1
        for (kind, master), count in sorted(kinds.items()):
            print(f"{kind:9s} {master:28s} {count}")
        print(f"instances {len(cloner.instances)}, nets {len(cloner.nets)}, shared nets {len(shared)}")
    except (CloneError, ChainError, KeyError, OSError, ValueError) as error:
        print(f"eco_clone: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()

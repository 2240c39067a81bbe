#!/usr/bin/env python3
"""Run flow/check_placement.py on a small good layout and on each bad input in tests/flow/cases."""

import os
import re
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CHECKER = os.path.join(ROOT, "flow", "check_placement.py")
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

DIE = (60000, 220000)
CORE = (2160, 2160, 57840, 217840)
ROW = 270
SITE = 54
HALO = (2200, 1100)

# name, master, x, y, width, height, orientation
MACROS = [
    ("u_context.u_pn_mem", "fakeregfile_64x64", 2160, 180000, 8360, 28000, "FN"),
    ("u_ring.u_odd_keys", "fakeram_256x128", 2160, 90000, 16720, 84000, "FN"),
    ("u_framer.u_template_mem", "fakeram_256x128", 2160, 3240, 16720, 84000, "FN"),
    ("u_injector.u_key_mem", "fakeram7_64x256", 24590, 170000, 33250, 46800, "N"),
    ("u_ring.u_even_keys", "fakeram_256x128", 41120, 80000, 16720, 84000, "N"),
    ("u_injector.u_h_mem", "fakeram7_128x64", 41120, 10000, 16720, 21600, "N"),
]
FILLERS = 6970
CHAIN_LENGTH = 4
FABRIC_LENGTH = 3


def good_layout():
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN kasai_msg ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]

    # rows, cut around each macro and its halo
    keep_out = [(x - HALO[0], y - HALO[1], x + w + HALO[0], y + h + HALO[1]) for _, _, x, y, w, h, _ in MACROS]
    count = 0
    for y in range(CORE[1], CORE[3] - ROW + 1, ROW):
        cuts = sorted((a, c) for a, b, c, d in keep_out if b < y + ROW and y < d)
        start = CORE[0]
        for left, right in cuts + [(CORE[2], CORE[2])]:
            end = min(left, CORE[2])
            sites = (end - start) // SITE
            if sites > 0:
                lines.append(f"ROW ROW_{count} asap7sc7p5t {start} {y} N DO {sites} BY 1 STEP {SITE} 0 ;")
                count += 1
            start = max(start, -(-right // SITE) * SITE)

    # components
    components = []
    for name, master, x, y, _, _, orient in MACROS:
        components.append(f"- {name} {master} + FIXED ( {x} {y} ) {orient} ;")
    for index in range(FILLERS):
        x = 22000 + (index % 10) * 1620
        y = 40000 + (index // 10 % 100) * ROW
        components.append(f"- filler_{index} BUFx24_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
    chains = [[f"c{c}_f{k}" for k in range(CHAIN_LENGTH)] for c in range(7)]
    chains.append([f"f7_{k}" for k in range(FABRIC_LENGTH)])
    for chain in chains:
        for k, flop in enumerate(chain):
            components.append(f"- {flop} SDFHx1_ASAP7_75t_R + PLACED ( {30000 + k * 1400} {100000} ) N ;")
    components.append(f"- icg0 ICGx1_ASAP7_75t_R + PLACED ( 30000 110000 ) N ;")
    components.append(f"- scan_out_inverter_7 INVx2_ASAP7_75t_R + PLACED ( 30000 120000 ) N ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines.extend("    " + c for c in components)
    lines.append("END COMPONENTS")

    # ports: (name, direction, edge)
    ports = [("desc_valid", "INPUT", "west"), ("desc_data[0]", "INPUT", "west"), ("desc_ready", "OUTPUT", "west"),
             ("tx_tvalid", "OUTPUT", "east"), ("tx_tdata[0]", "OUTPUT", "east"), ("tx_tready", "INPUT", "east"),
             ("ahb_hsel", "INPUT", "north"), ("irq", "OUTPUT", "north"), ("core_clk", "INPUT", "north"),
             ("fabric_clk", "INPUT", "north"), ("core_rst_n", "INPUT", "north"), ("fabric_rst_n", "INPUT", "north"),
             ("scan_en", "INPUT", "south")]
    ports += [(f"scan_in[{i}]", "INPUT", "south") for i in range(8)]
    ports += [(f"scan_out[{i}]", "OUTPUT", "south") for i in range(8)]
    lines.append(f"PINS {len(ports)} ;")
    for index, (name, direction, edge) in enumerate(ports):
        offset = 3000 + index * 2000
        if edge in ("west", "east"):
            layer, shape = "M4", "( -42 -12 ) ( 42 12 )"
            place = (42, 100000 + offset) if edge == "west" else (DIE[0] - 42, offset)
        else:
            layer, shape = "M5", "( -12 -42 ) ( 12 42 )"
            place = (offset % 50000 + 4000, DIE[1] - 42) if edge == "north" else (offset % 50000 + 4000, 42)
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} {shape} + PLACED ( {place[0]} {place[1]} ) N ;")
    lines.append("END PINS")

    # nets: clocks through a clock gate, chains, and a crossing into the fabric chain
    nets = [f"- core_clk ( PIN core_clk ) ( icg0 CLK ) "
            + " ".join(f"( {f} CLK )" for chain in chains[:6] for f in chain) + " ;",
            "- core_gated ( icg0 GCLK ) " + " ".join(f"( {f} CLK )" for f in chains[6]) + " ;",
            "- fabric_clk ( PIN fabric_clk ) " + " ".join(f"( {f} CLK )" for f in chains[7]) + " ;",
            "- scan_en ( PIN scan_en ) ( icg0 SE ) "
            + " ".join(f"( {f} SE )" for chain in chains for f in chain) + " ;"]
    for index, chain in enumerate(chains):
        nets.append(f"- scan_in[{index}] ( PIN scan_in[{index}] ) ( {chain[0]} SI ) ;")
        for k in range(len(chain) - 1):
            extra = " ( f7_0 D )" if (index, k) == (0, 0) else ""
            nets.append(f"- {chain[k]}_q ( {chain[k]} QN ) ( {chain[k + 1]} SI ){extra} ;")
        if len(chain) % 2:
            nets.append(f"- {chain[-1]}_q ( {chain[-1]} QN ) ( scan_out_inverter_{index} A ) ;")
            nets.append(f"- scan_out[{index}] ( PIN scan_out[{index}] ) ( scan_out_inverter_{index} Y ) ;")
        else:
            nets.append(f"- scan_out[{index}] ( PIN scan_out[{index}] ) ( {chain[-1]} QN ) ;")
    for name, direction, _ in ports:
        if not name.startswith(("scan_", "core_clk", "fabric_clk")):
            nets.append(f"- {name} ( PIN {name} ) ;")
    lines.append(f"NETS {len(nets)} ;")
    lines.extend("    " + n for n in nets)
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


GOOD_SETTINGS = """export DESIGN_NAME = kasai_msg
export PLATFORM = asap7
# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
"""


GOOD_PLAN = "The starting utilization of release 2.0 is 54.0%, taps included."


def read_case(path):
    case = dict(edits=[], expect=None, delete=None, lef_dir=None, plan=None)
    target = None
    for line in open(path):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(": ")
        if key == "file":
            target = value
        elif key == "find":
            case["edits"].append([target, value, None])
        elif key == "replace":
            case["edits"][-1][2] = value
        elif key == "expect":
            case["expect"] = value
        elif key == "delete":
            case["delete"] = value
        elif key == "lef-dir":
            case["lef_dir"] = value
        elif key == "plan":
            case["plan"] = value
        else:
            sys.exit(f"{path}: unparsed line: {line}")
    if case["expect"] is None or any(edit[2] is None for edit in case["edits"]):
        sys.exit(f"{path}: a case needs expect, and a replace for every find")
    return case


def run(folder, lef_dir, plan=None):
    command = [sys.executable, CHECKER, "--def", os.path.join(folder, "placed.def"),
               "--floorplan-def", os.path.join(folder, "floorplan.def"),
               "--config", os.path.join(folder, "config.mk"), "--lef-dir", lef_dir]
    if plan is not None:
        with open(os.path.join(folder, "plan.rst"), "w") as handle:
            handle.write(plan + "\n")
        command += ["--plan", os.path.join(folder, "plan.rst")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    layout = good_layout()
    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        def lay_out(folder, edits=(), delete=None):
            os.makedirs(folder)
            texts = {"placed": layout, "floorplan": layout, "config": GOOD_SETTINGS}
            for target, find, replace in edits:
                new = re.sub(find, replace.replace("\\n", "\n"), texts[target], flags=re.M)
                if new == texts[target]:
                    return f"edit matches nothing: {find}"
                texts[target] = new
            for target, name in (("placed", "placed.def"), ("floorplan", "floorplan.def"), ("config", "config.mk")):
                if target != delete:
                    with open(os.path.join(folder, name), "w") as handle:
                        handle.write(texts[target])
            return None

        lay_out(os.path.join(scratch, "good"))
        status, output = run(os.path.join(scratch, "good"), LEF_DIR)
        if status == 0:
            passed += 1
            print("good layout: accepted")
        else:
            failed += 1
            print("good layout: REJECTED\n" + output)

        # a plan that states the good layout's own starting utilization
        lay_out(os.path.join(scratch, "good_plan"))
        status, output = run(os.path.join(scratch, "good_plan"), LEF_DIR, GOOD_PLAN)
        if status == 0 and "starting utilization from the plan: 54.0%" in output:
            passed += 1
            print("good layout against a plan of 54%: accepted")
        else:
            failed += 1
            print("good layout against a plan of 54%: REJECTED\n" + output)

        for name in sorted(os.listdir(os.path.join(HERE, "cases"))):
            case = read_case(os.path.join(HERE, "cases", name))
            folder = os.path.join(scratch, name)
            problem = lay_out(folder, case["edits"], case["delete"])
            if problem:
                failed += 1
                print(f"{name}: broken case, {problem}")
                continue
            status, output = run(folder, case["lef_dir"] or LEF_DIR, case["plan"])
            if status != 0 and case["expect"] in output:
                passed += 1
                print(f"{name}: rejected as expected")
            else:
                failed += 1
                print(f"{name}: NOT REJECTED as expected (exit {status})\n{output}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

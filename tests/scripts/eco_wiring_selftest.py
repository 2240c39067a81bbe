#!/usr/bin/env python3
"""The ECO wiring check passes a change confined to its listed nets and fails on each kind of stray change."""
import os
import subprocess
import sys
import tempfile

START = """VERSION 5.8 ;
DESIGN top ;
COMPONENTS 2 ;
    - a INVx2_ASAP7_75t_R + PLACED ( 100 200 ) N ;
    - b INVx2_ASAP7_75t_R + PLACED ( 400 200 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 1000 * ) ;
END SPECIALNETS
NETS 3 ;
    - in ( PIN in ) ( a A ) + USE SIGNAL
      + ROUTED M2 ( 10 10 ) ( 100 * ) ;
    - held ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 120 210 ) ( 400 * ) ;
    - changed ( b Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""

GOOD = START.replace("    - changed ( b Y ) + USE SIGNAL ;", "    - changed ( b Y ) ( a A ) + USE SIGNAL\n      + ROUTED M3 ( 420 210 ) ( * 500 ) ;")
CASES = [
    ("an unlisted net rerouted", GOOD.replace("( 120 210 ) ( 400 * )", "( 120 210 ) ( 380 * )"), 1, "net held outside the ECO's list has new wiring"),
    ("a cell moved", GOOD.replace("( 400 200 ) N", "( 410 200 ) N"), 1, "components b changed"),
    ("a cell resized", GOOD.replace("- a INVx2", "- a INVx3"), 1, "components a changed"),
    ("the supply grid changed", GOOD.replace("( 1000 * )", "( 900 * )"), 1, "specialnets VDD changed"),
    ("an unlisted net added", GOOD.replace("END NETS", "    - extra ( a Y ) + USE SIGNAL ;\nEND NETS"), 1, "net extra added outside"),
    ("a file without a NETS section", GOOD.replace("NETS 3 ;", "NETZ 3 ;"), 2, "no single NETS section"),
]


# an all-layer change: a filler leaves, a new cell and a gap filler come, the supply grid gains a via
FILLED = START.replace("COMPONENTS 2 ;", "COMPONENTS 4 ;").replace(
    "END COMPONENTS", "    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 600 200 ) N ;\n"
    "    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 700 200 ) N ;\nEND COMPONENTS")
ALL_LAYERS = FILLED.replace(
    "    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 600 200 ) N ;\n",
    "    - eco.gate_1 INVx1_ASAP7_75t_R + PLACED ( 600 200 ) N ;\n"
    "    - ECO_FILL_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 650 200 ) N ;\n").replace(
    "    - changed ( b Y ) + USE SIGNAL ;", "    - changed ( b Y ) ( eco.gate_1 A ) + USE SIGNAL\n"
    "      + ROUTED M3 ( 420 210 ) ( * 500 ) ;").replace(
    "( 1000 * ) ;", "( 1000 * )\n      NEW M2 18 + SHAPE STRIPE ( 500 0 ) ( * 100 ) ;")
ALL_LAYER_CASES = [
    ("an unlisted filler removed", ALL_LAYERS.replace("    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 700 200 ) N ;\n", ""),
     1, "components FILLER_0_2 removed"),
    ("a start cell moved beside the new one", ALL_LAYERS.replace("( 400 200 ) N", "( 410 200 ) N"), 1, "components b changed"),
    ("an unlisted cell added", ALL_LAYERS.replace("END COMPONENTS", "    - stray BUFx2_ASAP7_75t_R + PLACED ( 800 200 ) N ;\nEND COMPONENTS"),
     1, "components stray added"),
    ("a listed filler left in place", ALL_LAYERS.replace("    - eco.gate_1", "    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 600 200 ) N ;\n    - eco.gate_1"),
     1, "a filler listed as removed is still in the final layout"),
]


# an all-layer change that also gives a start cell driving a changed net a faster flavour of the same footprint
RESIZED = "a INVx2_ASAP7_75t_R INVx2_ASAP7_75t_L\n"
SWAPPED = ALL_LAYERS.replace("- a INVx2_ASAP7_75t_R", "- a INVx2_ASAP7_75t_L")
RESIZED_CASES = [
    ("a listed resized cell also moved", SWAPPED.replace("( 100 200 ) N", "( 110 200 ) N"), RESIZED, 1, "components a changed"),
    ("an unlisted start cell resized beside a listed one", SWAPPED.replace("- b INVx2_ASAP7_75t_R", "- b INVx2_ASAP7_75t_L"),
     RESIZED, 1, "components b changed"),
    ("a listed resized cell given another master", SWAPPED.replace("- a INVx2_ASAP7_75t_L", "- a INVx2_ASAP7_75t_SL"), RESIZED,
     1, "components a changed"),
    ("a cell listed as resized left as it was", ALL_LAYERS, RESIZED, 1, "1 cells listed as resized are not so"),
    ("an unparsed line in the list of resized cells", SWAPPED, "a INVx2_ASAP7_75t_R\n", 2, "unparsed line"),
]


def run(folder, final, nets="changed\n", start=START, lists=False, resized=None):
    paths = {name: os.path.join(folder, name) for name in ("start.def", "final.def", "nets.txt", "added.txt", "removed.txt",
                                                           "resized.txt")}
    for name, text in (("start.def", start), ("final.def", final), ("nets.txt", nets), ("added.txt", "eco.gate_*\nECO_FILL_*\n"),
                       ("removed.txt", "FILLER_0_1\n"), ("resized.txt", resized or "")):
        with open(paths[name], "w") as out:
            out.write(text)
    extra = ["--added", paths["added.txt"], "--removed", paths["removed.txt"], "--special-nets", "VDD"] if lists else []
    if resized is not None:
        extra += ["--resized", paths["resized.txt"]]
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "../../scripts/eco_wiring.py"),
                             "--start", paths["start.def"], "--final", paths["final.def"], "--nets", paths["nets.txt"]] + extra,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(folder, GOOD)
        if code != 0 or "eco wiring: PASS" not in output:
            print(f"the confined change should pass:\n{output}")
            failed += 1
        else:
            print("passes as it must: a change on the listed net alone")
        for name, final, expected, message in CASES:
            code, output = run(folder, final)
            if code == expected and message in output:
                print(f"fails as it must: {name} ({message})")
            else:
                print(f"{name}: expected exit {expected} with '{message}', got {code}:\n{output}")
                failed += 1
        code, output = run(folder, ALL_LAYERS, start=FILLED, lists=True)
        if code != 0 or "eco wiring: PASS" not in output:
            print(f"the all-layer change should pass:\n{output}")
            failed += 1
        else:
            print("passes as it must: new cells in a listed filler's place, a gap filler and a supply via")
        code, output = run(folder, ALL_LAYERS, start=FILLED)
        if code == 1 and "components eco.gate_1 added" in output:
            print("fails as it must: new cells where the check is given no lists (metal-only)")
        else:
            print(f"all-layer change without lists: expected exit 1, got {code}:\n{output}")
            failed += 1
        for name, final, expected, message in ALL_LAYER_CASES:
            code, output = run(folder, final, start=FILLED, lists=True)
            if code == expected and message in output:
                print(f"fails as it must: {name} ({message})")
            else:
                print(f"{name}: expected exit {expected} with '{message}', got {code}:\n{output}")
                failed += 1
        code, output = run(folder, SWAPPED, start=FILLED, lists=True, resized=RESIZED)
        if code != 0 or "eco wiring: PASS" not in output or "given a listed master: 1" not in output:
            print(f"the all-layer change with a listed resized cell should pass:\n{output}")
            failed += 1
        else:
            print("passes as it must: a start cell given the faster flavour that the list names")
        for name, final, resized, expected, message in RESIZED_CASES:
            code, output = run(folder, final, start=FILLED, lists=True, resized=resized)
            if code == expected and message in output:
                print(f"fails as it must: {name} ({message})")
            else:
                print(f"{name}: expected exit {expected} with '{message}', got {code}:\n{output}")
                failed += 1
        code, output = run(folder, GOOD, nets="")
        if code == 2 and "lists no changed net" in output:
            print("fails as it must: an empty list of changed nets")
        else:
            print(f"an empty list: expected exit 2, got {code}:\n{output}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

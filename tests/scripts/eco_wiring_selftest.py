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


def run(folder, final, nets="changed\n"):
    paths = {name: os.path.join(folder, name) for name in ("start.def", "final.def", "nets.txt")}
    for name, text in (("start.def", START), ("final.def", final), ("nets.txt", nets)):
        with open(paths[name], "w") as out:
            out.write(text)
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "../../scripts/eco_wiring.py"),
                             "--start", paths["start.def"], "--final", paths["final.def"], "--nets", paths["nets.txt"]],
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
        code, output = run(folder, GOOD, nets="")
        if code == 2 and "lists no changed net" in output:
            print("fails as it must: an empty list of changed nets")
        else:
            print(f"an empty list: expected exit 2, got {code}:\n{output}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Clock tree figures of a layout, one timer session per mode and corner.

Prints the insertion delay and skew of each clock, the spread of the port
registers' clock arrivals about their mean (and against a reference layout's
means where given), the arrival at each memory clock pin, the worst hold slack
at each memory's inputs, and the slew at every pin of the clock trees. Exits 1
where a slew is over a clock-path limit that the mode's SDC sets, where
--window-ps is given and a port register lies outside it, where a mean moved
from its reference by more than --max-mean-shift-ps, or where a memory input
misses hold, and 2 where anything could not be read.
"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNER_TAGS = {"SS": "SS", "TT": "TT", "FF": "FF"}
CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VTS = ["RVT", "LVT", "SLVT"]
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"

CLOCK_LINE = re.compile(rf"^clock (\S+) sinks (\d+) insertion_min ({NUMBER}) insertion_max ({NUMBER}) skew ({NUMBER})$")
PORTS_LINE = re.compile(rf"^ports (\S+) registers (\d+) mean ({NUMBER}) below ({NUMBER}) above ({NUMBER})$")
SLEW_LINE = re.compile(rf"^slew (\S+) ({NUMBER})$")
MACRO_LINE = re.compile(rf"^macro (\S+) clock (\S+) arrival_min ({NUMBER}) arrival_max ({NUMBER})$")
MACRO_HOLD_LINE = re.compile(rf"^macro_hold (\S+) pins (\d+) worst ({NUMBER})$")
END_LINE = re.compile(r"^end pins (\d+)$")
MAX_TRANSITION = re.compile(r"^\s*set_max_transition\b(.*)$")


class ReportError(Exception):
    pass


def fail(message):
    print(f"clock_report: error: {message}", file=sys.stderr)
    sys.exit(2)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise ReportError(f"{what} not found: {path}")
    return os.path.abspath(path)


def clock_path_limits(sdc_path):
    """{clock name or '*': limit in ps} from set_max_transition -clock_path lines."""
    limits = {}
    text = Path(sdc_path).read_text()
    text = text.replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        match = MAX_TRANSITION.match(line)
        if not match:
            continue
        rest = match.group(1).split("#")[0]
        if "-clock_path" not in rest:
            continue
        value = re.search(rf"(?:^|\s)({NUMBER})(?:\s|$)", rest)
        clocks = re.search(r"\[\s*get_clocks\s+\{?([^\]}]*)\}?\s*\]", rest)
        every = re.search(r"\[\s*all_clocks\s*\]", rest)
        if not value or not (clocks or every):
            raise ReportError(f"{sdc_path}:{number}: unparsed set_max_transition line: {line.strip()}")
        if every:
            limits["*"] = float(value.group(1))
        else:
            for clock in clocks.group(1).split():
                limits[clock] = float(value.group(1))
    return limits


def corner_libraries(lib_dir, corner, macros):
    tag = CORNER_TAGS[corner]
    libraries = []
    for vt in VTS:
        for group in CELL_GROUPS:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_{tag}_nldm_*.lib*")))
            if not found:
                raise ReportError(f"no {group} {vt} Liberty at {corner} in {lib_dir}")
            libraries.append(found[0])
    for macro in macros:
        libraries.append(need_file(os.path.join(lib_dir, f"{macro}.lib"), f"Liberty of {macro}"))
    return libraries


def session_script(args, sdc, corner):
    platform = args.platform_dir
    lines = [f"read_lef {need_file(os.path.join(platform, 'lef', 'asap7_tech_1x_201209.lef'), 'technology LEF')}"]
    for vt in ["R", "L", "SL"]:
        lines.append(f"read_lef {need_file(os.path.join(platform, 'lef', f'asap7sc7p5t_28_{vt}_1x_220121a.lef'), 'cell LEF')}")
    for macro in args.macros:
        lines.append(f"read_lef {need_file(os.path.join(platform, 'lef', f'{macro}.lef'), f'LEF of {macro}')}")
    for library in corner_libraries(os.path.join(platform, "lib", "NLDM"), corner, args.macros):
        lines.append(f"read_liberty {library}")
    if args.odb:
        lines.append(f"read_db {need_file(args.odb, 'database')}")
    else:
        lines.append(f"read_def {need_file(args.def_file, 'DEF')}")
    lines.append("set ::clock_tree_built 1")
    lines.append(f"read_sdc {sdc}")
    lines.append("set_propagated_clock [all_clocks]")
    if args.spef:
        lines.append(f"read_spef {need_file(args.spef, 'SPEF')}")
    else:
        lines.append(f"source {need_file(os.path.join(platform, 'setRC.tcl'), 'wire RC')}")
        lines.append("estimate_parasitics -placement")
    lines.append(f"set ::clock_ports {{{' '.join(args.clock_ports)}}}")
    lines.append(f"set ::skip_ports {{{' '.join(args.skip_ports)}}}")
    lines.append(f"set ::macro_masters {{{' '.join(args.macros)}}}")
    lines.append(f"source {HERE / 'clock_report.tcl'}")
    return "\n".join(lines) + "\n"


def parse_session(text, where, expected_macro_pins):
    clocks, ports, slews, macros, macro_hold = {}, {}, {}, {}, {}
    end = None
    for line in text.splitlines():
        if re.search(r"\[ERROR|^Error|^error", line):
            raise ReportError(f"{where}: {line.strip()}")
        if not line.startswith("clock_report: "):
            continue
        body = line[len("clock_report: "):]
        if match := CLOCK_LINE.match(body):
            clocks[match.group(1)] = {"sinks": int(match.group(2)), "insertion_min_ps": float(match.group(3)),
                                      "insertion_max_ps": float(match.group(4)), "skew_ps": float(match.group(5))}
        elif match := PORTS_LINE.match(body):
            ports[match.group(1)] = {"registers": int(match.group(2)), "mean_ps": float(match.group(3)),
                                     "below_ps": float(match.group(4)), "above_ps": float(match.group(5))}
        elif match := MACRO_LINE.match(body):
            macros[match.group(1)] = {"clock": match.group(2), "arrival_min_ps": float(match.group(3)),
                                      "arrival_max_ps": float(match.group(4))}
        elif match := MACRO_HOLD_LINE.match(body):
            macro_hold[match.group(1)] = {"pins": int(match.group(2)), "worst_hold_ps": float(match.group(3))}
        elif match := SLEW_LINE.match(body):
            slews[match.group(1)] = float(match.group(2))
        elif match := END_LINE.match(body):
            end = int(match.group(1))
        else:
            raise ReportError(f"{where}: unparsed line: {line.strip()}")
    if end is None:
        raise ReportError(f"{where}: the report has no end line")
    if not clocks:
        raise ReportError(f"{where}: no clock in the report")
    if not ports:
        raise ReportError(f"{where}: no port register in the report")
    if not slews or len(slews) != end:
        raise ReportError(f"{where}: {len(slews)} slews read, the report counted {end}")
    if len(macros) != expected_macro_pins:
        raise ReportError(f"{where}: {len(macros)} memory clock pins in the report, {expected_macro_pins} expected")
    return {"clocks": clocks, "ports": ports, "slews": slews, "macros": macros, "macro_hold": macro_hold}


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--odb")
    parser.add_argument("--spef")
    parser.add_argument("--estimate", action="store_true", help="placement estimate in place of a SPEF")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--corner", action="append", choices=sorted(CORNER_TAGS), required=True)
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--skip-ports", nargs="*", default=[])
    parser.add_argument("--window-ps", type=float)
    parser.add_argument("--macro-clock-pins", type=int, default=0, help="memory clock pins that the layout must have")
    parser.add_argument("--reference-means", nargs="*", default=[],
                        help="CORNER/CLOCK=PS: the port registers' mean arrival of a reference layout")
    parser.add_argument("--max-mean-shift-ps", type=float, help="largest shift of a mean from its reference")
    parser.add_argument("--tool", default="openroad")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not args.spef and not args.estimate:
        fail("give --spef, or --estimate for a layout before routing")
    os.makedirs(args.out, exist_ok=True)

    results = {}
    misses = []
    try:
        references = {}
        for text in args.reference_means:
            match = re.match(rf"^(SS|TT|FF)/(\S+)=({NUMBER})$", text)
            if not match:
                raise ReportError(f"--reference-means wants CORNER/CLOCK=PS, not {text}")
            references[(match.group(1), match.group(2))] = float(match.group(3))
        if references and args.max_mean_shift_ps is None:
            raise ReportError("--reference-means needs --max-mean-shift-ps")
        for mode_text in args.mode:
            if "=" not in mode_text:
                raise ReportError(f"--mode wants NAME=SDC, not {mode_text}")
            mode, sdc = mode_text.split("=", 1)
            sdc = need_file(sdc, f"SDC of mode {mode}")
            limits = clock_path_limits(sdc)
            for corner in args.corner:
                where = f"{mode}/{corner}"
                script = Path(args.out) / f"clock_{mode}_{corner}.tcl"
                script.write_text(session_script(args, sdc, corner))
                log = Path(args.out) / f"clock_{mode}_{corner}.log"
                try:
                    run = subprocess.run([args.tool, "-exit", str(script)], capture_output=True, text=True, timeout=3600)
                except FileNotFoundError:
                    raise ReportError(f"timer not found: {args.tool}")
                except subprocess.TimeoutExpired:
                    raise ReportError(f"{where}: the timer ran out of time")
                log.write_text(run.stdout + run.stderr)
                if run.returncode != 0:
                    raise ReportError(f"{where}: the timer exited {run.returncode}, see {log}")
                session = parse_session(run.stdout + run.stderr, where, args.macro_clock_pins)
                session["clock_path_limits_ps"] = limits
                results[where] = session

                limit = min(limits.values()) if limits else None
                over = {pin: slew for pin, slew in session["slews"].items() if limit is not None and slew > limit}
                worst_pin = max(session["slews"], key=session["slews"].get)
                print(f"{where}: clock-pin slew worst {session['slews'][worst_pin]:.1f} ps at {worst_pin} over "
                      f"{len(session['slews'])} pins, limit "
                      f"{'none in the SDC' if limit is None else f'{limit:.1f} ps'}")
                for pin, slew in sorted(over.items()):
                    misses.append(f"{where}: slew {slew:.1f} ps at {pin}, over {limit:.1f} ps")
                for clock, figures in session["clocks"].items():
                    print(f"{where}: {clock} insertion {figures['insertion_min_ps']:.1f} to "
                          f"{figures['insertion_max_ps']:.1f} ps, skew {figures['skew_ps']:.1f} ps, "
                          f"{figures['sinks']} registers")
                for pin, figures in sorted(session["macros"].items()):
                    clock = session["clocks"][figures["clock"]]
                    print(f"{where}: memory clock {pin} arrival {figures['arrival_min_ps']:.1f} to "
                          f"{figures['arrival_max_ps']:.1f} ps, {figures['arrival_max_ps'] - clock['insertion_min_ps']:+.1f} "
                          f"from the earliest and {figures['arrival_max_ps'] - clock['insertion_max_ps']:+.1f} from the "
                          f"latest register of {figures['clock']}")
                for cell, figures in sorted(session["macro_hold"].items()):
                    print(f"{where}: memory {cell} inputs, worst hold slack {figures['worst_hold_ps']:.1f} ps over "
                          f"{figures['pins']} pins")
                    if figures["worst_hold_ps"] < 0:
                        misses.append(f"{where}: hold slack {figures['worst_hold_ps']:.1f} ps at the inputs of {cell}")
                for clock, figures in session["ports"].items():
                    spread = max(figures["below_ps"], figures["above_ps"])
                    print(f"{where}: {clock} port registers {figures['registers']}, mean {figures['mean_ps']:.1f} ps, "
                          f"{figures['below_ps']:.1f} below and {figures['above_ps']:.1f} above")
                    if references:
                        if (corner, clock) not in references:
                            raise ReportError(f"{where}: no reference mean for {clock} at {corner}")
                        shift = figures["mean_ps"] - references[(corner, clock)]
                        figures["reference_mean_ps"] = references[(corner, clock)]
                        print(f"{where}: {clock} port registers' mean {shift:+.1f} ps from the reference "
                              f"{references[(corner, clock)]:.1f} ps")
                        if abs(shift) > args.max_mean_shift_ps:
                            misses.append(f"{where}: {clock} port registers' mean {shift:+.1f} ps from the reference, "
                                          f"over {args.max_mean_shift_ps:.1f} ps")
                    if args.window_ps is not None and spread > args.window_ps:
                        misses.append(f"{where}: {clock} port registers lie {spread:.1f} ps from their mean, "
                                      f"over {args.window_ps:.1f} ps")
    except ReportError as error:
        fail(str(error))

    (Path(args.out) / "clock_report.json").write_text(json.dumps(results, indent=1, sort_keys=True))
    for miss in misses:
        print(f"clock_report: over: {miss}")
    print(f"clock_report: {'FAIL' if misses else 'PASS'}, {len(results)} sessions, {len(misses)} over")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

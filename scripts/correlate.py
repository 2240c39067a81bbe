#!/usr/bin/env python3
"""Set the repair sessions' timing beside sign-off's, pin by pin, on one routed layout."""
import argparse
import pathlib
import sys

SESSIONS = ("before", "router", "after", "signoff")
MODES = ("func", "shift")


class CorrelationError(Exception):
    pass


def read_session(path):
    if not path.is_file():
        raise CorrelationError(f"missing session file {path}")
    figures = {"worst": {}, "setup": {}, "hold": {}, "slew": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in figures:
            raise CorrelationError(f"{path}:{number}: unparsed line: {line!r}")
        kind, name, value = fields
        try:
            figures[kind][name] = float(value)
        except ValueError:
            raise CorrelationError(f"{path}:{number}: not a number: {value!r}") from None
    for kind in figures:
        if not figures[kind]:
            raise CorrelationError(f"{path}: no {kind} lines")
    return figures


def read_signoff_slacks(path, side):
    """Worst slack per endpoint, in ps, from sign-off's facts file of one mode and corner."""
    if not path.is_file():
        raise CorrelationError(f"missing sign-off facts {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 6:
            raise CorrelationError(f"{path}: unparsed slack line: {line!r}")
        endpoint = fields[5]
        value = float(fields[4]) * 1000.0
        slacks[endpoint] = min(value, slacks.get(endpoint, value))
    if not slacks:
        raise CorrelationError(f"{path}: no {side} slack lines")
    return slacks


def read_signoff_slews(path):
    """Slew of each pin over its limit, in ps, from sign-off's slew report (it lists violators only)."""
    if not path.is_file():
        raise CorrelationError(f"missing sign-off report {path}")
    slews = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[-1] == "(VIOLATED)":
            slews[fields[0]] = float(fields[2]) * 1000.0
    return slews


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "~" * len(title), "", rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    return lines


def compare(reference, sessions, names):
    """Largest and mean difference of each session against the reference over the names."""
    summary = {}
    for label, figures in sessions.items():
        missing = [name for name in names if name not in figures]
        if missing:
            raise CorrelationError(f"{label}: {len(missing)} of the compared pins are missing, first {missing[0]}")
        deltas = [figures[name] - reference[name] for name in names]
        summary[label] = (max(deltas, key=abs), sum(deltas) / len(deltas))
    return summary


def fmt(value):
    return f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="sign-off run folder")
    parser.add_argument("--session", required=True, type=pathlib.Path, help="folder of the correlation sessions")
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    lines = ["ECO-to-sign-off correlation", "===========================", "",
             "Figures in ps. before: the repair session as the stages ran it (extraction left unread, scan",
             "constants in place). router: the router's own extraction read back, scan constants lifted for slews.",
             "after: as the stages run now (sign-off's extraction of the DEF read into each corner, scan constants",
             "lifted for slews). signoff: sign-off's timer on sign-off's layout and parasitics. Each delta is the",
             "session's figure less sign-off's.", ""]
    summary_rows = []
    for mode in MODES:
        sessions = {label: read_session(args.session / f"{mode}.{label}.tsv") for label in SESSIONS}
        setup = read_signoff_slacks(args.signoff / "timing" / mode / "SS" / "sta.tsv", "max")
        hold = read_signoff_slacks(args.signoff / "timing" / mode / "FF" / "sta.tsv", "min")
        slews = read_signoff_slews(args.signoff / "timing" / mode / "SS" / "max_slew.rpt")

        for kind, reference in (("setup", setup), ("hold", hold)):
            worst = sorted(reference, key=reference.get)[: args.count]
            figures = {label: sessions[label][kind] for label in SESSIONS}
            rows = []
            for name in worst:
                row = [name, f"{reference[name]:.1f}"]
                for label in SESSIONS:
                    value = figures[label].get(name)
                    row.append("missing" if value is None else fmt(value - reference[name]))
                rows.append(row)
            corner = "SS" if kind == "setup" else "FF"
            lines += table(f"{mode}, {kind} at {corner}, worst {len(worst)} endpoints of sign-off",
                           ["endpoint", "sign-off", *SESSIONS], rows)
            for label, (largest, mean) in compare(reference, figures, worst).items():
                summary_rows.append([mode, f"{kind} {corner}", label, fmt(largest), fmt(mean)])

        # sign-off's report lists only pins over the limit, so the 50 worst pins come from sign-off's timer
        # on its own layout, which must first agree with each pin that sign-off lists
        timer = sessions["signoff"]["slew"]
        for name, value in slews.items():
            if name not in timer or abs(timer[name] - value) > 0.05:
                raise CorrelationError(f"{mode}: sign-off's timer reads {timer.get(name)} ps at {name}, sign-off {value}")
        worst = sorted(timer, key=timer.get, reverse=True)[: args.count]
        rows = []
        for name in worst:
            row = [name, f"{timer[name]:.1f}", "yes" if name in slews else ""]
            for label in ("before", "router", "after"):
                value = sessions[label]["slew"].get(name)
                row.append("missing" if value is None else fmt(value - timer[name]))
            rows.append(row)
        lines += table(f"{mode}, slew at SS, worst {len(worst)} pins of sign-off's timer",
                       ["pin", "slew", "listed", "before", "router", "after"], rows)
        figures = {label: sessions[label]["slew"] for label in ("before", "router", "after")}
        for label, (largest, mean) in compare(timer, figures, worst).items():
            summary_rows.append([mode, "slew SS", label, fmt(largest), fmt(mean)])
        for label in SESSIONS:
            worst_figures = sessions[label]["worst"]
            summary_rows.append([mode, "worst setup / hold", label,
                                 f"{worst_figures['setup']:.1f}", f"{worst_figures['hold']:.1f}"])

    summary = table("Summary", ["mode", "figure", "session", "largest delta", "mean delta"], summary_rows)
    summary[-2:-2] = []
    lines[9:9] = summary + ["(for 'worst setup / hold' the last two columns are the session's worst setup and "
                            "hold slack, not deltas)", ""]
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    try:
        main()
    except CorrelationError as error:
        print(f"correlate: {error}", file=sys.stderr)
        sys.exit(1)

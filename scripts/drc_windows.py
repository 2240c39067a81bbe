#!/usr/bin/env python3
"""Which of the die's 10 um windows the sampled ASAP7 DRC deck of sign-off checked.

On a die of more than 36 windows, `signoff run ... --only drc` runs the deck on a
draw of them only (a fifth, at least 36; `--seed N` draws others). This script
reads one or more output folders of such runs (`--out FOLDER`), places every
window that a run cut (drc/window*.gds) on the die's grid, and writes a coverage
table: for each run its seed, date, the status of its drc check with the items
that did not pass, its time, the windows it checked and those that no earlier
run had checked; then the windows covered in all and those never checked, with
their coordinates in um.

The grid is the die's GDS outline (the bounding box of its top cell) cut into
ceil(width / 10 um) columns and ceil(height / 10 um) rows of equal size. A
window's GDS holds every shape that touches the window grown by the cut's
margin (0.6 um), each written whole, and the shapes of one tap cell near it. The
window is therefore the only cell of the grid whose grown box touches all of the
file's shapes but for a few lying within one tap's span; a file for which no
cell, or more than one, fits that is an error.

A window counts as checked only where the deck finished on it: its report
(window*.lyrdb) is a KLayout report on the top cell and its log says
"DECK FINISHED"; and the run counts only where report.json holds a drc check
that passed, or failed on `rule/NAME` items with the deck having run. Every
marker of the run's drc/violations.txt must touch one of the windows placed, as
the deck keeps no other. Anything else (no drc results, an unreadable report, a
check that could not run, a window that cannot be placed, markers off the
windows, a run of another GDS) stops the script with exit status 2 and a message
naming the folder. With --cut-only, a folder whose deck has not
run yet (or was stopped) is read for the windows it cut alone, as a preview:
those are never counted as covered.

Exit status: 0 when every run's drc check passed and every required window was
checked; 1 when the table was written but a run failed a rule or a required
window was never checked (each is printed as a MISS line); 2 on a bad input, as
above.

A run's seed is read from FOLDER@SEED, or from a folder named seed-N; the
release sign-off's own folder, run without --seed, is seed 0
(build/signoff/kasai_msg@0).

With --def and --lef (the macros' LEFs), each window's macro share is the part
of its area under the outlines of the placed blocks (LEF CLASS BLOCK, sized by
their SIZE and turned by their DEF orientation). A window with half or more of
its area outside the macros is a wired window, and the table lists the wired
windows never checked apart from the others. --choose reads the JSON files that
--cut-only wrote for screened seeds of the same GDS and picks the fewest of
those seeds whose draws hold every wired window not yet checked that any screen
holds. The search starts from the greedy pick (the seed that adds the most,
then the next) and branches on the window that the fewest screens hold; should
it run too long, the greedy pick stands and the table says so. The wired
windows that no screen holds are listed.

A GDS written again from the same database differs from the first in its
write dates alone. --same-layout names such files: runs and screens of them
count as runs of --gds once every record of the two streams is shown to be the
same but the dates of BGNLIB and BGNSTR; a file that differs in any other
record stops the script.

A run given its build folder by an absolute path (-D build=/...) has a report
that names no input GDS, since sign-off records only the files under the
project's root. With --match-content such a run counts when every window file
holds the shapes of --gds inside its window, on every layer that the file
holds and outside the macros' outlines (--def and --lef), where the cut adds
the blocks' LEF pins. The cut also draws the design's pins on their metal, so
a file may add to a metal the GDS's pin shapes of it (datatype 251) and
nothing else. The layers of --gds that a window file lacks are listed with the
run. A window that differs stops the script.

--require names windows that must be checked on this GDS, such as those whose
wiring an ECO changed, as cNrM or as files that list such names. The table
gives the run that first checked each of them, and every one left unchecked is
a MISS. --choose picks seeds for them, whatever their macro share, together
with the wired windows and also for them alone.
"""

import argparse
import datetime
import hashlib
import itertools
import json
import math
import re
import sys
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db
import numpy as np

WINDOW_UM = 10.0  # the deck's window side, as `signoff help decks` gives it
MARGIN_UM = 0.6  # how far past its window a cut reaches
TAP_SPAN_UM = 2.0  # shapes outside the grown window must fit in a box this size (the cut's one tap cell)
EDGE_UM = 0.001  # the cut rounds its grown window to the GDS's grid, and a shape that only meets its edge is in it
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
WINDOW_FILE = re.compile(r"^window(\d+)\.gds$")
GOOD_STATUS = ("pass", "fail")
WIRED_OUTSIDE = 0.5  # a window with at least this share of its area outside the macros is a wired one
SEARCH_NODES = 2_000_000  # past this many steps the search for the fewest seeds stops and the greedy pick stands
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}  # GDSII records whose body is twelve date fields and nothing else
PIN_DATATYPE = 251  # the kit's GDS layer map puts a metal's pin shapes on this datatype
BLOCK_ORIENTS = {"N": False, "S": False, "FN": False, "FS": False, "E": True, "W": True, "FE": True, "FW": True}


class BadInput(Exception):
    pass


def gds_records(data):
    at = 0
    while at + 4 <= len(data):
        size = int.from_bytes(data[at:at + 2], "big")
        if size < 4:
            return
        yield at, data[at + 2], data[at:at + size]
        at += size


def same_but_dates(path, other):
    """None when the two GDS streams hold the same records but the dates of BGNLIB and BGNSTR, else the first difference."""
    try:
        first, second = Path(path).read_bytes(), Path(other).read_bytes()
    except OSError as error:
        return f"unreadable ({error})"
    for count, (one, two) in enumerate(itertools.zip_longest(gds_records(first), gds_records(second)), 1):
        if one is None or two is None:
            return f"one stream ends at record {count}, the other goes on"
        (at, kind, record), (_, other_kind, other_record) = one, two
        if kind != other_kind or len(record) != len(other_record):
            return f"record {count} at byte {at} is of type {kind:#04x} against {other_kind:#04x}, length {len(record)} against {len(other_record)}"
        if record != other_record and (kind not in DATED_RECORDS or len(record) != 28):
            return f"record {count} at byte {at} (type {kind:#04x}) differs"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Grid:
    """The die's windows: columns from the left, rows from the bottom."""

    def __init__(self, gds, top):
        layout = db.Layout()
        try:
            layout.read(str(gds))
        except RuntimeError as error:
            raise BadInput(f"{gds}: not a readable GDS: {str(error)[:200]}") from None
        if not layout.has_cell(top) or layout.cell(top).bbox().empty():
            raise BadInput(f"{gds}: no cell {top} with shapes")
        box = layout.cell(top).dbbox()
        self.outline = (box.left, box.bottom, box.right, box.top)
        self.columns = math.ceil(box.width() / WINDOW_UM - 1e-9)
        self.rows = math.ceil(box.height() / WINDOW_UM - 1e-9)
        self.xs = np.linspace(box.left, box.right, self.columns + 1)
        self.ys = np.linspace(box.bottom, box.top, self.rows + 1)
        self.sha = sha256(gds)
        self.gds = gds
        self.layout, self.cell = layout, layout.cell(top)
        self.same_layout = {}

    def accept(self, others):
        """Takes other writes of the same layout, whose runs and screens then count."""
        for other in others:
            if problem := same_but_dates(self.gds, other):
                raise BadInput(f"{other}: not the same layout as {self.gds} apart from its dates: {problem}")
            self.same_layout[sha256(other)] = str(other)

    @property
    def shas(self):
        return {self.sha} | set(self.same_layout)

    @property
    def total(self):
        return self.columns * self.rows

    def box(self, window):
        column, row = window
        return (self.xs[column], self.ys[row], self.xs[column + 1], self.ys[row + 1])

    def place(self, path):
        """The (column, row) of a window file, or BadInput."""
        layout = db.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            raise BadInput(f"{path}: not a readable GDS: {str(error)[:200]}") from None
        tops = layout.top_cells()
        if len(tops) != 1:
            raise BadInput(f"{path}: {len(tops)} top cells, not one; cannot place the window")
        boxes = []
        for layer in layout.layer_indexes():
            shapes = tops[0].begin_shapes_rec(layer)
            while not shapes.at_end():
                found = shapes.shape().bbox().transformed(shapes.trans())
                boxes.append((found.left, found.bottom, found.right, found.top))
                shapes.next()
        if not boxes:
            raise BadInput(f"{path}: holds no shape; cannot place the window")
        shapes = np.array(boxes, float) * layout.dbu
        grow = MARGIN_UM + EDGE_UM
        across = (shapes[:, [0]] <= self.xs[1:] + grow) & (shapes[:, [2]] >= self.xs[:-1] - grow)
        up = (shapes[:, [1]] <= self.ys[1:] + grow) & (shapes[:, [3]] >= self.ys[:-1] - grow)
        touching = across.T.astype(np.int64) @ up.astype(np.int64)  # columns x rows: shapes each grown window touches
        order = np.argsort(-touching, axis=None, kind="stable")
        best = np.unravel_index(order[0], touching.shape)
        runner = touching.ravel()[order[1]] if touching.size > 1 else -1
        stray = shapes[~(across[:, best[0]] & up[:, best[1]])]
        if touching[best] == runner:
            raise BadInput(f"{path}: {int(touching[best])} of its {len(shapes)} shapes touch two or more windows alike; cannot place the window")
        if len(stray):
            span = (stray[:, 2].max() - stray[:, 0].min(), stray[:, 3].max() - stray[:, 1].min())
            if max(span) > TAP_SPAN_UM:
                raise BadInput(f"{path}: {len(stray)} of its {len(shapes)} shapes lie outside its best window {name(best)}, "
                               f"over {span[0]:.2f} x {span[1]:.2f} um, more than one tap; cannot place the window")
        return int(best[0]), int(best[1])


def name(window):
    return f"c{window[0]}r{window[1]}"


def seed_of(spec):
    folder, _, given = spec.partition("@")
    if given:
        if not re.fullmatch(r"-?\d+", given):
            raise BadInput(f"{spec}: the seed after @ is not a whole number")
        return Path(folder), int(given)
    found = re.fullmatch(r"seed-?(-?\d+)", Path(folder).name)
    if not found:
        raise BadInput(f"{folder}: no seed in its name (seed-N); give it as {folder}@SEED")
    return Path(folder), int(found.group(1))


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        checks = report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise BadInput(f"{folder}: unreadable report {path.name} ({type(error).__name__}: {error}); "
                       "a run that was stopped or never finished checks nothing") from None
    if not isinstance(checks, dict) or "drc" not in checks:
        raise BadInput(f"{folder}: report.json holds no drc check (checks: {', '.join(checks) if isinstance(checks, dict) else '?'})")
    return report


def judge_drc(folder, drc):
    """(status, items that did not pass, windows noted, die windows noted) of a drc check that passed or failed cleanly."""
    status, items = drc.get("status"), drc.get("items")
    if not isinstance(items, list) or not items:
        raise BadInput(f"{folder}: the drc check has no items; it judged nothing")
    missed = [item for item in items if item.get("status") != "pass"]
    broken = [item for item in missed if item.get("status") == "error" or item.get("name") == "run"]
    if broken:
        raise BadInput(f"{folder}: the drc check could not run ({broken[0].get('name')}: {str(broken[0].get('text'))[:300]}); "
                       "a check that can't run is never a pass")
    if status not in GOOD_STATUS:
        raise BadInput(f"{folder}: the drc check's status is {status!r}, neither pass nor fail")
    deck = [item for item in items if item.get("name") == "deck"]
    if not deck or deck[0].get("status") != "pass":
        raise BadInput(f"{folder}: the drc check has no passed 'deck' item, so the deck did not run to its end")
    if (status == "pass") != (not missed):
        raise BadInput(f"{folder}: the drc check's status {status!r} disagrees with its items")
    notes = [NOTE.search(note) for note in drc.get("notes", [])]
    noted = [(int(found.group(1)), int(found.group(2))) for found in notes if found]
    return status, missed, noted[0] if noted else None


def windows_cut(folder):
    drc = folder / "drc"
    files = sorted((int(WINDOW_FILE.match(path.name).group(1)), path) for path in drc.glob("window*.gds") if WINDOW_FILE.match(path.name))
    if not files:
        raise BadInput(f"{folder}: no drc results (no {drc}/window*.gds)")
    numbers = [number for number, _ in files]
    if numbers != list(range(len(numbers))):
        raise BadInput(f"{folder}: the window files are not window0 to window{len(numbers) - 1}")
    return [path for _, path in files]


def deck_finished(path, top):
    """Whether the deck ran to its end on one window file."""
    log, report = path.with_suffix(".log"), path.with_suffix(".lyrdb")
    try:
        if "DECK FINISHED" not in log.read_text(errors="replace"):
            return f"{log.name} does not say DECK FINISHED"
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        return f"{type(error).__name__}: {error}"
    if root.findtext("top-cell") != top or root.find("items") is None:
        return f"{report.name} is no report on {top}"
    return None


def run_date(folder):
    report = folder / "report.json"
    stamp = report.stat().st_mtime if report.exists() else (folder / "drc").stat().st_mtime
    return datetime.datetime.fromtimestamp(stamp, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def content_differs(path, window, grid, blocks):
    """(the first difference or None, the layers of the GDS with shapes in the window that the file lacks) between a
    window file and the GDS, inside the window and outside the blocks. Every drawn shape of the GDS must be in the
    file, and the file may add to a metal only the GDS's pin shapes of that metal, since the cut draws the DEF's pins."""
    layout = db.Layout()
    layout.read(str(path))
    if abs(layout.dbu - grid.layout.dbu) > 1e-12:
        return f"its database unit is {layout.dbu}, the GDS's {grid.layout.dbu}", []
    box = db.DBox(*grid.box(window)).to_itype(layout.dbu)
    area = db.Region(box) - db.Region([db.DBox(*block).to_itype(layout.dbu) for block in blocks])

    def gds_shapes(number, datatype):
        index = grid.layout.find_layer(number, datatype)
        return db.Region() if index is None else db.Region(grid.cell.begin_shapes_rec_overlapping(index, box)) & area

    held = {(info.layer, info.datatype) for info in layout.layer_infos()}
    lacking = [f"{info.layer}/{info.datatype}" for info in grid.layout.layer_infos()
               if (info.layer, info.datatype) not in held and not gds_shapes(info.layer, info.datatype).is_empty()]
    top = layout.top_cells()[0]
    for info in layout.layer_infos():
        theirs = gds_shapes(info.layer, info.datatype)
        mine = db.Region(top.begin_shapes_rec_overlapping(layout.find_layer(info), box)) & area
        difference = (theirs - mine) + (mine - theirs - gds_shapes(info.layer, PIN_DATATYPE))
        if not difference.is_empty():
            return (f"layer {info.layer}/{info.datatype} differs over {difference.area() * layout.dbu ** 2:.4f} um2 "
                    f"within {difference.bbox().to_dtype(layout.dbu)}"), lacking
    return None, lacking


def read_run(spec, grid, top, cut_only, blocks=None):
    folder, seed = seed_of(spec)
    if not folder.is_dir():
        raise BadInput(f"{folder}: no such folder")
    run = {"folder": str(folder), "seed": seed, "counted": not cut_only}
    if cut_only:
        run.update(status="cut only", missed=[], seconds=None, date=run_date(folder))
        files = windows_cut(folder)
    else:
        report = read_report(folder)
        if report.get("top") not in (None, top):
            raise BadInput(f"{folder}: a run on {report.get('top')}, not {top}")
        drc = report["checks"]["drc"]
        status, missed, noted = judge_drc(folder, drc)
        gds = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".gds")}
        if not gds and blocks is not None:
            run["lacking"] = set()
        elif not grid.shas & set(gds.values()):
            raise BadInput(f"{folder}: its report names no input GDS with the given GDS's content "
                           f"({', '.join(gds) or 'no GDS at all'}); a run of another layout")
        files = windows_cut(folder)
        for path in files:
            if problem := deck_finished(path, top):
                raise BadInput(f"{folder}: the deck did not finish on {path.name}: {problem}")
        expected = noted or (grid.total, grid.total)
        if expected != (len(files), grid.total):
            raise BadInput(f"{folder}: the drc check noted {expected[0]} of {expected[1]} windows, "
                           f"but the folder holds {len(files)} and the GDS's grid has {grid.total}")
        run.update(status=status, missed=missed, seconds=drc.get("seconds"), date=run_date(folder))
    windows = [grid.place(path) for path in files]
    if len(set(windows)) != len(windows):
        twice = sorted({name(w) for w in windows if windows.count(w) > 1})
        raise BadInput(f"{folder}: two window files place on the same window ({', '.join(twice)})")
    run["windows"] = windows
    if "lacking" in run:
        for path, window in zip(files, windows):
            problem, lacking = content_differs(path, window, grid, blocks)
            if problem:
                raise BadInput(f"{folder}: its report names no GDS, and {path.name} does not match the GDS in {name(window)}: {problem}")
            run["lacking"].update(lacking)
        run["lacking"] = sorted(run["lacking"], key=lambda layer: tuple(map(int, layer.split("/"))))
    if not cut_only:
        outside = markers_outside(folder, grid, windows)
        if outside:
            raise BadInput(f"{folder}: {outside[0]} markers of drc/violations.txt touch none of the windows placed, "
                           f"the first {outside[1]}; the windows are not where the deck ran")
    return run


def markers_outside(folder, grid, windows):
    """(count, first line) of the markers in violations.txt that touch no placed window: the deck keeps only those
    that touch their window, so every marker must lie on one of them."""
    path = folder / "drc" / "violations.txt"
    try:
        lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
        boxes = np.array([[float(value) for value in line[1:5]] for line in lines]).reshape(-1, 4)
    except (OSError, ValueError, IndexError) as error:
        raise BadInput(f"{folder}: unreadable {path.name} ({type(error).__name__}: {error})") from None
    if not len(boxes):
        return None
    inside = np.zeros(len(boxes), bool)
    for window in windows:
        x0, y0, x1, y1 = grid.box(window)
        inside |= (boxes[:, 0] <= x1 + EDGE_UM) & (boxes[:, 2] >= x0 - EDGE_UM) & (boxes[:, 1] <= y1 + EDGE_UM) & (boxes[:, 3] >= y0 - EDGE_UM)
    if inside.all():
        return None
    return int((~inside).sum()), " ".join(lines[int(np.argmin(inside))])


def signal_wires(def_path, grid):
    """Points of routed signal wires (NETS section, not SPECIALNETS) in each window, from the DEF."""
    counts, scale, inside = np.zeros((grid.columns, grid.rows), int), 1000.0, False
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and "(" in line and ("ROUTED" in line or "NEW" in line):
                x = y = None
                for px, py in point.findall(line.split("RECT")[0]):  # a RECT's points are offsets
                    x = x if px == "*" else int(px) / scale
                    y = y if py == "*" else int(py) / scale
                    if x is None or y is None:
                        continue
                    column = min(max(int(np.searchsorted(grid.xs, x, "right")) - 1, 0), grid.columns - 1)
                    row = min(max(int(np.searchsorted(grid.ys, y, "right")) - 1, 0), grid.rows - 1)
                    counts[column, row] += 1
    return counts


def block_sizes(lefs):
    """{master: (width, height) in um} of the CLASS BLOCK macros in the LEF files."""
    sizes = {}
    for path in lefs:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise BadInput(f"{path}: unreadable LEF ({error})") from None
        for found in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            master, body = found.group(1), found.group(2)
            if not re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                continue
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise BadInput(f"{path}: the block {master} has no SIZE; cannot lay its outline")
            sizes[master] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise BadInput(f"{', '.join(map(str, lefs))}: no CLASS BLOCK macro with a SIZE; give the macros' LEFs")
    return sizes


def macro_boxes(def_path, lefs, grid):
    """Outlines (x0, y0, x1, y1 in um) of the placed blocks, from the DEF's COMPONENTS and the blocks' LEF sizes."""
    sizes, scale, inside, entry, boxes = block_sizes(lefs), 1000.0, False, "", []
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                entry += " " + line.strip()
                if not entry.rstrip().endswith(";"):
                    continue
                fields, entry = entry.split(), ""
                if len(fields) < 3 or fields[0] != "-" or fields[2] not in sizes:
                    continue
                place = re.search(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", " ".join(fields))
                if not place or place.group(4) not in BLOCK_ORIENTS:
                    raise BadInput(f"{def_path}: the block {fields[1]} ({fields[2]}) is not placed; cannot lay its outline")
                width, height = sizes[fields[2]]
                if BLOCK_ORIENTS[place.group(4)]:
                    width, height = height, width
                x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
                left, bottom, right, top = grid.outline
                if x < left - EDGE_UM or y < bottom - EDGE_UM or x + width > right + EDGE_UM or y + height > top + EDGE_UM:
                    raise BadInput(f"{def_path}: the block {fields[1]} at ({x:.3f}, {y:.3f}) reaches outside the die")
                boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise BadInput(f"{def_path}: places none of the blocks {', '.join(sorted(sizes))}; the DEF and the LEFs disagree")
    return boxes


def macro_share(boxes, grid):
    """Share of each window's area under the blocks."""
    share = np.zeros((grid.columns, grid.rows))
    area = (grid.xs[1] - grid.xs[0]) * (grid.ys[1] - grid.ys[0])
    for x0, y0, x1, y1 in boxes:
        across = np.clip(np.minimum(grid.xs[1:], x1) - np.maximum(grid.xs[:-1], x0), 0, None)
        up = np.clip(np.minimum(grid.ys[1:], y1) - np.maximum(grid.ys[:-1], y0), 0, None)
        share += np.outer(across, up) / area
    return np.clip(share, 0.0, 1.0)


def window_of(label, grid):
    """The (column, row) of a name cNrM on the grid, or None."""
    found = re.fullmatch(r"c(\d+)r(\d+)", label)
    if not found or int(found.group(1)) >= grid.columns or int(found.group(2)) >= grid.rows:
        return None
    return int(found.group(1)), int(found.group(2))


def read_required(items, grid):
    """The windows that --require names, given as cNrM or as files of such names (# starts a comment)."""
    required = set()
    for item in items:
        if re.fullmatch(r"c\d+r\d+", item):
            labels, source = [item], "--require"
        else:
            try:
                labels = " ".join(line.split("#")[0] for line in Path(item).read_text().splitlines()).split()
            except OSError as error:
                raise BadInput(f"{item}: neither a window (cNrM) nor a readable list of windows ({error})") from None
            if not labels:
                raise BadInput(f"{item}: a list of required windows that names none")
            source = item
        for label in labels:
            window = window_of(label, grid)
            if window is None:
                raise BadInput(f"{source}: {label} is no window of the {grid.columns} x {grid.rows} grid")
            required.add(window)
    return sorted(required)


def read_screens(paths, grid):
    """{seed: windows} of the screened seeds in --cut-only JSON files of the same GDS."""
    screens = {}
    for path in paths:
        try:
            data = json.loads(Path(path).read_text())
            sha, runs = data["grid"]["gds_sha256"], data["runs"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise BadInput(f"{path}: unreadable screen ({type(error).__name__}: {error})") from None
        if sha not in grid.shas:
            raise BadInput(f"{path}: a screen of another GDS (SHA-256 {str(sha)[:12]}..., not {grid.sha[:12]}...)")
        for run in runs:
            if run.get("counted", True):
                raise BadInput(f"{path}: seed {run.get('seed')} is a counted run, not a screen; give it as a folder")
            windows = [window_of(label, grid) for label in run["windows"]]
            if None in windows:
                label = run["windows"][windows.index(None)]
                raise BadInput(f"{path}: seed {run.get('seed')} names {label}, no window of the grid")
            screens[int(run["seed"])] = set(windows)
    return screens


def greedy(options, left):
    """Seeds taken one at a time for the most windows of left that each adds."""
    left, picks = set(left), []
    while left:
        best = max(sorted(options), key=lambda seed: len(options[seed] & left))
        picks.append((best, sorted(options[best] & left)))
        left -= options[best]
    return picks


def choose(screens, target, runs):
    """The fewest screened seeds whose draws hold every target window that a screen holds, in the order of what each
    adds; the target windows that no screen holds; and whether the search ran to its end (else the greedy pick)."""
    ran = {run["seed"] for run in runs}
    options = {seed: frozenset(windows) & set(target) for seed, windows in screens.items() if seed not in ran}
    options = {seed: windows for seed, windows in options.items() if windows}
    reachable = frozenset().union(*options.values())
    best, nodes = [seed for seed, _ in greedy(options, reachable)], 0

    def search(left, chosen):
        nonlocal best, nodes
        nodes += 1
        if nodes > SEARCH_NODES:
            return
        if not left:
            best = list(chosen) if len(chosen) < len(best) else best
            return
        largest = max(len(windows & left) for windows in options.values())
        if len(chosen) + -(-len(left) // largest) >= len(best):
            return
        window = min(sorted(left), key=lambda window: sum(window in windows for windows in options.values()))
        holders = sorted((seed for seed in options if window in options[seed]), key=lambda seed: (-len(options[seed] & left), seed))
        for seed in holders:
            search(left - options[seed], chosen + [seed])

    search(reachable, [])
    picks = greedy({seed: options[seed] for seed in best}, reachable)
    return picks, sorted(set(target) - reachable), nodes <= SEARCH_NODES


def table(runs, grid, wires, share=None):
    lines, seen = [], {}
    lines.append(f"die {grid.outline[2] - grid.outline[0]:.2f} x {grid.outline[3] - grid.outline[1]:.2f} um: "
                 f"{grid.columns} columns x {grid.rows} rows = {grid.total} windows of "
                 f"{grid.xs[1] - grid.xs[0]:.3f} x {grid.ys[1] - grid.ys[0]:.3f} um; cN rM is column N from the left, row M from the bottom")
    for sha, other in grid.same_layout.items():
        lines.append(f"the same layout, with other dates: {other} (SHA-256 {sha[:12]}...); its runs and screens count")
    lines.append("")
    lines.append(f"{'seed':>6}  {'date':<20} {'drc':<9} {'s':>7} {'checked':>7} {'new':>4} {'total':>5}  items not passed")
    for run in runs:
        new = [w for w in run["windows"] if w not in seen] if run["counted"] else []
        for window in new:
            seen[window] = run["seed"]
        items = "; ".join(item.get("name", "?") for item in run["missed"]) or "-"
        seconds = f"{run['seconds']:.0f}" if run["seconds"] is not None else "-"
        counted = "" if run["counted"] else "  (cut only, not counted)"
        if "lacking" in run:
            counted += f"  (no GDS in its report; its windows match the GDS; layers left out of the cut: {' '.join(run['lacking']) or 'none'})"
        lines.append(f"{run['seed']:>6}  {run['date']:<20} {run['status']:<9} {seconds:>7} {len(run['windows']):>7} "
                     f"{len(new):>4} {len(seen):>5}  {items}{counted}")
        run["new"] = new
    lines.append("")
    for run in runs:
        lines.append(f"seed {run['seed']} ({run['folder']}), {len(run['windows'])} windows"
                     f"{'' if run['counted'] else ' cut, not checked'}: {' '.join(name(w) for w in sorted(run['windows']))}")
        if run["counted"]:
            lines.append(f"  new: {' '.join(name(w) for w in sorted(run['new'])) or 'none'}")
    never = [(c, r) for c in range(grid.columns) for r in range(grid.rows) if (c, r) not in seen]
    lines.append("")
    lines.append(f"covered: {len(seen)} of {grid.total} windows; never checked: {len(never)}")
    for window in never:
        x0, y0, x1, y1 = grid.box(window)
        extra = f"  signal wire points {wires[window]}" if wires is not None else ""
        extra += f"  macro {100 * share[window]:.0f}%" if share is not None else ""
        lines.append(f"  never {name(window):<7} x {x0:7.3f} .. {x1:7.3f}  y {y0:7.3f} .. {y1:7.3f}{extra}")
    lines.append("")
    lines.append("map: the seed of the first run that checked each window, '.' for never; top row first")
    for row in reversed(range(grid.rows)):
        cells = [str(seen[(column, row)]) if (column, row) in seen else "." for column in range(grid.columns)]
        lines.append(f"  r{row:<3}" + "".join(f"{cell:>6}" for cell in cells))
    lines.append("      " + "".join(f"{'c' + str(column):>6}" for column in range(grid.columns)))
    if wires is not None:
        checked = [wires[w] for w in seen]
        unchecked = [wires[w] for w in never]
        lines.append("")
        lines.append(f"signal wire points per window (DEF): checked median {np.median(checked) if checked else 0:.0f}, "
                     f"never checked median {np.median(unchecked) if unchecked else 0:.0f}; "
                     f"die median {np.median(wires):.0f}, max {wires.max()}")
    if share is not None:
        wired = [w for w in never if 1 - share[w] >= WIRED_OUTSIDE - 1e-9]
        total = int((1 - share >= WIRED_OUTSIDE - 1e-9).sum())
        lines.append("")
        lines.append(f"wired windows (half or more of the area outside the macros): {total} of {grid.total}; "
                     f"never checked: {len(wired)}: {' '.join(name(w) for w in wired) or 'none'}")
        lines.append(f"windows mostly under a macro never checked: {len(never) - len(wired)}: "
                     f"{' '.join(name(w) for w in never if w not in wired) or 'none'}")
    return "\n".join(lines) + "\n", seen, never


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("folders", nargs="*", metavar="FOLDER[@SEED]", help="sign-off output folders of drc runs, in the order they ran")
    parser.add_argument("--gds", required=True, help="the GDS that the runs checked; its outline lays the grid")
    parser.add_argument("--top", default="kasai_msg", help="the top cell (default kasai_msg)")
    parser.add_argument("--def", dest="def_path", help="the DEF of the same layout: adds each never-checked window's signal wire points")
    parser.add_argument("--lef", nargs="+", default=[], help="the macros' LEFs, with --def: adds each window's macro share")
    parser.add_argument("--choose", nargs="+", metavar="JSON", help="--cut-only JSON files of screened seeds: picks seeds "
                        "that cover the wired windows not yet checked (needs --def and --lef)")
    parser.add_argument("--same-layout", action="append", default=[], metavar="GDS", help="another write of --gds, the same "
                        "but for its dates, whose runs and screens count too (may be given more than once)")
    parser.add_argument("--match-content", action="store_true", help="count a run whose report names no GDS when its "
                        "window files hold the GDS's shapes outside the macros (needs --def and --lef)")
    parser.add_argument("--require", nargs="+", default=[], metavar="WINDOW", help="windows that must be checked, as cNrM "
                        "or files listing them: each is reported, one never checked is a MISS, and --choose picks seeds for them too")
    parser.add_argument("--cut-only", action="store_true", help="only place the windows that each folder cut; counts nothing (a preview for choosing seeds)")
    parser.add_argument("--json", help="also write the runs and coverage to this file")
    parser.add_argument("-o", "--output", help="write the table here as well as to standard output")
    args = parser.parse_args(argv)
    try:
        if not args.folders and not args.choose:
            raise BadInput("no folders of runs, and nothing to choose from")
        if args.lef and not args.def_path:
            raise BadInput("--lef needs --def, which places the macros")
        if args.match_content and not args.lef:
            raise BadInput("--match-content needs --def and --lef, since the cut adds the macros' LEF pins")
        if args.choose and not args.lef:
            raise BadInput("--choose needs --def and --lef, which tell the wired windows")
        for spec in args.folders:  # the cheap checks first, so that a bad folder fails before the GDS is read
            folder, _ = seed_of(spec)
            if not folder.is_dir():
                raise BadInput(f"{folder}: no such folder")
            if not args.cut_only:
                report = read_report(folder)
                judge_drc(folder, report["checks"]["drc"])
            windows_cut(folder)
        grid = Grid(args.gds, args.top)
        grid.accept(args.same_layout)
        blocks = macro_boxes(args.def_path, args.lef, grid) if args.lef else None
        runs = [read_run(spec, grid, args.top, args.cut_only, blocks if args.match_content else None) for spec in args.folders]
        wires = signal_wires(args.def_path, grid) if args.def_path else None
        share = macro_share(blocks, grid) if args.lef else None
        screens = read_screens(args.choose, grid) if args.choose else None
        required = read_required(args.require, grid)
    except BadInput as error:
        print(f"drc_windows: error: {error}", file=sys.stderr)
        return 2
    text, seen, never = table(runs, grid, wires, share)
    unmet = [w for w in required if w not in seen]
    if required:
        text += f"\nrequired windows: {len(required)}; checked: {len(required) - len(unmet)}; "
        text += f"never checked: {len(unmet)}: {' '.join(name(w) for w in unmet) or 'none'}\n"
        for window in required:
            extra = f"  macro {100 * share[window]:.0f}%" if share is not None else ""
            text += f"  required {name(window):<7} {f'seed {seen[window]}' if window in seen else 'never checked'}{extra}\n"
    if screens is not None:
        target = [w for w in never if 1 - share[w] >= WIRED_OUTSIDE - 1e-9]
        target += [w for w in unmet if w not in target]
        picks, left, fewest = choose(screens, target, runs)
        text += f"\nchoose from {len(screens)} screened seeds for the {len(target)} wired or required windows never checked "
        text += "(the fewest seeds):\n" if fewest else f"(the search stopped after {SEARCH_NODES} steps, so the greedy pick):\n"
        for seed, windows in picks:
            text += f"  seed {seed} adds {len(windows)}: {' '.join(name(w) for w in windows)}\n"
        text += f"choose: seeds {' '.join(str(seed) for seed, _ in picks) or 'none'}; in no screen: {' '.join(name(w) for w in left) or 'none'}\n"
        if required:
            picks, left, fewest = choose(screens, unmet, runs)
            text += f"choose for the required windows alone: seeds {' '.join(str(seed) for seed, _ in picks) or 'none'}"
            text += f"; in no screen: {' '.join(name(w) for w in left) or 'none'}{'' if fewest else ' (the greedy pick)'}\n"
    sys.stdout.write(text)
    if args.output:
        Path(args.output).write_text(text)
    if args.json:
        Path(args.json).write_text(json.dumps({
            "grid": {"outline_um": grid.outline, "columns": grid.columns, "rows": grid.rows, "gds_sha256": grid.sha,
                     "same_layout_sha256": sorted(grid.same_layout)},
            "runs": [{key: run[key] for key in ("folder", "seed", "date", "status", "seconds", "counted")}
                     | ({"matched_by_content": True, "layers_not_compared": run["lacking"]} if "lacking" in run else {})
                     | {"missed": [item.get("name") for item in run["missed"]], "windows": [name(w) for w in run["windows"]],
                        "new": [name(w) for w in run["new"]]} for run in runs],
            "covered": sorted(name(w) for w in seen), "never": [name(w) for w in never],
            "required": [name(w) for w in required], "required_never": [name(w) for w in unmet]}
            | ({"macro_share": {name((c, r)): round(float(share[c, r]), 4) for c in range(grid.columns) for r in range(grid.rows)}}
               if share is not None else {}), indent=1) + "\n")
    misses = [(run, item) for run in runs for item in run["missed"]]
    for run, item in misses:
        print(f"drc_windows: MISS seed {run['seed']}: {item.get('name')}: {item.get('text')}")
    for window in unmet:
        print(f"drc_windows: MISS required window {name(window)}: never checked")
    if args.cut_only:
        print("drc_windows: cut only: these windows are not checked and count toward nothing")
    return 1 if misses or unmet else 0


if __name__ == "__main__":
    sys.exit(main())

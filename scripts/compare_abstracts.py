#!/usr/bin/env python3
"""Compares the LEF abstract of a candidate block with that of a reference."""

import argparse
import collections
import decimal
import re
import sys

TOKEN = re.compile(r'"[^"]*"|#.*|[^\s;]+|;')

DIRECTIONS = {"INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}

# statements that are read but never compared
SKIPPED_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS"}
LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
MACRO_STATEMENTS = {"FOREIGN", "SITE", "EEQ", "LEQ", "SOURCE", "FIXEDMASK", "POWER", "PROPERTY"}
OBSTRUCTION_SHAPES = {"RECT", "POLYGON", "PATH", "VIA"}
OBSTRUCTION_STATEMENTS = {"LAYER", "WIDTH"} | OBSTRUCTION_SHAPES


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        try:
            with open(path) as stream:
                text = stream.read()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"{path}: cannot read: {error}")
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            self.items.extend((token, number) for token in TOKEN.findall(line) if not token.startswith("#"))
        self.position = 0

    def error(self, message, number=None):
        if number is None:
            number = self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0
        return LefError(f"{self.path}:{number}: {message}")

    def next(self):
        if self.position >= len(self.items):
            raise self.error("unexpected end of file")
        token, number = self.items[self.position]
        self.position += 1
        return token, number

    def done(self):
        return self.position >= len(self.items)

    def statement(self, keyword, number):
        words = []
        while True:
            token, _ = self.next()
            if token == ";":
                return words
            if token == "END":
                raise self.error(f"{keyword} statement has no closing ';'", number)
            words.append(token)

    def block_end(self, name):
        while True:
            token, number = self.next()
            if token == "END":
                closing, _ = self.next()
                if closing == name:
                    return


class Macro:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.pins = {}
        self.obstructions = collections.Counter()
        self.skipped = collections.Counter()


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        # USE defaults to SIGNAL in LEF
        self.use = "SIGNAL"
        self.shapes = collections.Counter()


def number_value(tokens, text, units, number):
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise tokens.error(f"'{text}' is not a number", number)
    if not value.is_finite():
        raise tokens.error(f"'{text}' is not a number", number)
    if units and (value * units) != (value * units).to_integral_value():
        raise tokens.error(f"{text} is off the grid of {units} database units per micron", number)
    return value


def read_port(tokens, pin, units):
    layer = None
    while True:
        token, number = tokens.next()
        if token == "END":
            return
        words = tokens.statement(token, number)
        if token == "LAYER" and len(words) == 1:
            layer = words[0]
        elif token == "RECT" and len(words) == 4:
            if layer is None:
                raise tokens.error(f"pin {pin.name}: RECT before any LAYER", number)
            x1, y1, x2, y2 = (number_value(tokens, word, units, number) for word in words)
            pin.shapes[(layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))] += 1
        else:
            raise tokens.error(f"pin {pin.name}: port statement not understood: {' '.join([token] + words)}", number)


def read_pin(tokens, macro, name, units):
    if name in macro.pins:
        raise tokens.error(f"pin {name} is defined twice")
    pin = Pin(name)
    while True:
        token, number = tokens.next()
        if token == "END":
            closing, _ = tokens.next()
            if closing != name:
                raise tokens.error(f"pin {name} closed by END {closing}", number)
            macro.pins[name] = pin
            return
        if token == "PORT":
            read_port(tokens, pin, units)
            continue
        words = tokens.statement(token, number)
        if token == "DIRECTION" and " ".join(words) in DIRECTIONS:
            pin.direction = " ".join(words)
        elif token == "USE" and " ".join(words) in USES:
            pin.use = words[0]
        elif token == "SHAPE" or token.startswith("ANTENNA"):
            macro.skipped[f"pin {token}"] += 1
        else:
            raise tokens.error(f"pin {name}: statement not understood: {' '.join([token] + words)}", number)


def read_obstructions(tokens, macro):
    layer = None
    while True:
        token, number = tokens.next()
        if token == "END":
            return
        if token not in OBSTRUCTION_STATEMENTS:
            raise tokens.error(f"obstruction statement not understood: {token}", number)
        words = tokens.statement(token, number)
        if token == "LAYER":
            layer = words[0] if words else None
        elif token in OBSTRUCTION_SHAPES:
            macro.obstructions[layer if token != "VIA" else "VIA"] += 1


def read_macro(tokens, name, units):
    macro = Macro(name)
    while True:
        token, number = tokens.next()
        if token == "END":
            closing, _ = tokens.next()
            if closing != name:
                raise tokens.error(f"macro {name} closed by END {closing}", number)
            return macro
        if token == "PIN":
            pin_name, _ = tokens.next()
            read_pin(tokens, macro, pin_name, units)
            continue
        if token == "OBS":
            read_obstructions(tokens, macro)
            continue
        if token == "DENSITY":
            skip_density(tokens)
            macro.skipped["DENSITY"] += 1
            continue
        words = tokens.statement(token, number)
        if token in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
            if token in macro.fields:
                raise tokens.error(f"macro {name}: {token} given twice", number)
            macro.fields[token] = macro_field(tokens, token, words, units, number)
        elif token in MACRO_STATEMENTS:
            macro.skipped[token] += 1
        else:
            raise tokens.error(f"macro {name}: statement not understood: {' '.join([token] + words)}", number)


def skip_density(tokens):
    while True:
        token, _ = tokens.next()
        if token == "END":
            return


def macro_field(tokens, keyword, words, units, number):
    if keyword == "CLASS":
        return " ".join(words)
    if keyword == "SYMMETRY":
        return " ".join(sorted(words))
    if keyword == "ORIGIN" and len(words) == 2:
        return tuple(number_value(tokens, word, units, number) for word in words)
    if keyword == "SIZE" and len(words) == 3 and words[1] == "BY":
        return (number_value(tokens, words[0], units, number), number_value(tokens, words[2], units, number))
    raise tokens.error(f"{keyword} not understood: {' '.join(words)}", number)


def read_units(tokens):
    units = None
    while True:
        token, number = tokens.next()
        if token == "END":
            closing, _ = tokens.next()
            if closing != "UNITS":
                raise tokens.error(f"UNITS closed by END {closing}", number)
            return units
        words = tokens.statement(token, number)
        if token == "DATABASE" and len(words) == 2 and words[0] == "MICRONS":
            units = number_value(tokens, words[1], None, number)


def read_lef(path):
    tokens = Tokens(path)
    units = None
    macros = {}
    while not tokens.done():
        token, number = tokens.next()
        if token == "END":
            closing, _ = tokens.next()
            if closing != "LIBRARY":
                raise tokens.error(f"END {closing} outside any block", number)
            break
        if token == "UNITS":
            units = read_units(tokens)
        elif token == "MACRO":
            name, _ = tokens.next()
            if name in macros:
                raise tokens.error(f"macro {name} is defined twice", number)
            macros[name] = read_macro(tokens, name, units)
        elif token in SKIPPED_BLOCKS:
            name = "PROPERTYDEFINITIONS" if token == "PROPERTYDEFINITIONS" else tokens.next()[0]
            tokens.block_end(name)
        elif token in LIBRARY_STATEMENTS:
            tokens.statement(token, number)
        else:
            raise tokens.error(f"statement not understood: {token}", number)
    return macros


def pick_macro(path, macros, name):
    if name:
        if name not in macros:
            raise LefError(f"{path}: no macro {name} (holds {', '.join(sorted(macros)) or 'no macro'})")
        return macros[name]
    if not macros:
        raise LefError(f"{path}: no macro in the file")
    if len(macros) > 1:
        raise LefError(f"{path}: holds macros {', '.join(sorted(macros))}; name one with --macro")
    return next(iter(macros.values()))


def shape_text(shape):
    layer, *box = shape
    return f"{layer} ({' '.join(str(value) for value in box)})"


def field_text(value, joint=" "):
    if value is None:
        return "not given"
    if isinstance(value, tuple):
        return joint.join(str(item) for item in value)
    return value


def compare(reference, candidate):
    differences = []
    if reference.name != candidate.name:
        differences.append(f"macro name: reference {reference.name}, candidate {candidate.name}")

    # origin defaults to 0 0 in LEF, so a missing ORIGIN matches an explicit one at the origin
    defaults = {"ORIGIN": (decimal.Decimal(0), decimal.Decimal(0))}
    for keyword in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
        ours = reference.fields.get(keyword, defaults.get(keyword))
        theirs = candidate.fields.get(keyword, defaults.get(keyword))
        if ours != theirs:
            joint = " BY " if keyword == "SIZE" else " "
            differences.append(f"{keyword}: reference {field_text(ours, joint)}, candidate {field_text(theirs, joint)}")

    for name in sorted(reference.pins.keys() - candidate.pins.keys()):
        differences.append(f"pin {name}: in the reference, missing in the candidate")
    for name in sorted(candidate.pins.keys() - reference.pins.keys()):
        differences.append(f"pin {name}: in the candidate, missing in the reference")

    for name in sorted(reference.pins.keys() & candidate.pins.keys()):
        ours, theirs = reference.pins[name], candidate.pins[name]
        if ours.direction != theirs.direction:
            differences.append(f"pin {name}: DIRECTION reference {field_text(ours.direction)}, "
                               f"candidate {field_text(theirs.direction)}")
        if ours.use != theirs.use:
            differences.append(f"pin {name}: USE reference {ours.use}, candidate {theirs.use}")
        if ours.shapes != theirs.shapes:
            only_reference = sorted((ours.shapes - theirs.shapes).elements())
            only_candidate = sorted((theirs.shapes - ours.shapes).elements())
            text = [f"pin {name}: shapes differ"]
            text += [f"  only in the reference: {shape_text(shape)}" for shape in only_reference]
            text += [f"  only in the candidate: {shape_text(shape)}" for shape in only_candidate]
            differences.append("\n".join(text))
    return differences


def pin_edge(pin, size):
    """The die edge that a signal pin's shapes touch, and its place along that edge."""
    width, height = size
    edges = set()
    along = []
    for layer, x1, y1, x2, y2 in pin.shapes:
        touched = [edge for edge, hit in (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0),
                                          ("north", y2 == height)) if hit]
        if len(touched) != 1:
            return None, None
        edges.add(touched[0])
        along.append((x1 + x2) / 2 if touched[0] in ("north", "south") else (y1 + y2) / 2)
    if len(edges) != 1:
        return None, None
    return edges.pop(), sum(along) / len(along)


def straps(pin, size):
    """Width and centres of a supply pin's straps on each layer: the shapes that run the die's whole height or width."""
    width, height = size
    found = collections.defaultdict(lambda: (set(), []))
    for layer, x1, y1, x2, y2 in pin.shapes:
        if y1 == 0 and y2 == height and x2 - x1 < width:
            widths, centres = found[layer, "vertical"]
            widths.add(x2 - x1)
            centres.append((x1 + x2) / 2)
        elif x2 - x1 > width / 2 and y2 - y1 < height / 2:
            widths, centres = found[layer, "horizontal"]
            widths.add(y2 - y1)
            centres.append((y1 + y2) / 2)
    return {key: (widths, sorted(centres)) for key, (widths, centres) in found.items()}


def pitches(centres):
    return {centres[index + 1] - centres[index] for index in range(len(centres) - 1)}


def derivative(reference, candidate, size):
    """A derivative of the reference on an outline of its own: the given size, the same pins with each signal pin on
    its edge in the reference's order, and supply straps of the reference's layers, widths and pitches. Returns the
    failures and the differences that chip integration must know."""
    failures = []
    notes = []
    if candidate.fields.get("SIZE") != size:
        failures.append(f"SIZE: candidate {field_text(candidate.fields.get('SIZE'), ' BY ')}, "
                        f"the plan's {size[0]} BY {size[1]}")
    for name in sorted(reference.pins.keys() ^ candidate.pins.keys()):
        failures.append(f"pin {name}: in one abstract only")
    order = collections.defaultdict(list)
    moved = []
    for name in sorted(reference.pins.keys() & candidate.pins.keys()):
        ours, theirs = reference.pins[name], candidate.pins[name]
        if (ours.direction, ours.use) != (theirs.direction, theirs.use):
            failures.append(f"pin {name}: {ours.direction} {ours.use} in the reference, {theirs.direction} {theirs.use}")
        if ours.use in ("POWER", "GROUND"):
            continue
        edge, place = pin_edge(ours, reference.fields["SIZE"])
        new_edge, new_place = pin_edge(theirs, size)
        if edge is None or new_edge is None:
            failures.append(f"pin {name}: not on one edge of its die")
            continue
        if edge != new_edge:
            failures.append(f"pin {name}: on the {new_edge} edge, the reference's on the {edge} edge")
            continue
        order[edge].append((place, new_place, name))
        moved.append(abs(new_place - place))
    for edge, pins in sorted(order.items()):
        by_reference = [name for _, _, name in sorted(pins)]
        by_candidate = [name for _, _, name in sorted(pins, key=lambda pin: pin[1])]
        if by_reference != by_candidate:
            first = next(index for index, (a, b) in enumerate(zip(by_reference, by_candidate)) if a != b)
            failures.append(f"{edge} edge: pin {by_candidate[first]} stands where the reference has {by_reference[first]}")
        else:
            notes.append(f"{edge} edge: {len(pins)} pins in the reference's order, from "
                         f"{min(place for _, place, _ in pins)} to {max(place for _, place, _ in pins)} um in the "
                         f"candidate, from {min(place for place, _, _ in pins)} to {max(place for place, _, _ in pins)} um "
                         f"in the reference")
    if moved:
        notes.append(f"signal pins moved along their edge by {min(moved)} to {max(moved)} um")
    for name in sorted(name for name, pin in reference.pins.items() if pin.use in ("POWER", "GROUND")):
        if name not in candidate.pins:
            continue
        ours = straps(reference.pins[name], reference.fields["SIZE"])
        theirs = straps(candidate.pins[name], size)
        for key in sorted(ours.keys() | theirs.keys()):
            layer, direction = key
            if key not in ours or key not in theirs:
                failures.append(f"pin {name}: {direction} straps on {layer} in one abstract only")
                continue
            (widths, centres), (new_widths, new_centres) = ours[key], theirs[key]
            if widths != new_widths:
                failures.append(f"pin {name}: {direction} straps on {layer} {sorted(new_widths)} wide, "
                                f"the reference's {sorted(widths)}")
            if len(centres) > 1 and len(new_centres) > 1 and pitches(centres) != pitches(new_centres):
                failures.append(f"pin {name}: {direction} straps on {layer} at pitches {sorted(pitches(new_centres))}, "
                                f"the reference's {sorted(pitches(centres))}")
            notes.append(f"pin {name}: {len(new_centres)} {direction} straps on {layer}, the reference {len(centres)}")
    return failures, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro")
    parser.add_argument("--derivative", nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the candidate is a derivative on a die of this size (um): hold its pins to their edges "
                             "in the reference's order and its straps to the reference's layers, widths and pitches, "
                             "and list how it differs")
    args = parser.parse_args()

    try:
        reference = pick_macro(args.reference, read_lef(args.reference), args.macro)
        candidate = pick_macro(args.candidate, read_lef(args.candidate), args.macro)
    except LefError as error:
        print(f"compare_abstracts: {error}", file=sys.stderr)
        print("compare_abstracts: FAIL, the abstracts could not be compared", file=sys.stderr)
        return 2

    # a pin-less abstract would otherwise match another pin-less one
    for label, macro in (("reference", reference), ("candidate", candidate)):
        if not macro.pins:
            print(f"compare_abstracts: the {label} macro {macro.name} has no pins", file=sys.stderr)
            print("compare_abstracts: FAIL, the abstracts could not be compared", file=sys.stderr)
            return 2

    if args.derivative:
        size = tuple(decimal.Decimal(value) for value in args.derivative)
        failures, notes = derivative(reference, candidate, size)
        for note in notes:
            print(f"compare_abstracts: {note}")
        for failure in failures:
            print(f"compare_abstracts: {failure}")
        if failures:
            print(f"compare_abstracts: FAIL, {len(failures)} of the derivative's rules broken")
            return 1
        print("compare_abstracts: PASS, the candidate is a derivative of the reference on its own outline")
        return 0

    differences = compare(reference, candidate)
    for difference in differences:
        print(f"compare_abstracts: {difference}")

    shapes = sum(sum(pin.shapes.values()) for pin in reference.pins.values())
    supply = sorted(name for name, pin in reference.pins.items() if pin.use in ("POWER", "GROUND"))
    fields = ", ".join(f"{keyword} {field_text(reference.fields.get(keyword), ' BY ' if keyword == 'SIZE' else ' ')}"
                       for keyword in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"))
    print(f"compare_abstracts: reference {reference.name}: {fields}")
    print(f"compare_abstracts: reference {reference.name}: {len(reference.pins)} pins, {shapes} pin shapes, "
          f"supply pins {' '.join(supply) or 'none'}")
    print(f"compare_abstracts: obstructions not compared: reference {sum(reference.obstructions.values())} shapes, "
          f"candidate {sum(candidate.obstructions.values())} shapes")
    skipped = reference.skipped + candidate.skipped
    if skipped:
        print("compare_abstracts: statements not compared: "
              + ", ".join(f"{keyword} ({count})" for keyword, count in sorted(skipped.items())))

    if differences:
        print(f"compare_abstracts: FAIL, {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        return 1
    print("compare_abstracts: PASS, the candidate matches the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())

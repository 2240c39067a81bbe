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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro")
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

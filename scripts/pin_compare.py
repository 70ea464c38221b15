#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_compare.py : top LEF outline and pins against a reference
# -----------------------------------------------------------------------------
# python3 scripts/pin_compare.py REFERENCE.lef CANDIDATE.lef
# Exit 0 when outline and pins are equal, 1 on a difference, 2 when either file cannot be read in full.

import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SUPPLY_USES = {"POWER", "GROUND"}


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shape = None
        self.ports = 0
        self.rectangles = Counter()

    def supply(self):
        return self.use in SUPPLY_USES

    def layers(self):
        return sorted({layer for layer, _ in self.rectangles})


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.foreign = None
        self.pins = {}


def text_of(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def rectangle_text(rectangle):
    return " ".join(text_of(value) for value in rectangle)


# ---------------------------------------------------------------- reading
class Reader:
    def __init__(self, path):
        self.path = path
        self.line_number = 0

    def fail(self, message):
        raise LefError(f"{self.path} line {self.line_number}: {message}")

    def numbers(self, words, count):
        if len(words) != count:
            self.fail(f"expected {count} numbers in '{' '.join(words)}'")
        try:
            values = [Decimal(word) for word in words]
        except InvalidOperation:
            self.fail(f"not a number in '{' '.join(words)}'")
        if not all(value.is_finite() for value in values):
            self.fail(f"not a finite number in '{' '.join(words)}'")
        return values

    def statement(self, words, text):
        # Statements are read one a line, so one that runs over two lines stops the check instead of passing.
        if words[-1] != ";":
            self.fail(f"unparsed line '{text}'")
        return words[1:-1]

    def rectangle(self, words, text):
        values = self.numbers(self.statement(words, text), 4)
        x1, y1, x2, y2 = values
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def read(self):
        try:
            with open(self.path, encoding="utf-8") as stream:
                lines = stream.read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"{self.path}: {error}")

        macros = []
        state = "outside"
        macro = pin = None
        layer = None

        for self.line_number, raw in enumerate(lines, start=1):
            text = raw.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.replace(";", " ; ").split()
            keyword = words[0]

            if state == "outside":
                if keyword == "MACRO":
                    if len(words) != 2:
                        self.fail(f"unparsed line '{text}'")
                    macro = Macro(words[1])
                    macros.append(macro)
                    state = "macro"
                continue

            if state == "macro":
                if keyword == "SIZE":
                    arguments = self.statement(words, text)
                    if len(arguments) != 3 or arguments[1] != "BY":
                        self.fail(f"unparsed line '{text}'")
                    macro.size = tuple(self.numbers([arguments[0], arguments[2]], 2))
                elif keyword == "ORIGIN":
                    macro.origin = tuple(self.numbers(self.statement(words, text), 2))
                elif keyword == "FOREIGN":
                    arguments = self.statement(words, text)
                    if len(arguments) not in (1, 3, 4):
                        self.fail(f"unparsed line '{text}'")
                    point = self.numbers(arguments[1:3], 2) if len(arguments) > 1 else [Decimal(0), Decimal(0)]
                    orient = arguments[3] if len(arguments) == 4 else "N"
                    macro.foreign = (arguments[0], *point, orient)
                elif keyword in ("CLASS", "SYMMETRY", "SITE"):
                    self.statement(words, text)
                elif keyword == "PIN" and len(words) == 2:
                    if words[1] in macro.pins:
                        self.fail(f"pin {words[1]} is given twice")
                    pin = Pin(words[1])
                    macro.pins[pin.name] = pin
                    state = "pin"
                elif keyword == "OBS" and len(words) == 1:
                    state = "obs"
                elif keyword == "END" and words[1:] == [macro.name]:
                    state = "outside"
                else:
                    self.fail(f"unparsed line '{text}' in MACRO {macro.name}")
                continue

            if state == "pin":
                if keyword in ("DIRECTION", "USE", "SHAPE"):
                    arguments = self.statement(words, text)
                    if len(arguments) != 1:
                        self.fail(f"unparsed line '{text}' in PIN {pin.name}")
                    setattr(pin, keyword.lower(), arguments[0])
                elif keyword == "PORT" and len(words) == 1:
                    pin.ports += 1
                    layer = None
                    state = "port"
                elif keyword == "END" and words[1:] == [pin.name]:
                    if not pin.rectangles:
                        self.fail(f"pin {pin.name} has no rectangle")
                    state = "macro"
                else:
                    self.fail(f"unparsed line '{text}' in PIN {pin.name}")
                continue

            # port or obstruction geometry
            if keyword == "LAYER":
                arguments = self.statement(words, text)
                if len(arguments) != 1:
                    self.fail(f"unparsed line '{text}'")
                layer = arguments[0]
            elif keyword == "RECT":
                if layer is None:
                    self.fail(f"rectangle before any LAYER: '{text}'")
                rectangle = self.rectangle(words, text)
                if state == "port":
                    pin.rectangles[(layer, rectangle)] += 1
            elif keyword == "END" and len(words) == 1:
                state = "pin" if state == "port" else "macro"
                layer = None
            else:
                where = f"PIN {pin.name}" if state == "port" else f"OBS of MACRO {macro.name}"
                self.fail(f"unparsed line '{text}' in {where}")

        if state != "outside":
            self.fail(f"file ends inside MACRO {macro.name}")
        if not macros:
            raise LefError(f"{self.path}: no MACRO")
        if len(macros) > 1:
            raise LefError(f"{self.path}: {len(macros)} MACROs, the top LEF has one")
        macro = macros[0]
        if macro.size is None:
            raise LefError(f"{self.path}: MACRO {macro.name} has no SIZE")
        if not macro.pins:
            raise LefError(f"{self.path}: MACRO {macro.name} has no pins")
        return macro


# ---------------------------------------------------------------- comparing
def pin_summary(pin):
    kind = "supply" if pin.supply() else "signal"
    return f"{kind}, {pin.direction or 'no direction'}, {' '.join(pin.layers())}"


def compare_rectangles(name, reference, candidate):
    differences = []
    missing = reference.rectangles - candidate.rectangles
    extra = candidate.rectangles - reference.rectangles

    # same rectangle on another layer
    for layer, rectangle in sorted(missing.elements()):
        others = sorted(key for key, count in extra.items() if count > 0 and key[1] == rectangle)
        if others:
            other_layer = others[0][0]
            differences.append(f"pin {name}: rectangle {rectangle_text(rectangle)} on {layer} is on "
                               f"{other_layer} in the candidate")
            missing[(layer, rectangle)] -= 1
            extra[(other_layer, rectangle)] -= 1
    missing = +missing
    extra = +extra

    # moved on the same layer, paired in order
    for layer in sorted({key[0] for key in missing} | {key[0] for key in extra}):
        gone = sorted(rectangle for on_layer, rectangle in missing.elements() if on_layer == layer)
        added = sorted(rectangle for on_layer, rectangle in extra.elements() if on_layer == layer)
        for before, after in zip(gone, added):
            differences.append(f"pin {name}: {layer} rectangle {rectangle_text(before)} is "
                               f"{rectangle_text(after)} in the candidate")
        for before in gone[len(added):]:
            differences.append(f"pin {name}: {layer} rectangle {rectangle_text(before)} is missing from the candidate")
        for after in added[len(gone):]:
            differences.append(f"pin {name}: {layer} rectangle {rectangle_text(after)} is not in the reference")
    return differences


def format_foreign(foreign):
    if foreign is None:
        return "none"
    name, x, y, orient = foreign
    return f"{name} {text_of(x)} {text_of(y)} {orient}"


def compare(reference, candidate):
    differences = []

    # outline
    if reference.name != candidate.name:
        differences.append(f"outline: MACRO {reference.name}, candidate MACRO {candidate.name}")
    if reference.size != candidate.size:
        differences.append(f"outline: SIZE {' x '.join(map(text_of, reference.size))} um, candidate "
                           f"{' x '.join(map(text_of, candidate.size))} um")
    if reference.origin != candidate.origin:
        differences.append(f"outline: ORIGIN {' '.join(map(text_of, reference.origin))}, candidate "
                           f"{' '.join(map(text_of, candidate.origin))}")
    if reference.foreign != candidate.foreign:
        differences.append(f"outline: FOREIGN {format_foreign(reference.foreign)}, candidate "
                           f"{format_foreign(candidate.foreign)}")

    # pins
    for name in sorted(reference.pins.keys() - candidate.pins.keys()):
        differences.append(f"pin {name}: missing from the candidate ({pin_summary(reference.pins[name])})")
    for name in sorted(candidate.pins.keys() - reference.pins.keys()):
        differences.append(f"pin {name}: not in the reference ({pin_summary(candidate.pins[name])})")

    for name in sorted(reference.pins.keys() & candidate.pins.keys()):
        before = reference.pins[name]
        after = candidate.pins[name]
        for attribute in ("direction", "use", "shape"):
            if getattr(before, attribute) != getattr(after, attribute):
                differences.append(f"pin {name}: {attribute.upper()} {getattr(before, attribute)}, candidate "
                                   f"{getattr(after, attribute)}")
        if before.ports != after.ports:
            differences.append(f"pin {name}: {before.ports} PORTs, candidate {after.ports}")
        differences.extend(compare_rectangles(name, before, after))
    return differences


def main():
    if len(sys.argv) != 3:
        print("usage: pin_compare.py REFERENCE.lef CANDIDATE.lef", file=sys.stderr)
        return 2
    reference_path, candidate_path = sys.argv[1:]

    try:
        reference = Reader(reference_path).read()
        candidate = Reader(candidate_path).read()
    except LefError as error:
        print(f"pins: cannot compare, {error}", file=sys.stderr)
        return 2

    # A reference without both kinds of pin would pass a candidate on half the comparison.
    supplies = sum(pin.supply() for pin in reference.pins.values())
    signals = len(reference.pins) - supplies
    if not supplies or not signals:
        print(f"pins: cannot compare, {reference_path} has {signals} signal and {supplies} supply pins",
              file=sys.stderr)
        return 2

    differences = compare(reference, candidate)
    for line in differences:
        print(line)
    outline = " x ".join(map(text_of, reference.size))
    if differences:
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"pins: {len(differences)} {noun} between {reference_path} and {candidate_path}")
        return 1
    print(f"pins: {signals} signal and {supplies} supply pins, outline {outline} um, equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())

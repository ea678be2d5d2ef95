#!/usr/bin/env python3
"""BMRX abstract comparison"""

import argparse
import sys
from decimal import Decimal, InvalidOperation

HEADER_KEYS = ["VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE MICRONS"]
OUTLINE_KEYS = ["MACRO", "CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"]
PIN_KEYS = ["DIRECTION", "USE", "SHAPE"]


class LefError(Exception):
    """A LEF that the check can't read."""


def split_words(path):
    """The words of a LEF with their line numbers, without comments."""
    words = []
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except UnicodeDecodeError:
        raise LefError(f"{path}: the file is not text")
    for number, line in enumerate(lines, 1):
        position = 0
        while position < len(line):
            if line[position].isspace():
                position += 1
                continue
            if line[position] == "#":
                break
            if line[position] == '"':
                end = line.find('"', position + 1)
                if end < 0:
                    raise LefError(f"{path}:{number}: a string has no closing quote")
                end += 1
            else:
                end = position
                while end < len(line) and not line[end].isspace():
                    end += 1
            words.append((line[position:end], number))
            position = end
    return words


class Reader:
    """Walks the words of one LEF."""

    def __init__(self, path):
        self.path = path
        self.words = split_words(path)
        self.index = 0
        self.numbers = []

    def done(self):
        return self.index >= len(self.words)

    def fail(self, text):
        number = self.words[max(min(self.index, len(self.words)), 1) - 1][1] if self.words else 0
        raise LefError(f"{self.path}:{number}: {text}")

    def next(self):
        if self.done():
            self.fail("the file ends inside a statement or section")
        self.index += 1
        return self.words[self.index - 1][0]

    def line(self):
        return self.words[self.index - 1][1]

    def alone(self, keyword):
        """Fail if a section keyword has options on its line."""
        if not self.done() and self.words[self.index][1] == self.line():
            self.index += 1
            self.fail(f"{keyword} has options that the check does not know")

    def statement(self, keyword, lines=1):
        """Words up to the semicolon."""
        # A missing semicolon would swallow the next statement, so only
        # POLYGON may run over more than one line.
        first = self.line()
        values = []
        while True:
            word = self.next()
            if lines == 1 and self.line() != first:
                self.fail(f"{keyword} has no semicolon on its line")
            if word == ";":
                return values
            values.append(word)

    def number(self, word):
        try:
            value = Decimal(word)
        except InvalidOperation:
            self.fail(f"'{word}' is not a number")
        if not value.is_finite():
            self.fail(f"'{word}' is not a number")
        self.numbers.append((value, self.line()))
        return value

    def end(self, name):
        """END with the section's name, or a bare END."""
        line = self.line()
        if name is None:
            self.alone("END")
            return
        word = self.next()
        if word != name or self.line() != line:
            self.fail(f"END {word} closes the section {name}")


def once(record, key, value, reader):
    if key in record:
        reader.fail(f"{key} is given twice")
    record[key] = value


def shown(value):
    return "none" if value is None else value


def text_of(value):
    return f"{value.normalize():f}"


def read_units(reader, lef):
    while True:
        word = reader.next()
        if word == "END":
            reader.end("UNITS")
            return
        if word != "DATABASE":
            reader.fail(f"unknown statement '{word}' in UNITS")
        values = reader.statement(word)
        if len(values) != 2 or values[0] != "MICRONS" or not values[1].isdigit() or int(values[1]) == 0:
            reader.fail("DATABASE must be 'DATABASE MICRONS count ;'")
        once(lef["header"], "DATABASE MICRONS", values[1], reader)


def read_geometry(reader, section):
    """The shapes of a PORT or OBS, as (layer, kind, mask, points)."""
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            reader.end(None)
            return shapes
        if word == "LAYER":
            values = reader.statement(word)
            if len(values) != 1:
                reader.fail(f"LAYER {' '.join(values)} has options that the check does not know")
            layer = values[0]
            continue
        if word not in ("RECT", "POLYGON"):
            reader.fail(f"unknown statement '{word}' in {section}")
        if layer is None:
            reader.fail(f"{word} comes before any LAYER in {section}")
        values = reader.statement(word, lines=1 if word == "RECT" else 0)
        mask = None
        if values[:1] == ["MASK"]:
            if len(values) < 2 or not values[1].isdigit():
                reader.fail(f"{word} MASK needs a mask number")
            mask, values = int(values[1]), values[2:]
        numbers = [reader.number(value) for value in values]
        if word == "RECT":
            if len(numbers) != 4:
                reader.fail(f"RECT has {len(numbers)} numbers, expected 4")
            left, right = sorted(numbers[0::2])
            bottom, top = sorted(numbers[1::2])
            shapes.append((layer, "rectangle", mask, (left, bottom, right, top)))
        else:
            if len(numbers) % 2 or len(numbers) < 6:
                reader.fail(f"POLYGON has {len(numbers)} numbers, expected three points or more")
            shapes.append((layer, "polygon", mask, polygon_key(numbers)))


def polygon_key(numbers):
    """The points of a polygon from its lowest point, in the lower of its two directions."""
    points = list(zip(numbers[0::2], numbers[1::2]))
    if points[0] == points[-1]:
        points.pop()
    start = points.index(min(points))
    forward = points[start:] + points[:start]
    backward = [forward[0]] + forward[1:][::-1]
    return tuple(value for point in min(forward, backward) for value in point)


def read_pin(reader, name):
    pin = {"ports": []}
    while True:
        word = reader.next()
        if word == "END":
            reader.end(name)
            return pin
        if word in PIN_KEYS:
            once(pin, word, " ".join(reader.statement(word)), reader)
        elif word == "PORT":
            reader.alone(word)
            pin["ports"].append(read_geometry(reader, f"a PORT of {name}"))
        else:
            reader.fail(f"unknown statement '{word}' in PIN {name}")


def read_macro(reader, name):
    macro = {"MACRO": name, "pins": {}}
    while True:
        word = reader.next()
        if word == "END":
            reader.end(name)
            return macro
        if word in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            values = reader.statement(word)
            if not values:
                reader.fail(f"{word} is empty")
            if word == "FOREIGN":
                if len(values) not in (1, 3, 4):
                    reader.fail("FOREIGN must be 'FOREIGN name [x y [orientation]] ;'")
                values = [values[0]] + [text_of(reader.number(value)) for value in values[1:3]] + values[3:]
            elif word == "ORIGIN":
                if len(values) != 2:
                    reader.fail("ORIGIN must be 'ORIGIN x y ;'")
                values = [text_of(reader.number(value)) for value in values]
            elif word == "SIZE":
                if len(values) != 3 or values[1] != "BY":
                    reader.fail("SIZE must be 'SIZE width BY height ;'")
                values = [text_of(reader.number(values[0])), "BY", text_of(reader.number(values[2]))]
            elif word == "SYMMETRY":
                values = sorted(values)
            once(macro, word, " ".join(values), reader)
        elif word == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                reader.fail(f"PIN {pin} is given twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif word == "OBS":
            reader.alone(word)
            once(macro, "OBS", read_geometry(reader, "OBS"), reader)
        else:
            reader.fail(f"unknown statement '{word}' in MACRO {name}")


def read_lef(path):
    """Header and the one macro of an abstract."""
    reader = Reader(path)
    lef = {"header": {}, "macros": []}
    while not reader.done():
        word = reader.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            values = reader.statement(word)
            if len(values) != 1:
                reader.fail(f"{word} must have one value")
            once(lef["header"], word, values[0], reader)
        elif word == "UNITS":
            reader.alone(word)
            read_units(reader, lef)
        elif word == "MACRO":
            lef["macros"].append(read_macro(reader, reader.next()))
        elif word == "END":
            reader.end("LIBRARY")
            if not reader.done():
                reader.next()
                reader.fail("there is more after END LIBRARY")
        else:
            reader.fail(f"unknown statement '{word}'")

    # Grid and macro count
    if "DATABASE MICRONS" not in lef["header"]:
        raise LefError(f"{path}: there is no UNITS DATABASE MICRONS, so the database grid is unknown")
    grid = int(lef["header"]["DATABASE MICRONS"])
    for value, number in reader.numbers:
        if (value * grid) % 1:
            raise LefError(f"{path}:{number}: {text_of(value)} is off the grid of {grid} database units a micron")
    if len(lef["macros"]) != 1:
        raise LefError(f"{path}: there are {len(lef['macros'])} macros, expected 1")
    for key in ("CLASS", "SIZE"):
        if key not in lef["macros"][0]:
            raise LefError(f"{path}: the macro has no {key}")
    return lef


def counted(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def shape_text(shape):
    layer, kind, mask, points = shape
    mask_text = f" mask {mask}" if mask is not None else ""
    return f"{layer}{mask_text} {kind} {' '.join(text_of(value) for value in points)}"


def shape_changes(reference, new):
    """Lines for the shapes that are gone and the shapes that are new."""
    gone = sorted(set(reference) - set(new), key=shape_text)
    added = sorted(set(new) - set(reference), key=shape_text)
    if len(gone) == 1 and len(added) == 1 and gone[0][:3] == added[0][:3] and gone[0][1] == "rectangle":
        old_points, new_points = gone[0][3], added[0][3]
        if new_points[2] - new_points[0] == old_points[2] - old_points[0] and \
                new_points[3] - new_points[1] == old_points[3] - old_points[1]:
            return [f"{shape_text(gone[0])} moved by {text_of(new_points[0] - old_points[0])} "
                    f"{text_of(new_points[1] - old_points[1])} um to {shape_text(added[0])}"]
    return [f"{shape_text(shape)} is gone" for shape in gone] + [f"{shape_text(shape)} is new" for shape in added]


def compare(reference, new):
    """Differences that fail, and notes."""
    failures = []
    for key in HEADER_KEYS:
        if reference["header"].get(key) != new["header"].get(key):
            failures.append(f"header {key}: reference {shown(reference['header'].get(key))}, new {shown(new['header'].get(key))}")

    # Outline
    reference_macro, new_macro = reference["macros"][0], new["macros"][0]
    for key in OUTLINE_KEYS:
        if reference_macro.get(key) != new_macro.get(key):
            failures.append(f"outline {key}: reference {shown(reference_macro.get(key))}, new {shown(new_macro.get(key))}")

    # Pins
    reference_pins, new_pins = reference_macro["pins"], new_macro["pins"]
    for name in sorted(set(reference_pins) - set(new_pins)):
        failures.append(f"pin {name}: missing from the new abstract")
    for name in sorted(set(new_pins) - set(reference_pins)):
        failures.append(f"pin {name}: not in the reference")
    for name in sorted(set(reference_pins) & set(new_pins)):
        old, current = reference_pins[name], new_pins[name]
        for key in PIN_KEYS:
            if old.get(key) != current.get(key):
                failures.append(f"pin {name} {key}: reference {shown(old.get(key))}, new {shown(current.get(key))}")
        old_shapes = [shape for port in old["ports"] for shape in port]
        new_shapes = [shape for port in current["ports"] for shape in port]
        if set(old_shapes) != set(new_shapes):
            failures += [f"pin {name}: {line}" for line in shape_changes(old_shapes, new_shapes)]
        elif sorted(map(sorted, map(set, old["ports"]))) != sorted(map(sorted, map(set, current["ports"]))):
            failures.append(f"pin {name}: the same shapes are grouped into other ports "
                            f"({len(old['ports'])} ports in the reference, {len(current['ports'])} new)")

    # Obstructions
    notes = [f"obstructions: {line}" for line in shape_changes(reference_macro.get("OBS", []), new_macro.get("OBS", []))]
    if ("OBS" in reference_macro) != ("OBS" in new_macro):
        notes.append(f"obstructions: OBS is {'missing from the new abstract' if 'OBS' in reference_macro else 'new'}")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of a block's abstract with a reference.")
    parser.add_argument("--reference", required=True, help="the abstract that the block must keep")
    parser.add_argument("--lef", required=True, help="the new abstract")
    arguments = parser.parse_args()

    try:
        reference = read_lef(arguments.reference)
        new = read_lef(arguments.lef)
    except (LefError, OSError) as error:
        print(f"check_abstract: ERROR {error}", flush=True)
        print("check_abstract: FAIL, the abstracts could not be read", flush=True)
        sys.exit(2)

    failures, notes = compare(reference, new)
    for line in failures:
        print(f"FAIL  {line}", flush=True)
    for line in notes:
        print(f"NOTE  {line}", flush=True)

    # Summary
    pins = reference["macros"][0]["pins"]
    supplies = sum(1 for pin in pins.values() if pin.get("USE") in ("POWER", "GROUND"))
    shapes = sum(len(port) for pin in pins.values() for port in pin["ports"])
    print(f"check_abstract: {arguments.lef} against the reference {arguments.reference}", flush=True)
    print(f"check_abstract: compared the header, the outline and {len(pins)} pins of the reference "
          f"({len(pins) - supplies} signal, {supplies} supply) with {shapes} pin shapes", flush=True)
    print("check_abstract: obstructions may differ, so a difference in them is a note and does not fail", flush=True)
    print(f"check_abstract: {counted(len(failures), 'difference')} in the outline and pins, "
          f"{counted(len(notes), 'note')} on obstructions", flush=True)
    print(f"check_abstract: {'FAIL' if failures else 'PASS'}", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

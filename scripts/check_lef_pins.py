#!/usr/bin/env python3
"""Check that a LEF abstract has the size and pins of a reference abstract."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from fractions import Fraction
from pathlib import Path

SHOWN = 20
DEFAULT_GRID = Fraction(1, 2000)


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        text = re.sub(r"#[^\n]*", "", path.read_text())
        self.words = re.findall(r'"[^"]*"|[^\s;]+|;', text)
        self.index = 0

    def more(self):
        return self.index < len(self.words)

    def next(self):
        if not self.more():
            raise LefError("the file ends inside a statement")
        self.index += 1
        return self.words[self.index - 1]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def end(self, name):
        if self.next() != name:
            raise LefError(f"{name} has no matching END")


def number(word, grid):
    try:
        value = Fraction(Decimal(word))
    except (InvalidOperation, ValueError):
        raise LefError(f"{word!r} is not a number")
    return round(value / grid) * grid


def microns(value):
    return f"{float(value):.6f}".rstrip("0").rstrip(".")


def count(amount, noun):
    return f"{amount} {noun}" + ("" if amount == 1 else "s")


def shape_text(shape):
    kind, mask, points = shape
    return " ".join([kind, *mask, *(microns(value) for value in points)])


# geometry of one PORT, as {layer: {(RECT or POLYGON, mask, points)}}
def read_port(tokens, grid, pin):
    shapes = {}
    layer = None
    while (word := tokens.next()) != "END":
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"pin {pin} has a {word} before its first LAYER")
            mask = tuple(words[:2]) if words[:1] == ["MASK"] else ()
            points = [number(value, grid) for value in words[len(mask):]]
            if word == "RECT":
                if len(points) != 4:
                    raise LefError(f"pin {pin} has a RECT of {len(points)} numbers")
                x0, y0, x1, y1 = points
                points = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
            elif len(points) < 6 or len(points) % 2:
                raise LefError(f"pin {pin} has a POLYGON of {len(points)} numbers")
            shapes.setdefault(layer, set()).add((word, mask, tuple(points)))
        elif word != "CLASS":
            raise LefError(f"pin {pin} has a {word} in a PORT, which this check does not read")
    return shapes


def read_pin(tokens, grid, name):
    pin = {"direction": None, "use": "SIGNAL", "ports": 0, "shapes": {}}
    while (word := tokens.next()) != "END":
        if word == "PORT":
            pin["ports"] += 1
            for layer, shapes in read_port(tokens, grid, name).items():
                pin["shapes"].setdefault(layer, set()).update(shapes)
            continue
        words = tokens.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif word == "USE":
            pin["use"] = words[0]
    tokens.end(name)
    if not pin["shapes"]:
        raise LefError(f"pin {name} has no shapes")
    return pin


def read_macro(tokens, grid, name):
    macro = {"name": name, "size": None, "origin": (0, 0), "pins": {}}
    while (word := tokens.next()) != "END":
        if word == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                raise LefError(f"pin {pin} appears twice")
            macro["pins"][pin] = read_pin(tokens, grid, pin)
        elif word == "OBS":
            while tokens.next() != "END":
                tokens.statement()
        else:
            words = tokens.statement()
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"SIZE {' '.join(words)} is not WIDTH BY HEIGHT")
                macro["size"] = (number(words[0], grid), number(words[2], grid))
            elif word == "ORIGIN":
                macro["origin"] = (number(words[0], grid), number(words[1], grid))
    tokens.end(name)
    return macro


def read_lef(path):
    if not path.is_file():
        raise LefError("no such file")
    tokens = Tokens(path)
    grid = DEFAULT_GRID
    macros = []
    while tokens.more():
        word = tokens.next()
        if word == "UNITS":
            while (word := tokens.next()) != "END":
                words = tokens.statement()
                if word == "DATABASE" and len(words) == 2 and words[0] == "MICRONS":
                    steps = number(words[1], Fraction(1))
                    if steps <= 0:
                        raise LefError(f"DATABASE MICRONS {words[1]} is not a grid")
                    grid = 1 / steps
            tokens.end("UNITS")
        elif word == "MACRO":
            macros.append(read_macro(tokens, grid, tokens.next()))
        elif word == "END":
            tokens.end("LIBRARY")
        elif word in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS"):
            raise LefError(f"a {word} section, which a block abstract does not have")
        else:
            tokens.statement()
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, not one")
    macro = macros[0]
    if macro["size"] is None:
        raise LefError(f"macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"macro {macro['name']} has no pins")

    # ORIGIN moves every shape before placement, so the shapes are compared
    # with it added, in the block's coordinates.
    offset = macro["origin"]
    for pin in macro["pins"].values():
        for layer, shapes in pin["shapes"].items():
            pin["shapes"][layer] = {
                (kind, mask, tuple(value + offset[i % 2] for i, value in enumerate(points)))
                for kind, mask, points in shapes}
    return macro


def differences(reference, candidate):
    found = []
    if candidate["size"] != reference["size"]:
        found.append(f"size {' x '.join(map(microns, candidate['size']))} um, "
                     f"reference {' x '.join(map(microns, reference['size']))} um")
    if candidate["origin"] != reference["origin"]:
        found.append(f"origin {' '.join(map(microns, candidate['origin']))}, "
                     f"reference {' '.join(map(microns, reference['origin']))}")
    for name in sorted(set(reference["pins"]) - set(candidate["pins"])):
        found.append(f"pin {name} missing")
    for name in sorted(set(candidate["pins"]) - set(reference["pins"])):
        found.append(f"pin {name} not in the reference")
    for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
        ours, theirs = candidate["pins"][name], reference["pins"][name]
        for item in ("direction", "use", "ports"):
            if ours[item] != theirs[item]:
                found.append(f"pin {name} {item} {ours[item]}, reference {theirs[item]}")
        for layer in sorted(set(ours["shapes"]) | set(theirs["shapes"])):
            extra = sorted(ours["shapes"].get(layer, set()) - theirs["shapes"].get(layer, set()))
            missing = sorted(theirs["shapes"].get(layer, set()) - ours["shapes"].get(layer, set()))
            parts = [f"{count(len(shapes), 'shape')} {state} (first {shape_text(shapes[0])})"
                     for shapes, state in ((missing, "missing"), (extra, "extra")) if shapes]
            if parts:
                found.append(f"pin {name} {layer}: {', '.join(parts)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path)
    parser.add_argument("candidate", type=Path)
    args = parser.parse_args()

    macros = []
    for path in (args.reference, args.candidate):
        try:
            macros.append(read_lef(path))
        except (LefError, OSError, UnicodeDecodeError, IndexError) as error:
            print(f"FAIL lef pins: {path}: {error}")
            return 1
    reference, candidate = macros

    found = differences(reference, candidate)
    for line in found[:SHOWN]:
        print(line)
    if found:
        if len(found) > SHOWN:
            print(f"{count(len(found) - SHOWN, 'more difference')} not shown")
        print(f"FAIL lef pins: {count(len(found), 'difference')} from {args.reference}")
        return 1
    print(f"PASS lef pins: {len(candidate['pins'])} pins equal to {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

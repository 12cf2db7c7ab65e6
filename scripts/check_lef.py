#!/usr/bin/env python3
"""Check that the hand-off LEF abstract has the size and pins of the final layout's DEF."""

import argparse
import re
import sys
from pathlib import Path


class LefError(Exception):
    pass


def def_layout(path):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise LefError(f"{path} lacks UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = {}
    for entry in re.split(r"^\s+- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = set()
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place or place.group(3) != "N":
                raise LefError(f"DEF pin {name} is not placed north-facing")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, a, b, c, d in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.add((layer, px + int(a), py + int(b), px + int(c), py + int(d)))
        if not shapes:
            raise LefError(f"DEF pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)
    if len(pins) != int(section.group(1)):
        raise LefError(f"DEF lists {section.group(1)} pins but {len(pins)} were read")
    return scale, (x1 - x0, y1 - y0), (x0, y0), pins


def lef_macro(path, scale, origin):
    text = path.read_text()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if macros != ["dpde"]:
        raise LefError(f"{path} holds macros {macros}, not dpde alone")
    size = re.search(r"^\s+SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise LefError(f"{path} has no SIZE")

    def units(value):
        return round(float(value) * scale)

    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                a, b, c, d = (units(value) for value in words[1:5])
                shapes.add((layer, a + origin[0], b + origin[1], c + origin[0], d + origin[1]))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)
    obstructions = set(re.findall(r"^\s+LAYER (\w+) ;", text.split("  OBS", 1)[1], re.M)) if "  OBS" in text else set()
    return (units(size.group(1)), units(size.group(2))), pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path)
    parser.add_argument("def_file", type=Path)
    args = parser.parse_args()

    try:
        for path in (args.lef, args.def_file):
            if not path.is_file():
                raise LefError(f"{path} is missing")
        scale, die, origin, def_pins = def_layout(args.def_file)
        size, lef_pins, obstructions = lef_macro(args.lef, scale, origin)
        problems = []
        if size != die:
            problems.append(f"size {size[0] / scale} x {size[1] / scale} um, die {die[0] / scale} x {die[1] / scale} um")
        for name in sorted(set(def_pins) - set(lef_pins)):
            problems.append(f"pin {name} missing")
        for name in sorted(set(lef_pins) - set(def_pins)):
            problems.append(f"pin {name} not in the layout")
        for name in sorted(set(def_pins) & set(lef_pins)):
            if def_pins[name][:2] != lef_pins[name][:2]:
                problems.append(f"pin {name} is {lef_pins[name][:2]}, the layout has {def_pins[name][:2]}")
            if def_pins[name][2] != lef_pins[name][2]:
                problems.append(f"pin {name} shapes {sorted(lef_pins[name][2])[:2]}, the layout has {sorted(def_pins[name][2])[:2]}")
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            layers = {shape[0] for shape in lef_pins.get(supply, (None, None, set()))[2]}
            if lef_pins.get(supply, (None, None))[1] != use or layers != {"M9"}:
                problems.append(f"supply pin {supply} is not a {use} pin on M9 alone")
        missing = [f"M{level}" for level in range(1, 10) if f"M{level}" not in obstructions]
        if missing:
            problems.append(f"no obstruction on {', '.join(missing)}")
        if problems:
            raise LefError(f"{len(problems)} differences: " + "; ".join(problems[:8]))
    except (LefError, OSError, ValueError) as error:
        print(f"FAIL lef: {error}")
        return 1
    shapes = sum(len(pin[2]) for pin in lef_pins.values())
    print(f"PASS lef: {die[0] / scale:g} x {die[1] / scale:g} um and {len(lef_pins)} pins ({shapes} shapes, "
          f"VDD and VSS on M9) agree with {args.def_file.name}, obstructions on M1 to M9")
    return 0


if __name__ == "__main__":
    sys.exit(main())

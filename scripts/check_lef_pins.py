#!/usr/bin/env python3
"""Compares the pins of a block's LEF abstract with the pins of its final DEF."""

import argparse
import sys
from collections import Counter


class Unreadable(Exception):
    pass


# DEF orientations of a pin's shapes about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def def_statements(path):
    """Returns the DEF's distance unit, die box and the statements of its PINS section."""
    units = None
    die = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                if len(words) != 10:
                    raise Unreadable(f"{path}: die area is not one box: {line.strip()}")
                die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[:1] == ["PINS"]:
                break
        else:
            raise Unreadable(f"{path}: no PINS section")
        for line in handle:
            if line.startswith("END PINS"):
                break
            lines.append(line)
        else:
            raise Unreadable(f"{path}: PINS section does not end")
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA ahead of PINS")
    return units, die, [statement.split() for statement in " ".join(lines).split(";") if statement.split()]


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise Unreadable(f"expected a point at {' '.join(words[at:at + 4])}")
    return int(words[at + 1]), int(words[at + 2])


def read_def_pins(path):
    """Returns (units, die, pins): pin name -> {direction, use, shapes}, with shapes as
    a set of (layer, x1, y1, x2, y2) in database units on the die."""
    units, die, statements = def_statements(path)
    pins = {}
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: unread pin statement: {' '.join(words[:8])}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        ports = []
        at = 2
        while at < len(words):
            if words[at] != "+":
                raise Unreadable(f"{path}: pin {name}: unread word {words[at]}")
            keyword = words[at + 1]
            if keyword == "NET":
                at += 3
            elif keyword == "SPECIAL":
                at += 2
            elif keyword == "DIRECTION":
                pin["direction"] = words[at + 2]
                at += 3
            elif keyword == "USE":
                pin["use"] = words[at + 2]
                at += 3
            elif keyword == "PORT":
                ports.append({"shapes": [], "place": None})
                at += 2
            elif keyword == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "place": None})
                layer = words[at + 2]
                at += 3
                if words[at] != "(":
                    raise Unreadable(f"{path}: pin {name}: unread layer option {words[at]}")
                ports[-1]["shapes"].append((layer, point(words, at), point(words, at + 4)))
                at += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    raise Unreadable(f"{path}: pin {name}: placed before any shape")
                orientation = words[at + 6]
                if orientation not in ORIENTATIONS:
                    raise Unreadable(f"{path}: pin {name}: orientation {orientation}")
                ports[-1]["place"] = (point(words, at + 2), orientation)
                at += 7
            else:
                raise Unreadable(f"{path}: pin {name}: unread keyword {keyword}")
        for port in ports:
            if port["place"] is None:
                raise Unreadable(f"{path}: pin {name} has a port that is not placed")
            (origin_x, origin_y), orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, low, high in port["shapes"]:
                corners = [turn(*low), turn(*high)]
                xs = sorted(origin_x + x - die[0] for x, _ in corners)
                ys = sorted(origin_y + y - die[1] for _, y in corners)
                pin["shapes"].add((layer, xs[0], ys[0], xs[1], ys[1]))
        if pin["direction"] is None or not pin["shapes"]:
            raise Unreadable(f"{path}: pin {name} has no direction or no shapes")
        pins[name] = pin
    return units, (0, 0, die[2] - die[0], die[3] - die[1]), pins


def read_lef_macro(path, units):
    """Returns (size, pins, obstructions) of the LEF's one macro, in DEF database units."""
    def scaled(text):
        return round(float(text) * units)

    with open(path) as handle:
        statements = [line.split() for line in handle if line.split() and not line.lstrip().startswith("#")]
    size = None
    pins = {}
    obstructions = {}
    macros = 0
    pin = None
    section = None
    layer = None
    for words in statements:
        keyword = words[0]
        if keyword == "MACRO":
            macros += 1
            section = "macro"
        elif section is None:
            continue
        elif keyword == "SIZE":
            size = (scaled(words[1]), scaled(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            pins[words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obstruction"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "PORT" and section == "pin":
            section = "port"
        elif keyword == "LAYER" and section in ("port", "obstruction"):
            layer = words[1]
        elif keyword == "RECT" and section in ("port", "obstruction"):
            if len(words) != 6 or words[5] != ";" or layer is None:
                raise Unreadable(f"{path}: unread rectangle: {' '.join(words)}")
            box = (layer, *(scaled(value) for value in words[1:5]))
            box = (layer, min(box[1], box[3]), min(box[2], box[4]), max(box[1], box[3]), max(box[2], box[4]))
            if section == "port":
                pin["shapes"].add(box)
            else:
                obstructions.setdefault(layer, set()).add(box[1:])
        elif keyword == "END" and section == "port":
            section = "pin"
            layer = None
        elif keyword == "END" and section == "pin":
            section = "macro"
        elif keyword == "END" and section == "obstruction":
            section = "macro"
            layer = None
        elif keyword == "END" and section == "macro":
            section = None
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE") and section == "macro":
            continue
        elif keyword == "SHAPE" and section == "pin":
            continue
        else:
            raise Unreadable(f"{path}: unread statement in {section}: {' '.join(words)}")
    if macros != 1 or size is None:
        raise Unreadable(f"{path}: {macros} macros, size {'found' if size else 'missing'}")
    return size, pins, obstructions


def edges(shapes, die):
    """The die edges that a pin's shapes touch."""
    touched = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 == die[0]:
            touched.add("west")
        if x2 == die[2]:
            touched.add("east")
        if y1 == die[1]:
            touched.add("south")
        if y2 == die[3]:
            touched.add("north")
    return touched


def compare(def_pins, lef_pins, die, size, obstructions, obstructed):
    failures = []
    if size != (die[2], die[3]):
        failures.append(f"LEF size {size} against the DEF's die {die[2:]}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} is in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} is in the LEF, not in the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        placed, abstract = def_pins[name], lef_pins[name]
        if abstract["direction"] != placed["direction"]:
            failures.append(f"pin {name}: direction {abstract['direction']} in the LEF, {placed['direction']} in the DEF")
        if abstract["use"] != placed["use"]:
            failures.append(f"pin {name}: use {abstract['use']} in the LEF, {placed['use']} in the DEF")
        if abstract["shapes"] != placed["shapes"]:
            missing = sorted(placed["shapes"] - abstract["shapes"])
            extra = sorted(abstract["shapes"] - placed["shapes"])
            failures.append(f"pin {name}: LEF lacks {missing[:2]} and adds {extra[:2]} "
                            f"(edges {sorted(edges(abstract['shapes'], die))} in the LEF, {sorted(edges(placed['shapes'], die))} in the DEF)")
        if placed["use"] == "SIGNAL" and len(edges(placed["shapes"], die)) != 1:
            failures.append(f"pin {name} touches edges {sorted(edges(placed['shapes'], die))}, not one")
    whole = die
    for layer in obstructed:
        if obstructions.get(layer) != {whole}:
            failures.append(f"obstruction on {layer} is {sorted(obstructions.get(layer, []))[:2]}, not the whole block")
    for layer in sorted(set(obstructions) - set(obstructed)):
        failures.append(f"obstruction on {layer}, which should be open")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit 1 on a mismatch, 2 on an input that can't be read.")
    parser.add_argument("--lef", required=True, help="the block's LEF abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's final DEF")
    parser.add_argument("--obstructed", default="", help="layers the LEF must obstruct over the whole block, and no others, comma-separated")
    args = parser.parse_args()
    obstructed = [layer for layer in args.obstructed.split(",") if layer]

    try:
        units, die, def_pins = read_def_pins(args.def_file)
        size, lef_pins, obstructions = read_lef_macro(args.lef, units)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"LEF PINS CHECK UNREADABLE: {error}")
        return 2

    failures = compare(def_pins, lef_pins, die, size, obstructions, obstructed)
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    sides = Counter(next(iter(edges(pin["shapes"], die)), "none") for pin in signals.values())
    layers = Counter(shape[0] for pin in signals.values() for shape in pin["shapes"])
    supplies = {name: sorted({shape[0] for shape in pin["shapes"]}) for name, pin in def_pins.items() if pin["use"] != "SIGNAL"}
    print(f"{args.lef} against {args.def_file}: die {die[2] / units} x {die[3] / units} um")
    print(f"{len(signals)} signal pins: " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
          + "; " + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())))
    print("supply pins: " + (", ".join(f"{name} on {'/'.join(layers)}" for name, layers in sorted(supplies.items())) or "none"))
    print("obstructions: " + (", ".join(sorted(obstructions)) or "none"))
    for failure in failures:
        print(f"FAIL {failure}")
    print("LEF PINS CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

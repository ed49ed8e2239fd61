"""Compares two abstracts of the block, so that the top can take either:
the macro's name, class, origin, foreign cell, size and symmetry, and every
pin, signal and supply, with its direction, use and shapes, must be equal.
Obstructions may differ and are only counted.

    compare_lef.py REFERENCE.lef OTHER.lef

Prints LEF COMPARE PASS, or LEF COMPARE FAIL with each difference, and fails
on a file that holds no macro or a statement it can't read."""
import re
import sys

HEADER_KEYS = ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY")


def read_lef(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"compare_lef: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    header = {}
    pins = {}
    obstructions = 0
    lines = iter(body.splitlines())
    for line in lines:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key in HEADER_KEYS:
            header[key] = " ".join(words[1:]).rstrip(" ;")
        elif key == "PIN":
            pin = words[1]
            if pin in pins:
                sys.exit(f"compare_lef: {path}: pin {pin} twice")
            pins[pin] = read_pin(path, pin, lines)
        elif key == "OBS":
            for inner in lines:
                if inner.split()[:1] == ["END"]:
                    break
                if inner.split()[:1] in (["RECT"], ["POLYGON"]):
                    obstructions += 1
        else:
            sys.exit(f"compare_lef: {path}: unread statement in macro {name}: {line.strip()}")
    for key in ("CLASS", "SIZE"):
        if key not in header:
            sys.exit(f"compare_lef: {path}: macro {name} has no {key}")
    return name, header, pins, obstructions


def read_pin(path, pin, lines):
    attributes = {}
    shapes = []
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "END" and words[1:2] == [pin]:
            attributes["shapes"] = sorted(shapes)
            return attributes
        if key in ("DIRECTION", "USE", "SHAPE"):
            attributes[key] = words[1].rstrip(";")
        elif key in ("PORT", "END"):
            continue
        elif key == "LAYER":
            layer = words[1]
        elif key in ("RECT", "POLYGON"):
            if layer is None:
                sys.exit(f"compare_lef: {path}: pin {pin} has a shape before its layer")
            shapes.append((layer, key, tuple(float(value) for value in words[1:] if value not in (";", "MASK"))))
        elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA"):
            attributes.setdefault(key, []).append(" ".join(words[1:]).rstrip(" ;"))
        else:
            sys.exit(f"compare_lef: {path}: unread statement in pin {pin}: {line.strip()}")
    sys.exit(f"compare_lef: {path}: pin {pin} has no END")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference, other = (read_lef(path) for path in sys.argv[1:])
    differences = []
    if reference[0] != other[0]:
        differences.append(f"macro {reference[0]} against {other[0]}")
    for key in HEADER_KEYS:
        if reference[1].get(key) != other[1].get(key):
            differences.append(f"{key} {reference[1].get(key)} against {other[1].get(key)}")
    ref_pins, other_pins = reference[2], other[2]
    for pin in sorted(set(ref_pins) - set(other_pins)):
        differences.append(f"pin {pin} missing from {sys.argv[2]}")
    for pin in sorted(set(other_pins) - set(ref_pins)):
        differences.append(f"pin {pin} not in {sys.argv[1]}")
    for pin in sorted(set(ref_pins) & set(other_pins)):
        for key in sorted(set(ref_pins[pin]) | set(other_pins[pin])):
            if ref_pins[pin].get(key) != other_pins[pin].get(key):
                differences.append(f"pin {pin}: {key} differs")
    supplies = [pin for pin in ref_pins if ref_pins[pin].get("USE") in ("POWER", "GROUND")]
    shapes = sum(len(ref_pins[pin]["shapes"]) for pin in ref_pins)
    print(f"{len(ref_pins)} pins ({len(supplies)} supply), {shapes} pin shapes, "
          f"size {reference[1]['SIZE']}; obstruction shapes {reference[3]} and {other[3]}")
    if differences:
        for line in differences[:50]:
            print(f"  {line}")
        if len(differences) > 50:
            print(f"  ... and {len(differences) - 50} more")
        print(f"LEF COMPARE FAIL: {len(differences)} differences")
        sys.exit(1)
    print("LEF COMPARE PASS")


main()

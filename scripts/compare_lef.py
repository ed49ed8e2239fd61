"""Compares the block's LEF abstract with a reference abstract, exactly or as a derivative outline."""
import argparse
import re
import sys
from collections import Counter

HEADER_KEYS = ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY")
SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("west", "east", "north", "south")

# Half a database unit, at 1000 units a micron
SAME = 0.0005
GRID_TOLERANCE = 0.001


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_lef: can't read {path}: {error.strerror}")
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
            try:
                coordinates = tuple(float(value) for value in words[1:] if value not in (";", "MASK"))
            except ValueError:
                sys.exit(f"compare_lef: {path}: unread shape in pin {pin}: {line.strip()}")
            if len(coordinates) < 4 or len(coordinates) % 2:
                sys.exit(f"compare_lef: {path}: unread shape in pin {pin}: {line.strip()}")
            shapes.append((layer, key, coordinates))
        elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA"):
            attributes.setdefault(key, []).append(" ".join(words[1:]).rstrip(" ;"))
        else:
            sys.exit(f"compare_lef: {path}: unread statement in pin {pin}: {line.strip()}")
    sys.exit(f"compare_lef: {path}: pin {pin} has no END")


def compare_exact(reference, other, reference_path, other_path):
    differences = []
    if reference[0] != other[0]:
        differences.append(f"macro {reference[0]} against {other[0]}")
    for key in HEADER_KEYS:
        if reference[1].get(key) != other[1].get(key):
            differences.append(f"{key} {reference[1].get(key)} against {other[1].get(key)}")
    ref_pins, other_pins = reference[2], other[2]
    for pin in sorted(set(ref_pins) - set(other_pins)):
        differences.append(f"pin {pin} missing from {other_path}")
    for pin in sorted(set(other_pins) - set(ref_pins)):
        differences.append(f"pin {pin} not in {reference_path}")
    for pin in sorted(set(ref_pins) & set(other_pins)):
        for key in sorted(set(ref_pins[pin]) | set(other_pins[pin])):
            if ref_pins[pin].get(key) != other_pins[pin].get(key):
                differences.append(f"pin {pin}: {key} differs")
    return differences


# Derivative outline

def die_size(header, path):
    words = header["SIZE"].split()
    try:
        if len(words) != 3 or words[1] != "BY":
            raise ValueError
        return float(words[0]), float(words[2])
    except ValueError:
        sys.exit(f"compare_lef: {path}: unread SIZE {header['SIZE']}")


def bounds(shape):
    xs = shape[2][0::2]
    ys = shape[2][1::2]
    return min(xs), min(ys), max(xs), max(ys)


def near(a, b, tolerance=SAME):
    return abs(a - b) <= tolerance


def pin_edges(pin, width, height):
    edges = set()
    for shape in pin["shapes"]:
        x1, y1, x2, y2 = bounds(shape)
        if near(x1, 0):
            edges.add("west")
        if near(x2, width):
            edges.add("east")
        if near(y2, height):
            edges.add("north")
        if near(y1, 0):
            edges.add("south")
    return edges


def edge_name(edges):
    return "the " + " and ".join(sorted(edges)) + " edge" if edges else "no edge"


def um(value):
    return f"{round(value, 3) + 0.0:+.3f}"


def shifted(shape, dx):
    coordinates = tuple(value + dx if index % 2 == 0 else value for index, value in enumerate(shape[2]))
    return shape[0], shape[1], coordinates


def same_shapes(first, second):
    return len(first) == len(second) and all(
        a[:2] == b[:2] and len(a[2]) == len(b[2]) and all(near(p, q) for p, q in zip(a[2], b[2]))
        for a, b in zip(first, second))


def size_of(shape):
    x1, y1, x2, y2 = bounds(shape)
    return round(x2 - x1, 4), round(y2 - y1, 4)


def layer_list(shapes):
    return ",".join(shape[0] for shape in shapes) or "none"


def inside(shape, width, height):
    x1, y1, x2, y2 = bounds(shape)
    return x1 >= -SAME and y1 >= -SAME and x2 <= width + SAME and y2 <= height + SAME


def edge_order(pins, edge_of):
    order = {edge: [] for edge in EDGES}
    for name, pin in pins.items():
        edge = edge_of.get(name)
        if edge not in order:
            continue
        x1, y1, _, _ = bounds(pin["shapes"][0])
        along = y1 if edge in ("west", "east") else x1
        order[edge].append((round(along, 4), pin["shapes"][0][0], name))
    return {edge: [entry[2] for entry in sorted(entries)] for edge, entries in order.items()}


def compare_derivative(reference, other, reference_path, other_path, grid):
    differences = []
    notes = []
    if reference[0] != other[0]:
        differences.append(f"macro {reference[0]} against {other[0]}")
    for key in HEADER_KEYS:
        if key != "SIZE" and reference[1].get(key) != other[1].get(key):
            differences.append(f"{key} {reference[1].get(key)} against {other[1].get(key)}")
    ref_width, ref_height = die_size(reference[1], reference_path)
    width, height = die_size(other[1], other_path)
    if not near(height, ref_height):
        differences.append(f"SIZE height {height} against {ref_height}, where only the width may differ")
    east_shift = width - ref_width

    ref_pins, other_pins = reference[2], other[2]
    for pin in sorted(set(ref_pins) - set(other_pins)):
        differences.append(f"pin {pin} missing from {other_path}")
    for pin in sorted(set(other_pins) - set(ref_pins)):
        differences.append(f"pin {pin} not in {reference_path}")
    common = sorted(set(ref_pins) & set(other_pins))
    supplies = sorted(pin for pin in common if ref_pins[pin].get("USE") in SUPPLY_USES)
    signals = [pin for pin in common if pin not in supplies]

    # Attributes other than shapes
    for pin in common:
        for key in sorted((set(ref_pins[pin]) | set(other_pins[pin])) - {"shapes"}):
            if ref_pins[pin].get(key) != other_pins[pin].get(key):
                differences.append(f"pin {pin}: {key} differs")

    # Edges of the signal pins
    ref_edge = {}
    other_edge = {}
    for pin in signals:
        edges = pin_edges(ref_pins[pin], ref_width, ref_height)
        if len(edges) != 1:
            sys.exit(f"compare_lef: {reference_path}: pin {pin} lies on {edge_name(edges)}, not on one")
        ref_edge[pin] = edges.pop()
        edges = pin_edges(other_pins[pin], width, height)
        if edges != {ref_edge[pin]}:
            ref_x, ref_y = bounds(ref_pins[pin]["shapes"][0])[:2]
            x, y = bounds(other_pins[pin]["shapes"][0])[:2] if other_pins[pin]["shapes"] else (ref_x, ref_y)
            differences.append(f"pin {pin}: on the {ref_edge[pin]} edge in {reference_path}, on {edge_name(edges)} "
                               f"in {other_path}, moved by {um(x - ref_x)} um in x and {um(y - ref_y)} um in y")
            continue
        other_edge[pin] = ref_edge[pin]
    counts = Counter(ref_edge.values())
    notes.append("signal pins by edge: " + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES))
    notes.append(f"east edge moved by {um(east_shift)} um with the width")

    # Layers, sizes and places
    group_moves = {}
    for pin in signals:
        ref_shapes = ref_pins[pin]["shapes"]
        shapes = other_pins[pin]["shapes"]
        if [shape[:2] for shape in ref_shapes] != [shape[:2] for shape in shapes]:
            differences.append(f"pin {pin}: layers {layer_list(ref_shapes)} against {layer_list(shapes)}")
            continue
        if [size_of(shape) for shape in ref_shapes] != [size_of(shape) for shape in shapes]:
            differences.append(f"pin {pin}: shape size {size_of(ref_shapes[0])} against {size_of(shapes[0])}")
            continue
        for shape in shapes:
            if not inside(shape, width, height):
                differences.append(f"pin {pin}: shape {shape[0]} {shape[2]} outside the die")
        if pin not in other_edge:
            continue
        edge = ref_edge[pin]
        ref_x, ref_y = bounds(ref_shapes[0])[:2]
        x, y = bounds(shapes[0])[:2]
        if edge in ("west", "east"):
            expected = 0.0 if edge == "west" else east_shift
            if not same_shapes([shifted(shape, expected) for shape in ref_shapes], shapes):
                differences.append(f"pin {pin} on the {edge} edge: moved by {um(x - ref_x - expected)} um in x "
                                   f"and {um(y - ref_y)} um in y")
            continue
        move = x - ref_x
        if not near(y, ref_y):
            differences.append(f"pin {pin} on the {edge} edge: moved by {um(y - ref_y)} um in y")
        elif not same_shapes([shifted(shape, move) for shape in ref_shapes], shapes):
            differences.append(f"pin {pin} on the {edge} edge: its shapes moved apart")
        else:
            group_moves[pin] = move

    # North and south group offset
    if group_moves:
        offset = Counter(round(move, 3) for move in group_moves.values()).most_common(1)[0][0]
        for pin in sorted(group_moves):
            if not near(group_moves[pin], offset):
                differences.append(f"pin {pin} on the {ref_edge[pin]} edge: moved by {um(group_moves[pin])} um, "
                                   f"not by the group's {um(offset)} um")
        steps = round(offset / grid)
        if near(offset, steps * grid, GRID_TOLERANCE):
            notes.append(f"north and south offset {um(offset)} um, {steps:+d} steps of {grid:g} um")
        else:
            notes.append(f"north and south offset {um(offset)} um, off the {grid:g} um grid")
            differences.append(f"north and south offset {um(offset)} um is not a multiple of {grid:g} um "
                               f"({offset / grid:+.3f} steps)")
    else:
        notes.append("no north or south pin to measure an offset from")

    # Order along each edge
    ref_order = edge_order(ref_pins, ref_edge)
    other_order = edge_order(other_pins, other_edge)
    for edge in EDGES:
        for index, (first, second) in enumerate(zip(ref_order[edge], other_order[edge])):
            if first != second:
                differences.append(f"{edge} edge: pin order differs at place {index + 1} ({first} against {second})")
                break

    # The supply straps' count and places follow the outline and its grid,
    # so supplies are held only to their names, direction, use and layers,
    # with every shape inside the die.
    for pin in supplies:
        ref_layers = sorted({shape[0] for shape in ref_pins[pin]["shapes"]})
        layers = sorted({shape[0] for shape in other_pins[pin]["shapes"]})
        if ref_layers != layers:
            differences.append(f"pin {pin}: layers {','.join(ref_layers)} against {','.join(layers) or 'none'}")
        outside = [shape for shape in other_pins[pin]["shapes"] if not inside(shape, width, height)]
        if outside:
            differences.append(f"pin {pin}: {len(outside)} shapes outside the die, the first {outside[0][0]} {outside[0][2]}")

    shape_counts = ", ".join(f"{pin} {len(ref_pins[pin]['shapes'])} and {len(other_pins[pin]['shapes'])}" for pin in supplies)
    notes.append(f"supply shapes not compared by count or place: {shape_counts or 'no supply pins'}")
    return differences, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--derivative", action="store_true",
                        help="the other LEF has its own width and moves the pins with it")
    parser.add_argument("--grid", type=float, default=0.192,
                        help="step in um that the north and south offset is a multiple of (with --derivative)")
    arguments = parser.parse_args()
    if arguments.grid <= 0:
        parser.error("--grid must be positive")
    reference, other = (read_lef(path) for path in (arguments.reference, arguments.other))
    ref_pins = reference[2]
    supplies = [pin for pin in ref_pins if ref_pins[pin].get("USE") in SUPPLY_USES]
    shapes = sum(len(ref_pins[pin]["shapes"]) for pin in ref_pins)

    if arguments.derivative:
        differences, notes = compare_derivative(reference, other, arguments.reference, arguments.other, arguments.grid)
        print(f"{len(ref_pins)} pins ({len(supplies)} supply), {shapes} pin shapes, "
              f"size {reference[1]['SIZE']} against {other[1]['SIZE']}; obstruction shapes {reference[3]} and {other[3]}")
        for note in notes:
            print(note)
    else:
        differences = compare_exact(reference, other, arguments.reference, arguments.other)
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

"""Writes a LEF abstract in a derivative outline from a reference abstract, to exercise the LEF comparison."""
import argparse
import sys

SAME = 0.0005
# How far inside the east edge a supply strap's end stub starts
STUB = 0.1


def number(value):
    text = f"{round(value, 4) + 0.0:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def near(a, b):
    return abs(a - b) <= SAME


def rectangle(words, where):
    try:
        values = [float(value) for value in words[1:] if value != ";"]
    except ValueError:
        values = []
    if len(values) != 4 or words[-1] != ";":
        sys.exit(f"lef_variant: unread shape at {where}: {' '.join(words)}")
    return values


def write_rect(indent, x1, y1, x2, y2):
    return f"{indent}RECT  {number(x1)} {number(y1)} {number(x2)} {number(y2)} ;"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("output")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--offset", type=float, required=True, help="x offset of the north and south pins in um")
    parser.add_argument("--move-west", metavar="PIN", help="a west pin to move along the west edge")
    parser.add_argument("--move-by", type=float, default=0.192, help="how far that pin moves, in um")
    parser.add_argument("--add-statement", metavar="TEXT", help="a statement put into the first pin")
    arguments = parser.parse_args()

    try:
        lines = open(arguments.reference).read().splitlines()
    except OSError as error:
        sys.exit(f"lef_variant: can't read {arguments.reference}: {error.strerror}")

    # Reference outline
    sizes = [line.split() for line in lines if line.split()[:1] == ["SIZE"]]
    if len(sizes) != 1 or len(sizes[0]) != 5 or sizes[0][2] != "BY":
        sys.exit(f"lef_variant: {arguments.reference} holds no single SIZE statement")
    ref_width = float(sizes[0][1])
    height = float(sizes[0][3])
    width = arguments.width
    east_shift = width - ref_width

    output = [f"# Derivative-style copy of {arguments.reference}, {number(width)} um wide, "
              f"north and south pins moved by {number(arguments.offset)} um"]
    pin = None
    use = None
    in_obstruction = False
    moved = False
    added = False
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        where = f"{arguments.reference}:{line_number}"
        indent = line[:len(line) - len(line.lstrip())]
        key = words[0] if words else ""
        if key.startswith("#"):
            continue
        if key == "SIZE":
            output.append(f"{indent}SIZE {number(width)} BY {words[3]} ;")
            continue
        if key == "PIN":
            pin = words[1]
            use = None
        elif key == "END" and pin is not None and words[1:2] == [pin]:
            pin = None
        elif key == "USE" and pin is not None:
            use = words[1]
            output.append(line)
            if arguments.add_statement and not added:
                output.append(f"{indent}{arguments.add_statement}")
                added = True
            continue
        elif key == "OBS":
            in_obstruction = True
        elif key == "END" and in_obstruction:
            in_obstruction = False

        if key != "RECT":
            output.append(line)
            continue
        x1, y1, x2, y2 = rectangle(words, where)

        # Blockages span the die
        if in_obstruction:
            if near(x2, ref_width):
                x2 = width
            output.append(write_rect(indent, x1, y1, x2, y2))
            continue
        if pin is None:
            sys.exit(f"lef_variant: shape outside any pin or blockage at {where}")

        # The supply straps' east end stubs move with the edge and the
        # full-width straps are cut to the width. Vertical straps past the
        # width are dropped, so the supplies differ in count as a real
        # derivative's grid would.
        if use in ("POWER", "GROUND"):
            if x1 >= ref_width - STUB:
                x1 += east_shift
                x2 += east_shift
            elif near(x2, ref_width):
                x2 = width
            elif x2 > width + SAME:
                continue
            output.append(write_rect(indent, x1, y1, x2, y2))
            continue

        # Signal pins by edge
        if near(x1, 0):
            if pin == arguments.move_west:
                y1 += arguments.move_by
                y2 += arguments.move_by
                moved = True
        elif near(x2, ref_width):
            x1 += east_shift
            x2 += east_shift
        elif near(y1, 0) or near(y2, height):
            x1 += arguments.offset
            x2 += arguments.offset
        else:
            sys.exit(f"lef_variant: pin {pin} lies on no edge at {where}")
        output.append(write_rect(indent, x1, y1, x2, y2))

    if arguments.move_west and not moved:
        sys.exit(f"lef_variant: {arguments.move_west} is no west pin of {arguments.reference}")
    if arguments.add_statement and not added:
        sys.exit(f"lef_variant: {arguments.reference} holds no pin for the added statement")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output) + "\n")


main()

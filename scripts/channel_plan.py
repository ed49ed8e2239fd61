#!/usr/bin/env python3
"""Area, cell density and routing demand by channel of the macro rows."""

import argparse
import json
import math
import re
import sys

UNITS = ("u_enc", "u_win", "u_bin", "u_scat", "u_regs", "u_axi", "u_mbist")
OPENING_NAMES = ("west edge", "channel 1", "channel 2", "centre gap", "channel 3", "channel 4", "east edge")
BAND = "middle band"
ROWS = "macro rows"
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^FILLER")
MACRO = re.compile(r"^fakeram")
ROUTE_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
CROWDED = 0.9

# DEF statements outside COMPONENTS that the report reads or passes over
DEF_HEADER = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|TECHNOLOGY|HISTORY) ")
DEF_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "BLOCKAGES",
                "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "FILLS", "STYLES")
DEF_LINE = re.compile(r"^(ROW|TRACKS|GCELLGRID) ")
UNITS_LINE = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;$")
DIE_LINE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
ROW_LINE = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ SOURCE \w+)?(?: \+ WEIGHT \d+)?) \+ (PLACED|FIXED|COVER) "
                       r"\( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)(?: \+ HALO \S+ \S+ \S+ \S+)? ;$")


class Unreadable(Exception):
    pass


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise Unreadable(f"{path}: can't read ({error.strerror})")


def read_setting(path, name):
    with open_text(path) as handle:
        found = re.findall(rf"^set {name} (\S+)\s*$", handle.read(), re.M)
    if len(found) != 1:
        raise Unreadable(f"{path}: {len(found)} settings of {name}")
    return float(found[0])


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    if len(words) != 5 or words[2] != "BY":
                        raise Unreadable(f"{path}: size of {master} unparsed: {line.strip()}")
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    """Die, core (the rows' extent) and components of a placed DEF. Every line
    outside the sections passed over must parse."""
    dbu = None
    die = None
    rows = []
    components = []
    section = None
    statement = ""
    with open_text(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            if section == "COMPONENTS":
                if line == "END COMPONENTS":
                    section = None
                    continue
                statement = f"{statement} {line}".strip()
                if not statement.endswith(";"):
                    continue
                found = COMPONENT.match(statement)
                if not found:
                    raise Unreadable(f"{path}:{number}: unparsed component: {statement[:120]}")
                components.append(found.groups())
                statement = ""
                continue
            if section:
                if line == f"END {section}":
                    section = None
                continue
            word = line.split()[0]
            if word == "COMPONENTS":
                section = "COMPONENTS"
            elif word in DEF_SECTIONS:
                section = word
            elif line == "END DESIGN":
                break
            elif found := UNITS_LINE.match(line):
                dbu = int(found.group(1))
            elif found := DIE_LINE.match(line):
                die = tuple(int(value) for value in found.groups())
            elif line.startswith("ROW "):
                found = ROW_LINE.match(line)
                if not found:
                    raise Unreadable(f"{path}:{number}: unparsed row: {line[:120]}")
                x, y, _, across, up, step_x, step_y = found.groups()
                rows.append((int(x), int(y), int(across), int(up), int(step_x), int(step_y)))
            elif DEF_HEADER.match(line) or DEF_LINE.match(line):
                continue
            else:
                raise Unreadable(f"{path}:{number}: unparsed line: {line[:120]}")
    if section:
        raise Unreadable(f"{path}: ends inside {section}")
    if not dbu or not die or not rows or not components:
        raise Unreadable(f"{path}: units, die area, rows or components missing")
    return dbu, die, rows, components


def read_gcells(path):
    """Capacity, usage and blocked tracks of each gcell and layer."""
    gcells = []
    with open_text(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["#", "gcells"]:
            raise Unreadable(f"{path}: not a gcell dump")
        columns = handle.readline().split()
        if columns != ["layer", "direction", "x_low", "y_low", "x_high", "y_high", "capacity", "usage", "blocked"]:
            raise Unreadable(f"{path}: unexpected columns {columns}")
        end = None
        for number, line in enumerate(handle, 3):
            fields = line.split()
            if fields[:2] == ["#", "end"] and len(fields) == 3:
                end = int(fields[2])
                continue
            if end is not None or len(fields) != 9 or fields[1] not in ("horizontal", "vertical"):
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            gcells.append((fields[0], fields[1], *values))
    if end is None or end != len(gcells) or not gcells:
        raise Unreadable(f"{path}: cut short ({len(gcells)} gcells, end mark {end})")
    layers = {gcell[0] for gcell in gcells}
    if layers != set(ROUTE_LAYERS):
        raise Unreadable(f"{path}: layers {sorted(layers)}, not {', '.join(ROUTE_LAYERS)}")
    return gcells


def rectangle_area(boxes):
    """Area of a union of boxes (x0, y0, x1, y1)."""
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def macro_rows(macros, core):
    """The macros split into a south and a north row by their vertical extent."""
    middle = (core[1] + core[3]) / 2
    south = [box for box in macros if box[1] + box[3] < 2 * middle]
    north = [box for box in macros if box[1] + box[3] >= 2 * middle]
    if not south or not north:
        raise Unreadable("the macros do not form a south and a north row")
    if max(box[3] for box in south) >= min(box[1] for box in north):
        raise Unreadable("the south and north macro rows overlap")
    return south, north


def openings(row, core):
    """Spans of x between a row's macro columns, west edge to east edge."""
    spans = []
    x = core[0]
    for box in sorted(row):
        if box[0] > x + 0.01:
            spans.append((x, box[0]))
        x = max(x, box[2])
    spans.append((x, core[2]))
    return spans


def regions(macros, core):
    """Named boxes of each region: the openings at full core height, the
    band between the rows under the macro columns, and what is left of the
    rows."""
    south, north = macro_rows(macros, core)
    spans_south = openings(south, core)
    spans_north = openings(north, core)
    if len(spans_south) != len(OPENING_NAMES) or len(spans_north) != len(OPENING_NAMES):
        raise Unreadable(f"the rows have {len(spans_south)} and {len(spans_north)} openings, "
                         f"not {len(OPENING_NAMES)} each")
    named = {}
    channel_boxes = []
    for name, low, high in zip(OPENING_NAMES, spans_south, spans_north):
        x0, x1 = max(low[0], high[0]), min(low[1], high[1])
        if x1 - x0 < 0.5:
            raise Unreadable(f"{name}: the rows' openings do not line up ({low} against {high})")
        if abs(low[0] - high[0]) > 0.01 or abs(low[1] - high[1]) > 0.01:
            print(f"note: {name} is taken where both rows are open, {x0:.2f} to {x1:.2f} um")
        named[name] = [(x0, core[1], x1, core[3])]
        channel_boxes.append((x0, x1))
    band_low = max(box[3] for box in south)
    band_high = min(box[1] for box in north)
    columns = [(left[1], right[0]) for left, right in zip(channel_boxes, channel_boxes[1:])]
    named[BAND] = [(x0, band_low, x1, band_high) for x0, x1 in columns]
    named[ROWS] = [(x0, core[1], x1, band_low) for x0, x1 in columns] + [(x0, band_high, x1, core[3]) for x0, x1 in columns]
    return named, band_low, band_high


def locate(named, x, y):
    for name, boxes in named.items():
        for box in boxes:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return name
    return None


def free_area(boxes, macros, halo, core):
    blocked = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in macros]
    total = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    taken = sum(rectangle_area([clip(clip(block, core), box) for block in blocked]) for box in boxes)
    return total, total - taken


def unit_of(name):
    top = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)
    if len(top) == 2 and top[0] in UNITS:
        return top[0]
    return "other"


def measure(args):
    halo = read_setting(args.settings, "macro_halo")
    place_density = read_setting(args.settings, "place_density")
    sizes = lef_sizes(args.lef)
    dbu, die, rows, components = read_def(args.def_file)
    height = None

    # Macros and cells
    macros = []
    cells = []
    for name, master, _, status, x, y, orientation in components:
        if master not in sizes:
            raise Unreadable(f"{args.def_file}: no LEF size for {master} ({name})")
        width, tall = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        if MACRO.match(master):
            macros.append((x0, y0, x0 + width, y0 + tall))
        else:
            height = tall if height is None else height
            cells.append((name, master, x0 + width / 2, y0 + tall / 2, width * tall))
    if len(macros) < 2:
        raise Unreadable(f"{args.def_file}: {len(macros)} fakeram macros")
    # The core is the rows' extent; the top row's height comes from the cells.
    core = (min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
            max(row[0] + row[2] * row[4] for row in rows) / dbu,
            max(row[1] / dbu + row[3] * height for row in rows))
    named, band_low, band_high = regions(macros, core)

    figures = {name: {"cells": {unit: 0.0 for unit in UNITS + ("other", "taps", "fill")}} for name in named}
    for name, master, x, y, area in cells:
        region = locate(named, x, y)
        if region is None:
            raise Unreadable(f"{args.def_file}: cell {name} at ({x:.2f}, {y:.2f}) lies outside the core")
        kind = "taps" if TAP.match(master) else "fill" if FILL.match(master) else unit_of(name)
        figures[region]["cells"][kind] += area
    for name, boxes in named.items():
        total, free = free_area(boxes, macros, halo, core)
        figures[name].update(area=total, free=free, boxes=boxes,
                             width=sum(box[2] - box[0] for box in boxes) if name in OPENING_NAMES else None)

    # Routing demand
    for figure in figures.values():
        figure["layers"] = {layer: [0.0, 0.0, 0.0] for layer in ROUTE_LAYERS}
        figure["worst"] = {}
        figure["gcell_rows"] = set()
    directions = {}
    for layer, direction, x0, y0, x1, y1, capacity, usage, blocked in read_gcells(args.gcells):
        region = locate(named, (x0 + x1) / 2, (y0 + y1) / 2)
        if region is None:
            continue
        directions[layer] = direction
        sums = figures[region]["layers"][layer]
        sums[0] += capacity
        sums[1] += usage
        sums[2] += blocked
        key = f"{x0:.3f} {y0:.3f}"
        share = usage / capacity if capacity else (math.inf if usage > blocked else 0.0)
        worst = figures[region]["worst"]
        worst[key] = max(worst.get(key, 0.0), share)
        figures[region]["gcell_rows"].add(y0)
    for figure in figures.values():
        shares = figure.pop("worst").values()
        figure["gcells"] = len(shares)
        figure["over_90"] = sum(1 for share in shares if share > CROWDED)
        figure["over_100"] = sum(1 for share in shares if share > 1.0)
        figure["gcell_rows"] = len(figure["gcell_rows"])
        if not figure["gcells"]:
            raise Unreadable(f"{args.gcells}: no gcell lies in a region")

    return {"def": args.def_file, "gcells": args.gcells, "core": core, "halo": halo, "place_density": place_density, "macros": macros,
            "band": [band_low, band_high], "directions": directions, "regions": figures}


def print_measured(result):
    regions_ = result["regions"]
    core = result["core"]
    print(f"{result['def']}: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"{len(result['macros'])} macros, halo {result['halo']} um, "
          f"band {result['band'][0]:.2f} to {result['band'][1]:.2f} um")
    print()
    heading = ["region", "width", "area", "free", *UNITS, "other", "taps", "fill", "density"]
    print("\t".join(heading))
    totals = {key: 0.0 for key in heading[2:-1]}
    for name, figure in regions_.items():
        cells = figure["cells"]
        placed = sum(value for unit, value in cells.items() if unit != "fill")
        row = [name, f"{figure['width']:.2f}" if figure["width"] else "-", f"{figure['area']:.0f}", f"{figure['free']:.0f}"]
        row += [f"{cells[unit]:.0f}" for unit in UNITS + ("other", "taps", "fill")]
        row.append(f"{100 * placed / figure['free']:.1f}%" if figure["free"] > 0 else ("-" if not placed else "full"))
        print("\t".join(row))
        totals["area"] += figure["area"]
        totals["free"] += figure["free"]
        for unit in UNITS + ("other", "taps", "fill"):
            totals[unit] += cells[unit]
    placed = sum(totals[unit] for unit in UNITS + ("other", "taps"))
    print("\t".join(["total", "-"] + [f"{value:.0f}" for value in totals.values()] + [f"{100 * placed / totals['free']:.1f}%"]))
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in result["macros"])
    print(f"cells and taps {placed:.0f} um2 over the core less the macros ({totals['area'] - macro_area:.0f} um2): "
          f"{100 * placed / (totals['area'] - macro_area):.1f}%")
    print()

    print("\t".join(["region", *[f"{layer} {result['directions'][layer][0].upper()}" for layer in ROUTE_LAYERS],
                     "gcells", ">90%", ">100%"]))
    for name, figure in regions_.items():
        row = [name]
        for layer in ROUTE_LAYERS:
            capacity, usage, blocked = figure["layers"][layer]
            row.append(f"{usage:.0f}/{capacity:.0f}")
        row += [str(figure["gcells"]), str(figure["over_90"]), str(figure["over_100"])]
        print("\t".join(row))
    print("usage/capacity in tracks summed over the region's gcells; usage counts blocked tracks")
    print()

    print("\t".join(["channel", "width", "vertical wires", "per um", "vertical capacity per um", "blocked per um", "use"]))
    for name in OPENING_NAMES:
        demand = channel_demand(result, name)
        print("\t".join([name, f"{demand['width']:.2f}", f"{demand['wires']:.1f}", f"{demand['wires'] / demand['width']:.2f}",
                         f"{demand['capacity']:.1f}", f"{demand['blocked']:.1f}", percent(demand_use(demand, demand["width"]))]))
    print("vertical tracks across the channel (M3, M5, M7), averaged over its gcell rows")


def channel_demand(result, name):
    """Vertical-layer tracks used by wires across a channel, and its vertical
    capacity and blocked tracks per um of width, averaged over gcell rows."""
    figure = result["regions"][name]
    vertical = [layer for layer in ROUTE_LAYERS if result["directions"][layer] == "vertical"]
    capacity = sum(figure["layers"][layer][0] for layer in vertical)
    usage = sum(figure["layers"][layer][1] for layer in vertical)
    blocked = sum(figure["layers"][layer][2] for layer in vertical)
    rows = figure["gcell_rows"]
    width = figure["width"]
    return {"width": width, "wires": (usage - blocked) / rows, "capacity": capacity / rows / width,
            "blocked": blocked / rows / width}


def demand_use(demand, width):
    """Expected vertical use of a channel at a width: its wires stay, its
    tracks and blockages scale with the width."""
    available = demand["capacity"] * width
    return (demand["wires"] + demand["blocked"] * width) / available if available > 0 else math.inf


def width_at(demand, share):
    """Width at which a channel's vertical use comes to a share."""
    spare = share * demand["capacity"] - demand["blocked"]
    return demand["wires"] / spare if spare > 0 else math.inf


def print_plan(args):
    try:
        with open_text(args.figures) as handle:
            result = json.load(handle)
        measured = result["regions"]
        core = result["core"]
        macros = [tuple(box) for box in result["macros"]]
        old_widths = [measured[name]["width"] for name in OPENING_NAMES]
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{args.figures}: not a figures file ({error})")
    try:
        widths = [float(value) for value in args.widths.split()]
    except ValueError:
        raise Unreadable(f"widths unparsed: {args.widths}")
    if len(widths) != len(OPENING_NAMES) or min(widths) <= 0:
        raise Unreadable(f"{len(widths)} widths given, {len(OPENING_NAMES)} positive ones needed")

    # Macro columns shifted to the new openings
    spans = [measured[name]["boxes"][0] for name in OPENING_NAMES]
    columns = [(left[2], right[0]) for left, right in zip(spans, spans[1:])]
    column_widths = [high - low for low, high in columns]
    used = sum(widths) + sum(column_widths)
    if abs(used - args.core_width) > 0.01:
        raise Unreadable(f"openings {sum(widths):.2f} um and macro columns {sum(column_widths):.2f} um "
                         f"take {used:.2f} um of a {args.core_width:.2f} um core")
    shifted = []
    for box in macros:
        column = next(index for index, (low, high) in enumerate(columns) if low - 0.01 <= box[0] and box[2] <= high + 0.01)
        shift = core[0] + sum(widths[:column + 1]) + sum(column_widths[:column]) - columns[column][0]
        shifted.append((box[0] + shift, box[1], box[2] + shift, box[3]))
    new_core = (core[0], core[1], core[0] + args.core_width, core[3])
    named, _, _ = regions(shifted, new_core)
    limit = result["place_density"]

    print(f"core {args.core_width:.2f} x {core[3] - core[1]:.2f} um, halo {result['halo']} um, "
          f"cells of {result['def']} kept in their regions")
    print()
    print("\t".join(["region", "width", "was", "free", "was", "cells", "density", "was", "vertical use", "was",
                     "width at 90%", "tight"]))
    total_cells = 0.0
    total_free = 0.0
    for name in OPENING_NAMES + (BAND, ROWS):
        figure = measured[name]
        cells = sum(value for unit, value in figure["cells"].items() if unit != "fill")
        _, free = free_area(named[name], shifted, result["halo"], new_core)
        total_cells += cells
        total_free += free
        density = cells / free if free > 0 else (math.inf if cells else 0.0)
        was = cells / figure["free"] if figure["free"] > 0 else (math.inf if cells else 0.0)
        tight = []
        if density > limit:
            tight.append(f"density over {100 * limit:.0f}%")
        row = [name]
        if name in OPENING_NAMES:
            width = widths[OPENING_NAMES.index(name)]
            demand = channel_demand(result, name)
            use = demand_use(demand, width)
            if use > CROWDED:
                tight.append(f"vertical use over {100 * CROWDED:.0f}%")
            row += [f"{width:.2f}", f"{figure['width']:.2f}"]
        else:
            row += ["-", "-"]
        row += [f"{free:.0f}", f"{figure['free']:.0f}", f"{cells:.0f}", percent(density), percent(was)]
        if name in OPENING_NAMES:
            row += [percent(use), percent(demand_use(demand, demand["width"])), f"{width_at(demand, CROWDED):.1f}"]
        else:
            row += ["-", "-", "-"]
        row.append(", ".join(tight) or "-")
        print("\t".join(row))
    print("\t".join(["total", f"{sum(widths):.2f}", f"{sum(old_widths):.2f}", f"{total_free:.0f}", "-", f"{total_cells:.0f}",
                     percent(total_cells / total_free), "-", "-", "-", "-", "-"]))
    print(f"density limit {100 * limit:.0f}% (place_density); vertical use counts blocked tracks, "
          f"with each channel's wires kept and its tracks scaled to the width")


def percent(value):
    return "inf" if math.isinf(value) else f"{100 * value:.1f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit 2 on an input that can't be read.")
    commands = parser.add_subparsers(dest="command", required=True)
    report = commands.add_parser("report", help="the table of a placed or routed layout")
    report.add_argument("--def", dest="def_file", required=True)
    report.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    report.add_argument("--gcells", required=True, help="gcell usage and capacity dump")
    report.add_argument("--settings", required=True, help="layout settings, for macro_halo")
    report.add_argument("--figures", help="JSON of the figures, for the plan command")
    plan = commands.add_parser("plan", help="expected density and vertical use for candidate opening widths")
    plan.add_argument("--figures", required=True, help="JSON written by the report command")
    plan.add_argument("--widths", required=True, help="west ch1 ch2 gap ch3 ch4 east, in um")
    plan.add_argument("--core-width", type=float, required=True)
    args = parser.parse_args()
    try:
        if args.command == "report":
            result = measure(args)
            print_measured(result)
            if args.figures:
                with open(args.figures, "w") as handle:
                    json.dump(result, handle, indent=1)
        else:
            print_plan(args)
    except Unreadable as error:
        print(f"CHANNELS UNREADABLE: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

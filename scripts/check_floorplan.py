#!/usr/bin/env python3
"""Holds a placed layout (DEF) and the layout settings to the floorplan targets."""

import argparse
import os
import re
import sys

# Pins by edge, in order of precedence; layers per edge
PIN_EDGES = [
    ("pt_", "west"),
    ("bev_", "east"),
    ("s_axi_", "north"),
    ("", "south"),
]
SUPPLY_NETS = {"VDD", "VSS"}
SCAN_CHAINS = 16
SCAN_SPREAD = 0.02
UTILIZATION_TOLERANCE = 2.0
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def read_settings(path):
    """The scalar and list values of 'set NAME VALUE' lines."""
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    for name in ("core_utilization", "core_margin", "macro_halo", "min_channel",
                 "signal_layers", "clock_layers", "pin_layers_west_east",
                 "pin_layers_north_south", "cell_lefs", "macro_lefs"):
        if name not in settings:
            raise Unreadable(f"{path}: no setting {name}")
    return settings


def lef_sizes(paths):
    """Width and height in um of every MACRO in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


def kit_lefs(settings):
    """The LEF files that the settings name, with the kit's folder filled in."""
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = f"{home}/platforms/asap7"
    paths = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    named = settings["macro_lefs"]
    if isinstance(named, list):
        named = " ".join(named)
    for lef in re.findall(r"\$platform/lef/(\S+?\.lef)", named):
        paths.append(f"{platform}/lef/{lef}")
    if len(paths) < 4:
        raise Unreadable("settings: no macro LEF named")
    return paths


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise Unreadable(f"DEF: no {name} section")
    return match.group(1)


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()]}

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?)?", statement)
        if not match or (match.group(3) is None and "+ " in statement and "+ SOURCE" not in statement):
            raise Unreadable(f"{path}: unread component: {statement[:80]}")
        name, master, status, x, y, orient = match.groups()
        if status in (None, "UNPLACED"):
            components[name] = (master, "UNPLACED", None, None, None)
        else:
            components[name] = (master, status, int(x) / scale, int(y) / scale, orient)
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS").split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        name = re.match(r"- (\S+)", statement)
        if not name:
            raise Unreadable(f"{path}: unread pin: {statement[:80]}")
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not layer or not place:
            pins[name.group(1)] = None
        else:
            pins[name.group(1)] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
    design["pins"] = pins

    nets = {}
    wiring_layers = {}
    for statement in section(text, "NETS").split(";\n"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        name = re.match(r"- (\S+)", statement)
        if not name:
            raise Unreadable(f"{path}: unread net: {statement[:80]}")
        nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        wiring_layers[name.group(1)] = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", statement))
    design["nets"] = nets
    design["wiring_layers"] = wiring_layers
    return design


def layer_index(name):
    if name not in LAYER_ORDER:
        raise Unreadable(f"unknown layer {name}")
    return LAYER_ORDER.index(name)


def check(design, settings, sizes, failures, notes):
    die_lx, die_ly, die_ux, die_uy = design["die"]
    margin = float(settings["core_margin"])
    core = (die_lx + margin, die_ly + margin, die_ux - margin, die_uy - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    notes.append(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, die {die_ux:.2f} x {die_uy:.2f} um")

    width = core[2] - core[0]
    height = core[3] - core[1]
    if abs(width / height - 2.0) > 0.01:
        failures.append(f"core aspect {width / height:.3f}, not 2:1 with the long side east-west")

    # Utilization: cells, taps and macros over the core
    used = 0.0
    macros = {}
    cells = []
    unplaced = 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        w, h = sizes[master]
        used += w * h
        if status == "UNPLACED":
            unplaced += 1
            continue
        if orient in ("E", "W", "FE", "FW", "R90", "R270"):
            w, h = h, w
        box = (x, y, x + w, y + h)
        if master.startswith("fakeram"):
            macros[name] = (master, orient, box)
        else:
            cells.append((name, box))
    if unplaced:
        failures.append(f"{unplaced} instances are not placed")
    utilization = 100.0 * used / core_area
    target = float(settings["core_utilization"])
    notes.append(f"utilization {utilization:.2f}% (target {target:.1f}%)")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.2f}%, outside {target:.1f} +/- {UTILIZATION_TOLERANCE}%")

    # Macros: two rows on the north and south core edges, R0 or MY, with
    # every pin edge facing a channel
    if len(macros) != 20:
        failures.append(f"{len(macros)} macros, not 20")
    halo = float(settings["macro_halo"])
    channel = float(settings["min_channel"])
    for name, (master, orient, box) in sorted(macros.items()):
        if orient not in MACRO_ORIENTATIONS:
            failures.append(f"{name}: orientation {orient}, not R0 or MY")
            continue
        on_north = abs(box[3] - core[3]) < 0.1
        on_south = abs(box[1] - core[1]) < 0.1
        if not (on_north or on_south):
            failures.append(f"{name}: not on the north or south core edge")
        if box[0] < core[0] - 1e-3 or box[2] > core[2] + 1e-3 or box[1] < core[1] - 1e-3 or box[3] > core[3] + 1e-3:
            failures.append(f"{name}: outside the core")
        if master == "fakeram_256x128" and abs(box[3] - box[1] - 84.0) > 1e-3:
            failures.append(f"{name}: {box[3] - box[1]:.2f} um tall, not 84")
        # The pin edge is west in R0 and east in MY
        if orient == "N":
            front = (box[0] - channel, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + channel, box[3])
        for other, (_, _, other_box) in macros.items():
            if other != name and overlaps(front, other_box):
                failures.append(f"{name}: pin edge faces {other} within {channel} um")
        if front[0] < core[0] - 1e-3 or front[2] > core[2] + 1e-3:
            failures.append(f"{name}: pin edge faces the core edge within {channel} um")

    # Keep-outs: no cell within the halo of a macro
    crowded = 0
    for name, box in cells:
        for _, _, macro_box in macros.values():
            keep_out = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlaps(box, keep_out):
                crowded += 1
                if crowded <= 5:
                    failures.append(f"{name}: inside the {halo} um keep-out of a macro")
                break
    if crowded > 5:
        failures.append(f"{crowded - 5} more cells inside macro keep-outs")

    # Pins by edge and layer
    west_east = settings["pin_layers_west_east"]
    north_south = settings["pin_layers_north_south"]
    for name, pin in sorted(design["pins"].items()):
        if pin is None:
            failures.append(f"pin {name}: not placed")
            continue
        layer, x, y = pin
        edge = nearest_edge(x, y, design["die"])
        expected = next(side for prefix, side in PIN_EDGES if name.startswith(prefix))
        if edge != expected:
            failures.append(f"pin {name}: on the {edge} edge, not {expected}")
        allowed = west_east if edge in ("west", "east") else north_south
        if layer not in allowed:
            failures.append(f"pin {name}: on {layer}, not {' or '.join(allowed)}")

    # Routing layers: signals up to M7, supplies above
    signal_top = settings["signal_layers"].split("-")[-1]
    clock_top = settings["clock_layers"].split("-")[-1]
    for top in (signal_top, clock_top):
        if layer_index(top) > layer_index("M7"):
            failures.append(f"settings: routing up to {top}, above M7")
    for name, layers in design["wiring_layers"].items():
        if name in SUPPLY_NETS:
            continue
        high = [layer for layer in layers if layer_index(layer) > layer_index("M7")]
        if high:
            failures.append(f"net {name}: wired on {', '.join(sorted(high))}")
    for name, pin in design["pins"].items():
        if pin and layer_index(pin[0]) > layer_index("M7"):
            failures.append(f"pin {name}: on {pin[0]}, above M7")

    check_scan(design, failures, notes)
    return utilization


def check_scan(design, failures, notes):
    """Traces each chain from scan_out back to scan_in through the SI pins."""
    components = design["components"]
    driver = {}
    sinks = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                sinks.setdefault(net, []).append(("PIN", pin))
            elif pin in ("QN", "Q", "Y"):
                driver[net] = (instance, pin)
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    outputs = sorted(p for p in design["pins"] if p.startswith("scan_out"))
    if len(outputs) != SCAN_CHAINS:
        failures.append(f"{len(outputs)} scan outputs, not {SCAN_CHAINS}")
        return
    lengths = []
    for port in outputs:
        net = net_of.get(("PIN", port))
        length = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in design["pins"] and net.startswith("scan_in"):
                break
            source = driver.get(net)
            if source is None:
                net = None
                break
            instance, _ = source
            master = components[instance][0]
            if master.startswith("SDFH"):
                length += 1
                net = net_of.get((instance, "SI"))
            elif master.startswith(("BUF", "HB", "DLL")):
                net = net_of.get((instance, "A" if not master.startswith("DLL") else "D"))
            else:
                net = None
        if net is None or not net.startswith("scan_in"):
            lengths.append(None)
        else:
            lengths.append(length)
    if all(length is None for length in lengths):
        notes.append("scan chains not stitched yet")
        return
    if any(length is None or length == 0 for length in lengths):
        failures.append("scan chains: some outputs trace to no scan input")
        return
    spread = (max(lengths) - min(lengths)) / max(lengths)
    notes.append(f"scan chains {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.2f}%")
    if spread > SCAN_SPREAD:
        failures.append(f"scan chain lengths spread {100 * spread:.2f}%, over {100 * SCAN_SPREAD:.0f}%")


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def nearest_edge(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit 1 on a failed check, 2 on an input that can't be read.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--settings", required=True, help="the layout settings (Tcl)")
    args = parser.parse_args()

    failures = []
    notes = []
    try:
        settings = read_settings(args.settings)
        sizes = lef_sizes(kit_lefs(settings))
        design = read_def(args.def_file)
        check(design, settings, sizes, failures, notes)
    except Unreadable as error:
        print(f"FLOORPLAN CHECK UNREADABLE: {error}")
        return 2
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print("FLOORPLAN CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Holds a placed layout (DEF) and the layout settings to the floorplan targets."""

import argparse
import os
import re
import sys
from collections import Counter
from fnmatch import fnmatchcase

# Interfaces by port name, each with the setting that holds its pin band
PIN_INTERFACES = [
    ("point", "point_pin_band", ("pt_*",)),
    ("scatter", "scatter_pin_band", ("bev_*",)),
    ("AXI4-Lite", "axi_pin_band", ("s_axi_*",)),
    ("system", "system_pin_band", ("clk", "axi_clk", "rst_n", "axi_rst_n", "scan_*", "bist_*")),
]
EDGES = ("west", "east", "north", "south")
SUPPLY_NETS = {"VDD", "VSS"}
SCAN_CHAINS = 16
SCAN_SPREAD = 0.02
UTILIZATION_TOLERANCE = 2.0
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Cells a scan chain may pass through, and the pin it comes in by
SCAN_FLOP = re.compile(r"^SDFH")
SCAN_PASS_THROUGH = [
    (re.compile(r"^(BUF|HB|INV)"), "A"),
    (re.compile(r"^(DLL|DHL)"), "D"),
]
TIE_CELL = re.compile(r"^TIE(HI|LO)")
OUTPUT_PINS = {"Q", "QN", "Y", "CON", "SN", "GCLK", "H", "L"}

# Spare cells by name, and the cells that do not count as placed logic
SPARE_NAME = re.compile(r"^spare_(\d+)_(?:(tie)|([a-z]+\d*)_(\d+))$")
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP|fakeram)")
SPARE_SETTINGS = ("spare_units", "spare_mix", "spare_tie", "spare_reach", "spare_share")
LISTED = 5

# A pin shape's corner (x, y) under each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
    "FW": lambda x, y: (y, x),
}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def read_settings(paths):
    """The scalar and list values of 'set NAME VALUE' lines, a later file's
    over an earlier one's."""
    if isinstance(paths, str):
        paths = [paths]
    settings = {}
    for path in paths:
        for line in read_text(path).splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    path = " and ".join(paths)
    for name in ("core_utilization", "core_margin", "macro_halo", "min_channel",
                 "signal_layers", "clock_layers", "pin_layers_west_east",
                 "pin_layers_north_south", "cell_lefs", "macro_lefs"):
        if name not in settings:
            raise Unreadable(f"{path}: no setting {name}")
    return settings


def pin_bands(settings):
    """Each interface's band as (edge, from, to) in um, by setting name."""
    bands = {}
    for _, name, _ in PIN_INTERFACES:
        value = settings.get(name)
        if value is None:
            raise Unreadable(f"settings: no pin band {name}")
        try:
            edge, low, high = value
            low, high = float(low), float(high)
        except (TypeError, ValueError):
            raise Unreadable(f"settings: pin band {name} is not {{edge from to}}: {value}")
        if edge not in EDGES or low >= high:
            raise Unreadable(f"settings: pin band {name} is not {{edge from to}}: {value}")
        bands[name] = (edge, low, high)
    return bands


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


def lef_signal_pins(paths, masters):
    """Direction of every signal pin of the named masters, from the LEF files."""
    pins = {}
    supplies = set()
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1] if words[1] in masters else None
                if name:
                    pins[name] = {}
            elif not name:
                continue
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                pins[name][pin] = words[1]
            elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                supplies.add((name, pin))
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
    for name, pin in supplies:
        pins[name].pop(pin, None)
    missing = sorted(set(masters) - set(pins))
    if missing:
        raise Unreadable(f"no LEF pins for {', '.join(missing)}")
    return pins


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
    directions = {}
    for statement in section(text, "PINS").split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        name = re.match(r"- (\S+)", statement)
        if not name:
            raise Unreadable(f"{path}: unread pin: {statement[:80]}")
        if "+ SPECIAL" in statement:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        directions[name.group(1)] = direction.group(1) if direction else None
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not shapes or not places:
            pins[name.group(1)] = None
            continue
        if len(places) > 1 or len(shapes) > 1 or places[0][2] not in ORIENTATIONS:
            raise Unreadable(f"{path}: pin with other than one placed shape: {statement[:120]}")
        layer, *corners = shapes[0]
        x, y, orient = places[0]
        x, y = int(x) / scale, int(y) / scale
        rotate = ORIENTATIONS[orient]
        ax, ay = rotate(int(corners[0]), int(corners[1]))
        bx, by = rotate(int(corners[2]), int(corners[3]))
        box = (x + min(ax, bx) / scale, y + min(ay, by) / scale, x + max(ax, bx) / scale, y + max(ay, by) / scale)
        pins[name.group(1)] = (layer, x, y, box)
    design["pins"] = pins
    design["pin_directions"] = directions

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

    # Outline: the frozen rows, and the frozen width or else 2:1
    width = core[2] - core[0]
    height = core[3] - core[1]
    frozen_width = float(settings.get("frozen_core_width", 0))
    if frozen_width > 0:
        if abs(width - frozen_width) > 0.01:
            failures.append(f"core {width:.2f} um wide, not the level's {frozen_width:.2f} um")
    elif abs(width / height - 2.0) > 0.01:
        failures.append(f"core aspect {width / height:.3f}, not 2:1 with the long side east-west")
    rows = int(settings.get("frozen_rows", 0))
    tap = settings.get("tap_cell")
    if rows > 0:
        if tap not in sizes:
            raise Unreadable(f"settings: no LEF size for the tap cell {tap}, which gives the row height")
        if abs(height - rows * sizes[tap][1]) > 0.01:
            failures.append(f"core {height:.2f} um high, not the level's {rows} rows ({rows * sizes[tap][1]:.2f} um)")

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

    # Pin bands: on their edge, each facing a channel clear of macros
    bands = pin_bands(settings)
    for setting, (edge, low, high) in bands.items():
        along = 1 if edge in ("west", "east") else 0
        if low < design["die"][along] or high > design["die"][along + 2]:
            failures.append(f"pin band {setting}: {low} to {high} um runs off the {edge} edge")
        facing = [(name, box) for name, (_, _, box) in macros.items() if box[along] < high and box[along + 2] > low]
        if facing:
            distance = {"west": lambda box: box[0], "east": lambda box: -box[2],
                        "south": lambda box: box[1], "north": lambda box: -box[3]}[edge]
            nearest = min(facing, key=lambda item: distance(item[1]))[0]
            failures.append(f"pin band {setting}: {low} to {high} um faces {nearest}")

    # Pins in their interface's band, on its edge and layers
    west_east = settings["pin_layers_west_east"]
    north_south = settings["pin_layers_north_south"]
    for name, pin in sorted(design["pins"].items()):
        if pin is None:
            failures.append(f"pin {name}: not placed")
            continue
        layer, x, y, box = pin
        interface = next((entry for entry in PIN_INTERFACES if any(fnmatchcase(name, pattern) for pattern in entry[2])), None)
        if interface is None:
            failures.append(f"pin {name}: belongs to no interface")
            continue
        label, setting, _ = interface
        expected, low, high = bands[setting]
        edge = nearest_edge(x, y, design["die"])
        if edge != expected:
            failures.append(f"pin {name}: on the {edge} edge, not {expected}")
        axis = "y" if expected in ("west", "east") else "x"
        start, end = (box[1], box[3]) if axis == "y" else (box[0], box[2])
        if start < low - 1e-6 or end > high + 1e-6:
            failures.append(f"pin {name}: at {axis} {start:.3f} to {end:.3f} um, outside the {label} band "
                            f"({expected} edge, {axis} {low} to {high} um)")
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


def trace_chain(port, components, drivers, net_of):
    """Follows a chain back from its scan_out port through the SI pins, and
    through buffers, inverters and lockup latches. Returns the input port it
    starts from and its flop count, or None where a tie cell drives it, and
    raises ValueError where it breaks."""
    flops = 0
    seen = set()
    pin = ("PIN", port)
    net = net_of.get(pin)
    while True:
        if net is None:
            raise ValueError(f"ends at {' '.join(pin)}, which is unconnected")
        if net in seen:
            raise ValueError(f"loops at net {net}")
        seen.add(net)
        sources = drivers.get(net, [])
        if not sources:
            raise ValueError(f"net {net} has no driver")
        if len(sources) > 1:
            raise ValueError(f"net {net} has {len(sources)} drivers")
        instance, output = sources[0]
        if instance == "PIN":
            return output, flops
        master = components[instance][0]
        if SCAN_FLOP.match(master):
            flops += 1
            pin = (instance, "SI")
            net = net_of.get(pin)
            continue
        if TIE_CELL.match(master):
            return None
        for pattern, input_pin in SCAN_PASS_THROUGH:
            if pattern.match(master):
                pin = (instance, input_pin)
                net = net_of.get(pin)
                break
        else:
            raise ValueError(f"passes through {master} {instance}")


def check_scan(design, failures, notes):
    """Traces each chain from scan_out back to scan_in. While every scan
    output is still tied off, the chains are not stitched yet."""
    components = design["components"]
    drivers = {}
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if design["pin_directions"].get(pin) == "INPUT":
                    drivers.setdefault(net, []).append((instance, pin))
            elif pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append((instance, pin))

    outputs = [f"scan_out[{index}]" for index in range(SCAN_CHAINS)]
    missing = [port for port in outputs if port not in design["pins"]]
    extra = sorted(p for p in design["pins"] if p.startswith("scan_out") and p not in outputs)
    if missing or extra:
        failures.append(f"scan outputs: {len(outputs) - len(missing) + len(extra)}, not {SCAN_CHAINS} "
                        f"(missing {', '.join(missing) or 'none'}, extra {', '.join(extra) or 'none'})")
        return
    chains = {}
    for index, port in enumerate(outputs):
        try:
            chains[index] = trace_chain(port, components, drivers, net_of)
        except ValueError as error:
            chains[index] = str(error)
    if all(chain is None for chain in chains.values()):
        notes.append("scan chains not stitched yet, every scan output is tied")
        return

    lengths = []
    for index, chain in chains.items():
        if chain is None:
            failures.append(f"scan chain {index}: scan_out[{index}] is still tied")
        elif isinstance(chain, str):
            failures.append(f"scan chain {index}: {chain}")
        elif chain[0] != f"scan_in[{index}]":
            failures.append(f"scan chain {index}: scan_out[{index}] comes from {chain[0]}")
        elif chain[1] == 0:
            failures.append(f"scan chain {index}: holds no flop")
        else:
            lengths.append(chain[1])
    if len(lengths) < SCAN_CHAINS:
        return
    spread = (max(lengths) - min(lengths)) / min(lengths)
    notes.append(f"scan chains {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.2f}% of the shortest")
    if spread > SCAN_SPREAD:
        failures.append(f"scan chain lengths spread {100 * spread:.2f}%, over {100 * SCAN_SPREAD:.0f}%")


def spare_function(master):
    """The function in a spare's name, from its master (NAND2x1_ASAP7_75t_R
    is nand2, any scan flop is flop)."""
    if SCAN_FLOP.match(master):
        return "flop"
    if TIE_CELL.match(master):
        return "tie"
    match = re.match(r"^([A-Z]+\d*)x", master)
    return match.group(1).lower() if match else None


def spare_settings(settings):
    """Units, mix as master and count, tie master, reach and share range."""
    missing = [name for name in SPARE_SETTINGS if name not in settings]
    if missing:
        raise Unreadable(f"settings: no setting {', '.join(missing)}")
    units = settings["spare_units"]
    units = units if isinstance(units, list) else [units]

    words = settings["spare_mix"]
    words = words if isinstance(words, list) else [words]
    try:
        if len(words) % 2:
            raise ValueError
        mix = {master: int(count) for master, count in zip(words[::2], words[1::2])}
    except ValueError:
        raise Unreadable(f"settings: spare_mix is not pairs of master and count: {' '.join(words)}")
    if len(mix) != len(words) // 2 or min(mix.values()) < 1:
        raise Unreadable(f"settings: spare_mix repeats a master or has a count below 1: {' '.join(words)}")
    unknown = [master for master in mix if spare_function(master) in (None, "tie")]
    if unknown:
        raise Unreadable(f"settings: spare_mix has no function name for {', '.join(unknown)}")

    try:
        reach = float(settings["spare_reach"])
        low, high = (float(value) for value in settings["spare_share"])
    except (TypeError, ValueError):
        raise Unreadable(f"settings: spare_reach {settings['spare_reach']} or spare_share "
                         f"{settings['spare_share']} is not a distance and a {{min max}} range")
    tie = settings["spare_tie"]
    if not isinstance(tie, str) or not TIE_CELL.match(tie):
        raise Unreadable(f"settings: spare_tie {tie} is not a tie cell")
    return units, mix, tie, reach, (low, high)


def add_listed(failures, messages, more):
    failures.extend(messages[:LISTED])
    if len(messages) > LISTED:
        failures.append(f"{len(messages) - LISTED} more {more}")


def check_spares(design, settings, sizes, lefs, failures, notes, tied=True):
    """Holds the spare clusters to the mix, the share and the reach, and,
    where tied, their gates and flops to the tie nets of the base layout."""
    units, mix, tie_master, reach, (share_low, share_high) = spare_settings(settings)
    components = design["components"]
    functions = Counter(spare_function(master) for master in mix)
    shared = [function for function, masters in functions.items() if masters > 1]
    if shared:
        failures.append(f"settings: spare_mix gives {', '.join(shared)} more than one master, so names would repeat")

    # Spares by cluster
    clusters = {}
    unnamed = []
    mismatched = []
    for name, (master, _, _, _, _) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            unnamed.append(f"{name}: name is not spare_<cluster>_<function>_<index> or spare_<cluster>_tie")
            continue
        cluster, tie, function, index = match.groups()
        function = tie or function
        if spare_function(master) != function:
            mismatched.append(f"{name}: master {master} does not match the function {function}")
        clusters.setdefault(int(cluster), []).append((name, master, function, int(index or 0)))
    add_listed(failures, unnamed, "spares with a name that does not parse")
    add_listed(failures, mismatched, "spares whose master does not match the name")
    total = len(unnamed) + sum(len(members) for members in clusters.values())
    if not clusters:
        failures.append("no spare cells")
        return

    # Cluster content against the mix
    contents = []
    for cluster, members in sorted(clusters.items()):
        # by function, since repair may resize the spare flops, which stay free
        counts = Counter(function for _, _, function, _ in members if function != "tie")
        wanted = Counter()
        for master, count in mix.items():
            wanted[spare_function(master)] += count
        ties = [master for _, master, function, _ in members if function == "tie"]
        differences = [f"{counts[function]} {function}, not {wanted[function]}"
                       for function in sorted(set(counts) | set(wanted)) if counts[function] != wanted[function]]
        if ties != [tie_master]:
            differences.append(f"tie cells {' '.join(ties) or 'none'}, not one {tie_master}")
        for function in sorted({function for _, _, function, _ in members if function != "tie"}):
            indexes = sorted(index for _, _, other, index in members if other == function)
            if indexes != list(range(len(indexes))):
                differences.append(f"{function} indexes {' '.join(map(str, indexes))}, not counted from 0")
        if differences:
            contents.append(f"spare cluster {cluster}: {', '.join(differences)}")
    add_listed(failures, contents, "spare clusters that differ from the mix")

    # Share of the placed logic, without fill, taps, decaps, macros and the
    # spares themselves
    logic = sum(1 for name, (master, _, _, _, _) in components.items()
                if not NOT_LOGIC.match(master) and not name.startswith("spare_"))
    share = 100.0 * total / logic
    notes.append(f"spares: {total} cells in {len(clusters)} clusters, {share:.2f}% of the {logic} placed cells "
                 f"other than fill, taps, decaps, macros and spares")
    by_function = Counter(function for members in clusters.values() for _, _, function, _ in members)
    notes.append("spares by function: " + ", ".join(f"{function} {count}" for function, count in sorted(by_function.items())))
    if not share_low <= share <= share_high:
        failures.append(f"spare share {share:.2f}%, outside {share_low:g} to {share_high:g}%")

    # Reach, between cell centres, from every unit cell to the nearest spare
    # of each function
    def centre(name):
        master, _, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW", "R90", "R270"):
            width, height = height, width
        return x + width / 2, y + height / 2

    spots = {}
    for members in clusters.values():
        for name, _, function, _ in members:
            if function != "tie" and components[name][1] != "UNPLACED":
                spots.setdefault(function, []).append(centre(name))
    prefixes = tuple(f"{unit}." for unit in units)
    cells = [(name, centre(name)) for name, (master, status, _, _, _) in components.items()
             if name.startswith(prefixes) and status != "UNPLACED" and not master.startswith("fakeram")]
    for unit in units:
        if not any(name.startswith(f"{unit}.") for name, _ in cells):
            failures.append(f"spare units: no placed cell of {unit}")
    for function in sorted(set(functions) | set(spots)):
        points = spots.get(function)
        if not points:
            failures.append(f"spare reach {function}: no placed spare")
            continue
        worst = -1.0
        far = None
        for name, (x, y) in cells:
            # Only a cell farther from every spare than the worst so far
            # can raise it
            if any(abs(x - px) + abs(y - py) <= worst for px, py in points):
                continue
            worst = min(abs(x - px) + abs(y - py) for px, py in points)
            far = (name, x, y)
        if far is None:
            continue
        notes.append(f"spare reach {function}: {worst:.1f} um at most between centres, from {far[0]}")
        if worst > reach:
            failures.append(f"spare reach {function}: {worst:.1f} um from {far[0]} (centre at {far[1]:.2f}, {far[2]:.2f} um), "
                            f"over {reach:g} um")

    # Tie-offs of the base layout
    if not tied:
        notes.append("spare connections not checked, the layout may use spares")
        return
    pins = lef_signal_pins(lefs, set(mix) | {tie_master})
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance.startswith("spare_"):
                net_of[(instance, pin)] = net

    def connected(instance, pin):
        net = net_of.get((instance, pin))
        return net if net and len(design["nets"][net]) > 1 else None

    loose = []
    for cluster, members in sorted(clusters.items()):
        # A cluster without its one tie cell has failed on content already
        ties = [name for name, master, function, _ in members if function == "tie" and master == tie_master]
        if len(ties) != 1:
            continue
        outputs = [pin for pin, direction in pins[tie_master].items() if direction == "OUTPUT"]
        tie_net = next((net_of[(ties[0], pin)] for pin in outputs if (ties[0], pin) in net_of), None)
        if tie_net is None:
            loose.append(f"spare cluster {cluster}: tie cell {ties[0]} drives no net")
            continue

        for name, master, function, _ in members:
            if function == "tie" or master not in pins:
                continue
            if function == "flop":
                if net_of.get((name, "D")) != tie_net:
                    loose.append(f"{name}: D on {net_of.get((name, 'D')) or 'no net'}, not {tie_net}")
                if connected(name, "CLK") is None:
                    loose.append(f"{name}: CLK unconnected")
                continue
            for pin, direction in sorted(pins[master].items()):
                if direction == "OUTPUT" and connected(name, pin):
                    loose.append(f"{name}: output {pin} drives net {net_of[(name, pin)]}")
                elif direction == "INPUT" and net_of.get((name, pin)) != tie_net:
                    loose.append(f"{name}: input {pin} on {net_of.get((name, pin)) or 'no net'}, not {tie_net}")
    add_listed(failures, loose, "spare connections off the tie-off plan")


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def nearest_edge(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit 1 on a failed check, 2 on an input that can't be read.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--settings", required=True, nargs="+", help="the layout settings (Tcl), a level's own after the common ones")
    parser.add_argument("--spares-used-ok", action="store_true",
                        help="leave out the rule that every spare gate and flop is still tied off (gate inputs "
                             "and flop D on the cluster's tie net, gate outputs open), for a layout in which an "
                             "ECO has used spares")
    args = parser.parse_args()

    failures = []
    notes = []
    try:
        settings = read_settings(args.settings)
        lefs = kit_lefs(settings)
        sizes = lef_sizes(lefs)
        design = read_def(args.def_file)
        check(design, settings, sizes, failures, notes)
        check_spares(design, settings, sizes, lefs, failures, notes, tied=not args.spares_used_ok)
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

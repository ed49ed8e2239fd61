#!/usr/bin/env python3
"""Splits a sign-off run's clock network power by part."""

import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# sign-off's clock_power_mw must be the sum of the parts within this
TOTAL_TOLERANCE_MW = 0.01
# the session's power of the clock cells against sign-off's
SESSION_TOLERANCE = 0.005
# a part's switching power against 0.5 C V^2 times its nets' activity
SWITCHING_TOLERANCE = 0.02
STANDARD_CELL = re.compile(r"_ASAP7_75t_\w+$")
MILLI = 1e3
PICO = 1e12

PARTS = [
    ("tree", "Tree buffers and inverters"),
    ("gated_tree", "Buffers behind register clock gates"),
    ("register_gate", "Register clock gates"),
    ("macro_gate", "Macro clock gates"),
    ("macro_buffer", "Macro branch buffers"),
    ("other", "Other clock cells"),
]


class Failure(Exception):
    pass


def short(cell):
    return STANDARD_CELL.sub("", cell)


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"no report {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    if missing := [name for name in ("clock_power_mw", "sequential_power_mw", "power_mw") if name not in figures]:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    return report


def check_def(report, def_path):
    """The DEF must be one of the sign-off run's inputs. Returns its
    components as name to cell."""
    if not def_path.is_file():
        raise Failure(f"no DEF {def_path}")
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
    inputs = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".def")}
    if not inputs:
        raise Failure("the sign-off report lists no DEF among its inputs")
    if digest not in inputs.values():
        raise Failure(f"{def_path} (SHA-256 {digest[:8]}...) is none of the sign-off run's DEFs:"
                      f" {', '.join(f'{name} {value[:8]}...' for name, value in inputs.items())}")
    components = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := re.match(r"\s*-\s+(\S+)\s+(\S+)", line)):
                components[match[1].replace("\\", "")] = match[2]
    if not components:
        raise Failure(f"{def_path}: no COMPONENTS")
    return digest, components


def read_groups(path):
    if not path.is_file():
        raise Failure(f"no clock and register lists {path}")
    groups = {}
    periods = {}
    for line in path.read_text().splitlines():
        if match := re.match(r"^GROUP (sequential|clock) (\S+)$", line):
            if groups.get(match[2]) != "clock":
                groups[match[2]] = match[1]
        elif match := re.match(r"^CLOCK (\S+) (\S+) (\d+)$", line):
            periods[match[1]] = float(match[2])
    if "clock" not in groups.values() or not periods:
        raise Failure(f"{path}: no GROUP clock or CLOCK lines")
    return groups, periods


def read_instances(path, wanted):
    """Sign-off's internal, switching and leakage watts of the wanted
    instances."""
    if not path.is_file():
        raise Failure(f"no instance table {path}")
    found = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in wanted:
                continue
            try:
                found[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: unreadable row {line.strip()!r}")
    return found


def supply_volts(folder):
    session = folder / "power" / "power.tcl"
    if not session.is_file():
        raise Failure(f"no power session {session}")
    match = re.search(r"set ::so::libs \[list \"([^\"]+)\"", session.read_text())
    if not match:
        raise Failure(f"{session}: no Liberty list")
    opener = gzip.open if match[1].endswith(".gz") else open
    with opener(match[1], "rt") as handle:
        for line in handle:
            if found := re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line):
                return float(found[1])
    raise Failure(f"{match[1]}: no nom_voltage")


def read_session(path):
    """Clock cells, clock nets with their loads, and registers, as the
    session flow/clock_power.tcl wrote them."""
    if not path.is_file():
        raise Failure(f"no clock net table {path}")
    cells, nets, loads, registers = {}, {}, defaultdict(list), {}
    widths = {"CELL": 7, "NET": 7, "LOAD": 5, "REGISTER": 6}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in widths or len(fields) != widths[fields[0]]:
                raise Failure(f"{path}:{number}: unreadable line {line.strip()!r}")
            try:
                if fields[0] == "CELL":
                    cells[fields[1]] = (fields[2], *map(float, fields[3:6]))
                elif fields[0] == "NET":
                    nets[fields[1]] = (fields[2], fields[3], float(fields[4]), float(fields[5]), float(fields[6]))
                elif fields[0] == "LOAD":
                    loads[fields[1]].append((fields[2], fields[3], fields[4]))
                else:
                    registers[fields[1]] = (fields[2], int(fields[3]), float(fields[4]), float(fields[5]))
            except ValueError:
                raise Failure(f"{path}:{number}: unreadable line {line.strip()!r}")
    if not cells or not nets or not registers:
        raise Failure(f"{path}: {len(cells)} clock cells, {len(nets)} clock nets, {len(registers)} registers")
    return cells, nets, loads, registers


def setting(path, name):
    match = re.search(rf"^set {name} (\S+)", path.read_text(), re.M) if path.is_file() else None
    if not match:
        raise Failure(f"{path}: no setting {name}")
    return match[1]


def table(headers, rows):
    cells = [headers] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.rjust(width) if column else text.ljust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def classify(cells, nets, loads, registers, sources):
    """Part and clock source of every clock cell, whether a register
    clock gate stands above it, and the kind of every clock net's loads."""
    driven = defaultdict(list)
    for net, (driver, *_) in nets.items():
        driven[driver].append(net)

    def load_kind(instance, cell):
        if instance in cells:
            return "clock cell"
        if not STANDARD_CELL.search(cell):
            return "macro"
        if instance in registers:
            return "register"
        return "other"

    # the sinks below each clock cell
    sinks = {}

    def below(instance, trail=()):
        if instance in sinks:
            return sinks[instance]
        if instance in trail:
            raise Failure(f"clock loop through {instance}")
        found = set()
        for net in driven[instance]:
            for load, _, cell in loads[net]:
                kind = load_kind(load, cell)
                found |= below(load, trail + (instance,)) if kind == "clock cell" else {kind}
        sinks[instance] = found
        return found

    # the clock source above each clock cell
    source_of = {}
    for source in sources:
        if source not in nets:
            raise Failure(f"no net for the clock source {source}")
        front = [source]
        while front:
            following = []
            for net in front:
                for load, _, _ in loads[net]:
                    if load in cells and load not in source_of:
                        source_of[load] = source
                        following += driven[load]
            front = following

    parts = {}
    for instance, (cell, *_) in cells.items():
        found = below(instance)
        macro_only = found == {"macro"}
        if re.match(r"ICG", cell):
            parts[instance] = "macro_gate" if macro_only else "register_gate"
        elif re.match(r"(BUF|INV|CKINV|HB)", cell):
            parts[instance] = "macro_buffer" if macro_only else "tree"
        else:
            parts[instance] = "other"

    # buffers whose clock passes a register clock gate on its way
    gated = set()
    front = [instance for instance, part in parts.items() if part == "register_gate"]
    while front:
        following = []
        for instance in front:
            for net in driven[instance]:
                for load, _, _ in loads[net]:
                    if load in cells and load not in gated:
                        gated.add(load)
                        following.append(load)
        front = following
    for instance in gated:
        if parts[instance] == "tree":
            parts[instance] = "gated_tree"
        elif parts[instance] == "register_gate":
            raise Failure(f"register clock gate {instance} behind another gate")
    return parts, source_of, load_kind, gated


def split(folder, def_path, session_path, settings):
    report = read_report(folder)
    figures = report["figures"]
    digest, components = check_def(report, def_path)
    groups, periods = read_groups(folder / "power" / "clocks.log")
    cells, nets, loads, registers = read_session(session_path)
    volts = supply_volts(folder)
    gate_cell = setting(settings, "macro_gate_cell")

    # the session's lists against sign-off's
    clock_names = {name for name, group in groups.items() if group == "clock"}
    register_names = {name for name, group in groups.items() if group == "sequential"}
    if clock_names != set(cells):
        raise Failure(f"{session_path}: {len(clock_names - set(cells))} clock cells of sign-off missing,"
                      f" {len(set(cells) - clock_names)} not sign-off's")
    if register_names != set(registers):
        raise Failure(f"{session_path}: {len(register_names ^ set(registers))} registers differ from sign-off's")
    # all_registers lists the macros too
    macros = sorted(name for name, values in registers.items() if not STANDARD_CELL.search(values[0]))
    if not macros:
        raise Failure(f"{session_path}: no macro among the registers")
    macro_cells = Counter(registers[name][0] for name in macros)
    if missing := sorted(name for name in cells if components.get(name) != cells[name][0]):
        raise Failure(f"{def_path}: {len(missing)} clock cells missing or of another cell, first {missing[0]}")

    signed = read_instances(folder / "power" / "instances.tsv", set(cells) | set(registers))
    if missing := sorted(set(cells) - set(signed)):
        raise Failure(f"{folder}/power/instances.tsv: no power for {len(missing)} clock cells, first {missing[0]}")
    if missing := sorted(set(registers) - set(signed)):
        raise Failure(f"{folder}/power/instances.tsv: no power for {len(missing)} registers, first {missing[0]}")
    ours = sum(sum(values[1:]) for values in cells.values())
    theirs = sum(sum(signed[name][1:]) for name in cells)
    if abs(ours - theirs) > SESSION_TOLERANCE * theirs:
        raise Failure(f"{session_path}: clock cells draw {ours * MILLI:.4f} mW in the session,"
                      f" {theirs * MILLI:.4f} mW in sign-off's table")

    sources = sorted(periods)
    parts, source_of, load_kind, gated = classify(cells, nets, loads, registers, sources)
    if missing := sorted(name for name in cells if name not in source_of):
        raise Failure(f"{len(missing)} clock cells reached from no clock source, first {missing[0]}")
    if wrong := sorted(name for name, part in parts.items() if part == "macro_gate" and cells[name][0] != gate_cell):
        raise Failure(f"macro clock gates not of macro_gate_cell {gate_cell}: {', '.join(wrong[:3])}")

    # parts, the tree by clock source
    def key(name):
        return (parts[name], source_of[name] if parts[name] == "tree" else "")
    keys = sorted({key(name) for name in cells}, key=lambda item: ([part for part, _ in PARTS].index(item[0]), item[1]))
    labels = dict(PARTS)

    def label(item):
        return labels[item[0]] + (f", {item[1]}" if item[1] else "")

    power = defaultdict(lambda: [0.0, 0.0, 0.0])
    counts = defaultdict(Counter)
    for name in cells:
        cell, internal, switching, leakage = signed[name]
        for index, watts in enumerate((internal, switching, leakage)):
            power[key(name)][index] += watts
        counts[key(name)][short(cell)] += 1

    capacitance = defaultdict(lambda: defaultdict(float))
    pin_kinds = defaultdict(Counter)
    expected = defaultdict(float)
    full_rate = defaultdict(float)
    for net, (driver, _, density, wire, pins) in nets.items():
        owner = key(driver) if driver in cells else ("port", net)
        capacitance[owner]["wire"] += wire
        capacitance[owner]["pin"] += pins
        capacitance[owner]["nets"] += 1
        for load, _, cell in loads[net]:
            pin_kinds[owner][load_kind(load, cell)] += 1
        expected[owner] += 0.5 * (wire + pins) * volts ** 2 * density
        period = periods[source_of.get(driver, net)]
        full_rate[owner] += (wire + pins) * volts ** 2 / period

    failures = []
    body = []
    totals = [0.0] * 3
    for item in keys:
        internal, switching, leakage = power[item]
        totals = [total + value for total, value in zip(totals, power[item])]
        body.append([label(item), f"{sum(counts[item].values())}", f"{internal * MILLI:.3f}", f"{switching * MILLI:.3f}",
                     f"{leakage * MILLI:.3f}", f"{sum(power[item]) * MILLI:.3f}"])
        if switching * MILLI > 0.01 and abs(expected[item] - switching) > SWITCHING_TOLERANCE * switching:
            failures.append(f"{label(item)}: switching {switching * MILLI:.4f} mW in sign-off's table,"
                            f" {expected[item] * MILLI:.4f} mW from its nets' capacitance and activity")
    clock_total = sum(totals) * MILLI
    body.append(["Clock network", f"{len(cells)}", *[f"{value * MILLI:.3f}" for value in totals], f"{clock_total:.3f}"])
    if abs(clock_total - figures["clock_power_mw"]) > TOTAL_TOLERANCE_MW:
        failures.append(f"the parts add up to {clock_total:.4f} mW, sign-off's clock_power_mw is {figures['clock_power_mw']:.4f} mW")
    by_power = table(["Part", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], body)

    # switched capacitance
    rows = []
    ports = sorted(item for item in capacitance if item[0] == "port")
    for item in keys + ports:
        caps = capacitance[item]
        kinds = pin_kinds[item]
        text = f"Clock port {item[1]} (no cell)" if item[0] == "port" else label(item)
        rows.append([text, f"{caps['nets']:.0f}", f"{caps['wire'] * PICO:.3f}", f"{caps['pin'] * PICO:.3f}",
                     f"{(caps['wire'] + caps['pin']) * PICO:.3f}", f"{kinds['register']}", f"{kinds['clock cell']}",
                     f"{kinds['macro']}", f"{kinds['other']}", f"{full_rate[item] * MILLI:.3f}",
                     f"{power[item][1] * MILLI:.3f}" if item in power else "",
                     f"{power[item][1] / full_rate[item]:.3f}" if item in power and full_rate[item] else ""])
    wire_total = sum(caps["wire"] for caps in capacitance.values())
    pin_total = sum(caps["pin"] for caps in capacitance.values())
    rows.append(["All clock nets", f"{len(nets)}", f"{wire_total * PICO:.3f}", f"{pin_total * PICO:.3f}",
                 f"{(wire_total + pin_total) * PICO:.3f}", *[f"{sum(kinds[kind] for kinds in pin_kinds.values())}"
                                                             for kind in ("register", "clock cell", "macro", "other")],
                 f"{sum(full_rate.values()) * MILLI:.3f}", f"{totals[1] * MILLI:.3f}", ""])
    by_capacitance = table(["Nets driven by", "Nets", "Wire (pF)", "Pins (pF)", "Total (pF)", "Register pins",
                            "Clock cell pins", "Macro pins", "Other pins", "C V2 f (mW)", "Switching (mW)",
                            "Share of f"], rows)

    # cells
    mix = [[label(item), f"{sum(counts[item].values())}",
            ", ".join(f"{cell} {count}" for cell, count in counts[item].most_common(5))] for item in keys]
    by_cells = table(["Part", "Cells", "Commonest cells"], mix)

    # register clock pins, on the ungated tree and behind the gates
    macro_set = set(macros)
    flops = {name: values for name, values in registers.items() if name not in macro_set}
    clock_net = {}
    for net, net_loads in loads.items():
        for load, _, _ in net_loads:
            if load in flops:
                clock_net[load] = net
    unclocked = sorted(name for name, values in flops.items() if values[1] == 0)
    doubled = sorted(name for name, values in flops.items() if values[1] > 1)
    if doubled:
        failures.append(f"{len(doubled)} registers with more than one pin on clock nets, first {doubled[0]}")

    def behind_gate(name):
        driver = nets[clock_net[name]][0]
        return driver in gated or parts.get(driver) == "register_gate"
    session_internal = sum(values[2] for values in flops.values())
    signed_internal = sum(signed[name][1] for name in flops)
    if abs(session_internal - signed_internal) > SESSION_TOLERANCE * signed_internal:
        failures.append(f"registers' internal power {session_internal * MILLI:.4f} mW in the session,"
                        f" {signed_internal * MILLI:.4f} mW in sign-off's table")
    pin_rows = [["Registers, internal and switching (sign-off)", f"{len(flops)}",
                 f"{sum(signed[name][1] + signed[name][2] for name in flops) * MILLI:.3f}"],
                ["Registers, internal (sign-off)", f"{len(flops)}", f"{signed_internal * MILLI:.3f}"]]
    clock_pin = 0.0
    for text, chosen in (("on the ungated tree", False), ("behind register clock gates", True)):
        members = [name for name in flops if name in clock_net and behind_gate(name) == chosen]
        watts = sum(flops[name][3] for name in members)
        clock_pin += watts
        pin_rows.append([f"Clock pins alone, {text}", f"{len(members)}", f"{watts * MILLI:.3f}"])
    pin_rows.append(["Clock pins alone", f"{len(flops) - len(unclocked)}", f"{clock_pin * MILLI:.3f}"])
    register_internal = session_internal
    by_pins = table(["Figure", "Registers", "Power (mW)"], pin_rows)

    name = report.get("name", folder.name)
    title = f"Clock network power of {name}"
    frequencies = ", ".join(f"{source} {1e-9 / period:.3f} GHz" for source, period in sorted(periods.items()))
    text = "\n".join([
        title, "=" * len(title), "",
        f"Sign-off's workload power at the typical corner ({volts:.2f} V; {frequencies}) from {folder},"
        f" final DEF SHA-256 {digest[:8]}... A clock cell is one that drives a clock in sign-off's power"
        " mode. Cells whose clock reaches macro clock pins alone form the macro branches; the other buffers"
        " and inverters form the tree, by the clock source above them.", "",
        by_power, "",
        "Each part owns the nets that its cells drive. The wire capacitance is the extracted (TT) one, the pin"
        " capacitance the loads' Liberty input capacitance. C V2 f is the nets' switching power if they"
        " switched on every clock cycle, and the share of f is the part's switching power over it.", "",
        by_capacitance, "",
        by_cells, "",
        "The registers' clock pins draw internal power inside the registers, outside the clock network's"
        " figure. The rows of clock pins alone give the registers' internal power with every pin other than"
        " the clock pin held still at its own duty, in a timer session with sign-off's netlist, parasitics"
        f" and activity. The {len(macros)} macros ({', '.join(f'{cell} {count}' for cell, count in sorted(macro_cells.items()))})"
        " are left out, since their clock pins' power stands in the macros' group."
        + (f" {len(unclocked)} registers have no pin on a clock net (first {unclocked[0]})." if unclocked else ""), "",
        by_pins, "",
        f"Sign-off's clock_power_mw is {figures['clock_power_mw']:.4f} mW and its sequential_power_mw"
        f" {figures['sequential_power_mw']:.4f} mW.", "",
    ])
    summary = {
        "name": name,
        "parts": {label(item): {"cells": sum(counts[item].values()),
                                "internal_mw": power[item][0] * MILLI, "switching_mw": power[item][1] * MILLI,
                                "leakage_mw": power[item][2] * MILLI,
                                "wire_pf": capacitance[item]["wire"] * PICO, "pin_pf": capacitance[item]["pin"] * PICO,
                                "cell_counts": dict(counts[item])} for item in keys},
        "clock_power_mw": clock_total,
        "register_clock_pin_mw": clock_pin * MILLI,
        "register_internal_mw": register_internal * MILLI,
    }
    return text, summary, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="sign-off output folder")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the final DEF that sign-off read")
    parser.add_argument("--nets", type=Path, required=True, help="clock net table from flow/clock_power.tcl")
    parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"))
    parser.add_argument("--output", type=Path, required=True, help="reStructuredText file to write")
    args = parser.parse_args()
    try:
        text, summary, failures = split(args.folder, args.def_path, args.nets, args.settings)
    except Failure as error:
        print(f"clock_power: {error}")
        return 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    args.output.with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")
    print(text)
    for failure in failures:
        print(f"clock_power: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Splits a sign-off run's workload power into the 20 macros, the clock
network, registers, combinational cells and leakage, as a reStructuredText
table, and holds the split to the run's own power figures."""

import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

MACROS = 20
# power_mw must be the sum of the groups within this
TOTAL_TOLERANCE_MW = 0.1
# a group figure of sign-off is matched within this
GROUP_TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def macro_adders(config):
    """[power] macro_mw of a sign-off configuration, following its includes."""
    adders = {}
    seen = set()
    path = Path(config)
    while path is not None:
        if path.resolve() in seen:
            raise Failure(f"{path}: include loop")
        seen.add(path.resolve())
        if not path.is_file():
            raise Failure(f"no configuration {path}")
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
        for master, milliwatts in table.get("power", {}).get("macro_mw", {}).items():
            adders.setdefault(master, float(milliwatts))
        include = table.get("include")
        path = None
        if include:
            # includes name a path from the repository's root
            candidates = [Path(include), Path(config).resolve().parent.parent / include]
            path = next((candidate for candidate in candidates if candidate.is_file()), candidates[0])
    if not adders:
        raise Failure(f"{config}: no [power] macro_mw")
    return adders


def read_instances(path):
    if not path.is_file():
        raise Failure(f"no instance table {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows.append((fields[0], fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: unreadable row {line.strip()!r}")
    return rows


def read_groups(path):
    """Sign-off's own clock and register lists from its mode session."""
    if not path.is_file():
        raise Failure(f"no clock and register lists {path}")
    text = path.read_text()
    groups = {}
    # a clock driver that is also a register counts as clock, as in sign-off
    for group, name in re.findall(r"^GROUP (sequential|clock) (\S+)$", text, re.M):
        groups[name] = group
    if not any(group == "clock" for group in groups.values()) or not any(group == "sequential" for group in groups.values()):
        raise Failure(f"{path}: no GROUP clock or GROUP sequential lines")
    return groups


def read_request_rates(path, instances):
    if not path.is_file():
        raise Failure(f"no workload activity {path}")
    wanted = {f"{name}.ce_in": name for name in instances}
    rates = {}
    pattern = re.compile(r'^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if ".ce_in)" not in line:
                continue
            match = pattern.match(line.strip())
            if match and match[1].replace("\\", "") in wanted:
                rates[wanted[match[1].replace("\\", "")]] = float(match[3])
    if missing := sorted(set(instances) - set(rates)):
        raise Failure(f"{path}: no ce_in activity for {', '.join(missing)}")
    return rates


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


def classify(rows, adders, groups):
    """Macros by name, and internal, switching and leakage watts of the
    clock network, registers and combinational cells."""
    # Classification: a cell named in macro_mw is a macro; otherwise an
    # instance that drives a clock in the power mode's SDC is the clock
    # network, one that all_registers lists is a register, and the rest is
    # combinational.
    macros = {}
    sums = {group: [0.0, 0.0, 0.0] for group in ("clock", "register", "combinational")}
    cells = {group: Counter() for group in sums}
    for name, cell, internal, switching, leakage in rows:
        if cell in adders:
            macros[name] = (cell, internal, switching, leakage)
            continue
        group = {"clock": "clock", "sequential": "register"}.get(groups.get(name), "combinational")
        for index, watts in enumerate((internal, switching, leakage)):
            sums[group][index] += watts
        if internal or switching or leakage:
            cells[group][re.sub(r"_ASAP7_75t_\w+$", "", cell)] += 1
    return macros, sums, cells


def split(folder, config):
    report = folder / "report.json"
    if not report.is_file():
        raise Failure(f"no report {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    if missing := [name for name in needed if name not in figures]:
        raise Failure(f"{report}: no figure {', '.join(missing)}")

    adders = macro_adders(config)
    rows = read_instances(folder / "power" / "instances.tsv")
    groups = read_groups(folder / "power" / "clocks.log")

    macros, sums, cells = classify(rows, adders, groups)
    if len(macros) != MACROS:
        raise Failure(f"{folder}: {len(macros)} macros of {', '.join(sorted(adders))} in instances.tsv, not {MACROS}")
    rates = read_request_rates(folder / "activity" / "activity.tcl", macros)

    # power by group
    milli = 1e3
    body = []
    total = 0.0
    for name in sorted(macros):
        cell, internal, switching, leakage = macros[name]
        liberty = (internal + switching + leakage) * milli
        total += liberty + adders[cell]
        body.append([name.removesuffix(".u_macro"), cell, f"{liberty:.3f}", f"{adders[cell]:.3f}",
                     f"{liberty + adders[cell]:.3f}", f"{100 * rates[name]:.2f}"])
    labels = {"clock": "Clock network", "register": "Registers", "combinational": "Combinational cells"}
    for group, label in labels.items():
        dynamic = (sums[group][0] + sums[group][1]) * milli
        total += dynamic
        body.append([label, "", f"{dynamic:.3f}", "", f"{dynamic:.3f}", ""])
    leakage = sum(part[2] for part in sums.values()) * milli
    total += leakage
    body.append(["Leakage, standard cells", "", f"{leakage:.3f}", "", f"{leakage:.3f}", ""])
    body.append(["Total", "", "", "", f"{total:.3f}", ""])
    by_group = table(["Group", "Cell", "Liberty (mW)", "macro_mw (mW)", "Power (mW)", "Request rate (%)"], body)

    # against sign-off's figures
    macro_total = sum((internal + switching + leakage) * milli + adders[cell]
                      for cell, internal, switching, leakage in macros.values())
    ours = {
        "power_mw": total,
        "clock_power_mw": sum(sums["clock"]) * milli,
        "sequential_power_mw": sum(sums["register"]) * milli,
        "combinational_power_mw": sum(sums["combinational"]) * milli,
        "macro_power_mw": macro_total,
        "internal_power_mw": (sum(part[0] for part in sums.values()) + sum(m[1] for m in macros.values())) * milli,
        "switching_power_mw": (sum(part[1] for part in sums.values()) + sum(m[2] for m in macros.values())) * milli,
        "leakage_power_mw": (sum(part[2] for part in sums.values()) + sum(m[3] for m in macros.values())) * milli,
    }
    failures = []
    checks = []
    for name, value in ours.items():
        difference = value - figures[name]
        tolerance = TOTAL_TOLERANCE_MW if name == "power_mw" else GROUP_TOLERANCE_MW
        verdict = "ok" if abs(difference) <= tolerance else "FAIL"
        if verdict != "ok":
            failures.append(f"{name}: {value:.4f} mW here, {figures[name]:.4f} mW in {report}")
        checks.append([name, f"{value:.4f}", f"{figures[name]:.4f}", f"{difference:+.4f}", verdict])
    against = table(["Figure", "Groups (mW)", "Sign-off (mW)", "Difference (mW)", "Check"], checks)

    counted = []
    for group, label in labels.items():
        common = ", ".join(f"{cell} {count}" for cell, count in cells[group].most_common(4))
        counted.append([label, f"{sum(cells[group].values())}", common])
    membership = table(["Group", "Instances", "Commonest cells"], counted)

    name = json.loads(report.read_text()).get("name", folder.name)
    title = f"Workload power of {name}"
    text = "\n".join([
        title, "=" * len(title), "",
        f"Power of the sign-off workload ({figures.get('workload_ns', 0):.0f} ns) at the typical corner, from"
        f" {folder}. Liberty power is internal, switching and leakage power for a macro, and internal and"
        " switching power for the other groups, whose leakage stands in its own row. The request rate is"
        " the share of cycles in which the macro's chip enable (ce_in) is high.", "",
        by_group, "",
        "A macro is an instance of a cell that [power] macro_mw names. Of the other instances, one that"
        " drives a clock of the power mode's SDC belongs to the clock network, one that all_registers"
        " lists is a register, and every other one is combinational, as the lists of the mode session"
        " (power/clocks.log) give them. Sign-off's group figures include leakage, and its macro figure"
        " includes the adders.", "",
        membership, "",
        against, "",
    ])
    return text, failures


def supply_volts(folder):
    """nom_voltage of the first Liberty of sign-off's power session."""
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


def read_macro_activity(path, macros):
    """Clock and ce_in activity of each macro, beside an instance table."""
    table_path = path.with_name(path.stem + "_macros.tsv")
    if not table_path.is_file():
        raise Failure(f"no macro activity {table_path}")
    activity = {}
    with open(table_path) as handle:
        handle.readline()
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                activity[fields[0]] = tuple(float(field) for field in fields[1:5])
            except (IndexError, ValueError):
                raise Failure(f"{table_path}:{number}: unreadable row {line.strip()!r}")
    if missing := sorted(set(macros) - set(activity)):
        raise Failure(f"{table_path}: no clk or ce_in activity for {', '.join(missing)}")
    return activity


def compare_windows(folder, config, windows, notes, validate, step):
    """Groups of power for each activity window, measured on one netlist."""
    adders = macro_adders(config)
    groups = read_groups(folder / "power" / "clocks.log")
    # Fill cells stand in the layout but not in the netlist, and draw no power.
    reference = {row[0]: sum(row[2:]) for row in read_instances(folder / "power" / "instances.tsv")}
    milli = 1e3
    figures = {}
    for label, path in windows:
        rows = read_instances(Path(path))
        names = {row[0] for row in rows}
        extra = sorted(names - reference.keys())
        missing = sorted(name for name in reference.keys() - names if reference[name] != 0)
        if extra or missing:
            raise Failure(f"{path}: the netlist is not the one of {folder}: {len(extra)} instances more"
                          f" ({', '.join(extra[:3])}), {len(missing)} fewer ({', '.join(missing[:3])})")
        macros, sums, _ = classify(rows, adders, groups)
        if len(macros) != MACROS:
            raise Failure(f"{path}: {len(macros)} macros of {', '.join(sorted(adders))}, not {MACROS}")
        activity = read_macro_activity(Path(path), macros)
        part = {
            "macro_liberty": sum(internal + switching + leakage for _, internal, switching, leakage in macros.values()) * milli,
            "macro_adders": sum(adders[cell] for cell, *_ in macros.values()),
            "clock": (sums["clock"][0] + sums["clock"][1]) * milli,
            "register": (sums["register"][0] + sums["register"][1]) * milli,
            "combinational": (sums["combinational"][0] + sums["combinational"][1]) * milli,
            "leakage": sum(values[2] for values in sums.values()) * milli,
        }
        part["total"] = sum(part.values())
        part["macro_active"] = sum(adders[cell] * activity[name][3] for name, (cell, *_) in macros.items())
        part["total_active"] = part["total"] - part["macro_adders"] + part["macro_active"]
        part["macro_clock"] = sum(activity[name][0] for name in macros) / len(macros)
        part["macro_enable"] = sum(activity[name][3] for name in macros) / len(macros)
        figures[label] = part

    volts = supply_volts(folder)
    labels = {"total": "Total", "macro_liberty": "Macros, Liberty", "macro_adders": "Macros, macro_mw",
              "clock": "Clock network", "register": "Registers", "combinational": "Combinational cells",
              "leakage": "Leakage, standard cells",
              "macro_active": "Macros, macro_mw at request rate", "total_active": "Total, macro_mw at request rate"}
    headers = ["Group"] + [f"{label} (mW)" for label, _ in windows]
    if step:
        headers += [f"{step[1]} - {step[0]} (mW)", f"Step (mA at {volts:.2f} V)"]
    body = []
    for key, text in labels.items():
        row = [text] + [f"{figures[label][key]:.3f}" for label, _ in windows]
        if step:
            difference = figures[step[1]][key] - figures[step[0]][key]
            row += [f"{difference:+.3f}", f"{difference / volts:+.2f}"]
        body.append(row)
    rates = []
    for key, text, scale in (("macro_clock", "Macro clock (transitions/ns), mean", 1), ("macro_enable", "Macro ce_in high (%), mean", 100)):
        rates.append([text] + [f"{scale * figures[label][key]:.3f}" for label, _ in windows] + (["", ""] if step else []))
    body += rates
    failures = []
    lines = []
    if validate:
        report = folder / "report.json"
        if not report.is_file():
            raise Failure(f"no report {report}")
        signed = json.loads(report.read_text()).get("figures", {}).get("power_mw")
        if signed is None:
            raise Failure(f"{report}: no power_mw")
        ours = figures[validate]["total"]
        error = 100 * (ours - signed) / signed
        lines.append(f"With sign-off's own workload activity the flow gives {ours:.3f} mW against sign-off's"
                     f" power_mw of {signed:.3f} mW ({error:+.4f}%, allowed 0.5%).")
        if abs(error) > 0.5:
            failures.append(f"{validate}: {ours:.3f} mW, sign-off {signed:.3f} mW ({error:+.2f}%)")
    title = f"Power by activity window, {folder.name}"
    text = "\n".join([
        title, "=" * len(title), "",
        f"Netlist power at the typical corner with the parasitics, port loads and Liberty of {folder},"
        " and macro_mw added to every macro as sign-off does. The macro rows hold the macros' own"
        " internal, switching and leakage power, and the clock, register and combinational rows their"
        " internal and switching power. The rows at request rate count each macro's macro_mw only for"
        " the share of time in which its ce_in is high, where the specification's IR-analysis figures"
        " apply to an active macro.", "",
        *[f"* {label}: {notes.get(label, path)}" for label, path in windows], "",
        table(headers, body), "",
        *lines, "",
    ])
    return text, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="sign-off output folder")
    parser.add_argument("--config", required=True, help="sign-off configuration or limits with [power] macro_mw")
    parser.add_argument("--output", type=Path, required=True, help="reStructuredText file to write")
    parser.add_argument("--window", action="append", default=[], metavar="LABEL=TSV",
                        help="instance power of one activity window, from flow/activity_power.tcl")
    parser.add_argument("--note", action="append", default=[], metavar="LABEL=TEXT", help="what a window covers")
    parser.add_argument("--validate", metavar="LABEL", help="window that must give sign-off's power_mw within 0.5%%")
    parser.add_argument("--step", metavar="FROM,TO", help="windows whose difference is the step")
    args = parser.parse_args()
    try:
        if args.window:
            windows = [tuple(item.split("=", 1)) for item in args.window]
            notes = dict(item.split("=", 1) for item in args.note)
            step = args.step.split(",") if args.step else None
            known = {label for label, _ in windows}
            if any(len(item) != 2 for item in windows) or (step and not set(step) <= known) \
                    or (args.validate and args.validate not in known):
                raise Failure("--window takes LABEL=TSV, and --step and --validate name its labels")
            text, failures = compare_windows(args.folder, args.config, windows, notes, args.validate, step)
        else:
            text, failures = split(args.folder, args.config)
    except Failure as error:
        print(f"power_groups: {error}")
        return 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(text)
    for failure in failures:
        print(f"power_groups: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

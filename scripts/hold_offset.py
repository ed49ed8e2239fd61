"""Offset between the hold stage's view of hold at FF and sign-off's, per endpoint."""

import argparse
import math
import sys
from collections import defaultdict

WINDOW_PS = 100.0
MATCH_PS = 0.1


class TableError(Exception):
    pass


def read_view(path):
    """{endpoint: (slack in ps, startpoint, class)} of a view's hold ends at the fast corner."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not lines:
        raise TableError(f"{path}: empty")
    header = lines[0].split("\t")
    for column in ("check", "corner", "slack_ps", "endpoint", "startpoint"):
        if column not in header:
            raise TableError(f"{path}:1: no column {column} in the header")
    ends = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise TableError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        if row["check"] != "hold" or row["corner"] != "fast":
            continue
        try:
            slack = float(row["slack_ps"])
        except ValueError:
            raise TableError(f"{path}:{number}: slack {row['slack_ps']!r} is no number")
        if not math.isfinite(slack) or slack > WINDOW_PS + 0.05:
            raise TableError(f"{path}:{number}: slack {slack} ps lies outside the table's window")
        end = row["endpoint"]
        if end in ends:
            raise TableError(f"{path}:{number}: {end} listed twice")
        ends[end] = (slack, row["startpoint"], row.get("class", ""))
    if not ends:
        raise TableError(f"{path}: no hold end at the fast corner")
    return ends


def read_reference(path):
    """Sign-off's own hold slack at the fast corner per endpoint, and its worst, in ps."""
    ends = {}
    worst = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        try:
            if fields[:2] == ["slack", "min"]:
                ends[fields[5]] = min(float(fields[4]) * 1000.0, ends.get(fields[5], math.inf))
            elif fields[:2] == ["worst", "min"]:
                worst = float(fields[2]) * 1000.0
        except (IndexError, ValueError):
            raise TableError(f"{path}:{number}: unreadable slack line")
    if worst is None or not ends:
        raise TableError(f"{path}: no hold slack lines")
    return ends, worst


def end_class(end, start, gap_class):
    if end.endswith("/SI"):
        return "scan link"
    if end.endswith("/SE") or start == "scan_en":
        return "scan enable"
    if gap_class.startswith("port") and gap_class.endswith(" in"):
        return gap_class.replace("port ", "input ").rsplit(" ", 1)[0]
    if gap_class.startswith("port"):
        return "output port"
    if gap_class == "into macros":
        return "macro input"
    if gap_class == "macro read data":
        return "macro read data"
    if gap_class.startswith("reg-to-reg"):
        return "register to register"
    raise TableError(f"no class for {end} ({gap_class!r})")


def percentile(values, share):
    ordered = sorted(values)
    at = share * (len(ordered) - 1)
    low = math.floor(at)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (at - low)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--allowance", type=float, required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--extract", action="append", required=True)
    parser.add_argument("--parasitics", action="append", required=True)
    parser.add_argument("--signoff", action="append", required=True)
    parser.add_argument("--reference", action="append", required=True)
    args = parser.parse_args()
    modes = len(args.signoff)
    if not modes or any(len(files) != modes for files in (args.extract, args.parasitics, args.reference)):
        raise TableError("each mode needs its extract, parasitics, signoff and reference table")

    stage = read_view(args.stage)
    fast = read_view(args.fast)
    gates = read_view(args.gates)
    extract = [read_view(path) for path in args.extract]
    parasitics = [read_view(path) for path in args.parasitics]
    signoff = [read_view(path) for path in args.signoff]
    references = [read_reference(path) for path in args.reference]
    mode_names = [path.rsplit("/", 1)[-1].split("_")[0] for path in args.signoff]

    # Our sign-off session against sign-off's own report
    worst_rows = []
    for name, ours, (reference, reference_worst) in zip(mode_names, signoff, references):
        worst = min(slack for slack, _, _ in ours.values())
        if abs(worst - reference_worst) > MATCH_PS:
            raise TableError(f"{name}: worst hold {worst:.1f} ps against sign-off's {reference_worst:.1f} ps")
        apart = 0.0
        for end, (slack, _, _) in ours.items():
            if end not in reference:
                raise TableError(f"{name}: {end} is missing from sign-off's report")
            apart = max(apart, abs(slack - reference[end]))
        worst_rows.append((name, f"{worst:+.1f}", f"{reference_worst:+.1f}", f"{apart:.2f}"))

    # Sign-off's slack of an end is its least over the modes
    def least(views, end):
        found = [(view[end][0], index) for index, view in enumerate(views) if end in view]
        return min(found) if found else (None, None)

    limit = args.margin + args.window
    ends = set(stage) | set().union(*signoff)
    rows = []
    beyond = []
    for end in ends:
        signed, binding = least(signoff, end)
        held = stage[end][0] if end in stage else None
        if (held is None or held > limit) and (signed is None or signed > limit):
            continue
        if held is None:
            beyond.append(end)
            continue
        if signed is None:
            continue
        steps = [held, fast.get(end, (None,))[0], gates.get(end, (None,))[0],
                 extract[binding].get(end, (None,))[0], parasitics[binding].get(end, (None,))[0], signed]
        parts = [None if a is None or b is None else a - b for a, b in zip(steps, steps[1:])]
        start = signoff[binding][end][1]
        rows.append({"end": end, "start": start, "class": end_class(end, start, signoff[binding][end][2]),
                     "mode": mode_names[binding], "held": held, "signed": signed, "offset": held - signed, "parts": parts})
    if beyond:
        raise TableError(f"{len(beyond)} ends within {limit:.0f} ps in sign-off's timing lie beyond "
                         f"{WINDOW_PS:.0f} ps in the hold stage's view, for example {sorted(beyond)[0]}")
    if not rows:
        raise TableError(f"no end within {limit:.0f} ps in either view")

    offsets = [row["offset"] for row in rows]
    part_names = ["corners", "clock gate arcs", "modes", "extraction", "session"]
    worst_offset = max(offsets)
    needed = args.margin + worst_offset
    recommended = math.ceil(needed + args.allowance)

    print("Hold offset at FF")
    print("=================")
    print()
    print("Worst hold at FF of each view, in ps:")
    print()
    view_rows = [("hold stage: both corners, modes merged, kit arcs, flow extraction", ps(min(s for s, _, _ in stage.values()))),
                 ("fast corner alone", ps(min(s for s, _, _ in fast.values()))),
                 ("sign-off's clock gate arcs", ps(min(s for s, _, _ in gates.values())))]
    for name, view in zip(mode_names, extract):
        view_rows.append((f"{name} alone, flow extraction", ps(min(s for s, _, _ in view.values()))))
    for name, view in zip(mode_names, parasitics):
        view_rows.append((f"{name} alone, sign-off's parasitics", ps(min(s for s, _, _ in view.values()))))
    for name, view in zip(mode_names, signoff):
        view_rows.append((f"{name}, sign-off's session", ps(min(s for s, _, _ in view.values()))))
    print(table(("view", "worst"), view_rows))
    print()
    print("Sign-off's session against sign-off's own report (worst, and the largest difference at any end):")
    print()
    print(table(("mode", "ours", "sign-off", "apart"), worst_rows))
    print()
    print(f"Offset (hold stage less sign-off) over {len(rows)} ends within {args.window:.0f} ps of the "
          f"{args.margin:.0f} ps margin in either view, in ps:")
    print()
    stats = [("offset", offsets)]
    for index, name in enumerate(part_names):
        values = [row["parts"][index] for row in rows if row["parts"][index] is not None]
        if len(values) != len(rows):
            raise TableError(f"{len(rows) - len(values)} ends lack the {name} step: a view lists them beyond its window")
        stats.append((name, values))
    print(table(("part", "worst", "p99", "p95", "p90", "median", "least"),
                [(name, ps(max(values)), ps(percentile(values, 0.99)), ps(percentile(values, 0.95)),
                  ps(percentile(values, 0.9)), ps(percentile(values, 0.5)), ps(min(values))) for name, values in stats]))
    print()
    print("By class of end:")
    print()
    classes = defaultdict(list)
    for row in rows:
        classes[row["class"]].append(row)
    class_rows = []
    for name, members in sorted(classes.items(), key=lambda item: -max(row["offset"] for row in item[1])):
        values = [row["offset"] for row in members]
        class_rows.append((name, len(members), ps(max(values)), ps(percentile(values, 0.5)),
                           ps(min(row["signed"] for row in members)), ps(min(row["held"] for row in members))))
    print(table(("class", "ends", "worst offset", "median offset", "worst sign-off", "worst hold stage"), class_rows))
    print()
    print("Ends of the largest offset:")
    print()
    top = sorted(rows, key=lambda row: -row["offset"])[:12]
    print(table(("end", "class", "mode", "stage", "sign-off", "offset") + tuple(part_names),
                [(row["end"], row["class"], row["mode"], ps(row["held"]), ps(row["signed"]), ps(row["offset"]))
                 + tuple(ps(part) for part in row["parts"]) for row in top]))
    print()
    print(f"A hold stage margin of {args.margin:.0f} ps plus the worst offset, {worst_offset:+.1f} ps, is {needed:.1f} ps; "
          f"with {args.allowance:.0f} ps of allowance, {recommended} ps.")
    print(f"hold offset: worst {worst_offset:+.1f} ps, margin needed {needed:.1f} ps, recommended {recommended} ps")


if __name__ == "__main__":
    try:
        main()
    except TableError as error:
        print(f"hold offset: {error}", file=sys.stderr)
        sys.exit(1)

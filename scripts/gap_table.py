"""Tables of the endpoints near failing, by class, from the rows that
flow/gap.tcl writes for each mode and corner.

    gap_table.py TITLE TSV... > TABLE.rst

Each class gets the number of failing endpoints, the worst slack and the
total negative slack, in every mode, for setup at the slow corner and hold
at the slow and the fast corner. A file without its header, a row that does
not parse, or a mode and corner missing from the set fails."""
import csv
import sys

HEADER = ["check", "mode", "corner", "class", "slack_ps", "endpoint", "startpoint"]
MODES = ["func", "shift", "bist"]
CHECKS = [("setup", "slow"), ("hold", "slow"), ("hold", "fast")]
UNITS = ["u_axi", "u_regs", "u_bin", "u_win", "u_enc", "u_scat", "u_mbist", "top"]
PORTS = ["pt in", "pt out", "bev_ready in", "bev out", "s_axi in", "s_axi out", "other in", "other out"]
CLASS_ORDER = (["macro read data", "into macros"] + [f"reg-to-reg {unit}" for unit in UNITS]
               + [f"port {group}" for group in PORTS])


def read_rows(paths):
    rows = []
    seen = set()
    for path in paths:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != HEADER:
                sys.exit(f"gap_table: {path} has no header {HEADER}")
            for number, fields in enumerate(reader, 2):
                if len(fields) != len(HEADER):
                    sys.exit(f"gap_table: {path}:{number}: {len(fields)} fields")
                row = dict(zip(HEADER, fields))
                try:
                    row["slack_ps"] = float(row["slack_ps"])
                except ValueError:
                    sys.exit(f"gap_table: {path}:{number}: slack {row['slack_ps']!r}")
                if row["mode"] not in MODES or (row["check"], row["corner"]) not in CHECKS:
                    sys.exit(f"gap_table: {path}:{number}: unknown mode or check")
                rows.append(row)
        name = path.rsplit("/", 1)[-1]
        seen.add(name)
    for mode in MODES:
        for tag in ("SS", "FF"):
            if f"{mode}_{tag}.tsv" not in seen:
                sys.exit(f"gap_table: no {mode}_{tag}.tsv among the inputs")
    return rows


def class_key(name):
    if name in CLASS_ORDER:
        return (0, CLASS_ORDER.index(name), name)
    return (1, 0, name)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    title = sys.argv[1]
    rows = read_rows(sys.argv[2:])
    classes = sorted({row["class"] for row in rows} | set(CLASS_ORDER), key=class_key)
    print(title)
    print("~" * len(title))
    print()
    print("Failing endpoints / worst slack / total negative slack, in ps; a")
    print("class with no endpoint within 100 ps of failing shows a dash.")
    for check, corner in CHECKS:
        print()
        print(f".. list-table:: {check}, {'SS' if corner == 'slow' else 'FF'}")
        print("   :header-rows: 1")
        print()
        print("   * - class")
        for mode in MODES:
            print(f"     - {mode}")
        for name in classes:
            cells = []
            for mode in MODES:
                slacks = [row["slack_ps"] for row in rows if row["class"] == name and row["mode"] == mode
                          and row["check"] == check and row["corner"] == corner]
                if not slacks:
                    cells.append("-")
                    continue
                failing = [slack for slack in slacks if slack < 0]
                cells.append(f"{len(failing)} / {min(slacks):+.1f} / {sum(failing):.1f}")
            print(f"   * - {name}")
            for cell in cells:
                print(f"     - {cell}")
        total = []
        for mode in MODES:
            failing = [row["slack_ps"] for row in rows if row["mode"] == mode and row["check"] == check
                       and row["corner"] == corner and row["slack_ps"] < 0]
            total.append(f"{len(failing)} / {min(failing, default=0.0):+.1f} / {sum(failing):.1f}")
        print("   * - all")
        for cell in total:
            print(f"     - {cell}")


main()

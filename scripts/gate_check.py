#!/usr/bin/env python3
"""Compares the clock edges at each SRAM macro with the cycles in which it is
requested, from the GATE MONITOR lines of testbench runs."""

import argparse
import re
import sys

# every macro, by the wrapper instance that holds it
MACROS = [
    "u_bin.u_beam_mem",
    "u_bin.u_az_mem",
    "u_win.u_ring_mem0",
    "u_win.u_ring_mem1",
    "u_win.u_ring_mem2",
    "u_win.u_ring_mem3",
    "u_win.u_ring_mem4",
    "u_win.u_ring_mem5",
    "u_win.u_ring_mem6",
    "u_win.u_ring_mem7",
    "u_win.u_sum_mem0",
    "u_win.u_sum_mem1",
    "u_win.u_sum_mem2",
    "u_win.u_sum_mem3",
    "u_enc.u_wgt_mem",
    "u_enc.u_pool_mem0",
    "u_enc.u_pool_mem1",
    "u_enc.u_pool_mem2",
    "u_enc.u_pool_mem3",
    "u_scat.u_ctr_mem",
]

MONITOR = re.compile(
    r"^GATE MONITOR (?P<path>\S+(?: \S+)*?) edges (?P<edges>\d+) requests (?P<requests>\d+) cycles (?P<cycles>\d+)"
    r" extra_edges (?P<extra_edges>\d+) missed_edges (?P<missed_edges>\d+) unknown_edges (?P<unknown_edges>\d+) unknown_requests (?P<unknown_requests>\d+)$"
)
# Netlists keep the hierarchy in escaped names, which may print with their backslash and closing space
PATH = re.compile(r"^vox_tb\.dut\.(?P<macro>.+)\.u_macro\.u_gate_monitor$")
FIELDS = ("edges", "requests", "cycles", "extra_edges", "missed_edges", "unknown_edges", "unknown_requests")
ERROR = re.compile(r"\b(error|fatal)\b", re.I)
TIMEOUT = 124
SUMMARY_REASONS = 4
ERRORS_SHOWN = 3


def read_run(name, log, status, failures):
    """Returns the counts of one run by macro, and adds its faults to failures."""
    counts = {}
    errors = []
    try:
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        failures.append((None, f"{name}: no log ({error.strerror})"))
        return counts

    if status == TIMEOUT:
        failures.append((None, f"{name}: time-out"))
    elif status != 0:
        failures.append((None, f"{name}: simulator exit status {status}"))

    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"]:
        failures.append((None, f"{name}: no BENCH PASS (verdicts {verdicts or 'none'})"))

    for number, line in enumerate(lines, 1):
        if line.startswith("GATE MONITOR"):
            match = MONITOR.match(line)
            path = PATH.match(match.group("path").replace("\\", "").replace(" ", "")) if match else None
            if not path:
                failures.append((None, f"{name}: unparsed line {number}: {line}"))
                continue
            macro = path.group("macro")
            if macro in counts:
                failures.append((macro, f"{name}: {macro} reports twice"))
                continue
            counts[macro] = {key: int(match.group(key)) for key in FIELDS}
        elif "GATE MONITOR" in line:
            failures.append((None, f"{name}: unparsed line {number}: {line}"))
        elif ERROR.search(line):
            errors.append(f"{name}: error at line {number}: {line.strip()}")
    failures.extend((None, error) for error in errors[:ERRORS_SHOWN])
    if len(errors) > ERRORS_SHOWN:
        failures.append((None, f"{name}: {len(errors)} error lines in all"))

    for macro in MACROS:
        if macro not in counts:
            failures.append((macro, f"{name}: {macro} missing"))
    for macro in sorted(set(counts) - set(MACROS)):
        failures.append((macro, f"{name}: unexpected macro {macro}"))

    cycles = {count["cycles"] for count in counts.values()}
    if len(cycles) > 1:
        failures.append((None, f"{name}: the macros counted different numbers of cycles ({min(cycles)} to {max(cycles)})"))

    for macro, count in counts.items():
        if count["cycles"] == 0:
            failures.append((macro, f"{name}: {macro} counted no cycles"))
        if count["edges"] != count["requests"]:
            failures.append((macro, f"{name}: {macro} {count['edges']} clock edges for {count['requests']} request cycles"))
        if count["extra_edges"]:
            failures.append((macro, f"{name}: {macro} {count['extra_edges']} clock edges outside request cycles"))
        if count["missed_edges"]:
            failures.append((macro, f"{name}: {macro} {count['missed_edges']} request cycles without a clock edge"))
        if count["unknown_edges"]:
            failures.append((macro, f"{name}: {macro} {count['unknown_edges']} X or Z edges at the clock pin"))
        if count["unknown_requests"]:
            failures.append((macro, f"{name}: {macro} request unknown in {count['unknown_requests']} cycles"))
    return counts


def write_report(path, title, runs, failures):
    lines = [title, ""]
    header = f"{'macro':<20}"
    for name, _ in runs:
        header += f" {name + ' edges':>15} {'requests':>10} {'rate':>7}"
    lines.append(header)
    for macro in MACROS + sorted({macro for _, counts in runs for macro in counts} - set(MACROS)):
        row = f"{macro:<20}"
        for _, counts in runs:
            count = counts.get(macro)
            if count is None:
                row += f" {'-':>15} {'-':>10} {'-':>7}"
                continue
            rate = count["requests"] / count["cycles"] if count["cycles"] else 0.0
            row += f" {count['edges']:>15} {count['requests']:>10} {rate:>7.4f}"
        lines.append(row)
    lines.append("")
    for name, counts in runs:
        cycles = sorted({count["cycles"] for count in counts.values()})
        lines.append(f"{name}: {len(counts)} macros, {', '.join(map(str, cycles)) or 'no'} cycles counted")
    if failures:
        lines.append("")
        lines.extend(reason for _, reason in failures)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "LOG", "STATUS"),
                        help="a run's name, its log and the simulator's exit status")
    parser.add_argument("--report", required=True, help="per-macro table to write")
    parser.add_argument("--expect-fail", metavar="MACRO",
                        help="pass only if the check fails on this macro's counts alone")
    args = parser.parse_args()

    failures = []
    runs = []
    for name, log, status in args.run:
        try:
            status = int(status)
        except ValueError:
            failures.append((None, f"{name}: no exit status ({status})"))
            status = 0
        runs.append((name, read_run(name, log, status, failures)))

    names = " and ".join(name for name, _ in runs)
    if failures:
        faulty = sorted({macro for macro, _ in failures if macro})
        # faults of a whole run first, as they explain the missing macros
        ordered = [reason for macro, reason in failures if macro is None] + [reason for macro, reason in failures if macro]
        shown = "; ".join(ordered[:SUMMARY_REASONS])
        more = len(failures) - SUMMARY_REASONS
        summary = "GATE CHECK FAIL: "
        if faulty:
            summary += f"{len(faulty)} macro{'s' if len(faulty) > 1 else ''} ({', '.join(faulty)}): "
        summary += shown + (f"; {more} more in {args.report}" if more > 0 else "")
    else:
        summary = f"GATE CHECK PASS: {len(MACROS)} macros in the {names} runs, every clock edge in a request cycle"
    write_report(args.report, summary, runs, failures)
    print(summary)
    print(f"gate check report: {args.report}")

    if args.expect_fail:
        # A fault injected into one gate must show at that macro and nowhere else
        named = {macro for macro, _ in failures}
        if named == {args.expect_fail}:
            print(f"gate check of a faulty gate: PASS, the check fails on {args.expect_fail} alone")
            return 0
        print(f"gate check of a faulty gate: FAIL, expected a failure on {args.expect_fail} alone")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist or DEF, against the specification's limit."""

import argparse
import re
import sys
from collections import Counter

from read_netlist import Unreadable, read_netlist

LIMIT = 25.0
MACROS = re.compile(r"^fakeram")
# Taps, fill and decap have no function, so they are counted apart
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit 1 over the limit, 2 on an input that can't be read.")
    parser.add_argument("netlist", help="DEF or flat Verilog netlist")
    args = parser.parse_args()
    try:
        masters, _ = read_netlist(args.netlist)
    except Unreadable as error:
        print(f"SLVT CHECK UNREADABLE: {error}")
        return 2

    logic = Counter()
    physical = 0
    macros = 0
    for master in masters.values():
        if MACROS.match(master):
            macros += 1
            continue
        vt = VT.search(master)
        if not vt:
            print(f"SLVT CHECK UNREADABLE: no threshold voltage in cell name {master}")
            return 2
        if PHYSICAL.match(master):
            physical += 1
        else:
            logic[vt.group(1)] += 1
    total = sum(logic.values())
    if total == 0:
        print("SLVT CHECK UNREADABLE: no standard cells")
        return 2

    share = 100.0 * logic["SL"] / total
    print(f"{args.netlist}: {total} logic cells: {logic['R']} RVT, {logic['L']} LVT, {logic['SL']} SLVT")
    print(f"not counted: {physical} tap, fill and decap cells, {macros} macros")
    print(f"SLVT share {share:.2f}% (limit {LIMIT:.0f}%)")
    print("SLVT CHECK " + ("PASS" if share <= LIMIT else "FAIL"))
    return 0 if share <= LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())

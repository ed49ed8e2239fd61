#!/usr/bin/env python3
"""Runs one part of the floorplan check (utilization or pins) and prints its figures."""

import argparse
import re
import sys
from collections import Counter

import check_floorplan as floorplan

# Failures of the floorplan check that belong to each part, by their start
PARTS = {
    "utilization": re.compile(r"^(utilization |\d+ instances are not placed)"),
    "pins": re.compile(r"^pin "),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit 1 on a failed check, 2 on an input that can't be read.")
    parser.add_argument("part", choices=sorted(PARTS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--settings", required=True, nargs="+", help="the layout settings (Tcl), a level's own after the common ones")
    parser.add_argument("--without-fill", action="store_true",
                        help="leave filler cells out, for a routed and filled layout")
    args = parser.parse_args()

    failures = []
    notes = []
    try:
        settings = floorplan.read_settings(args.settings)
        sizes = floorplan.lef_sizes(floorplan.kit_lefs(settings))
        design = floorplan.read_def(args.def_file)
        if args.without_fill:
            fill = [name for name, component in design["components"].items() if component[0].startswith("FILLER")]
            if not fill:
                raise floorplan.Unreadable("no filler cells to leave out")
            for name in fill:
                del design["components"][name]
        utilization = floorplan.check(design, settings, sizes, failures, notes)
    except floorplan.Unreadable as error:
        print(f"{args.part.upper()} CHECK UNREADABLE: {error}")
        return 2

    if args.part == "utilization":
        print(f"{args.def_file}: standard cells, taps and macros over the core"
              + (", fill left out" if args.without_fill else ""))
        print(f"utilization {utilization:.2f}% (target {float(settings['core_utilization']):.1f}% "
              f"+/- {floorplan.UTILIZATION_TOLERANCE}%)")
    else:
        pins = {name: pin for name, pin in design["pins"].items() if pin}
        if not pins:
            print("PINS CHECK UNREADABLE: no placed signal pins")
            return 2
        placed = Counter((floorplan.nearest_edge(x, y, design["die"]), layer) for layer, x, y, _ in pins.values())
        for edge in floorplan.EDGES:
            layers = ", ".join(f"{count} on {layer}" for (side, layer), count in sorted(placed.items()) if side == edge)
            print(f"{edge}: {layers or 'none'}")
        for label, setting, _ in floorplan.PIN_INTERFACES:
            edge, low, high = floorplan.pin_bands(settings)[setting]
            print(f"{label} band: {edge} edge, {low} to {high} um")
        print(f"{len(design['pins']) - len(pins)} pins not placed")

    own = [failure for failure in failures if PARTS[args.part].match(failure)]
    for failure in own:
        print(f"FAIL {failure}")
    print(f"{args.part.upper()} CHECK " + ("FAIL" if own else "PASS"))
    return 1 if own else 0


if __name__ == "__main__":
    sys.exit(main())

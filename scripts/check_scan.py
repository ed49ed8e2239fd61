#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist or DEF and checks their number and balance."""

import argparse
import re
import sys

from read_netlist import Unreadable, read_netlist

CHAINS = 16
SPREAD = 0.02
OUTPUT_PINS = {"Q", "QN", "Y", "CON", "SN", "GCLK", "H", "L"}

# Cells a chain may pass through: the pin it comes from, and whether it inverts
FLOP = re.compile(r"^SDFH")
AXI = re.compile(r"^u_axi[./]")
PASS_THROUGH = [
    (re.compile(r"^(BUF|HB)"), "A", False),
    (re.compile(r"^(CK)?INV"), "A", True),
    (re.compile(r"^(DLL|DHL)"), "D", False),
]


def trace(port, masters, drivers, net_of):
    """Follows a chain back from its scan_out port to a scan_in port through
    the SI pins. Returns the scan_in port and the chain's flops (from
    scan_out back), latches (each with the number of flops between it and
    scan_out) and inversions, or raises ValueError where the chain breaks."""
    flops = []
    latches = []
    inversions = 0
    net = net_of.get(("PIN", port))
    seen = set()
    while True:
        if net is None:
            raise ValueError("ends on an unconnected pin")
        if net in seen:
            raise ValueError(f"loops at net {net}")
        seen.add(net)
        sources = drivers.get(net, [])
        if len(sources) == 1 and sources[0][0] == "PIN":
            return sources[0][1], flops, latches, inversions
        if len(sources) != 1:
            raise ValueError(f"net {net} has {len(sources)} drivers")
        instance, _ = sources[0]
        master = masters[instance]
        if FLOP.match(master):
            flops.append(instance)
            inversions += 1
            net = net_of.get((instance, "SI"))
            continue
        for pattern, pin, inverts in PASS_THROUGH:
            if pattern.match(master):
                if pin == "D":
                    latches.append((instance, len(flops)))
                inversions += inverts
                net = net_of.get((instance, pin))
                break
        else:
            raise ValueError(f"passes through {master} {instance}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit 1 on a failed check, 2 on an input that can't be read.")
    parser.add_argument("netlist", help="stitched DEF or flat Verilog netlist")
    parser.add_argument("--plusargs", help="write each chain's length and inversion here for the shift simulation")
    args = parser.parse_args()
    try:
        masters, nets = read_netlist(args.netlist)
    except Unreadable as error:
        print(f"SCAN CHECK UNREADABLE: {error}")
        return 2

    # ports drive their input nets; cell outputs are known by pin name
    drivers = {}
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance == "PIN" and pin.startswith("scan_in[") or pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append((instance, pin))

    failures = []
    chains = {}
    for index in range(CHAINS):
        port = f"scan_out[{index}]"
        if ("PIN", port) not in net_of:
            print(f"SCAN CHECK UNREADABLE: no port {port}")
            return 2
        try:
            start, flops, latches, inversions = trace(port, masters, drivers, net_of)
        except ValueError as error:
            failures.append(f"chain {index}: {error}")
            continue
        if start != f"scan_in[{index}]":
            failures.append(f"chain {index}: {port} comes from {start}")
        if not flops:
            failures.append(f"chain {index}: holds no flop")
        chains[index] = (flops, latches, inversions)
        print(f"chain {index:2}: {len(flops)} flops, {len(latches)} lockup latches, {'inverting' if inversions % 2 else 'not inverting'}")
        for latch, after in latches:
            before = flops[after:]
            behind = flops[:after]
            print(f"chain {index:2}: {latch} after {len(before)} flops from {start} ({sum(1 for flop in before if AXI.match(flop))} of u_axi), "
                  f"before {len(behind)} ({sum(1 for flop in behind if AXI.match(flop))} of u_axi)")

    scan_flops = {name for name, master in masters.items() if FLOP.match(master)}
    chained = [flop for flops, _, _ in chains.values() for flop in flops]
    if len(set(chained)) != len(chained):
        failures.append(f"{len(chained) - len(set(chained))} flops sit on two chains")
    missing = sorted(scan_flops - set(chained))
    if missing and len(chains) == CHAINS:
        failures.append(f"{len(missing)} of {len(scan_flops)} scan flops on no chain, such as {missing[0]}")

    lengths = [len(flops) for flops, _, _ in chains.values()]
    if len(lengths) == CHAINS and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        print(f"{len(chained)} of {len(scan_flops)} scan flops on {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
              f"spread {100 * spread:.2f}% of the shortest (limit {100 * SPREAD:.0f}%)")
        if spread > SPREAD:
            failures.append(f"chain lengths spread {100 * spread:.2f}%")
    if args.plusargs and not failures:
        with open(args.plusargs, "w") as handle:
            for index, (flops, _, inversions) in sorted(chains.items()):
                handle.write(f"+length_{index}={len(flops)} +invert_{index}={inversions % 2}\n")

    # The buffer tree behind scan_en: buffers and inverters in its fanout,
    # and the largest number of them between the port and a load
    level = {net_of.get(("PIN", "scan_en"))}
    if None in level:
        print("SCAN CHECK UNREADABLE: no port scan_en")
        return 2
    buffers = 0
    depth = 0
    seen = set(level)
    while True:
        following = set()
        for net in level:
            for instance, pin in nets[net]:
                if instance != "PIN" and pin == "A" and any(pattern.match(masters[instance]) for pattern, _, _ in PASS_THROUGH[:2]):
                    buffers += 1
                    output = net_of.get((instance, "Y"))
                    if output is not None and output not in seen:
                        seen.add(output)
                        following.add(output)
        if not following:
            break
        depth += 1
        level = following
    print(f"scan_en: {buffers} buffers and inverters, at most {depth} between the port and a load")

    for failure in failures:
        print(f"FAIL {failure}")
    print("SCAN CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

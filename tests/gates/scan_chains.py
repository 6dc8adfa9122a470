#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import os
import re
import sys
from collections import defaultdict

CHAINS = 4
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;",
                      re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body) if net}
        instances[name] = (cell, pins)
    return instances


def sequential_cells(liberty):
    cells = set()
    cell = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r"\s*(ff|latch)\s*\(", line):
                cells.add(cell)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write the chain lengths as simulator plusargs")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    args = parser.parse_args()

    # Take flip-flops and latches from the Liberty, so that delay cells are not mistaken for latches
    sequential = sequential_cells(args.liberty)
    if not sequential:
        print(f"scan_chains: FAIL, no flip-flops in {args.liberty}")
        return 1

    print(f"scan_chains: reading {args.netlist}")
    instances = read_netlist(args.netlist)

    # Index the loads of every net
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Q", "Q_N", "X", "Y", "p2c", "L_HI", "L_LO", "GCLK"):
                loads[net].append((name, pin))

    flops = {name for name, (cell, _) in instances.items() if cell in sequential}
    print(f"scan_chains: {len(instances)} instances, {len(flops)} flip-flops")
    errors = 0

    # Follow one link from a net through buffers and inverters to the next SCD or scan_out pad
    def next_stop(net, scan_out_pad):
        stops = []
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            for name, pin in loads[current]:
                cell, pins = instances[name]
                if pin == "SCD" and SCAN_FLOP.match(cell):
                    stops.append((name, inverted))
                elif name == scan_out_pad and pin == "c2p":
                    stops.append((name, inverted))
                elif pin == "A" and BUFFER.match(cell) and "X" in pins:
                    pending.append((pins["X"], inverted))
                elif pin == "A" and INVERTER.match(cell) and "Y" in pins:
                    pending.append((pins["Y"], inverted ^ 1))
        return stops

    # Trace every chain from its scan_in pad to its scan_out pad
    on_chain = {}
    lengths = []
    inversions = []
    for chain in range(CHAINS):
        scan_in_pad = f"u_pad_south_scan_in{chain}"
        scan_out_pad = f"u_pad_south_scan_out{chain}"
        if scan_in_pad not in instances or scan_out_pad not in instances:
            print(f"ERROR: chain {chain}: no pad {scan_in_pad} or {scan_out_pad}")
            errors += 1
            lengths.append(0)
            inversions.append(0)
            continue
        net = instances[scan_in_pad][1].get("p2c")
        members = []
        inversion = 0
        while True:
            stops = next_stop(net, scan_out_pad) if net else []
            if len(stops) != 1:
                where = members[-1] if members else scan_in_pad
                print(f"ERROR: chain {chain}: {len(stops)} scan loads after {where} (net {net}), "
                      f"{len(members)} flip-flops traced")
                errors += 1
                break
            name, inverted = stops[0]
            inversion ^= inverted
            if name == scan_out_pad:
                break
            if name in on_chain:
                print(f"ERROR: chain {chain}: {name} is already on chain {on_chain[name]}")
                errors += 1
                break
            on_chain[name] = chain
            members.append(name)
            net = instances[name][1].get("Q")
        lengths.append(len(members))
        inversions.append(inversion)
        last = instances[members[-1]][1].get("Q") if members else "none"
        print(f"scan_chains: chain {chain}: {len(members)} flip-flops, inversion {inversion}, last Q {last}")

    # Require balanced chains that hold every flip-flop
    if max(lengths) - min(lengths) > 1:
        print(f"ERROR: chain lengths {lengths} differ by more than one")
        errors += 1
    missing = sorted(flops - set(on_chain))
    if missing:
        print(f"ERROR: {len(missing)} flip-flops are on no chain, first {missing[:5]}")
        errors += 1

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for chain in range(CHAINS):
                handle.write(f"+chain{chain}_length={lengths[chain]} +chain{chain}_inversion={inversions[chain]}\n")
        print(f"scan_chains: wrote {args.plusargs}")

    if errors:
        print(f"scan_chains: FAIL with {errors} errors")
        return 1
    print(f"scan_chains: PASS, {sum(lengths)} flip-flops on {CHAINS} chains of {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

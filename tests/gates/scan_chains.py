#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import os
import re
import sys
from collections import defaultdict

CHAINS = 4
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;",
                      re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "p2c", "L_HI", "L_LO", "GCLK")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body) if net}
        instances[name] = (cell, pins, match.span(3))
    return text, instances


def read_liberty(path):
    """Return the sequential cells and the output functions of every cell."""
    sequential = set()
    functions = defaultdict(dict)
    inputs = defaultdict(list)
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            if cell and re.match(r"\s*(ff|latch)\s*\(", line):
                sequential.add(cell)
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin and match.group(1) == "input":
                inputs[cell].append(pin)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions[cell][pin] = re.sub(r"[\s()]", "", match.group(1)).replace("*", "&")
    return sequential, functions, inputs


def classify(functions, inputs):
    """Sort single-output cells into buffers, inverters and two-input AND gates."""
    kinds = {}
    for cell, outputs in functions.items():
        if len(outputs) != 1:
            continue
        (output, function), = outputs.items()
        pins = inputs[cell]
        if len(pins) == 1 and function == pins[0]:
            kinds[cell] = ("buffer", output)
        elif len(pins) == 1 and function == "!" + pins[0]:
            kinds[cell] = ("inverter", output)
        elif len(pins) == 2 and function in (f"{pins[0]}&{pins[1]}", f"{pins[1]}&{pins[0]}"):
            kinds[cell] = ("and", output)
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write the chain lengths as simulator plusargs")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--cut", metavar="CHAIN:INDEX",
                        help="write a copy of the netlist with the SCD pin of one chain flip-flop left open")
    parser.add_argument("--cut-output", help="file for the cut copy")
    args = parser.parse_args()
    if bool(args.cut) != bool(args.cut_output):
        parser.error("--cut and --cut-output go together")

    # Take cell functions from the Liberty, so that delay cells are not mistaken for latches
    sequential, functions, inputs = read_liberty(args.liberty)
    kinds = classify(functions, inputs)
    if not sequential or not any(kind == "and" for kind, _ in kinds.values()):
        print(f"scan_chains: FAIL, no flip-flops or AND gates in {args.liberty}")
        return 1

    print(f"scan_chains: reading {args.netlist}")
    text, instances = read_netlist(args.netlist)

    # Index the loads of every net
    loads = defaultdict(list)
    for name, (cell, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))

    flops = {name for name, (cell, _, _) in instances.items() if cell in sequential}
    print(f"scan_chains: {len(instances)} instances, {len(flops)} flip-flops")
    errors = 0

    # Collect test_mode and its buffered copies, with their polarity
    test_pad = "u_pad_south_test_mode"
    if test_pad not in instances or "p2c" not in instances[test_pad][1]:
        print(f"ERROR: no pad {test_pad}")
        return 1
    test_nets = {}
    pending = [(instances[test_pad][1]["p2c"], 0)]
    while pending:
        net, inverted = pending.pop()
        if net in test_nets:
            continue
        test_nets[net] = inverted
        for name, pin in loads[net]:
            cell, pins, _ = instances[name]
            kind, output = kinds.get(cell, (None, None))
            if kind in ("buffer", "inverter") and output in pins:
                pending.append((pins[output], inverted ^ (kind == "inverter")))
    print(f"scan_chains: test_mode reaches {len(test_nets)} nets through buffers and inverters")

    # Follow one link from a net to the next SCD or scan_out pad
    # A buffer or inverter passes the link on from its input. An AND gate passes
    # it on only when its other input is test_mode itself, never from the
    # test_mode side and never through a functional gate that reads the net.
    def next_stop(net, scan_out_pad):
        stops = []
        pending = [(net, 0, 0, 0)]
        while pending:
            current, inverted, gates, cells = pending.pop()
            for name, pin in loads[current]:
                cell, pins, _ = instances[name]
                kind, output = kinds.get(cell, (None, None))
                if pin == "SCD" and SCAN_FLOP.match(cell):
                    stops.append((name, inverted, gates, cells))
                elif name == scan_out_pad and pin == "c2p":
                    stops.append((name, inverted, gates, cells))
                elif output not in pins:
                    continue
                elif kind == "buffer":
                    pending.append((pins[output], inverted, gates, cells + 1))
                elif kind == "inverter":
                    pending.append((pins[output], inverted ^ 1, gates, cells + 1))
                elif kind == "and":
                    other = [pins.get(other_pin) for other_pin in inputs[cell] if other_pin != pin]
                    if len(other) == 1 and test_nets.get(other[0]) == 0:
                        pending.append((pins[output], inverted, gates + 1, cells))
        return stops

    # Trace every chain from its scan_in pad to its scan_out pad
    on_chain = {}
    chains = []
    inversions = []
    for chain in range(CHAINS):
        scan_in_pad = f"u_pad_south_scan_in{chain}"
        scan_out_pad = f"u_pad_south_scan_out{chain}"
        members = []
        chains.append(members)
        inversions.append(0)
        if scan_in_pad not in instances or scan_out_pad not in instances:
            print(f"ERROR: chain {chain}: no pad {scan_in_pad} or {scan_out_pad}")
            errors += 1
            continue
        net = instances[scan_in_pad][1].get("p2c")
        inversion = 0
        gated_in = gated_out = 0
        passed = 0
        while True:
            stops = next_stop(net, scan_out_pad) if net else []
            if len(stops) != 1:
                where = members[-1] if members else scan_in_pad
                print(f"ERROR: chain {chain}: {len(stops)} scan loads after {where} (net {net}), "
                      f"{len(members)} flip-flops traced")
                errors += 1
                break
            name, inverted, gates, cells = stops[0]
            inversion ^= inverted
            passed += cells
            if not members:
                gated_in = gates
            if name == scan_out_pad:
                gated_out = gates if members else 0
                break
            if gates and members:
                print(f"ERROR: chain {chain}: test_mode gate between {members[-1]} and {name}")
                errors += 1
            if name in on_chain:
                print(f"ERROR: chain {chain}: {name} is already on chain {on_chain[name]}")
                errors += 1
                break
            on_chain[name] = chain
            members.append(name)
            net = instances[name][1].get("Q")
        inversions[chain] = inversion
        last = instances[members[-1]][1].get("Q") if members else "none"
        print(f"scan_chains: chain {chain}: {len(members)} flip-flops, {passed} buffers and inverters, "
              f"inversion {inversion}, test_mode gates {gated_in} in and {gated_out} out, last Q {last}")

        # Require scan_in and scan_out to pass one test_mode gate each
        if members and (gated_in != 1 or gated_out != 1):
            print(f"ERROR: chain {chain}: scan_in passes {gated_in} and scan_out {gated_out} test_mode gates, "
                  f"expected one each")
            errors += 1

    # Require balanced chains that hold every flip-flop
    lengths = [len(members) for members in chains]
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

    # Write the copy with one link cut
    if args.cut:
        chain, index = (int(field) for field in args.cut.split(":"))
        if errors or not 0 <= chain < CHAINS or not 0 <= index < lengths[chain]:
            print(f"scan_chains: FAIL, no flip-flop {index} on a traced chain {chain} to cut")
            return 1
        name = chains[chain][index]
        start, end = instances[name][2]
        body, count = re.subn(r"\.SCD\s*\(\s*(\\\S+|[^()\s]+)\s*\)", ".SCD()", text[start:end])
        if count != 1:
            print(f"scan_chains: FAIL, {count} SCD pins on {name}")
            return 1
        with open(args.cut_output, "w") as handle:
            handle.write(text[:start] + body + text[end:])
        print(f"scan_chains: wrote {args.cut_output} with the SCD pin of {name} open "
              f"(chain {chain}, flip-flop {index})")

    if errors:
        print(f"scan_chains: FAIL with {errors} errors")
        return 1
    print(f"scan_chains: PASS, {sum(lengths)} flip-flops on {CHAINS} chains of {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

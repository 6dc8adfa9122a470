#!/usr/bin/env python3
"""BIST power estimate"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
MIN_COVERAGE = 95.0
WINDOW = re.compile(r"^bist_tb: window (\S+) ([0-9.]+) ([0-9.]+) ns ?(.*)$")


def fail(message):
    print(f"bist_power: FAIL, {message}")
    sys.exit(1)


def read_windows(log):
    windows = []
    passed = False
    with open(log) as handle:
        for line in handle:
            match = WINDOW.match(line.strip())
            if match:
                name, start, end, members = match.groups()
                windows.append((name, float(start), float(end), members))
            passed = passed or line.startswith("bist_tb: PASS")
    if not passed:
        fail(f"the BIST run in {log} did not pass")
    if not any(name == "run" for name, _, _, _ in windows) or len(windows) < 2:
        fail(f"no run and group windows in {log}")
    return windows


def slice_vcd(vcd, windows, out_dir):
    """Write one VCD per window, each opening with every value at its start."""
    header = []
    current = {}
    with open(vcd) as source:
        # Drop real variables, which the VCD reader of OpenSTA cannot parse and no cell pin is
        for line in source:
            if not line.lstrip().startswith("$var real"):
                header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            fail(f"{vcd} has no $enddefinitions")
        scale = re.search(r"\$timescale\s+(\d+)\s*(\w+)", "".join(header))
        if not scale:
            fail(f"{vcd} has no timescale")
        per_ns = {"fs": 1e6, "ps": 1e3, "ns": 1.0}[scale.group(2)] / int(scale.group(1))

        # Track every value and copy the changes inside each window
        pending = [(name, round(start * per_ns), round(end * per_ns)) for name, start, end, _ in windows]
        files = {name: os.path.join(out_dir, f"{name}.vcd") for name, _, _, _ in windows}
        opened = {}
        last_time = -1
        for line in source:
            if line[0] == "#":
                time = int(line[1:])
                for name, start, end in list(pending):
                    if name not in opened and time > start:
                        handle = open(files[name], "w", buffering=1 << 20)
                        handle.writelines(header)
                        handle.write(f"#{start}\n")
                        handle.writelines(f"{value}\n" for value in current.values())
                        opened[name] = (handle, end)
                for name, (handle, end) in list(opened.items()):
                    if time > end:
                        handle.write(f"#{end}\n")
                        handle.close()
                        del opened[name]
                        pending = [entry for entry in pending if entry[0] != name]
                    else:
                        handle.write(line)
                last_time = time
                continue
            if line[0] in "01xzXZ":
                current[line[1:].strip()] = line.strip()
            elif line[0] in "bB":
                value, code = line.split()
                current[code] = line.strip()
            else:
                continue
            for handle, _ in opened.values():
                handle.write(line)
    for name, (handle, end) in opened.items():
        handle.close()
    if pending:
        fail(f"{vcd} ends at {last_time / per_ns:.0f} ns, before the windows {[entry[0] for entry in pending]}")
    return files


def parse_report(text):
    """Pull coverage, group power and macro power out of one window's reports."""
    counts = {}
    annotation = re.search(r"Annotated \d+ pin activities\.\n(.*?)\nGroup", text, re.S)
    if annotation:
        for line in annotation.group(1).splitlines():
            match = re.match(r"^\s*(\w[\w ]*?)\s+(\d+)\s*$", line)
            if match:
                # OpenSTA prints the unannotated count unsigned, so a pin set that it
                # counts in the annotated total alone shows as a count near 2^64.
                count = int(match.group(2))
                counts[match.group(1)] = count - (1 << 64) if count >= 1 << 63 else count
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in GROUPS and fields[0] not in groups:
            try:
                groups[fields[0]] = float(fields[4]) * 1e3
            except ValueError:
                pass
    macros = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 5 and "macro" in fields[4]:
            try:
                macros[fields[4]] = float(fields[3]) * 1e3
            except ValueError:
                pass
    return counts, groups, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="log of the clean BIST run that wrote the dump")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for path in [args.vcd, args.log, args.netlist, args.odb] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # Cut the dump into the run and its groups
    windows = read_windows(args.log)
    for name, start, end, members in windows:
        print(f"bist_power: window {name} from {start:.0f} to {end:.0f} ns {members}")
    print(f"bist_power: cutting {args.vcd} ({os.path.getsize(args.vcd) / 1e6:.0f} MB)")
    files = slice_vcd(args.vcd, windows, args.out)

    # Count the netlist's instances, to hold the database to it
    with open(args.netlist) as handle:
        starts = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", handle.read(), re.M)
    netlist_instances = sum(1 for cell in starts if cell != "module")
    print(f"bist_power: {netlist_instances} instances in {args.netlist}")

    # Run the power reports
    environment = dict(os.environ, POWER_ODB=args.odb, POWER_SPEF=args.spef or "", POWER_OUT=os.path.abspath(args.out),
                       POWER_WINDOWS=" ".join(f"{name} {files[name]}" for name, _, _, _ in windows))
    log_path = os.path.join(args.out, "openroad.log")
    print(f"bist_power: running OpenROAD, log in {log_path}")
    with open(log_path, "w") as log:
        process = subprocess.Popen(["openroad", "-threads", str(args.threads), "-exit",
                                    os.path.join(ROOT, "scripts/bist_power.tcl")], cwd=ROOT, env=environment,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        output = []
        for line in process.stdout:
            log.write(line)
            output.append(line)
            if line.startswith("bist_power:") or "Error" in line or "ERROR" in line:
                print(line.rstrip())
        process.wait()
    text = "".join(output)
    if process.returncode != 0 or "bist_power: FAIL" in text:
        fail(f"OpenROAD stopped with code {process.returncode}, see {log_path}")
    match = re.search(r"bist_power: instances (\d+)", text)
    if not match or int(match.group(1)) != netlist_instances:
        fail(f"the database holds {match.group(1) if match else 'no'} instances, the netlist {netlist_instances}")

    # Collect each window's figures
    results = {}
    errors = 0
    for name, start, end, members in windows:
        section = re.search(rf"bist_power: begin window {name}\n(.*?)bist_power: end window {name}\n", text, re.S)
        if not section:
            fail(f"no reports for window {name} in {log_path}")
        counts, groups, macros = parse_report(section.group(1))
        pins = sum(counts.values())
        unannotated = max(0, counts.get("unannotated", pins))
        coverage = 100.0 * (pins - unannotated) / pins if pins > 0 else 0.0
        if "Total" not in groups or not macros:
            fail(f"no power report for window {name} in {log_path}")
        results[name] = (start, end, members, coverage, groups, macros)
        print(f"bist_power: window {name}: {pins - unannotated} of {pins} pins annotated ({coverage:.1f}%), "
              f"origins {counts}")
        if coverage < MIN_COVERAGE:
            print(f"ERROR: window {name}: the dump covers {coverage:.1f}% of the pins, below {MIN_COVERAGE:.0f}%")
            errors += 1

    # Print the power of each window by group
    lines = ["window      from (us)   to (us)  " + "".join(f"{group[:6]:>9}" for group in GROUPS)
             + "  macro share  members"]
    for name, (start, end, members, coverage, groups, macros) in results.items():
        share = 100.0 * groups.get("Macro", 0.0) / groups["Total"]
        lines.append(f"{name:<10}{start / 1e3:>10.3f}{end / 1e3:>10.3f}  "
                     + "".join(f"{groups.get(group, 0.0):>9.3f}" for group in GROUPS)
                     + f"  {share:>10.1f}%  {members}")
    lines.append("power in mW at the typical corner")
    lines.append("")
    lines.append("macro power in mW by window")
    macro_names = sorted({macro for result in results.values() for macro in result[5]})
    for macro in macro_names:
        lines.append(f"  {macro:<40}" + "".join(f"{results[name][5].get(macro, 0.0):>9.3f}" for name in results))
    for line in lines:
        print(f"bist_power: {line}")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if errors:
        fail(f"{errors} windows have too little activity annotated")

    # Compare against the workload's power from sign-off
    if not os.path.isfile(args.signoff_report):
        fail(f"no sign-off report {args.signoff_report}, so there is no workload power to compare with; "
             f"run the sign-off power check first")
    with open(args.signoff_report) as handle:
        figures = json.load(handle).get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)) or not isinstance(figures.get("macro_power_mw"), (int, float)):
        fail(f"{args.signoff_report} has no power_mw and macro_power_mw figures; "
             f"run the sign-off power check on the final layout first")
    workload = figures["power_mw"]
    workload_macro = figures["macro_power_mw"]
    print(f"bist_power: workload power {workload:.3f} mW, of it SRAM macros {workload_macro:.3f} mW "
          f"(from {args.signoff_report})")
    peak = max((result for name, result in results.items() if name != "run"), key=lambda result: result[4]["Total"])
    lines = [f"workload {workload:.3f} mW, SRAM macros {workload_macro:.3f} mW, from {args.signoff_report}"]
    for name, (start, end, members, coverage, groups, macros) in results.items():
        lines.append(f"{name:<7} {groups['Total']:.3f} mW, ratio {groups['Total'] / workload:.2f} to the workload; "
                     f"SRAM macros {groups['Macro']:.3f} mW, ratio {groups['Macro'] / workload_macro:.2f}")
    with open(os.path.join(args.out, "summary.txt"), "a") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[1:]:
        print(f"bist_power: {line}")
    if peak[4]["Total"] > workload:
        fail(f"the group {peak[2]} draws {peak[4]['Total']:.3f} mW, above the workload's {workload:.3f} mW")
    print(f"bist_power: PASS, the highest group ({peak[2]}) draws {peak[4]['Total']:.3f} mW, "
          f"{peak[4]['Total'] / workload:.2f} of the workload's {workload:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Power by class and activity of the IR workload

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Macro power floors for the IR run, in mW
MACRO_FLOORS_MW = {"fakeram_256x128": 3.0}
OTHER_MACRO_FLOOR_MW = 1.5

IR_MARGIN = 1.25

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
RATIO_LINE = re.compile(r"^power: (sequential|combinational|clock|macro|total)\s.*total\s+([0-9.]+) mW$")


def fail(message):
    print(f"ir power: FAIL {message}")
    sys.exit(1)


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) < 2:
        return "top level"
    if parts[0] == "u_core" and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def read_classes(log):
    classes = {}
    for line in log.read_text().splitlines():
        match = RATIO_LINE.match(line)
        if match:
            classes[match.group(1)] = float(match.group(2))
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path, help="output folder of a sign-off run with power and ir")
    parser.add_argument("--ratio-dir", type=Path, help="power folder of the power ratio script, for the sustained run")
    args = parser.parse_args()

    report_file = args.signoff_dir / "report.json"
    instances_file = args.signoff_dir / "power" / "instances.tsv"
    activity_file = args.signoff_dir / "activity" / "activity.tcl"
    for needed in (report_file, instances_file, activity_file):
        if not needed.is_file():
            fail(f"{needed} is missing")
    figures = json.loads(report_file.read_text())["figures"]
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "leakage_power_mw", "period_ns"):
        if key not in figures:
            fail(f"{report_file} has no figure {key}")

    # Split sign-off power by class
    print("ir power: sign-off power of the virus window, by class (mW)")
    rows = [("macros", "macro_power_mw"), ("registers", "sequential_power_mw"), ("clock tree", "clock_power_mw"),
            ("logic", "combinational_power_mw"), ("total", "power_mw")]
    for label, key in rows:
        print(f"ir power:   {label:<12} {figures[key]:8.2f}")
    print(f"ir power:   of which leakage {figures['leakage_power_mw']:.2f}")
    volts = 0.7
    total = figures["power_mw"]
    print(f"ir power: at {IR_MARGIN} times the virus power, {total * IR_MARGIN:.1f} mW, "
          f"{total * IR_MARGIN / volts:.0f} mA through each rail at {volts} V")

    # Check each macro against its floor
    cells = {}
    macro_rows = []
    with instances_file.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cells[row["instance"]] = row["cell"]
            if row["cell"].startswith("fake"):
                macro_rows.append(row)
    if not macro_rows:
        fail(f"no macro in {instances_file}")
    short = 0
    print("ir power: macros against their floors (mW)")
    for row in sorted(macro_rows, key=lambda row: row["instance"]):
        power = float(row["total_w"]) * 1e3
        floor = MACRO_FLOORS_MW.get(row["cell"], OTHER_MACRO_FLOOR_MW)
        verdict = "above" if power >= floor else "BELOW"
        short += power < floor
        print(f"ir power:   {row['instance']:<42} {row['cell']:<20} {power:6.3f} {verdict} {floor}")
    print(f"ir power: {len(macro_rows) - short} of {len(macro_rows)} macros at or above their floor")
    if short:
        fail(f"{short} macros are below their floor; raise power.macro_mw for them")

    # Read the activity of the window
    hertz = 1e9 / figures["period_ns"]
    pins = {}
    for line in activity_file.open():
        match = ACTIVITY_LINE.match(line)
        if match:
            pins[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not pins:
        fail(f"no pin activity in {activity_file}")

    # Count register toggles by unit
    toggles = defaultdict(float)
    registers = defaultdict(int)
    moving = defaultdict(int)
    for name, (rate, duty) in pins.items():
        instance, _, pin = name.rpartition(".")
        if pin not in ("Q", "QN") or not re.match(r"(DFF|SDF)", cells.get(instance, "")):
            continue
        unit = unit_of(instance)
        toggles[unit] += rate / hertz
        registers[unit] += 1
        moving[unit] += rate > 0
    if not registers:
        fail("no register output has activity")
    print("ir power: register outputs by unit, toggles a clk cycle")
    print(f"ir power:   {'unit':<22} {'registers':>9} {'toggling':>9} {'mean rate':>9}")
    for unit in sorted(registers):
        print(f"ir power:   {unit:<22} {registers[unit]:9d} {moving[unit]:9d} {toggles[unit] / registers[unit]:9.4f}")
    count = sum(registers.values())
    print(f"ir power:   {'all':<22} {count:9d} {sum(moving.values()):9d} {sum(toggles.values()) / count:9.4f}")

    # Read the macro accesses and the port rates
    # The register file has its own read and write enables, the RAMs a chip and a write enable.
    print("ir power: macro enables, share of the window high (chip or read enable, write enable)")
    for row in sorted(macro_rows, key=lambda row: row["instance"]):
        enable = pins.get(f"{row['instance']}.ce_in", pins.get(f"{row['instance']}.ren_in"))
        write = pins.get(f"{row['instance']}.we_in", pins.get(f"{row['instance']}.wen_in"))
        if enable is None or write is None:
            fail(f"no enable activity for {row['instance']}")
        print(f"ir power:   {row['instance']:<42} {enable[1]:6.3f} {write[1]:6.3f}")
    data = [rate / hertz for name, (rate, duty) in pins.items() if re.fullmatch(r"rsp_data\[\d+\]", name)]
    if not data:
        fail("no activity on rsp_data")
    print(f"ir power: rsp_data toggles a clk cycle, mean of {len(data)} bits: {sum(data) / len(data):.3f}")
    for port in ("rsp_valid", "axi_arvalid", "req_ready"):
        if port not in pins:
            fail(f"no activity on {port}")
        print(f"ir power: {port} high in {pins[port][1]:.4f} of the window")

    # Compare with the sustained run of the power ratio script
    if args.ratio_dir:
        print("ir power: power ratio script, typical corner without wire parasitics (mW)")
        table = {}
        for run in ("virus", "sustained"):
            log = args.ratio_dir / f"{run}.power.log"
            if not log.is_file():
                fail(f"{log} is missing; run the power ratio script first")
            table[run] = read_classes(log)
            if len(table[run]) != 5:
                fail(f"{log} lacks a power class")
        for label, key in (("macros", "macro"), ("registers", "sequential"), ("clock tree", "clock"),
                           ("logic", "combinational"), ("total", "total")):
            print(f"ir power:   {label:<12} virus {table['virus'][key]:8.3f}  sustained {table['sustained'][key]:8.3f}")
    print("ir power: done")


if __name__ == "__main__":
    main()

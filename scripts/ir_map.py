#!/usr/bin/env python3
# IR drop maps of both rails

import argparse
import csv
import math
import os
import re
import sys
import tomllib
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.patches as patches  # noqa: E402
import matplotlib.pyplot as plt  # noqa: E402
import numpy as np  # noqa: E402

BIN_UM = 2.0
PAD_UM = 16.0
BUMP_REACH_UM = 25.0
NEAR_MACRO_UM = 10.0
RAILS = ("VDD", "VSS")


def fail(message):
    print(f"ir map: FAIL {message}")
    sys.exit(1)


def read_def(def_file):
    units = None
    die = None
    macros = []
    inside = False
    statement = ""
    with open(def_file) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(fake\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 statement, re.DOTALL)
                if match:
                    name, cell, x, y, orient = match.groups()
                    macros.append((name.replace("\\", ""), cell, float(x), float(y), orient))
                statement = ""
    if units is None or die is None:
        fail(f"no units or die area in {def_file}")
    die = tuple(value / units for value in die)
    macros = [(name, cell, x / units, y / units, orient) for name, cell, x, y, orient in macros]
    return die, macros


def macro_sizes(cells, lef_dirs):
    sizes = {}
    for cell in cells:
        for folder in lef_dirs:
            lef = Path(folder) / f"{cell}.lef"
            if lef.is_file():
                match = re.search(r"MACRO\s+" + re.escape(cell) + r"\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)",
                                  lef.read_text(), re.DOTALL)
                if match:
                    sizes[cell] = (float(match.group(1)), float(match.group(2)))
                    break
        if cell not in sizes:
            fail(f"no LEF size for {cell} in {', '.join(map(str, lef_dirs))}")
    return sizes


def group_bumps(points):
    bumps = []
    for point in points:
        for bump in bumps:
            if math.dist(point, bump[0]) <= BUMP_REACH_UM:
                bump.append(point)
                break
        else:
            bumps.append([point])
    return [(sum(x for x, _ in bump) / len(bump), sum(y for _, y in bump) / len(bump), bump) for bump in bumps]


def read_field(log, field):
    match = re.search(field + r"\s*:\s*([0-9.eE+-]+)", log.read_text()) if log.is_file() else None
    if not match:
        fail(f"no {field.lower()} in {log}")
    return float(match.group(1))


def read_pins(voltage_file, rail, supply):
    names, xs, ys, drops = [], [], [], []
    with open(voltage_file) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            names.append(row["Instance"].replace("\\", ""))
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append((supply - volts if rail == "VDD" else volts) * 1e3)
    if not names:
        fail(f"no pins in {voltage_file}")
    return names, np.array(xs), np.array(ys), np.array(drops)


def short_name(instance):
    return instance.removesuffix(".u_macro").replace("u_core.", "").replace("u_rob.u_rob_", "").replace("u_intake.", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path, help="output folder of a sign-off run with power and ir")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the layout that the run judged")
    parser.add_argument("--config", type=Path, default=Path("signoff/rre.toml"))
    parser.add_argument("--lef-dir", action="append", default=[], help="folders with the macros' LEF files")
    parser.add_argument("--run", required=True, help="run name for the titles")
    parser.add_argument("--out", type=Path, default=Path("runs"))
    parser.add_argument("--worst", type=int, default=8)
    args = parser.parse_args()

    # Read the limit and the bumps from the configuration
    config = tomllib.loads(args.config.read_text())
    limit_pct = None
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        limit_pct = tomllib.loads(Path(include).read_text()).get("limits", {}).get("ir_drop_pct", limit_pct)
    if limit_pct is None:
        fail(f"no ir_drop_pct in the files that {args.config} includes")
    # The sources stand in the configuration or in one file that it includes
    sources = config.get("power", {}).get("sources", {})
    for include in [includes] if isinstance(includes, str) else includes:
        sources = sources or tomllib.loads(Path(include).read_text()).get("power", {}).get("sources", {})
    bumps = {}
    for rail in RAILS:
        if rail not in sources:
            fail(f"neither {args.config} nor a file that it includes has power.sources.{rail}")
        bumps[rail] = group_bumps([(x, y) for _, x, y in sources[rail]])
        print(f"ir map: {rail} fed at {len(sources[rail])} points on {len(bumps[rail])} bumps")

    # Read the layout
    die, macros = read_def(args.def_file)
    lef_dirs = args.lef_dir or [Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"]
    sizes = macro_sizes({cell for _, cell, *_ in macros}, lef_dirs)
    boxes = {}
    for name, cell, x, y, orient in macros:
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    print(f"ir map: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(boxes)} macros")

    power_mw = read_field(args.signoff_dir / "ir" / "VDD.log", "Total power") * 1e3

    # Read both rails first, so that they share one colour scale
    # The ground rail's drop is its rise above 0 V, taken as a share of the VDD
    # supply, as the limit is.
    supply = read_field(args.signoff_dir / "ir" / "VDD.log", "Supply voltage")
    rails = {rail: read_pins(args.signoff_dir / "ir" / f"{rail}.voltage.csv", rail, supply) for rail in RAILS}
    limit_mv = limit_pct / 100 * supply * 1e3

    args.out.mkdir(parents=True, exist_ok=True)
    for rail in RAILS:
        names, xs, ys, drops = rails[rail]
        worst = int(np.argmax(drops))
        print(f"ir map: {rail} worst drop {drops[worst]:.2f} mV ({100 * drops[worst] / (supply * 1e3):.3f}% of "
              f"{supply} V) at {names[worst]} ({xs[worst]:.1f}, {ys[worst]:.1f}), {len(names)} pins")

        # List the worst instances against the bumps
        # Fill, decap and tap cells draw no current, so they are left out of the list.
        print(f"ir map: {rail} worst instances, with the nearest bump of the rail")
        listed = [index for index in np.argsort(-drops) if not names[index].startswith(("FILLER_", "PHY_", "TAP_"))]
        for index in listed[:args.worst]:
            x, y = xs[index], ys[index]
            bx, by, _ = min(bumps[rail], key=lambda bump: math.dist((x, y), bump[:2]))
            print(f"ir map:   {names[index]:<44} ({x:6.1f}, {y:5.1f}) {drops[index]:6.2f} mV, "
                  f"bump at ({bx:5.1f}, {by:4.1f}) {math.dist((x, y), (bx, by)):5.1f} um away")

        # Find the worst drop at and around each macro
        print(f"ir map: {rail} drop at each macro pin and worst within {NEAR_MACRO_UM:.0f} um of the macro")
        for name in sorted(boxes):
            left, bottom, right, top = boxes[name]
            own = [drops[i] for i, instance in enumerate(names) if instance == name]
            near = (xs >= left - NEAR_MACRO_UM) & (xs <= right + NEAR_MACRO_UM) & (ys >= bottom - NEAR_MACRO_UM) & \
                (ys <= top + NEAR_MACRO_UM)
            if not own or not near.any():
                fail(f"no {rail} pin of macro {name}")
            print(f"ir map:   {name:<42} {max(own):6.2f} mV, near {drops[near].max():6.2f} mV")

        # Bin the worst drop of each square
        columns = int(math.ceil((die[2] - die[0]) / BIN_UM))
        rows = int(math.ceil((die[3] - die[1]) / BIN_UM))
        column = np.clip(((xs - die[0]) / BIN_UM).astype(int), 0, columns - 1)
        row = np.clip(((ys - die[1]) / BIN_UM).astype(int), 0, rows - 1)
        flat = np.full(rows * columns, -np.inf)
        np.maximum.at(flat, row * columns + column, drops)
        flat[np.isinf(flat)] = np.nan
        grid = flat.reshape(rows, columns)

        # Draw the map, the die, the macros and the bumps
        figure, axes = plt.subplots(figsize=(16, 4.8), dpi=100)
        colours = matplotlib.colormaps["inferno"].with_extremes(bad="#b0b0b0")
        image = axes.imshow(grid, origin="lower", extent=(die[0], die[0] + columns * BIN_UM, die[1],
                                                          die[1] + rows * BIN_UM),
                            cmap=colours, vmin=0.0, vmax=limit_mv, interpolation="nearest")
        axes.add_patch(patches.Rectangle(die[:2], die[2] - die[0], die[3] - die[1], fill=False, edgecolor="black",
                                         linewidth=1.5))
        for name, (left, bottom, right, top) in boxes.items():
            axes.add_patch(patches.Rectangle((left, bottom), right - left, top - bottom, facecolor="#606060",
                                             edgecolor="white", linewidth=0.8))
            axes.text((left + right) / 2, (bottom + top) / 2, short_name(name), color="white", fontsize=6,
                      ha="center", va="center", rotation=90)
        for net in RAILS:
            own = net == rail
            for bx, by, points in bumps[net]:
                axes.add_patch(patches.Rectangle((bx - PAD_UM / 2, by - PAD_UM / 2), PAD_UM, PAD_UM, fill=False,
                                                 edgecolor="cyan" if own else "gray", linewidth=1.4 if own else 0.8,
                                                 linestyle="-" if own else "--"))
                if own:
                    axes.plot([x for x, _ in points], [y for _, y in points], ".", color="cyan", markersize=2)
                axes.text(bx, by + PAD_UM / 2 + 0.5, net, color="cyan" if own else "gray", fontsize=6, ha="center",
                          va="bottom")
        axes.plot(xs[worst], ys[worst], marker="*", color="lime", markersize=12, markeredgecolor="black")
        axes.annotate(f"{drops[worst]:.2f} mV", (xs[worst], ys[worst]), xytext=(6, 6), textcoords="offset points",
                      color="lime", fontsize=8)
        axes.set_xlim(die[0] - 2, die[2] + 2)
        axes.set_ylim(die[1] - 2, die[3] + 2)
        axes.set_aspect("equal")
        axes.set_xlabel("x (um)")
        axes.set_ylabel("y (um)")
        axes.set_title(f"{rail} static IR drop, worst pin in each {BIN_UM:g} um square (grey: no pin), run {args.run}, "
                       f"{power_mw:.1f} mW, worst {drops[worst]:.2f} mV ({100 * drops[worst] / (supply * 1e3):.2f}%)")
        bar = figure.colorbar(image, ax=axes, fraction=0.02, pad=0.01)
        bar.set_label(f"drop (mV), top of scale {limit_pct}% ({limit_mv:.1f} mV)")
        figure.tight_layout()
        picture = args.out / f"ir-{rail}.png"
        figure.savefig(picture, metadata={"Description": f"Generated by scripts/ir_map.py from the sign-off run "
                                                         f"{args.run}"})
        plt.close(figure)
        print(f"ir map: wrote {picture}")
    print("ir map: done")


if __name__ == "__main__":
    main()

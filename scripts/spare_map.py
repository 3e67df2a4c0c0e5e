#!/usr/bin/env python3
# Spare group map

import argparse
import re
import sys
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_inventory as inventory

MACRO_LEFS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"]


def die_area(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return [int(value) for value in match.groups()]
    raise inventory.Failure(f"no DIEAREA in {path}")


def main():
    parser = argparse.ArgumentParser(description="Map of the spare groups of a layout DEF")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        lefs = inventory.DEFAULT_LEFS + [inventory.LEF_DIR / f"{name}.lef" for name in MACRO_LEFS]
        macros = inventory.read_lefs(lefs)
        units, components, _, nets = inventory.read_def(args.def_file)
        spares, _, _ = inventory.spare_states(components, nets, macros, units)
        if not spares:
            raise inventory.Failure(f"no spare cells in {args.def_file}")
        x0, y0, x1, y1 = die_area(args.def_file)
    except (inventory.Failure, OSError, ValueError) as error:
        print(f"spare map: FAIL {error}", file=sys.stderr)
        return 1
    print(f"spare map: {len(spares)} spares in {len({spare['group'] for spare in spares})} groups")

    # Draw the die, the macros and one marker for each group
    figure, axes = plt.subplots(figsize=(14, 3.6))
    axes.add_patch(Rectangle((x0 / units, y0 / units), (x1 - x0) / units, (y1 - y0) / units,
                             fill=False, edgecolor="black", linewidth=1.0))
    for name, (master, location) in components.items():
        if master in MACRO_LEFS and location is not None:
            width, height = macros[master]["size"]
            axes.add_patch(Rectangle((location[0] / units, location[1] / units), width, height,
                                     facecolor="#c8d8c0", edgecolor="#607050", linewidth=0.6))
    groups = {}
    for spare in spares:
        groups.setdefault(spare["group"], []).append(spare)
    for group, members in sorted(groups.items()):
        x = sum(member["centre"][0] for member in members) / len(members) / units
        y = sum(member["centre"][1] for member in members) / len(members) / units
        used = not all(member["free"] for member in members)
        axes.plot(x, y, marker="s", markersize=6, color="#2060c0" if used else "#d02020")
        axes.annotate(group, (x, y), xytext=(3, 3), textcoords="offset points", fontsize=6)
    axes.set_xlim(x0 / units - 2, x1 / units + 2)
    axes.set_ylim(y0 / units - 2, y1 / units + 2)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    if args.title:
        axes.set_title(args.title, fontsize=9)
    figure.tight_layout()
    figure.savefig(args.out, dpi=110)
    print(f"spare map: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

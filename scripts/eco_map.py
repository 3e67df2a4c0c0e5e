#!/usr/bin/env python3
# Picture of an ECO's cells and wires

import argparse
import sys
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_drc  # noqa: E402
import spare_inventory as inventory  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Draw an ECO's spares and changed wires over the die")
    parser.add_argument("--base-def", required=True, type=Path)
    parser.add_argument("--eco-def", required=True, type=Path)
    parser.add_argument("--lef", action="append", type=Path, default=[])
    parser.add_argument("--title", default="")
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()
    try:
        macros = inventory.read_lefs(arguments.lef or inventory.DEFAULT_LEFS)
        units, components, _, nets = inventory.read_def(arguments.eco_def)
        spares, _, _ = inventory.spare_states(components, nets, macros, units)
        _, base = eco_drc.read_routes(arguments.base_def)
        _, eco = eco_drc.read_routes(arguments.eco_def)
        die = die_area(arguments.eco_def)
    except (inventory.Failure, eco_drc.Failure) as failure:
        print(f"eco map: FAIL {failure}", file=sys.stderr)
        return 1
    changed = [name for name, route in eco.items() if base.get(name) != route]
    if not changed:
        print("eco map: FAIL no net's wiring differs from the base", file=sys.stderr)
        return 1

    figure, axes = plt.subplots(figsize=(16, 4.2), dpi=150)
    axes.add_patch(Rectangle((0, 0), die[0], die[1], fill=False, linewidth=1.0, edgecolor="black"))

    # Draw the macros
    for name, (master, location) in components.items():
        if location is None or master not in macros or not master.startswith("fake"):
            continue
        x, y, orient = location
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        axes.add_patch(Rectangle((x / units, y / units), width, height, facecolor="#d8d8d8", edgecolor="#909090"))

    # Draw the changed wires, new nets apart from rerouted ones
    for name in changed:
        colour = "#d62728" if name not in base else "#ff9f1c"
        for piece in eco_drc.segments(eco[name]):
            xs = [x / units for x, _ in piece]
            ys = [y / units for _, y in piece]
            axes.plot(xs, ys, color=colour, linewidth=0.6)

    # Mark the spares, used and free
    free = [spare["centre"] for spare in spares if spare["free"]]
    used = [spare["centre"] for spare in spares if not spare["free"]]
    axes.scatter([x / units for x, _ in free], [y / units for _, y in free], s=2, color="#1f77b4", label="free spare")
    axes.scatter([x / units for x, _ in used], [y / units for _, y in used], s=8, color="black", label="spare in use")
    axes.plot([], [], color="#d62728", label=f"new net ({sum(name not in base for name in changed)})")
    axes.plot([], [], color="#ff9f1c", label=f"rerouted net ({sum(name in base for name in changed)})")
    axes.set_xlim(-2, die[0] + 2)
    axes.set_ylim(-2, die[1] + 2)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(arguments.title)
    axes.legend(loc="upper right", fontsize=7, ncol=4)
    figure.tight_layout()
    figure.savefig(arguments.output)
    print(f"eco map: {len(used)} spares in use, {len(changed)} changed nets, picture in {arguments.output}")
    return 0


# Read the die area of a DEF in um
def die_area(path):
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA") and units:
                numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:-1]]
                return (numbers[2] / units, numbers[3] / units)
    raise inventory.Failure(f"{path}: no DIEAREA")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# DRC of an ECO's changed wires

import argparse
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
# GDS layers of M1 to M7 and V1 to V6, the layers that an ECO may change
INTERCONNECT = {(19, 0), (21, 0), (20, 0), (25, 0), (30, 0), (35, 0), (40, 0), (45, 0), (50, 0), (55, 0),
                (60, 0), (65, 0), (70, 0)}
LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")


class Failure(Exception):
    pass


def progress(message):
    print(f"eco drc: {message}", flush=True)


# Read each signal net's routing text and its segments from a DEF
def read_routes(path):
    if not path.is_file():
        raise Failure(f"no DEF {path}")
    units = None
    routes = {}
    net = None
    text = []
    in_nets = False
    ended = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                ended = True
                break
            stripped = line.strip()
            if net is None:
                if not stripped.startswith("- "):
                    if stripped:
                        raise Failure(f"{path}: unparsed net line {stripped[:60]}")
                    continue
                net = stripped.split()[1]
                text = []
            text.append(stripped)
            if stripped.endswith(";"):
                routes[net] = " ".join(text)
                net = None
    if units is None or not ended:
        raise Failure(f"{path}: no UNITS or no complete NETS section")
    return units, routes


# Split a net's routing into wire pieces, each a list of points
def segments(route):
    pieces = []
    for part in re.split(r"\s(?=(?:ROUTED|NEW)\s)", route):
        match = LAYER.match(part)
        if not match:
            continue
        points = []
        last = (None, None)
        for x, y in POINT.findall(part):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if x is None or y is None:
                raise Failure(f"unparsed point in {part[:60]}")
            points.append((x, y))
            last = (x, y)
        if points:
            pieces.append(points)
    return pieces


# Read the markers of the deck's report
def read_markers(path):
    if not path.is_file():
        raise Failure(f"the deck wrote no report {path}")
    tree = ElementTree.parse(path)
    markers = []
    for item in tree.getroot().iter("item"):
        category = (item.findtext("category") or "").strip("'")
        boxes = []
        for value in item.iter("value"):
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
            if len(numbers) >= 4:
                xs = numbers[0::2]
                ys = numbers[1::2]
                boxes.append((min(xs), min(ys), max(xs), max(ys)))
        if not boxes:
            raise Failure(f"{path}: marker of {category} without a shape")
        markers.append((category, boxes))
    return markers


def main():
    parser = argparse.ArgumentParser(description="Run the DRC deck on the windows around an ECO's changed wires")
    parser.add_argument("--base-def", required=True, type=Path)
    parser.add_argument("--eco-def", required=True, type=Path)
    parser.add_argument("--base-gds", required=True, type=Path, help="the base's final GDS")
    parser.add_argument("--gds", required=True, type=Path, help="the ECO's final GDS")
    parser.add_argument("--deck", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--margin", type=float, default=1.5, help="window around each changed wire, um")
    parser.add_argument("--tile", type=float, default=20.0, help="tile of one deck run, um")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--reuse", action="store_true", help="keep the tiles and reports of an earlier run")
    parser.add_argument("--near", type=float, default=1.0, help="markers within this of a changed wire count, um")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except Failure as failure:
        print(f"eco drc: FAIL {failure}", file=sys.stderr)
        return 1


def run(arguments):
    arguments.work.mkdir(parents=True, exist_ok=True)
    units, base = read_routes(arguments.base_def)
    eco_units, eco = read_routes(arguments.eco_def)
    if units != eco_units:
        raise Failure("the two DEFs have different units")
    changed = sorted(name for name, route in eco.items() if base.get(name) != route)
    gone = sorted(name for name in base if name not in eco)
    if gone:
        raise Failure(f"{len(gone)} nets of the base are missing from the ECO, such as {gone[0]}")
    if not changed:
        raise Failure("no net's wiring differs from the base")
    progress(f"{len(changed)} nets with changed wiring ({sum(name not in base for name in changed)} new)")

    # Windows around each piece of changed wire, in database units of the DEF
    half_width = round(0.01 * units)
    margin = round(arguments.margin * units)
    near = round(arguments.near * units)
    wires = db.Region()
    for name in changed:
        for piece in segments(eco[name]):
            xs = [x for x, _ in piece]
            ys = [y for _, y in piece]
            # A straight wire gives an empty box, so each one gets a width.
            wires.insert(db.Box(min(xs), min(ys), max(xs), max(ys)).enlarged(half_width, half_width))
    wires.merge()
    windows = wires.sized(margin).merged()
    progress(f"windows of {windows.area() / units / units:.0f} um2, {arguments.margin} um around the changed wires")

    # Cut the windows into tiles, one deck run each
    # Each tile takes 1 um more of the windows around its square, and a
    # marker counts only in the tile whose square holds its centre, so a
    # shape cut at a tile's edge is judged whole in the next tile. Markers
    # within 0.2 um of a window's edge come from the cut and are left out.
    tile = round(arguments.tile * units)
    overlap = round(1.0 * units)
    inner = windows.sized(-round(0.2 * units))
    squares = []
    tiles = []
    box = windows.bbox()
    for x in range(box.left - box.left % tile, box.right, tile):
        for y in range(box.bottom - box.bottom % tile, box.top, tile):
            square = db.Box(x, y, x + tile, y + tile)
            if not (windows & db.Region(square)).is_empty():
                squares.append(square)
                tiles.append(windows & db.Region(square.enlarged(overlap, overlap)))
    progress(f"{len(tiles)} tiles of {arguments.tile} um")

    # Write each tile of the base and of the ECO, metal and via layers only
    reports = {}
    jobs = []
    for label, gds in (("base", arguments.base_gds), ("eco", arguments.gds)):
        layout = db.Layout()
        layout.read(str(gds))
        top = layout.top_cell()
        scale = layout.dbu * units
        layers = [index for index in layout.layer_indexes()
                  if (layout.get_info(index).layer, layout.get_info(index).datatype) in INTERCONNECT]
        if len(layers) != len(INTERCONNECT):
            raise Failure(f"{gds} holds {len(layers)} of the {len(INTERCONNECT)} metal and via layers")
        for number, part in enumerate(tiles):
            gds_part = part.transformed(db.ICplxTrans(1.0 / scale))
            clip = db.Layout()
            clip.dbu = layout.dbu
            clip_top = clip.create_cell("ECO_TILE")
            for index in layers:
                shapes = db.Region(top.begin_shapes_rec_touching(index, gds_part.bbox())) & gds_part
                clip_top.shapes(clip.layer(layout.get_info(index))).insert(shapes)
            # The deck takes a relative report path from the GDS's folder.
            path = (arguments.work / f"{label}_{number}.gds").resolve()
            report = (arguments.work / f"{label}_{number}.lyrdb").resolve()
            reports[(label, number)] = report
            if arguments.reuse and path.is_file() and report.is_file():
                continue
            clip.write(str(path))
            report.unlink(missing_ok=True)
            jobs.append(["klayout", "-b", "-r", str(arguments.deck), "-rd", f"in_gds={path}",
                         "-rd", f"report_file={report}"])
        progress(f"{label}: {len(tiles)} tiles written from {gds}")

    # Run the deck on every tile
    progress(f"running the deck {len(jobs)} times, {arguments.jobs} at once")
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda command: subprocess.run(command, capture_output=True, text=True), jobs))
    for command, result in zip(jobs, results):
        if result.returncode != 0 or "ERROR" in result.stdout + result.stderr:
            log = arguments.work / "deck_failure.log"
            log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
            raise Failure(f"the deck stopped with exit {result.returncode}; see {log}")

    # Compare the markers of the ECO with those of the base in the same tiles
    near_region = wires.sized(near)
    keys = {"base": set(), "eco": set()}
    for number, square in enumerate(squares):
        for label in ("base", "eco"):
            found = []
            centres = db.Region()
            centres.merged_semantics = False
            for category, boxes in read_markers(reports[(label, number)]):
                left, bottom, right, top_edge = boxes[0]
                centre = db.Point(round((left + right) / 2 * units), round((bottom + top_edge) / 2 * units))
                if square.contains(centre):
                    spot = db.Box(centre, centre).enlarged(1, 1)
                    centres.insert(spot)
                    found.append((spot, category, boxes))
            kept = {polygon.bbox() for polygon in centres.inside(inner).each()}
            for spot, category, boxes in found:
                if spot in kept:
                    shapes = tuple(tuple(round(value * 1000) for value in box) for box in boxes)
                    keys[label].add((number, category, shapes))
    base_rules = {category for _, category, _ in keys["base"]}
    progress(f"markers in the tiles: {len(keys['base'])} on the base in {len(base_rules)} rules, "
             f"{len(keys['eco'])} on the ECO")
    failing = {}
    noted = {}
    for _, category, boxes in keys["eco"] - keys["base"]:
        hit = any(not (db.Region(db.Box(*(round(value * units / 1000) for value in box))) & near_region).is_empty()
                  for box in boxes)
        where = "on a changed wire" if hit else "away from the changed wires"
        table = noted if category in base_rules else failing
        table[(category, where)] = table.get((category, where), 0) + 1
    for (category, where), count in sorted(noted.items()):
        progress(f"new marker {category}: {count} {where}, a rule that the base breaks in the same tiles")
    for (category, where), count in sorted(failing.items()):
        progress(f"new marker {category}: {count} {where}, a rule that the base keeps")
    count = sum(failing.values())
    if count:
        print(f"eco drc: FAIL {count} markers of rules that the base keeps in these tiles", file=sys.stderr)
        return 1
    progress(f"clean: no new marker of a rule that the base keeps, {sum(noted.values())} new markers of rules "
             "that the base breaks")
    return 0


if __name__ == "__main__":
    sys.exit(main())

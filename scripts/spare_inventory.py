#!/usr/bin/env python3
# Spare cell inventory

import argparse
import re
import sys
import time
from pathlib import Path

LEF_DIR = Path("/opt/orfs/flow/platforms/asap7/lef")
DEFAULT_LEFS = [LEF_DIR / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z][a-z0-9]*?)(\d)$")
TIE_KINDS = ("tielo",)
NON_LOGIC = ("TAPCELL", "FILLER", "DECAP")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*?)\s*;\s*$", re.DOTALL)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(FN|FS|FE|FW|N|S|E|W)\b")
UNPLACED = re.compile(r"\+\s+UNPLACED\b")
PIN_GROUP = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLUS = re.compile(r"(?:^|\s)\+(?:\s|$)")
COVERAGE_BIN_UM = 10.0


class Failure(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"spare inventory: FAIL {message}", file=sys.stderr)
        sys.exit(1)


def progress(message):
    print(f"spare inventory: {message}", flush=True)


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def unescape(name):
    return name.replace("\\", "")


# Read macro sizes and signal pin directions from the cell LEFs
def read_lefs(paths):
    macros = {}
    for path in paths:
        if not path.is_file():
            raise Failure(f"no LEF {path}")
        macro = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = {"size": None, "class": "", "pins": {}}
                macros.setdefault(words[1], macro)
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) >= 2 and words[1] == name and pin is None:
                if macro["size"] is None:
                    raise Failure(f"{path}: MACRO {name} has no SIZE")
                macro = None
            elif pin is not None:
                if words[0] == "DIRECTION" and len(words) >= 2:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and len(words) >= 2:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin_name:
                    pin = None
            elif words[0] == "PIN" and len(words) >= 2:
                pin_name = words[1]
                pin = {"direction": None, "use": "SIGNAL"}
                macro["pins"][pin_name] = pin
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
        if macro is not None:
            raise Failure(f"{path}: MACRO {name} has no END")
    if not macros:
        raise Failure(f"no MACRO in {', '.join(map(str, paths))}")
    return macros


# Read units, components and the pins of the nets that touch a spare
def read_def(path):
    if not path.is_file():
        raise Failure(f"no DEF {path}")
    units = None
    components = {}
    component_count = None
    net_count = None
    nets_read = 0
    nets = {}
    spare_names = set()
    section = None
    statement = ""
    statement_line = 0
    net_name = None
    pin_text = ""
    in_pins = False

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                    component_count = int(line.split()[1])
                elif line.startswith("NETS "):
                    if component_count is None or len(components) != component_count:
                        raise Failure(f"{path}: NETS before a complete COMPONENTS section")
                    section = "NETS"
                    net_count = int(line.split()[1])
                continue

            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    if statement:
                        raise Failure(f"{path}:{statement_line}: unfinished component")
                    section = None
                    continue
                if not statement:
                    statement_line = number
                statement += line
                if ";" not in line:
                    continue
                match = COMPONENT.match(statement)
                if not match:
                    raise Failure(f"{path}:{statement_line}: unparsed component line")
                name, master, rest = match.groups()
                placed = PLACEMENT.search(rest)
                if placed:
                    location = (int(placed.group(2)), int(placed.group(3)), placed.group(4))
                elif UNPLACED.search(rest) or "+" not in rest:
                    location = None
                else:
                    raise Failure(f"{path}:{statement_line}: unparsed component line")
                components[name] = (master, location)
                if name.startswith("spare_"):
                    spare_names.add(name)
                statement = ""
                continue

            # Keep the pins before the first + of a net and skip the routing
            if line.startswith("END NETS"):
                if net_name is not None:
                    raise Failure(f"{path}:{statement_line}: unfinished net {net_name}")
                section = "DONE"
                break
            if net_name is None:
                stripped = line.lstrip()
                if not stripped.startswith("- "):
                    if stripped.strip():
                        raise Failure(f"{path}:{number}: unparsed net line")
                    continue
                statement_line = number
                words = stripped.split(None, 2)
                if len(words) < 2:
                    raise Failure(f"{path}:{number}: unparsed net line")
                net_name = words[1]
                text = words[2] if len(words) > 2 else ""
                in_pins = True
                pin_text = ""
            else:
                text = line
            ends = ";" in text
            if in_pins:
                cut = PLUS.search(text)
                end = cut.start() if cut else len(text)
                if ends:
                    end = min(end, text.index(";"))
                pin_text += " " + text[:end]
                if cut or ends:
                    in_pins = False
                    pins = PIN_GROUP.findall(pin_text)
                    if PIN_GROUP.sub("", pin_text).strip():
                        raise Failure(f"{path}:{statement_line}: unparsed pins of net {net_name}")
                    if "spare_" in pin_text and any(inst in spare_names for inst, _ in pins):
                        nets[net_name] = pins
            if ends:
                nets_read += 1
                net_name = None

    if units is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    if component_count is None:
        raise Failure(f"{path}: no COMPONENTS section")
    if section == "COMPONENTS" or len(components) != component_count:
        raise Failure(f"{path}: COMPONENTS section ends early, {len(components)} of {component_count} read")
    if net_count is None:
        raise Failure(f"{path}: no NETS section")
    if section != "DONE" or nets_read != net_count:
        raise Failure(f"{path}: NETS section ends early, {nets_read} of {net_count} read")
    return units, components, nets_read, nets


# Find the centre of a component in database units
def centre(location, size, units):
    x, y, orient = location
    width, height = (round(size[0] * units), round(size[1] * units))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x + width / 2.0, y + height / 2.0)


# Classify each spare as free or used
def spare_states(components, nets, macros, units):
    net_of = {}
    pins_of_net = {}
    for net, pins in nets.items():
        pins_of_net[net] = pins
        for pin in pins:
            net_of[pin] = net

    spares = []
    ties = []
    for name, (master, location) in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            if name.startswith("spare_") and re.match(r"^spare_\d+_", name):
                raise Failure(f"spare {name} does not follow spare_NN_kindK")
            continue
        group, kind, _ = match.groups()
        if master not in macros:
            raise Failure(f"no LEF for {master} of spare {name}; give its library with --lef")
        if location is None:
            raise Failure(f"spare {name} is not placed")
        macro = macros[master]
        width, height = macro["size"]
        record = {
            "name": name, "kind": kind, "group": group, "cell": master,
            "centre": centre(location, macro["size"], units), "area": width * height,
        }
        if kind in TIE_KINDS:
            ties.append(record)
            continue

        tie = f"spare_{group}_lo0" if kind == "flop" else f"spare_{group}_lo1"
        reasons = []
        for pin, info in macro["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            if info["direction"] is None:
                raise Failure(f"LEF pin {master}/{pin} has no DIRECTION")
            net = net_of.get((name, pin))
            if info["direction"] == "INPUT":
                if net is None:
                    reasons.append(f"input {pin} on no net")
                elif net != tie:
                    reasons.append(f"input {pin} on {net}")
            else:
                others = [other for other in pins_of_net.get(net, []) if other != (name, pin)]
                if others:
                    direction = info["direction"].lower()
                    reasons.append(f"{direction} {pin} on {net} with {plural(len(others), 'other pin')}")
        record["free"] = not reasons
        record["reasons"] = reasons
        spares.append(record)
    return spares, ties, net_of


# Check that every group's tie cells still drive their tie nets
def tie_warnings(ties, net_of, macros):
    warnings = []
    for tie in ties:
        index = tie["name"][-1]
        expected = f"spare_{tie['group']}_lo{index}"
        outputs = [pin for pin, info in macros[tie["cell"]]["pins"].items() if info["direction"] == "OUTPUT"]
        for pin in outputs:
            if net_of.get((tie["name"], pin)) != expected:
                warnings.append(f"{tie['name']}/{pin} does not drive {expected}")
    return warnings


# Resolve a type given as a kind or a cell name
def resolve_type(text, spares):
    kinds = sorted({spare["kind"] for spare in spares})
    lowered = text.lower()
    if lowered in kinds:
        return [lowered]
    by_cell = sorted({spare["kind"] for spare in spares if spare["cell"].lower() == lowered})
    if by_cell:
        return by_cell
    cells = sorted({spare["cell"] for spare in spares})
    raise Failure(f"unknown type {text}; known types: {', '.join(kinds)} or cells {', '.join(cells)}")


# Look up an instance with or without the DEF's escapes
def find_instance(text, components):
    if text in components:
        return text
    wanted = unescape(text)
    matches = [name for name in components if unescape(name) == wanted]
    if len(matches) == 1:
        return matches[0]
    if matches:
        raise Failure(f"instance {text} matches {len(matches)} components")
    raise Failure(f"unknown instance {text}")


# Format rows as an aligned table
def table(headers, rows, right):
    widths = [len(header) for header in headers]
    for row in rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    lines = []
    for row in [headers] + rows:
        cells = [cell.rjust(width) if index in right else cell.ljust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def um(value, units):
    return f"{value / units:.3f}"


# Find the logic cell farthest from its nearest target
# A bin whose bound on that distance cannot beat the best so far is skipped.
# Only a few bins are then measured cell by cell.
def coverage(bins, targets):
    entries = []
    for (x0, y0, x1, y1), members in bins:
        bound = min(max(abs(tx - x0), abs(tx - x1)) + max(abs(ty - y0), abs(ty - y1)) for tx, ty in targets)
        entries.append((bound, members))
    entries.sort(key=lambda entry: entry[0], reverse=True)
    best = -1.0
    best_cell = None
    for bound, members in entries:
        if bound <= best:
            break
        for x, y, name in members:
            distance = min(abs(x - tx) + abs(y - ty) for tx, ty in targets)
            if distance > best:
                best = distance
                best_cell = name
    return best, best_cell


# Bin the centres of the logic cells
def logic_bins(components, macros, units):
    missing = {}
    unplaced = 0
    binned = {}
    step = COVERAGE_BIN_UM * units
    for name, (master, location) in components.items():
        if name.startswith("spare_") and SPARE_NAME.match(name):
            continue
        if master.startswith(NON_LOGIC):
            continue
        macro = macros.get(master)
        if macro is None:
            if STANDARD_CELL.search(master):
                raise Failure(f"no LEF for standard cell {master}; give its library with --lef")
            missing[master] = missing.get(master, 0) + 1
            continue
        if not macro["class"].startswith("CORE"):
            continue
        if location is None:
            unplaced += 1
            continue
        x, y = centre(location, macro["size"], units)
        binned.setdefault((int(x // step), int(y // step)), []).append((x, y, name))
    if unplaced:
        raise Failure(f"{unplaced} logic cells are not placed")
    bins = []
    for members in binned.values():
        xs = [member[0] for member in members]
        ys = [member[1] for member in members]
        bins.append(((min(xs), min(ys), max(xs), max(ys)), members))
    return bins, sum(len(members) for _, members in bins), missing


# Print the count, area and coverage of each type
def summary(spares, ties, kinds, components, macros, units):
    bins, logic_count, missing = logic_bins(components, macros, units)
    progress(f"{logic_count:,} logic cells for the coverage")
    if missing:
        left_out = plural(sum(missing.values()), "component")
        progress(f"left out of the coverage, masters with no LEF: {left_out} of {', '.join(sorted(missing))}")
    if logic_count == 0:
        raise Failure("no logic cells to measure the coverage from")

    rows = []
    for kind in kinds:
        members = [spare for spare in spares if spare["kind"] == kind]
        free = [spare["centre"] for spare in members if spare["free"]]
        cells = sorted({spare["cell"] for spare in members})
        if free:
            distance, cell = coverage(bins, free)
            reach, setter = um(distance, units), unescape(cell)
        else:
            reach, setter = "none free", ""
        rows.append([
            kind, ",".join(cells), str(len(members)), str(len(free)), str(len(members) - len(free)),
            f"{sum(spare['area'] for spare in members):.3f}", reach, setter,
        ])
    print()
    print(table(["type", "cell", "count", "free", "used", "area (um2)", "coverage (um)", "set by"],
                rows, right={2, 3, 4, 5, 6}))
    counted = [spare for spare in spares if spare["kind"] in kinds]
    tie_area = sum(tie["area"] for tie in ties)
    print()
    print(f"spares: {len(counted)} cells, {sum(s['free'] for s in counted)} free, "
          f"{sum(spare['area'] for spare in counted):.3f} um2")
    print(f"tie cells of the groups: {len(ties)} cells, {tie_area:.3f} um2")

    used = [spare for spare in counted if not spare["free"]]
    if used:
        print()
        print(table(["used spare", "cell", "why"],
                    [[spare["name"], spare["cell"], "; ".join(spare["reasons"])] for spare in used], right=set()))


# Print the nearest free spares of each type
def nearest(spares, kinds, point, label, count, units):
    px, py = point
    rows = []
    for kind in kinds:
        free = [spare for spare in spares if spare["kind"] == kind and spare["free"]]
        free.sort(key=lambda spare: (abs(spare["centre"][0] - px) + abs(spare["centre"][1] - py), spare["name"]))
        if not free:
            rows.append([kind, "none free", "", "", "", "", ""])
        for spare in free[:count]:
            x, y = spare["centre"]
            rows.append([kind, spare["name"], spare["cell"], spare["group"], um(x, units), um(y, units),
                         um(abs(x - px) + abs(y - py), units)])
    print()
    print(f"nearest free spares to {label}")
    print(table(["type", "instance", "cell", "group", "x (um)", "y (um)", "distance (um)"], rows, right={4, 5, 6}))


def main():
    parser = Parser(description="Free spare cells of a layout DEF")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append",
                        help="cell LEF, may be given more than once (default: the ASAP7 R, L and SL cell LEFs)")
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"), help="point in um")
    where.add_argument("--near", metavar="INSTANCE")
    where.add_argument("--summary", action="store_true")
    parser.add_argument("--type")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    start = time.monotonic()
    try:
        if args.count < 1:
            raise Failure(f"--count must be at least 1, not {args.count}")
        lefs = args.lef or DEFAULT_LEFS
        macros = read_lefs(lefs)
        progress(f"read {len(macros):,} masters from {len(lefs)} LEFs")

        units, components, net_total, nets = read_def(args.def_file)
        progress(f"read {len(components):,} components and {net_total:,} nets from {args.def_file}")

        spares, ties, net_of = spare_states(components, nets, macros, units)
        if not spares:
            raise Failure(f"no spare cells (spare_NN_*) in {args.def_file}")
        groups = {spare["group"] for spare in spares}
        progress(f"{len(spares)} spares in {len(groups)} groups, "
                 f"{sum(spare['free'] for spare in spares)} free")
        for warning in tie_warnings(ties, net_of, macros):
            progress(f"warning: {warning}")

        kinds = resolve_type(args.type, spares) if args.type else sorted({spare["kind"] for spare in spares})

        if args.summary:
            summary(spares, ties, kinds, components, macros, units)
        else:
            if args.at:
                point = (args.at[0] * units, args.at[1] * units)
                label = f"({args.at[0]:.3f}, {args.at[1]:.3f}) um"
            else:
                name = find_instance(args.near, components)
                master, location = components[name]
                if master not in macros:
                    raise Failure(f"no LEF for {master} of {unescape(name)}; give its library with --lef")
                if location is None:
                    raise Failure(f"instance {unescape(name)} is not placed")
                point = centre(location, macros[master]["size"], units)
                label = f"{unescape(name)} ({master}) at ({um(point[0], units)}, {um(point[1], units)}) um"
            nearest(spares, kinds, point, label, args.count, units)
    except Failure as failure:
        print(f"spare inventory: FAIL {failure}", file=sys.stderr)
        return 1
    except (OSError, ValueError, IndexError) as error:
        print(f"spare inventory: FAIL {error}", file=sys.stderr)
        return 1

    print()
    progress(f"done in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

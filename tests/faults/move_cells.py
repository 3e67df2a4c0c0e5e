#!/usr/bin/env python3
# Move placed instances in a DEF

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Move instances of a placed DEF, in place, for a planted fault.")
parser.add_argument("def_file")
parser.add_argument("--instances", help="regular expression on instance names")
parser.add_argument("--loads-of", action="append", default=[], metavar="INSTANCE:PIN_PREFIX",
                    help="the other instances on every net of these pins")
placement = parser.add_mutually_exclusive_group(required=True)
placement.add_argument("--to", nargs=2, type=float, metavar=("X_UM", "Y_UM"))
placement.add_argument("--by", nargs=2, type=float, metavar=("DX_UM", "DY_UM"))
args = parser.parse_args()


def fail(text):
    print(f"move cells: FAIL {text}")
    sys.exit(1)


with open(args.def_file) as handle:
    text = handle.read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail(f"no UNITS line in {args.def_file}")
dbu = int(units.group(1))

# Collect the instances to move
chosen = set()
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not components:
    fail(f"no COMPONENTS in {args.def_file}")
names = re.findall(r"^\s*- (\S+) ", components.group(1), re.M)
if args.instances:
    pattern = re.compile(args.instances)
    chosen.update(name for name in names if pattern.fullmatch(name.replace("\\", "")))

nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
for request in args.loads_of:
    instance, _, prefix = request.partition(":")
    found = 0
    for net in re.split(r";\s*\n", nets.group(1) if nets else ""):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net)
        if any(name == instance and pin.startswith(prefix) for name, pin in pins):
            found += 1
            chosen.update(name for name, pin in pins if name not in (instance, "PIN"))
    print(f"move cells: {found} nets on {instance} pins {prefix}*")
if not chosen:
    fail("no instance matched")

# Rewrite the locations
moved = 0


def relocate(match):
    global moved
    if match.group(2) not in chosen:
        return match.group(0)
    x, y = int(match.group(3)), int(match.group(4))
    if args.to:
        x, y = round(args.to[0] * dbu), round(args.to[1] * dbu)
    else:
        x, y = x + round(args.by[0] * dbu), y + round(args.by[1] * dbu)
    moved += 1
    return f"{match.group(1)}( {x} {y} )"


body = re.sub(r"^(\s*- (\S+) \S+ \+ (?:PLACED|FIXED|FIRM) )\( (-?\d+) (-?\d+) \)", relocate,
              components.group(1), flags=re.M)
if moved != len(chosen):
    fail(f"moved {moved} of {len(chosen)} chosen instances")

# Write a new file and rename it, so that a linked copy of the DEF is left alone
temporary = args.def_file + ".moving"
with open(temporary, "w") as handle:
    handle.write(text[:components.start(1)] + body + text[components.end(1):])
os.replace(temporary, args.def_file)
print(f"move cells: moved {moved} instances in {args.def_file}")

#!/usr/bin/env python3
# Reconnect one pin of a netlist instance

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Connect a pin of one instance to another net, in place, for a planted fault.")
parser.add_argument("netlist")
parser.add_argument("instance", help="instance name without the escape backslash; a register's $_DFF suffix may be left off")
parser.add_argument("pin")
parser.add_argument("net", help="net, 0 or 1 for a constant, or QN for the instance's own QN net")
args = parser.parse_args()


def fail(text):
    print(f"rewire pin: FAIL {text}")
    sys.exit(1)


with open(args.netlist) as handle:
    text = handle.read()

# Find the instance statement
name = r"\\?" + re.escape(args.instance) + r"(?:\$_\S*)?"
statement = re.search(r"^\s*\w+\s+" + name + r"\s+\((.*?)\);", text, re.M | re.S)
if not statement:
    fail(f"no instance {args.instance} in {args.netlist}")
body = statement.group(1)

net = {"0": "1'b0", "1": "1'b1"}.get(args.net, args.net)
if net == "QN":
    own = re.search(r"\.QN\(([^)]*)\)", body)
    if not own:
        fail(f"{args.instance} has no QN pin")
    net = own.group(1).strip()

# Replace the connection
connection = re.compile(r"\." + re.escape(args.pin) + r"\(([^)]*)\)")
old = connection.search(body)
if not old:
    fail(f"{args.instance} has no pin {args.pin}")
print(f"rewire pin: {args.instance} .{args.pin}({old.group(1).strip()}) becomes .{args.pin}({net})")
body = connection.sub(lambda match: f".{args.pin}({net})", body, count=1)

# Write a new file and rename it, so that a linked copy of the netlist is left alone
temporary = args.netlist + ".rewiring"
with open(temporary, "w") as handle:
    handle.write(text[:statement.start(1)] + body + text[statement.end(1):])
os.replace(temporary, args.netlist)
print(f"rewire pin: wrote {args.netlist}")

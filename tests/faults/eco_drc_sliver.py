#!/usr/bin/env python3
# Plant an M2 sliver beside an ECO wire
# deliberate test bug: a 10 nm square of M2, 40 nm from the first M2 wire of
# a net of the host error count, breaks the width and area rules there.

import re
import sys

import klayout.db as db

gds_path, def_path, net_name = sys.argv[1:4]
wire = None
with open(def_path) as handle:
    inside = False
    for line in handle:
        if line.strip().startswith(f"- {net_name} "):
            inside = True
        elif inside:
            match = re.search(r"(?:ROUTED|NEW) M2 \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
            if match:
                wire = (int(match.group(1)), int(match.group(2)))
                break
            if line.strip().endswith(";"):
                break
if wire is None:
    sys.exit(f"no M2 wire of {net_name} in {def_path}")

layout = db.Layout()
layout.read(gds_path)
scale = 1.0 / (layout.dbu * 1000)
x = round(wire[0] * scale)
y = round((wire[1] + 40) * scale)
size = round(10 * scale)
layout.top_cell().shapes(layout.layer(20, 0)).insert(db.Box(x, y, x + size, y + size))
layout.write(gds_path)
print(f"sliver planted at ({wire[0] / 1000:.3f}, {(wire[1] + 40) / 1000:.3f}) um beside {net_name}")

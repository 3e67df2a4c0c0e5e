#!/usr/bin/env python3
"""Clear chosen flip-flops of a flattened gate-level netlist at time zero.

The sign-off gate simulation flattens the netlist into flat.sv, where each
flip-flop is a variable named _sN_0, followed by a comment that names the
register of the RTL, for example

    logic _s77396_0; always @(posedge ...) _s77396_0 <= ...;  // u_core.u_tag_state.next_valid[0]$_DFFE_PP_

This script copies flat.sv with an initial block that sets every flip-flop
whose register name matches a pattern to 0, after Verilator has given all
variables their random start values. The plusarg +keep_start leaves them as
drawn, so that one build gives both the cleared run and its control. The
variable holds the flip-flop's D value: the kit's scan flip-flop has only an
inverted output, which the netlist inverts again.

Usage: gatesim_clear.py FLAT_IN FLAT_OUT REGEX
Example (run gatesim-fd79271):
    gatesim_clear.py build/signoff/gatesim/final/flat.sv /tmp/flat.sv \
        '^u_core\\.u_tag_state\\.next_valid\\['
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, pattern = sys.argv[1:]
    register = re.compile(pattern)
    flop = re.compile(r"^logic (_s\d+_0);.*// (\S+?)\$_")
    lines = open(source).read().split("\n")
    cleared = []
    end = None
    for index, line in enumerate(lines):
        match = flop.search(line)
        if match and register.search(match.group(2)):
            cleared.append(match.group(1))
        if end is None and line.startswith("endmodule"):
            end = index
    if end is None:
        sys.exit("gatesim_clear: no endmodule in " + source)
    if not cleared:
        sys.exit("gatesim_clear: no flip-flop matches " + pattern)
    block = ['initial if (!$test$plusargs("keep_start")) begin']
    block += ["  %s = 1'b0;" % name for name in cleared]
    block += ['  $display("gatesim_clear: %d flip-flops cleared at time 0");' % len(cleared), "end"]
    with open(target, "w") as output:
        output.write("\n".join(lines[:end] + block + lines[end:]))
    print("gatesim_clear: %d flip-flops match %s" % (len(cleared), pattern))


if __name__ == "__main__":
    main()

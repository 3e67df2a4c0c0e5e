# Pinios-RRE

Pinios-RRE is the RDMA responder read engine of one 200G port of a 2x200G
SmartNIC. It takes READ requests from the receive parser, fetches the data
from host memory on a 256-bit AXI4 read channel in pieces of at most 256
bytes, puts the out-of-order completions back in order in a 32 KB reorder
buffer, and sends MTU-sized READ RESPONSE packets to the transmit builder.
It is one flat hardened block, `rre`, in ASAP7 at 1.06 GHz, with 96 fetch
tags and 11 SRAM macros. The specification, interface and
microarchitecture are in [doc/](doc/).

![Routed layout of rre at the RTL freeze, M1 to M7](runs/layout-freeze.png)

**RTL freeze.** The RTL is frozen at commit 176f300, with the outline
437.994 x 97.47 um (4.49:1) sized for 54% utilization; see the
specification, section Floorplan. After the freeze, an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

**Sign-off: SIGNOFF PASS, with three of the project's own targets
missed.** `make signoff` in a clean checkout of commit 33f58a9 (run
rebuild-33f58a9) rebuilt the block to GDS, and every sign-off check passed
all its items but `record`, whose recorded wire length came from an older
layout (2.6% off, against 2%). The whole run, repeated on that build with
`--record`, ended in SIGNOFF PASS, and runs/signoff.csv holds its figures.
The table gives each target against the latest measured figure and the
run that produced it. Three of the project's own
targets are missed, and each stands in [signoff/pending](signoff/pending)
with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sustained rate, 96 tags at 700 ns, lower of fixed and spread latency | at least 0.95 beats a cycle | 0.979 on the RTL; 0.925 on the netlist with another random draw | rebuild-33f58a9 |
| resident 4 KB response, worst of MTU 256 and 4096, aligned and not | at most 144 cycles | 136 | rebuild-33f58a9 |
| idle head-of-line beat, worst bank | at most 12 cycles | 12 | rebuild-33f58a9 |
| testbench runs, RTL and both netlists | all 12 pass | all 12 | rebuild-33f58a9 |
| coverage, lines and branches | at least 90% | 99.0% and 98.4% | rebuild-33f58a9 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off's mutants check on fd01a6d |
| setup slack, all modes, slow corner | at least 0 | +26.2 ps | rebuild-33f58a9 |
| hold slack, all modes, fast corner | at least 0 | +5.1 ps | rebuild-33f58a9 |
| static IR drop at the virus power, each rail | at most 2.4% | 1.30% and 1.30% | rebuild-33f58a9 |
| router markers, DRC, LVS | none | 0, clean, clean | rebuild-33f58a9 |
| clock insertion delay, registers and macro pins (slow, late derate) | at most 350 ps | 337.3 ps | rebuild-33f58a9 |
| clock skew, registers and macro pins (slow) | at most 80 ps | 51.8 ps | rebuild-33f58a9 |
| port registers from the mean clock arrival | within 47 ps | 23.5 ps | rebuild-33f58a9 |
| clock pin slew, typical corner | at most 60 ps | 31.7 ps | rebuild-33f58a9 |
| utilization, cells and macros over the core | 54% when sized | 58.0% after routing | rebuild-33f58a9 |
| SLVT share of cells | at most 32% | 6.0% | rebuild-33f58a9 |
| cells | about 50,000 | 53,048 synthesized, 70,596 placed | rebuild-33f58a9 |
| virus against sustained standard-cell power | at least 1.15 | 1.046 | rebuild-33f58a9 |
| scan chains, shift through each | 8 | 8 chains of 2,061 flops, all shift | rebuild-33f58a9 |
| control outputs after reset from X | known | all 7 known for 600 cycles | rebuild-33f58a9 |

The records behind each run are in [runs/](runs/README.rst). Figures that
rest on the SRAMs' typical-only views (timing through the macros, macro
power and so IR drop) are estimates.

## What is closed and what is open

Closed: the specification, interface and review table; the Murphi models
of the completion protocol and of the fetch-issue and drain pipeline; the
reference model and its case files; the full-size RTL of every unit and
macro, frozen; the self-checking testbench, whose 12 runs pass on the RTL
and on the synthesized and final netlists; coverage and mutants in CI;
constraints for the three modes; synthesis; scan with eight chains
stitched by location and clock domain; the equivalence of the placed,
scan-stitched netlist with the RTL, proved in two steps in CI (placed
against synthesized, synthesized against the RTL), and of the final
netlist in sign-off; the clock tree within 350 ps and 80 ps with the
macro clock pins; and a flow to GDS that `make signoff` rebuilds from a
clean checkout, whose layout passes every item of every sign-off check.

Open, with their figures in signoff/pending: the placed cell count
(70,596 against about 50,000, most of the excess being hold buffers at
the SRAM inputs and setup repair buffers), the power ratio of the virus
run (1.046 against 1.15), and the sustained rate with spread latencies,
which falls to 0.925 for another random draw of the same run. Weaknesses
found along the way and not mended: the TAP drives `tdo` low outside the
shift states, since the block has no three-state output; three mutants
survive. One (the drain's follow lookup after a skipped head) appears to
change nothing at the ports: the stale lookup lasts one cycle, in which
the current fetch can end only by ending its packet, and the stale tag
can then never be started. That is reasoning, not a proof. Two change behaviour that the interface document does not state:
the scheduler's waiting flag stuck at 1 restarts the round-robin round
after an idle moment, and the read-back priority stuck off lets a
waiting read-back wait for as long as packets chain back to back. The
document should bound both (a QP that has sent waits for every other
ready QP, across idle periods; a waiting read-back leaves at the next
packet boundary), and the bench should then check them. The clock tree is the tree
builder's balanced tree with its upper nets ruled on M6 and M7, not the
plan's trunk with taps, because that trunk gave 471 ps of skew with the
gated branches; the insertion delay moved by 18 ps between the layouts of
two netlists that differ only in the TAP (355.6 ps in run clock-insertion,
337.3 ps at the freeze), so its margin of 12.7 ps is thin.

## Building

You need the installed `signoff` command (the project's sign-off), the
team's synthesis, place-and-route, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst) for which tool runs each step and
their versions), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Verilator, Yosys, OpenROAD and KLayout, and rumur for the
Murphi models. Make `build/` a link to a folder with room for the layout
(about 10 GB), for example under `/var/cache`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks, as CI runs them |
| `make bench` | sign-off's design and testbench checks on the RTL |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make layout-place layout-check` | floorplan, grid, scan and placement, and the floorplan check |
| `make layout-final` | clock tree, repair, routing, the routing ECO, fill and GDS |
| `make equiv EQUIV_NETLIST=...` | equivalence of a netlist with the RTL |
| `make signoff` | the whole sign-off run on the finished layout, then the project's own checks |
| `make handoff` | GDS, abstract, netlist, timing models, SPEF, constraints and IR maps |
| `make model` | the Murphi models (outside CI) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the macro models |
| `tests/` | case files, unit benches and the reference model's tests |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `constraints/` | timing constraints of the `func`, `shift` and `mbist` modes |
| `flow/` | floorplan, grid, placement, scan, clock tree, routing and ECO scripts |
| `scripts/` | the floorplan check, pictures, bump sources, hand-off views and the project's own sign-off scripts |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, microarchitecture, integration notes, design review, protocol models, own sign-off scripts |
| `runs/` | the table of runs and a record of each |
| `tools/` | everything that names the team's four tools |

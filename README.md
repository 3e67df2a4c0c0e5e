# Pinios-RRE

Pinios-RRE is the RDMA responder read engine of one 200G port of a 2x200G
SmartNIC. It takes READ requests from the receive parser, fetches the data
from host memory on a 256-bit AXI4 read channel in pieces of at most 256
bytes, puts the out-of-order completions back in order in a 32 KB reorder
buffer, and sends MTU-sized READ RESPONSE packets to the transmit builder.
It is one flat hardened block, `rre`, in ASAP7 at 1.06 GHz, with 96 fetch
tags and 11 SRAM macros. The specification, interface and
microarchitecture are in [doc/](doc/).

![Routed layout of rre, run route-clean](runs/route-clean.png)

**The block is not signed off, and the RTL is not frozen.** The table
gives each target against the latest measured figure and the run that
produced it. Every open item stands in [signoff/pending](signoff/pending)
with its figure. The last whole sign-off run (signoff-full1, on the layout
of commit bf20971) ended in SIGNOFF FAIL. The latest RTL (10e369c)
passes the testbench but for one case, and its layout does not route
cleanly yet (run route-10e369c), so it has no GDS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sustained rate, 96 tags at 700 ns, lower of fixed and spread latency | at least 0.95 beats a cycle | 0.979 | bench on 10e369c |
| resident 4 KB response, worst of MTU 256 and 4096, aligned and not | at most 144 cycles | 136 | bench on 10e369c |
| idle head-of-line beat, worst bank | at most 12 cycles | 12 | bench on 10e369c |
| testbench runs | all 12 pass | 11; `+test=config` stops at a credit limit of 1 | bench on 10e369c |
| setup slack, all modes, slow corner | at least 0 | +27.0 ps | signoff-full1 |
| hold slack, all modes, fast corner | at least 0 | +1.3 ps (-2.6 ps on ir1) | signoff-full1, ir-grid |
| static IR drop at the virus power, each rail | at most 2.4% | 1.33% and 1.29% | ir-grid (sign-off power and IR on ir1) |
| clock insertion delay, registers and macro pins | at most 350 ps | 301 ps registers, 356 ps macro pins | signoff-full1, route-clean |
| clock skew, registers and macro pins | at most 80 ps | 33 ps registers, 98 ps with macro pins | signoff-full1, route-clean |
| port registers from the mean clock arrival | within 47 ps | 12 ps | signoff-full1 |
| router markers, antennas, DRC, LVS | none | 3, 0, clean, clean (0 markers on ir1) | signoff-full1 |
| utilization, cells and macros over the core | 54% | 57.4% | signoff-full1 |
| SLVT share of cells | at most 32% | 3.1% | metrics script on the routed layout of d1b2bb8 |
| cells | about 50,000 | 51,993 synthesized (10e369c), 78,426 placed (older netlist) | synthesis, signoff-full1 |
| virus against sustained standard-cell power | at least 1.15 | 1.046 | power ratio script on d1b2bb8 |
| scan chains, shift through each | 8, equal | 8 of 2,057 and 2,058, all shift | scan script on d1b2bb8 |
| control outputs after reset from X | known | all known for 600 cycles | reset script on d1b2bb8 |

The records behind each run are in [runs/](runs/README.rst). Figures that
rest on the SRAMs' typical-only views (timing through the macros, macro
power and so IR drop) are estimates.

## What is closed and what is open

Closed: the specification, interface and review table; the Murphi models
of the completion protocol and of the fetch-issue and drain pipeline; the
reference model and its case files; the full-size RTL of every unit and
macro; the self-checking testbench, which passes 11 of its 12 runs with
99.6% line and 99.1% branch coverage and catches 28 of 30 and 18 of 20
mutants; constraints for the three modes, which pass the early sign-off
check; synthesis; the equivalence of the placed, scan-stitched netlist
with the RTL, proved in two steps (placed against synthesized, synthesized
against the RTL, each under a minute, where a direct proof ended
inconclusive after 13 minutes); and a flow to GDS whose whole sign-off run
passed slack, clocks, DRC, LVS and power.

Open, with their figures in signoff/pending: the credit limit of 1, the
routing of the latest netlist, the scan enable and repair slews, hold on
13 scan inputs, the macro clock pins against the insertion and skew
limits, the power ratio of the virus run, the cell count, utilization, and
a whole sign-off run with `--record` on the latest layout. Weaknesses
found along the way and not yet mended: the TAP updates its registers on
the rising edge that leaves Update-DR, where IEEE 1149.1 names the falling
edge, and drives `tdo` low outside the shift states; four mutants survive
(a bit of `bank_waiting`, the pop queue's count, a bank-index bit in the
drain and the read-back priority); the clock tree is the tree builder's
balanced tree with its upper nets ruled on M6 and M7, not the plan's trunk
with taps, because that trunk gave 471 ps of skew with the gated branches.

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

# Pinios-RRE

Pinios-RRE is the RDMA responder read engine of one 200G port of a 2x200G
SmartNIC. It takes READ requests from the receive parser, fetches the data
from host memory on a 256-bit AXI4 read channel in pieces of at most 256
bytes, puts the out-of-order completions back in order in a 32 KB reorder
buffer, and sends MTU-sized READ RESPONSE packets to the transmit builder.
It is one flat hardened block, `rre`, in ASAP7 at 1.06 GHz, with 96 fetch
tags, 128 reorder buffer lines and 11 SRAM macros. The specification,
interface and microarchitecture are in [doc/](doc/), and the release notes
of 1.0 in [doc/release_notes.rst](doc/release_notes.rst).

![Routed layout of rre, M1 to M7 (release 1.0, commit fd79271)](runs/layout-final.png)

**Release 1.0** is commit fd79271. Its run, signoff-fd79271, was made by
`make signoff` in a clean clone of that commit and is recorded in
runs/signoff.csv and [runs/signoff-fd79271.rst](runs/signoff-fd79271.rst).
Every figure in the table below comes from that run unless a row names
another.

**RTL freeze.** The RTL was frozen at commit 176f300, with the outline
437.994 x 97.47 um (4.49:1) sized for 54% utilization. The outline stays
fixed (it is a sign-off goal). Two RTL changes were made after the freeze,
each with its reason in its commit: the TAP's output enable `tdo_en`
(327866c), and the reorder buffer lines kept apart from the fetch tags
with fetch issue paced to one beat a cycle (1bdfe10, ebd98b5), without
which the spread-latency sustained draws gave 0.910 beats a cycle.

**Sign-off: not signed off.** Run signoff-fd79271 ended in SIGNOFF FAIL
on two checks. `gatesim` failed one of 24 items: the final netlist's
memory test run, started from the second random set of flop values,
sends one wrong byte in the first packet after reset. `faults` failed two
of 19 planted faults, both of the project's own scripts (the floorplan
check and the scan fault's missing netlist); both are mended in commit
5034722, which has not been through a whole run. Every other check passed
all its items. The open items stand in [signoff/pending](signoff/pending).

| Target | Limit | Measured |
|---|---|---|
| sustained rate, 96 tags at 700 ns, lowest of 8 fixed and 8 spread draws | at least 0.95 beats a cycle | 0.9755 |
| resident 4 KB response, idle head-of-line beat | at most 144 and 12 cycles | 136 and 12 |
| testbench runs on the RTL | all pass | 16 of 16 items |
| testbench runs on both netlists, four starts each | all pass | 23 of 24 (final netlist, `+test=mbist`, seed 2, missed) |
| coverage and mutants | the specification's | passed |
| setup slack, all modes, slow corner | at least 0 | +52.6 ps |
| hold slack, all modes, fast corner | at least 0 | +8.5 ps |
| static IR drop at the virus power, VDD and VSS | at most 2.4% | 1.76% and 2.06% |
| router markers, DRC, LVS | none | 0, clean, clean |
| clock insertion, registers and macro pins (slow, late derate) | at most 350 ps | 388.8 ps (missed) |
| clock skew, registers and macro pins (slow) | at most 80 ps | 62.7 ps |
| utilization, cells and macros over the core | 54% within 4 points | 63.8% after routing (missed) |
| SLVT share of cells | at most 32% | 7.7% |
| cells | about 50,000 | 65,472 synthesized, 80,725 placed (missed) |
| virus against sustained standard-cell power | at least 1.15 | 1.186 |
| scan chains, shift through each | 8 | 8 chains, 19,733 flops, all shift |
| control outputs after reset from X | known | all 8 known for 600 cycles |

Figures that rest on the SRAMs' typical-only views (timing through the
macros, macro power and so IR drop) are estimates. The placed cells by
class (metrics script): 64,727 logic cells from synthesis, 5,971 taps and
well ties, 3,707 repeaters and port buffers, 4,012 hold cells, 4,955 setup
repair buffers, 2,724 clock buffers and 600 clock gates.

## After release 1.0

Commit 8670db6 carries three changes on top of release 1.0, each with its
figures taken on the layout of commit 9a7cb15 (the same placement as
85b81fd). They have not yet been through a whole recorded run; the table
above still gives release 1.0.

- The netlist memory test miss is closed at its cause (85b81fd): reset
  now clears every line's link valid bit. On the failing netlist of
  fd79271, from the same random start, clearing only those 128 bits at
  time 0 removed the wrong byte while the same build without it still
  failed ([runs/gatesim-fd79271.rst](runs/gatesim-fd79271.rst)). The
  bench's `+test=reset` run now starts from random register values, and
  the assertion `a_link_in_use` fails on the RTL without the fix.
- The macro clock branches (9a7cb15): each branch's BUFx12f stands beside
  its trunk and drives the wire to the macro, where before its delay cell
  drove it. Routed macro pins lie within 10 ps of their estimates.
- On that layout (scripts/metrics.tcl, slow corner, late derate): clock
  insertion 338.6 ps against 350 (passes; 340.4 ps on the same placement
  before the branch change), skew 55.0 ps, 79,353 placed cells, 63.6%
  utilization; M6 demand over bank 2's west macro 73% at placement. A
  sign-off run of power and IR alone on it (`--only power,ir`) passed
  with 78.4 mW and 1.93% of drop.
- A third clock attempt, splitting each clock gate whose registers spread
  over more than 20 um into copies, was routed and not kept: 1,781 gate
  copies, insertion 345.9 ps, 83,559 placed cells. The copies loaded the
  upper tree, whose levels became slower by more than the gated levels
  saved.

## What is closed and what is open

Closed: the specification, interface and review tables, including the
review of the separate tags and lines; the Murphi models and the
reference model; the full-size RTL; the self-checking testbench with its
order-rule monitor, whose runs pass on the RTL; coverage and mutants;
constraints for the three modes; synthesis; scan; equivalence; a routed
layout with no marker, clean DRC and LVS, positive setup and hold in
every mode and IR drop within its limit on both rails; the hold ECO on
the routed wires; the hand-off views, rebuilt equal from a clean clone;
the power ratio with a virus that complements every data bit; planted
faults for the review's findings; and the integration notes.

Open, with their figures in signoff/pending:

- The final netlist's memory test run from the second random seed. A
  reading of the RTL found that a line's link valid bit is not cleared by
  reset, and a stale link can make the drain skip a continued packet's
  head beat; this path was not reproduced on the RTL, so the cause is
  suspected, not shown.
- The placed cell count (80,725), the utilization (63.8%) and the M6
  demand over bank 2's west macro at placement (104% of its tracks). The
  outline is fixed, and the reorder buffer lines that the sustained rate
  needs added 12,421 cells to synthesis. A placement region for the
  central units stopped at the clock tree and was not kept.
- The clock insertion delay, 388.8 ps at the QP context macro's clock
  pin, which no trunk net near it reaches before 372.8 ps.

Weaknesses found and not yet mended:

- The power document's maps, power split and bump-out figures, and the
  power and clock figures of the integration notes, come from earlier
  layouts (runs rebuild-33f58a9 and signoff-9658d39); only the IR drop
  above was taken on the release layout.
- The mended floorplan check and scan fault (commit 5034722) have not
  been through a whole run.
- The drain's follow lookup after a skipped head is argued equivalent at
  the ports, not proved (tools/follow_equiv.sh gave no answer).
- The late `axi_rready` of review finding 2 is kept as a patch that no
  run can catch, because the drain's bank back-off never lets a write
  buffer hold a third beat.
- The bench runs take about 45 s together, over the 40 s that keeps the
  netlist runs and mutants fast.
- The mode constraints source the sign-off tool's SDC helper, so the top
  level needs an equivalent of it to read them.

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
| `make handoff` | GDS, abstract, netlists, timing models and SPEF of each corner, constraints, scan and test descriptions and IR maps into `build/handoff/` |
| `make ir-report` | IR maps, power by class and the run with one bump a rail left out, from the last sign-off run |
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
| `doc/` | specification, interface, microarchitecture, integration notes, power and IR drop, design review, protocol models, own sign-off scripts |
| `views/` | the committed hand-off views (abstract, timing models, scan and test descriptions), written by `make handoff` |
| `runs/` | the table of runs and a record of each |
| `tools/` | everything that names the team's four tools |

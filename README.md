# Pinios-RRE

Pinios-RRE is the RDMA responder read engine of one 200G port of a 2x200G
SmartNIC. It takes READ requests from the receive parser, fetches the data
from host memory on a 256-bit AXI4 read channel in pieces of at most 256
bytes, puts the out-of-order completions back in order in a 32 KB reorder
buffer, and sends MTU-sized READ RESPONSE packets to the transmit builder.
It is one flat hardened block, `rre`, in ASAP7 at 1.06 GHz, with 96 fetch
tags, 128 reorder buffer lines and 11 SRAM macros. The specification,
interface and microarchitecture are in [doc/](doc/), and the release notes
of each release in [doc/release_notes.rst](doc/release_notes.rst).

![Routed layout of rre, M1 to M7 (release 1.2, commit 84dfc51)](runs/layout-final.png)

**Release 1.2** is commit 84dfc51. Its run, signoff-84dfc51, was made by
`make signoff` in a clean clone of that commit and is recorded in
runs/signoff.csv and [runs/signoff-84dfc51.rst](runs/signoff-84dfc51.rst).
Every figure in the table below comes from that run unless a row names
another. It differs from release 1.1 (commit 3f2c11e, run signoff-3f2c11e,
also SIGNOFF PASS) only by a hold stage after the routing ECO, which took
the hold slack at the fast corner from +5.2 to +11.5 ps with 58 delay
cells. The release notes are in [doc/release_notes.rst](doc/release_notes.rst).

**After release 1.2.** The main branch carries work toward a release 1.3
that recovers area in the fixed outline; it has no whole sign-off run
yet, so the table below still describes release 1.2. The line state lost
2,040 of its 8,296 registers (commit ff2d9fc, run line-state): the tag
table entry of a packet's first line now also holds the packet's sequence
number, the drain takes the QP from it, and one field holds either the
sequence number or the packet's first line. The bench runs give the same
figures as in release 1.2, and the review of that change found and fixed
a stale-header fault of release 1.2 that no run had reached (design
review R17). With it, the layout fills 57.2% of the core at the floorplan,
58.5% at placement and 61.3% after routing (63.6% in release 1.2), and
61.2% with the scan chains ordered by clock leaf after the clock tree (run
scan-reorder). The metrics script now gives each class its area, at the
floorplan, at placement and after routing, and `make handoff` writes
plain constraints with the clock reference resolved for the chip team.

**RTL freeze.** The RTL was frozen at commit 176f300, with the outline
437.994 x 97.47 um (4.49:1) sized for 54% utilization. The outline stays
fixed (it is a sign-off goal). Three RTL changes were made after the
freeze, each with its reason in its commit (and a fourth after release
1.2, the line state cut above): the TAP's output enable
`tdo_en` (327866c), the reorder buffer lines kept apart from the fetch
tags with fetch issue paced to one beat a cycle (1bdfe10, ebd98b5),
without which the spread-latency sustained draws gave 0.910 beats a
cycle, and the reset of every line's link valid bit (43b6654), without
which the final netlist's memory test run sent a wrong byte from one
random start.

**Sign-off: not signed off.** The sign-off command ended run
signoff-84dfc51 in SIGNOFF PASS: every one of its checks passed all its
items, and frozen, antenna and levels had nothing to judge. Of the
project's own scripts, scan shift, reset from X and the power ratio
passed, and the metrics script failed on two targets, the placed cell
count and the utilization. The floorplan check also misses the M6 demand
over bank 2's west macro. These three stand in
[signoff/pending](signoff/pending), so the block is not signed off.

| Target | Limit | Measured |
|---|---|---|
| sustained rate, 96 tags at 700 ns, lowest of 8 fixed and 8 spread draws | at least 0.95 beats a cycle | 0.9755 |
| resident 4 KB response, idle head-of-line beat | at most 144 and 12 cycles | 136 and 12 |
| testbench runs on the RTL | all pass | 16 of 16 items |
| testbench runs on both netlists, four starts each | all pass | 24 of 24 items |
| coverage and mutants | the specification's | passed (one survivor, see below) |
| planted faults | each caught by its check | 19 of 19 |
| setup slack, all modes, slow corner | at least 0 | +52.8 ps |
| hold slack, all modes, fast corner | at least 0 | +11.5 ps |
| static IR drop at the virus power, VDD and VSS | at most 2.4% | 1.89% and 1.93% |
| router markers, DRC, LVS | none | 0, clean, clean |
| clock insertion, registers and macro pins (slow, late derate) | at most 350 ps | 338.6 ps |
| clock skew, registers and macro pins (slow) | at most 80 ps | 55.0 ps |
| utilization, cells and macros over the core | 54% within 4 points | 63.6% after routing (missed) |
| SLVT share of cells | at most 32% | 6.3% |
| cells | about 50,000 | 65,462 synthesized (sign-off's count), 79,411 placed (missed) |
| virus against sustained standard-cell power | at least 1.15 | 1.184 |
| scan chains, shift through each | 8 | 8 chains, 19,733 flops, all shift |
| control outputs after reset from X | known | all 8 known for 600 cycles |

Figures that rest on the SRAMs' typical-only views (timing through the
macros, macro power and so IR drop) are estimates. The placed cells by
class (metrics script): 64,764 logic cells from synthesis, 5,971 taps and
well ties, 3,561 repeaters and port buffers, 3,813 hold cells (242 from
the routing ECO and 58 from the fast-corner hold stage, which the script
counts as unclassed), 4,113 setup repair buffers, 2,560 clock buffers and
600 clock gates.

## What is closed and what is open

Closed: the specification, interface and review tables; the Murphi models
and the reference model; the full-size RTL; the self-checking testbench
with its order-rule monitor, whose runs pass on the RTL and on both
netlists from every start; coverage and mutants; constraints for the
three modes; synthesis; scan; equivalence; a routed layout with no
marker, clean DRC and LVS, positive setup and hold in every mode, clock
insertion and skew within their limits and IR drop within its limit on
both rails; the hold ECO on the routed wires and the fast-corner hold
stage after it; the hand-off views,
rebuilt equal from a clean clone; the power ratio with a virus that
complements every data bit; planted faults for the review's findings and
for the project's scripts; the IR maps and the run with one bump a rail
left out; and the integration notes.

Open, with their figures in signoff/pending:

- The placed cell count (79,411 in release 1.2, 76,787 on the latest
  layout) and the utilization (63.6%, and 61.2% on the latest layout).
  The outline is fixed, and the reorder buffer lines that the sustained
  rate needs took synthesis from 53,062 to 65,483 cells. Since release 1.2
  the line state cut, a clock tree built for its load (runs
  clock-load-tree and clock-load-tree-2, not kept: half the clock buffers,
  but 365.3 ps of insertion against 350) and the scan order by clock leaf
  were tried, and the hold cells and clock buffers
  are the largest classes left.
- Release 1.3: no whole sign-off run on the latest RTL yet. A partial run
  of the slack item on the layout of commit ff2d9fc found hold at the
  fast corner 9.7 ps short at 30 write data pins of bank 3's west macro,
  whose clock pin it times 116 ps behind its buffer.

The M6 demand over bank 2's west macro, open in release 1.2 at 73% of its
tracks, is 50% on the placement of commit ff2d9fc, and the floorplan
check passes every item there.

Weaknesses found and not yet mended:

- The drain's follow lookup after a skipped head (the one mutant
  survivor) is proved equal to the RTL at the drain's outputs only under
  two rules of the tag state that are not proved
  (`model/formal/follow_check.sh`, described in the microarchitecture
  document).
- The block takes 2.42% of IR drop on VSS at 1.25 times the virus power,
  which leaves the top level 0.58% (4.1 mV) of the 3%, and with the VSS
  bump nearest the worst pin lost it takes 3.14%, over the limit (power
  and IR drop document, run bump-out-84dfc51).
- The register clock tree's depth varies between placements: the latest
  register clock pin was 380.2 ps on the layout of fd79271 and is
  338.6 ps now, with the same scripts.
- The late `axi_rready` of review finding 2 is kept as a patch that no
  run can catch, because the drain's bank back-off never lets a write
  buffer hold a third beat.
- The bench runs take about 45 s together, over the 40 s that keeps the
  netlist runs and mutants fast.
- The plain hand-off constraints name a reference register picked as the
  sign-off tool's helper picks it in the layout tool, where the sign-off
  command leaves the SRAM clock pins out of the mean and can pick another
  register, so its port slack can differ a little from the hand-off
  files' (integration notes).
- `signoff run --release` was not run. The faults check names one fault
  that is planted only there (the power ratio runs swapped).

## Building

You need the installed `signoff` command (the project's sign-off), the
team's synthesis, place-and-route, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst) for which tool runs each step and
their versions), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Verilator, Yosys, OpenROAD and KLayout, rumur for the
Murphi models, SymbiYosys with Yices for the follow lookup proof, and
Python 3.11 with NumPy and matplotlib for the IR maps. Make `build/` a link to a folder with room for the layout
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
| `model/formal/follow_check.sh` | the proofs of the drain's follow lookup (outside CI, about 10 minutes) |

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

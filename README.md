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

![Routed layout of rre, M1 to M7 (release 1.7, commit 3beb9b5)](runs/layout-final.png)

**Release 1.7** is commit 3beb9b5, a new layout of RTL that holds the host
error count of release 1.6 and mends four faults of that release: a
continued packet that took its first bytes from an errored copy of the
shared beat is now flagged, the idle head-of-line beat reaches the port in
12 cycles for every slot, READ length and host latency, a write of 0 to
the credit limit is ignored so the engine can no longer stop for good,
and MBIST_STATUS never reads a pass while a reset clears a failed test
([runs/mends-1.7.rst](runs/mends-1.7.rst), release notes). Its run,
signoff-3beb9b5, was made by `make signoff SIGNOFF_ARGS=--record` in a
clean clone of that commit and is recorded in runs/signoff.csv and
[runs/signoff-3beb9b5.rst](runs/signoff-3beb9b5.rst). Every figure in the
table below comes from that run unless a row names another. The layout is
new, so release 1.7 needs a full mask set, and 801 of the 870 pins moved
along their edges (integration notes): take the new `views/rre.lef`.

**Release 1.6** is commit fb43588, release 1.5 with the host error count
added in metal alone from 66 spare gates and 8 spare flip-flops
([runs/eco-host-error-count.rst](runs/eco-host-error-count.rst)). Its
patches and gate description (`eco/host_error_count/`), its make targets
(`tools/eco/host_error_count.mk`, which the makefile no longer includes),
the patch writer and the DRC of the changed wires (`scripts/eco_*.py`),
its configuration (`signoff/rre.host_error_count*.toml`) and its views
(`views/release-1.6`) stay in the tree and run at commit fb43588, where
`make signoff` builds release 1.5 and the ECO and signs both off (runs
signoff-fb43588 and signoff-eco-fb43588, both SIGNOFF PASS). The metal ECO
dry run of release 1.5 (`signoff/rre.eco.toml`, `eco/dry_run.patch`) runs
at commit a97a59b.

**Release 1.5** is commit a97a59b (run signoff-a97a59b,
[runs/signoff-a97a59b.rst](runs/signoff-a97a59b.rst)), the base with 66
groups of spare cells, fixed from placement on; release 1.7 keeps them
([runs/spare-groups.png](runs/spare-groups.png), `make spare-inventory`).

**RTL freeze.** The RTL was frozen at commit 176f300, with the outline
437.994 x 97.47 um (4.49:1) sized for 54% utilization. The outline stays
fixed (it is a sign-off goal). RTL changes after the freeze each have
their reason in their commit: the TAP's output enable `tdo_en` (327866c),
the reorder buffer lines kept apart from the fetch tags with fetch issue
paced to one beat a cycle (1bdfe10, ebd98b5), the reset of every line's
link valid bit (43b6654), the line state cut (ff2d9fc) and register cuts
(c17f085, ecc69b6, 72184ff) for the utilization, the host error count of
release 1.6, and the mends of release 1.7 (fe511fa, 811a9a4, de2ebe6).

**Sign-off: signed off.** The sign-off command ended run
signoff-3beb9b5 in SIGNOFF PASS: every one of its checks passed all its
items, and frozen, antenna, levels and record had nothing to judge. The
project's own scripts (scan shift, reset from X, the power ratio and the
metrics script) passed every target, and [signoff/pending](signoff/pending)
is empty. `signoff run signoff/rre.toml --release` on the same build, with
the fault that is planted only there (the power ratio runs swapped),
also ended in SIGNOFF PASS (31 passed; faults 21 of 21, record 28 of 28). CI (`.ci/run` in a clean clone with an empty HOME)
passed 9 of 9 on commit 3beb9b5.

| Target | Limit | Measured |
|---|---|---|
| sustained rate, 96 tags at 700 ns, lowest of 8 fixed and 8 spread draws | at least 0.95 beats a cycle | 0.9755 |
| resident 4 KB response | at most 144 cycles | 136 |
| idle head-of-line beat, worst of 24 trials: slots 0 to 7 in each bank, READs of one fetch and of several up to 4 KB at MTU 4096, host latency 4 or 5, 20 and 743 cycles | at most 12 cycles | 12 (every trial; at least 12 and at most 12 checked on the RTL and both netlists) |
| testbench runs on the RTL | all pass | 16 of 16 items |
| testbench runs on both netlists, four starts each | all pass | 24 of 24 items |
| coverage and mutants | the specification's | lines 99.5%, branches 99.0%; every mutant caught, 19 of 20 control mutants (mutant 91 survives, see below) |
| planted faults | each caught by its check | 20 of 20 |
| setup slack, all modes, slow corner | at least 0 | +26.0 ps |
| hold slack, all modes, fast corner | at least 0 | +13.3 ps |
| static IR drop at the virus power, VDD and VSS | at most 2.4% | 1.70% and 1.94% |
| power at the virus workload (clock) | | 75.40 mW (10.56 mW) |
| router markers, DRC, LVS | none | 0, clean, clean |
| clock insertion, registers and macro pins (slow, late derate) | at most 350 ps, aimed at 325 ps | 328.1 ps (metrics script) |
| clock skew, registers and macro pins (slow) | at most 80 ps | 41.6 ps (metrics script) |
| utilization, cells and macros over the core | 54% within 4 points | 57.7% after routing |
| SLVT share of cells | at most 32% | 7.0% |
| cells | about 50,000 first planned; about 68,000 (61,200 to 74,800) as the specification now derives it | 59,134 synthesized (sign-off's count), 68,973 placed, spares and taps aside |
| spare cells | the specification's groups | 66 groups, 1,320 cells (134.7 um2), none in use |
| virus against sustained standard-cell power | at least 1.15 | 1.157 |
| scan chains, shift through each | 8 | 8 chains of 1,902 to 1,904 flops, 15,225 in all, all shift |
| control outputs after reset from X | known | all 8 known for 600 cycles, `req_ready` 261 cycles after `rst_n` |

The first plan of about 50,000 placed cells was an estimate made before
the RTL. It is off because the reorder buffer lines kept apart from the
tags, which the sustained rate needs, took synthesis from 53,062 to
65,483 cells, and because the layout adds repeaters, setup and hold
repair and clock buffers that it left out. The specification (Floorplan,
Planned size) derives the plan again from the units and the layout's
classes, and the metrics script holds the placed count to it.

Figures that rest on the SRAMs' typical-only views (timing through the
macros, macro power and so IR drop) are estimates. Area by class of
release 1.5 and 1.7 is in [runs/signoff-3beb9b5.rst](runs/signoff-3beb9b5.rst):
the 128 flags of the held beat's error, the host error count and the
TAP's copy of the fail bits add 137 scan flops and 12 TAP registers, and
setup repair grew from 131.6 to 250.4 um2.

## What is closed and what is open

Closed: the specification, interface and review tables; the Murphi models
and the reference model; the full-size RTL; the self-checking testbench
with its order-rule monitor, whose runs pass on the RTL and on both
netlists from every start; coverage and mutants; constraints for the
three modes; synthesis; scan; equivalence; a routed layout with no
marker, clean DRC and LVS, positive setup and hold in every mode, clock
insertion and skew within their limits and IR drop within its limit on
both rails; the hold ECO on the routed wires and the fast-corner hold
stage after it; the hand-off views, with plain constraints for each mode
and corner, rebuilt equal from a clean clone; the power ratio with a virus
that complements every data bit; planted faults for the review's findings
and for the project's scripts; the placed cell count against the planned
size; the utilization (57.7% after routing, inside 54% within 4
points); the write buffer bound, proved by the buffer model; the spare
cells, placed, fixed through routing, listed by the inventory and counted
in their own class; the integration notes. For release 1.7: the four
faults of release 1.6, each with a bench test that failed on release 1.6
and passes on the RTL and both netlists; the idle head-of-line figure
measured over every slot, READ length up to 4 KB at MTU 4096 and host
latencies of 4 or 5, 20 and 743 cycles (12 cycles); the interface
document's corrected due time of a configuration read and the gaps that
a reader could not verify from; the review of the mends (design review
R42 and R43), whose one fault was mended before the layout.

Open: nothing is listed in signoff/pending.

Weaknesses found and not yet mended:

- The clock insertion is 328.1 ps at the slow corner, inside the 350 ps
  limit but 3.1 ps over the 325 ps that the tree aims at (322.3 ps in
  release 1.5, on a different placement). The register tree's depth
  moves between placements, and the tree was not tuned again for this
  layout.
- Setup slack fell from +33.8 to +26.0 ps at the slow corner, and setup
  repair grew from 131.6 to 250.4 um2. The synthesis estimate's latest
  path is the drain's follow lookup, and the lookup of the follow at a
  start from the offer, which the 12-cycle figure needs, adds a 128-way
  selection by `offer_tag` beside it. The routed paths were not read one
  by one.
- 801 of the 870 pins moved along their edges against release 1.5, since
  the pin placer follows the placement within each edge's range. The
  top level must be routed again to the new abstract (integration notes).
- Release 1.7 is a new layout. The figures of the power and IR drop
  document and of the integration notes that name run signoff-a97a59b
  were measured on release 1.5 and not again, except where this README
  or the run record gives the 1.7 figure.
- At 1.25 times the virus power the block takes 2.43% on VSS, which
  leaves the top level 0.57% (4.0 mV) of the 3%. With the bump of either
  rail nearest its worst pin lost, the block takes 2.14% (VDD) and 2.43%
  (VSS, over 2.4%) at the virus power and 2.68% and 3.04% at 1.25 times
  it (run bump-out-3beb9b5), so every bump over the block must be
  connected. The worst pins lie more than 40 um from their bumps, by a
  clock leaf buffer at (164.5, 12.2) um and repeaters at the north edge.
- The power ratio is 1.157 against at least 1.15 (1.189 in release 1.3).
- Control mutant 91, the follow lookup after a skipped head, survives
  the design's own bench (19 of 20 in run signoff-3beb9b5). It is proved
  equal to the RTL at the drain's outputs under two rules of the tag
  state (`model/formal/follow_check.sh` on commit fe511fa, microarchitecture
  document). The bench asserts the second rule's image at the ports (no
  AR passes an earlier fetch of its own QP); the first rule shows at the
  ports only as a packet out of order or wrong data, which the bench
  already checks. Neither rule is proved on the tag state itself, nor for
  links to the line of a zero-length READ.
- The host error count cannot be tested with `axi_rready` low under a
  beat: the drain's back-off keeps it high under every legal beat, so a
  count of `axi_rvalid` without `axi_rready` would survive every run, and
  no formal check of that clause was made.
- A write of 0 to the credit limit is ignored, so the engine has no
  configured pause; the transmit builder pauses the stream by holding its
  credits back. The bench pauses it that way after a read-back has taken
  the one credit of a limit of 1, and releases the held credit as soon as
  the write of the larger limit is queued, so one beat can leave under
  the limit of 1 before the write is taken (legal, but looser than
  waiting for the write). The second form of the hang of a limit of 0
  (a limit of 2 that filled every line, then 0, then a larger limit) did
  not hang on release 1.6 in either construction tried; its trial passes
  on both.
- The oldest rule lets a packet start before its fetches are issued,
  except a packet that may continue the one before it, which waits for
  its second link. The Murphi models check the rule at their small size
  (3 lines, 2 QPs), and a model variant without that exception fails as
  it must; the chain of a QP's next packet still needs every fetch
  issued.
- The scan reorder after the clock tree once carried a functional fault
  that only the whole sign-off run found. The CI proves the netlist after
  the clock tree (`make ci-equiv-cts`); the netlists after routing and the
  ECOs are proved by the sign-off run only.
- The late `axi_rready` of review finding 2 is kept as a patch that no
  run can catch, because the drain's bank back-off never lets a write
  buffer hold a third beat (proved by the buffer model).
- The bench runs take 51 s together on the RTL, over the 40 s that keeps
  the netlist runs and mutants fast. The two sweeps of `rst_n` against
  the memory test status run 32 memory tests.
- The plain hand-off constraints name a reference register picked as the
  sign-off tool's helper picks it in the layout tool, where the sign-off
  command leaves the SRAM clock pins out of the mean and can pick another
  register, so its port slack can differ a little from the hand-off
  files' (integration notes).

## Building

You need the installed `signoff` command (the project's sign-off), the
team's synthesis, place-and-route, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst) for which tool runs each step and
their versions), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Verilator, Yosys, OpenROAD and KLayout, rumur for the
Murphi models, SymbiYosys with Yices for the follow lookup proof, and
Python 3.11 with NumPy and matplotlib for the IR maps, and a Python with
KLayout's module in `$PYTHON_EXE` for the DRC of an ECO's changed wires (release 1.6). Make `build/` a link to a folder with room for the layout
(about 10 GB), for example under `/var/cache`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks, as CI runs them |
| `make bench` | sign-off's design and testbench checks on the RTL |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make layout-place layout-check` | floorplan, grid, scan and placement, and the floorplan check |
| `make layout-final` | clock tree, repair, routing, the routing ECO, fill and GDS |
| `make equiv EQUIV_NETLIST=...` | equivalence of a netlist with the RTL |
| `make signoff` | synthesis, the layout, the hand-off views and the whole sign-off run, then the project's own checks |
| `make handoff` | GDS, abstract, netlists, timing models and SPEF of each corner, constraints, scan and test descriptions and IR maps into `build/handoff/` |
| `make ir-report` | IR maps, power by class and the run with one bump a rail left out, from the last sign-off run |
| `make spare-inventory NEAR=instance` | the free spare cells nearest an instance (or `AT="x y"`), or every type with its largest distance |
| `make model` | the Murphi models, with the variants of the buffer and message models that must fail (outside CI) |
| `make intake-rate` | the request rate testbench of the intake alone |
| `make unit-synth UNIT=rre_rob` | one unit synthesized alone, with its cells, area and registers |
| `model/formal/follow_check.sh` | the proofs of the drain's follow lookup (outside CI, about 10 minutes) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the macro models |
| `tests/` | case files, unit benches and the reference model's tests |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `constraints/` | timing constraints of the `func`, `shift` and `mbist` modes |
| `flow/` | floorplan, grid, placement, spare cells, scan, clock tree, routing and ECO scripts |
| `eco/` | the metal-only ECOs of releases 1.5 and 1.6, which run at their own commits (a97a59b and fb43588): the dry run's patch, the probe that must fail, and under `eco/host_error_count/` the base commit, RTL and bench patches and gate description of release 1.6 |
| `scripts/` | the floorplan check, pictures, bump sources, hand-off views and the project's own sign-off scripts |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, microarchitecture, integration notes, power and IR drop, design review, protocol models, own sign-off scripts |
| `views/` | the committed hand-off views of release 1.7 (abstract, timing models, constraints, scan and test descriptions), written by `make handoff`, and those of release 1.6 in `views/release-1.6/` |
| `runs/` | the table of runs and a record of each |
| `tools/` | everything that names the team's four tools |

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

![Routed layout of rre, M1 to M7 (release 1.5, commit a97a59b)](runs/layout-final.png)

**Release 1.6** is commit fb43588, a metal-only ECO on release 1.5: the
status register counts the host's SLVERR and DECERR beats in bits [39:32]
(interface document, Host errors), built from 66 spare gates and 8 spare
flip-flops of release 1.5 with its cells, placement, fill, pins, outline
and supply layers unchanged ([runs/eco-host-error-count.rst](runs/eco-host-error-count.rst),
[runs/eco-host-error-count.png](runs/eco-host-error-count.png)). The
release 1.5 RTL, scripts and flow stay as they were, so that make
rebuilds the base exactly, and the change stands as patches under
`eco/host_error_count/` that `make eco` applies to a copy once it has
checked that every input of the base equals that of commit a97a59b.
`make signoff` in a clean clone of commit fb43588 rebuilt the base and
ran its configuration (run signoff-fb43588), then built the ECO and ran
`signoff/rre.host_error_count.toml` (run signoff-eco-fb43588). Both ended in SIGNOFF PASS (30 and 31 checks passed; the ECO's
`frozen` kept placement, base layers, pins, pin order, outline and clock
tree, with 0 cells added, removed, resized or moved and 135 nets
rerouted, and its `equiv` proved the routed ECO against the resynthesized
RTL), and the project's scripts passed on both (runs/signoff-fb43588.rst).
`signoff run signoff/rre.host_error_count.toml --release` on the same build, with `signoff/pending` empty, then ended in SIGNOFF PASS (32 passed; faults 22 of 22 with the two planted only at a release, the power ratio runs swapped and an M2 sliver beside an ECO wire; record 28 of 28). Its views
are in `views/release-1.6` (the abstract and the test description equal
release 1.5's). 1,114 spares stay free.

**Release 1.5** is commit a97a59b. Its run, signoff-a97a59b, was made by
`make signoff` in a clean clone of that commit and is recorded in
runs/signoff.csv and [runs/signoff-a97a59b.rst](runs/signoff-a97a59b.rst).
Every figure in the table below comes from that run unless a row names
another. Release 1.5 is a new base for metal-only fixes, with the
function, RTL, testbench and outline of release 1.4 (run record
[runs/spares-and-clock.rst](runs/spares-and-clock.rst)). It carries 66
groups of spare cells (1,320 cells, 134.7 um2), fixed from placement on,
and every logic cell lies within 34.1 um of a free spare of each type
([runs/spare-groups.png](runs/spare-groups.png)). `make spare-inventory`
lists them, `make layout-eco-metal` makes a metal-only ECO, and
`signoff/rre.eco.toml` judges it against the base (integration notes,
Spare cells and metal-only ECOs). Its clock gates are sized by their
registers and its macro clock branches are built from buffers, which
took the clock insertion at the slow corner from 342.1 to 322.3 ps. The
routed layout fills 57.3% of the core (57.4% in release 1.4, run
signoff-1503d43). The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

**RTL freeze.** The RTL was frozen at commit 176f300, with the outline
437.994 x 97.47 um (4.49:1) sized for 54% utilization. The outline stays
fixed (it is a sign-off goal). Three RTL changes were made after the
freeze, each with its reason in its commit (and, after release 1.2, the
line state cut of commit ff2d9fc and the register cuts of c17f085,
ecc69b6 and 72184ff for the utilization): the TAP's output enable
`tdo_en` (327866c), the reorder buffer lines kept apart from the fetch
tags with fetch issue paced to one beat a cycle (1bdfe10, ebd98b5),
without which the spread-latency sustained draws gave 0.910 beats a
cycle, and the reset of every line's link valid bit (43b6654), without
which the final netlist's memory test run sent a wrong byte from one
random start.

**Sign-off: signed off.** The sign-off command ended run
signoff-a97a59b in SIGNOFF PASS: every one of its checks passed all its
items, and frozen, antenna, levels and record had nothing to judge. The
project's own scripts (scan shift, reset from X, the power ratio and the
metrics script) passed every target, and [signoff/pending](signoff/pending)
is empty. `signoff run signoff/rre.toml --release` on the same build, with
the fault that is planted only there (the power ratio runs swapped),
also ended in SIGNOFF PASS (31 passed; faults 21 of 21, record 28 of 28).
CI (`.ci/run` in a clean clone with an empty HOME) passed 9 of 9 on
commit 385f894, whose later commits change documents only.

**Release 1.6: signed off as above.** Run signoff-fb43588 signed release
1.5 off again from the release 1.6 checkout, with the same figures, and
run signoff-eco-fb43588 signed off the ECO. CI passed 10 of 10 on commit
fb43588, with the release 1.6 bench on the patched copy. Release 1.6
differs from the table below in these figures (run signoff-eco-fb43588,
and the project's scripts in the same `make signoff`):

| Target | Limit | Release 1.6 |
|---|---|---|
| setup slack, all modes, slow corner | at least 0 | +33.7 ps (new logic: +56.0 ps, flow timing) |
| hold slack, all modes, fast corner | at least 0 | +11.8 ps (new logic: +32.2 ps, flow timing) |
| static IR drop at the virus power | at most 2.4% | 2.00% |
| power at the virus workload | | 74.80 mW |
| cells added, removed, resized or moved against release 1.5 | none | 0, 0, 0, 0 (frozen) |
| nets rerouted | at most 150 (the plan) | 135 |
| scan chains, shift through each | 8 | 8 chains, 15,096 flops (chain 4: 1,894), all shift |
| clock insertion, slow | at most 350 ps | 322.9 ps (metrics script) |
| virus against sustained standard-cell power | at least 1.15 | 1.160 |
| synthesized cells (sign-off's count) | | 58,501 |
| spares in use, free | | 74 (8.1 um2), 1,114 free |
| DRC deck on the changed wires | no new marker of a rule that the base keeps | none (220 of rules that the base breaks, see below) |

| Target | Limit | Measured |
|---|---|---|
| sustained rate, 96 tags at 700 ns, lowest of 8 fixed and 8 spread draws | at least 0.95 beats a cycle | 0.9755 |
| resident 4 KB response, idle head-of-line beat | at most 144 and 12 cycles | 136 and 12 |
| testbench runs on the RTL | all pass | 16 of 16 items |
| testbench runs on both netlists, four starts each | all pass | 24 of 24 items |
| coverage and mutants | the specification's | passed (two control survivors of the design's own bench, see below) |
| planted faults | each caught by its check | 20 of 20 |
| setup slack, all modes, slow corner | at least 0 | +33.8 ps |
| hold slack, all modes, fast corner | at least 0 | +11.8 ps |
| static IR drop at the virus power, VDD and VSS | at most 2.4% | 2.00% and 1.96% |
| router markers, DRC, LVS | none | 0, clean, clean |
| clock insertion, registers and macro pins (slow, late derate) | at most 350 ps, aimed at 325 ps | 322.3 ps |
| clock skew, registers and macro pins (slow) | at most 80 ps | 46.8 ps (54.4 ps at the fast corner, clock report) |
| utilization, cells and macros over the core | 54% within 4 points | 57.3% after routing |
| SLVT share of cells | at most 32% | 7.4% |
| cells | about 50,000 first planned; about 68,000 (61,200 to 74,800) as the specification now derives it | 58,024 synthesized (sign-off's count), 67,726 placed, spares and taps aside |
| spare cells, largest distance from a logic cell to a free spare of each type | the specification's groups | 66 groups, 1,320 cells, 34.1 um (spare inventory) |
| metal-only ECO dry run | passes frozen, equiv, routing, slack, drc and lvs | passed (runs/spares-and-clock.rst) |
| virus against sustained standard-cell power | at least 1.15 | 1.161 |
| scan chains, shift through each | 8 | 8 chains, 15,088 flops, all shift |
| control outputs after reset from X | known | all 8 known for 600 cycles |

The first plan of about 50,000 placed cells was an estimate made before
the RTL. It is off because the reorder buffer lines kept apart from the
tags, which the sustained rate needs, took synthesis from 53,062 to
65,483 cells, and because the layout adds repeaters, setup and hold
repair and clock buffers that it left out. The specification (Floorplan,
Planned size) derives the plan again from the units and the layout's
classes, and the metrics script holds the placed count to it.

Figures that rest on the SRAMs' typical-only views (timing through the
macros, macro power and so IR drop) are estimates. Area by class, release
1.4 against 1.5 (metrics script, um2, both layouts read with today's
script):

| Class | 1.4 cells | 1.4 area | 1.5 cells | 1.5 area |
|---|---|---|---|---|
| macros | 11 | 12,570.1 | 11 | 12,570.1 |
| scan flip-flops | 15,088 | 5,515.9 | 15,088 | 5,516.7 |
| logic from synthesis | 42,229 | 4,138.6 | 42,254 | 4,125.8 |
| clock buffers | 1,717 | 583.4 | 1,343 | 429.9 |
| repeaters and port buffers | 3,141 | 310.8 | 3,601 | 369.3 |
| setup repair | 3,018 | 220.9 | 1,970 | 131.6 |
| hold | 2,465 | 163.7 | 2,878 | 184.3 |
| taps | 5,971 | 174.1 | 5,971 | 174.1 |
| spare cells | 0 | 0.0 | 1,320 | 134.7 |
| clock gates | 592 | 155.4 | 592 | 168.2 |
| standard cells in all | 74,221 | 11,262.8 | 75,017 | 11,234.6 |
| utilization at the floorplan, at placement, after routing | | 54.2%, 55.4%, 57.4% | | 54.2%, 55.7%, 57.3% |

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
and for the project's scripts; the IR maps and the run with one bump a
rail left out; the placed cell count against the planned size; the M6
demand over the macro columns; the utilization (57.3% after routing,
inside 54% within 4 points); the write buffer bound, proved by the buffer
model; the spare cells, placed, fixed through routing, listed by the
inventory and counted in their own class; the clock insertion aim of
325 ps at the slow corner (322.3 ps, two attempts, runs/spares-and-clock.rst);
the metal-only ECO stage and its sign-off configuration, with a dry run
that passed and a probe that fails `frozen`; and the integration notes.
For release 1.6: the host error count's plan and its review (design
review R34 to R41), the RTL and bench patches, the gate description and
the patch writer that checks it against the layout, the routed ECO with
its DRC of the changed wires, its own sign-off configuration with its
goals on the frozen figures, the hand-off views, the run record and the
integration notes; and the design's own bench now catches control
mutant 108 in every run.

Open: nothing is listed in signoff/pending.

Weaknesses found and not yet mended:

- The clock insertion is 322.3 ps at the slow corner, 27.7 ps inside the
  350 ps limit but only 2.7 ps inside the 325 ps that the tree aims at.
  The latest register sits behind a clock gate of the tag state, and
  the trunk stages on its path drive 40 to 48 fF each. The register
  tree's depth moves between placements: the same scripts gave 312.8 ps
  on the first placement with spares (48 groups).
- The macro clock pins come 18.0 ps before the latest register at the
  slow corner, where they aim at 32 ps. With buffers in their branches
  they keep more of their time at the fast corner, the worst hold path
  is a bank 0 write data pin at +11.8 ps (13.5 ps in release 1.4), and
  the macros' input paths take 992 hold cells against 793.
- The VDD drop at the virus power rose from 1.83% to 2.00%. The worst
  pins lie by the trunk buffer `clkbuf_1_0_0_clk`, beside which the
  branches to bank 2's macros and the QP lists stand with 15 BUFx2. At
  1.25 times the virus power the block takes 2.50% on VDD, which leaves
  the top level 0.50% (3.5 mV) of the 3% (0.60% in release 1.4). With
  the bump of either rail nearest that cluster lost, the block takes
  2.41% (VDD) and 2.48% (VSS) at the virus power (run bump-out-a97a59b,
  both over 2.4%) and 3.02% and 3.10% at 1.25 times it, so every bump
  over the block must be connected (power and IR drop document). The
  cluster could be spread by standing each macro branch's buffers along
  its wire.
- Every logic cell of release 1.5 lies within 34.1 um of a free spare of
  each type; a fix that needs more spares than the two to four groups
  around its unit must reach farther, as the host error count did (eight
  groups, with its read-back gates 19 to 33 um from the read-back
  register and its decision 76 um from the fill's error source). A fix
  that clocks a spare flip-flop changes the clock tree and needs an
  `except` entry in its configuration.
- The flow's DRC deck marks every V5 via of the router's own routing
  under V5.M6.AUX.2 and some M4 and M5 runs under M4.S.5 and M5.S.5, rules
  that the base breaks thousands of times in the same tiles and that
  sign-off passes. The DRC of the changed wires therefore fails only on
  new markers of the rules that the base keeps there, and lists the others
  (166 V5.M6.AUX.2 markers on the ECO's new V5 vias and 54 of M4.S.5
  and M5.S.5 away from its wires, in make signoff of commit fb43588).
- The new logic's least setup slack is 56.0 ps at `readback[38]`, whose
  count bit runs from an INVx1 over 95 um, and its least hold slack 32.2 ps
  on the count flops' scan inputs (flow timing). The new loads raise the
  slew of the intake's reset net from 116 to 254 ps against 320 ps.
- The release 1.6 bench cannot hold `axi_rready` low under a beat: the
  drain's back-off keeps it high under every legal beat, so a counter
  that counted `axi_rvalid` without `axi_rready` survives every run (a
  hand-made mutant of the ECO's RTL), and no formal check of that clause
  was made. A beat in the very first cycle after reset is not possible
  either, since no fetch is out until `req_ready` rises; the bench tests
  the earliest legal beat. The case files give the count only at records
  that wait for an idle engine.
- The power ratio is 1.161 against at least 1.15 (1.189 in release 1.3).
- Control mutant 91, the follow lookup, survives the design's own bench
  (19 of 20 in run signoff-fb43588). It is proved equal to the RTL at the drain's
  outputs under two rules of the tag state. The bench asserts the second
  rule's image at the ports (no AR passes an earlier fetch of its own QP,
  seen to fire on a fetch issue that steps 512 bytes); the first rule
  shows at the ports only as a packet out of order or wrong data, which
  the bench already checks. Neither rule is proved on the tag state
  itself, nor for links to the line of a zero-length READ, and the AR
  order as list order was read from the RTL, not proved. Mutant 108 is
  caught in every run by the latency run, which times a late second beat
  to the 10 cycles of its path.
- The drain's follow lookup after a skipped head is proved equal to the
  RTL at the drain's outputs only under two rules of the tag state that
  are not proved (`model/formal/follow_check.sh`, described in the
  microarchitecture document).
- The scan reorder after the clock tree carried a functional fault (run
  scan-reorder) that the CI's proof of the placed netlist could not see
  and that only the whole sign-off run found. The CI now also proves the
  netlist after the clock tree (`make ci-equiv-cts`), and that proof
  fails on the faulty netlist (exit 2 at `u_core.u_drain.follow_link[1]`).
  The netlists after routing and the ECOs are proved by the sign-off run
  only.
- The late `axi_rready` of review finding 2 is kept as a patch that no
  run can catch, because the drain's bank back-off never lets a write
  buffer hold a third beat (proved by the buffer model). With two entries
  a bank, `axi_rready` no longer guards the buffers alone, and the R
  channel rests on the back-off (design review R26). The back-off fault
  `backoff_one_beat_late` is caught by the bank's read assertion.
- The bench runs take about 45 s together on the base, over the 40 s that
  keeps the netlist runs and mutants fast, and the release 1.6 bench's
  `+test=errors` run grew from 0.24 to 1.04 s.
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
KLayout's module in `$PYTHON_EXE` for the DRC of an ECO's changed wires. Make `build/` a link to a folder with room for the layout
(about 10 GB), for example under `/var/cache`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks, as CI runs them |
| `make bench` | sign-off's design and testbench checks on the RTL |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make layout-place layout-check` | floorplan, grid, scan and placement, and the floorplan check |
| `make layout-final` | clock tree, repair, routing, the routing ECO, fill and GDS |
| `make equiv EQUIV_NETLIST=...` | equivalence of a netlist with the RTL |
| `make signoff` | release 1.5 and its whole sign-off run, then the ECO of release 1.6 and its own, each followed by the project's own checks (`make signoff-base`, `make signoff-eco`) |
| `make eco` | the release 1.6 ECO: the check of the base's inputs against commit a97a59b, the patched copy and its synthesis, the metal patch, the routed ECO and the DRC of its changed wires |
| `make handoff` | GDS, abstract, netlists, timing models and SPEF of each corner, constraints, scan and test descriptions and IR maps into `build/handoff/` |
| `make ir-report` | IR maps, power by class and the run with one bump a rail left out, from the last sign-off run |
| `make spare-inventory NEAR=instance` | the free spare cells nearest an instance (or `AT="x y"`), or every type with its largest distance |
| `make layout-eco-metal FLOW_VARIANT=name ECO_PATCH=file` | a metal-only ECO on the finished layout, judged by `signoff/rre.eco.toml` |
| `make model` | the Murphi models, with the buffer model's variants that must fail (outside CI) |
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
| `eco/` | the patches of the metal-only ECO dry run and of the probe that must fail, and under `eco/host_error_count/` the release 1.6 ECO: base commit, RTL and bench patches and the gate description |
| `scripts/` | the floorplan check, pictures, bump sources, hand-off views and the project's own sign-off scripts |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, microarchitecture, integration notes, power and IR drop, design review, protocol models, own sign-off scripts |
| `views/` | the committed hand-off views of release 1.5 (abstract, timing models, constraints, scan and test descriptions), written by `make handoff`, and those of release 1.6 in `views/release-1.6/`, written by `make eco-handoff` |
| `runs/` | the table of runs and a record of each |
| `tools/` | everything that names the team's four tools |

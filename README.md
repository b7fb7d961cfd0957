# tiber-kem

tiber-kem is the HQC-1 decapsulation engine of a post-quantum security processor: one flat block in ASAP7 at
1.125 GHz with 18 SRAM macros. It takes the public key, the secret support and a ciphertext on a 128-bit load
stream, decodes m' (Reed-Muller by Hadamard transform, Reed-Solomon by a 31-element Berlekamp-Massey solver and
Chien search), hands m' to the hash engine, takes back the supports r1, r2 and e, re-encrypts and returns one match
bit. Control is an AXI4-Lite register file at half the core clock. The block also carries the key-store DMA's
265-bit feedthrough in two register stages.

![Routed layout, run r13](runs/layout.png)

The routed layout of run r13, drawn by `make layout-picture` from its final database, with the 18 SRAM macros named
by bank, the standard cells coloured by the unit they belong to and the pins coloured by interface. The red, blue
and green lines are the routed wires of every eighth bit of the feedthrough and of the bank-to-lane read buses. A
cell without a hierarchical name takes its unit from its connected neighbours, so unit borders are approximate. The
placement picture of run r04 is runs/placement.png.

## Status

**Release 1.1 is commit 056d6cf, built by run r14 and signed off by run r15**, an ECO on release 1.0's routed
database that adds the interrupt output axil_irq, the register INT_ENABLE (offset 0x14) and 570 spare cells in 57
clusters for later metal-only changes. On that commit, `make signoff THREADS=7 SIGNOFF_ARGS=--release` in a clean
clone with an empty HOME (r15, on a copy of r14's build, every stage fresh) passed both releases' own checks (8 of 8
each) and gave SIGNOFF PASS for both configurations in the func and shift modes: signoff/tiber_kem_eco.toml with 32
checks passed (frozen 6 of 6, the 3 faults of the ECO's own checks, record 21 of 21 figures within 2%; not
applicable: antenna and levels), and signoff/tiber_kem.toml with 31 (faults 9 of 9, record 18 of 18; not applicable:
frozen, antenna and levels); ended 18:35 on 28 December 2026. The ECO's first release run, on commit d15f065 in r14,
also passed, but r15's make found release 1.0's configuration failing rebuilt on that commit, because the 1.1 models
then sat in views/ under its pattern; commit 056d6cf moved them to views/release_1_1 (runs/r15.rst). Before it, the
`--record` run on commit 7611c40 gave SIGNOFF PASS (30 passed; setup +10.2 ps at SS, hold +10.6 ps at FF), and
d15f065 carries its figures. The ECO's configuration, signoff/tiber_kem_eco.toml, has the same locked limits, a
frozen table against release 1.0's final database (placement, clock tree, outline, pins and pin order kept, except
the new cells and pin and 12 start cells that the patch removed) and goals for the interrupt's three latencies.
Every own check of the ECO passes on its final database (8 of 8). runs/r14.rst records the patch, the stages, the
timing before and after and both sign-off runs; runs/layout_1_1.png shows the ECO's cells and the spare clusters.
The RTL and test changes of release 1.1 are patches (eco/rtl.patch, eco/bench.patch, eco/checks.patch) that make
applies to a copy in build/eco/src, so rtl/, tb/ and the flow scripts stay those of release 1.0.

What release 1.1 leaves open, beyond release 1.0's list below: r15's `make signoff` ran on a copy of r14's build,
so neither release was rebuilt from an empty build folder for it; the ECO's coverage and mutants on the patched RTL
run in its sign-off but not in `make ci`, which runs only its bench and four-state check; the ECO's incremental
global routing could not be used, so the changed nets were unrouted and routed again by a plain global route
(runs/r14.rst); the worst setup path lost 3.0 ps to the ECO without passing through it, by coupling of a new net to
one of its nets (runs/r14.rst); eco/design.json names release 1.0's constraints/func.sdc, with which the patched
RTL was synthesized, as the flow's SDC, and the sign-off notes that the ECO's modes list eco/func.sdc instead; the
spare cells have not yet served a metal-only change.

![Routed layout of release 1.1, run r14](runs/layout_1_1.png)

**Release 1.0 is commit b6f6789, signed off by run r13.** On that commit, `signoff run signoff/tiber_kem.toml
--release` gave SIGNOFF PASS in the func and shift modes (31 checks passed, among them the 9 faults of the own
checks and the record, 18 of 18 figures within 2%; not applicable: frozen, antenna and levels; ended 00:45 on
28 December 2026). It ran after the `make signoff` of run r13 from an empty build folder and an empty HOME, and after that run's `--record` sign-off run (SIGNOFF PASS,
30 passed; not applicable: frozen, antenna, levels and record), whose figures runs/signoff.csv holds and the release
compared within 2%. Every own check passes on r13's final database (8 of 8), signoff/pending is empty, and the
committed views, the bus table, the integration notes and the table below all come from r13. runs/r13.rst records
the run, stage by stage. The RTL is frozen at commit 16bb9c0, and the outline with it (doc/plan.rst, RTL freeze).

r13 ran in one clone. It started on commit 582db2e, and its checkout was moved forward at points where make showed
every finished stage fresh: to 77bd755 and 0ffe06b (the repair stage's scripts, before that stage ran), 752b175
(documents), e525e91 (r13's views, bus table, layout picture, an empty signoff/pending and the bus-plan layer fault
as a build script) and b6f6789 (the record). Each flow stage is stamped with the hashes of its inputs, so every
stage's output is that of the release commit's scripts. The sign-off command refuses `--release` together with
`--record`, so the record and the release were two runs of their own after the make's own checks. Up to the
post-route repair, r13 reproduced r09's build byte for byte; its repair stage split the six slowest upper nets of
the clock tree, which took the core_clk skew from 120 ps to 83 ps at SS.

What is not closed by the sign-off, and what it rests on:

- The SRAM macros are the platform's abstract fakeram models, with a typical timing view only. Paths into and out
  of a macro, the power (155.2 mW at TT on the bench's workload, 109.5 mW of it the macros' locked estimates) and
  the static IR drop computed from it are estimates (doc/integration.rst).
- The kit has no LVS deck: the sign-off command's lvs traced the GDS's metal and vias to the cells' pins and
  extracted no device. The kit has no antenna rules, so antenna was not judged.
- The Liberty models carry no on-chip variation of the block's own paths and keep only the latest clock-to-output
  change; doc/integration.rst gives the margins to add at the chip level.
- Abutment with the west and east neighbours has not been checked against their layouts.
- The mutants check passes (30 of 30 of the whole draw caught, 19 of 20 of the control draw) with one control
  mutant (103, kem_ctrl.sv line 195) that survives and that the command did not prove equivalent. It is
  equivalent by the reasoning in runs/r13.rst (it changes command_start only in the idle state, where nothing reads
  it); no test can catch it, and none was added.
- The setup margin is small: +12.5 ps at SS (1.4% of the period), in product B lane 1, and +10.2 ps of hold at FF.

Earlier runs (runs/index.rst): r09 (commit e3ae468) was the first `make signoff` from a clean checkout and missed
setup, hold, clock-pin slew, one slew pin and the own clock check; r10 to r12 added and tuned the incremental repair
and fix stages on r09's build, which closed setup, hold and slew but left the core_clk skew at 120 ps at SS. A
probe on r12 traced the skew to four routed upper tree nets, and r13's repair stage splits such nets.

Figures come from commit 16bb9c0 for the RTL and from run r13 otherwise: its sign-off run with `--record`
(runs/signoff.csv; runs/worst_paths.txt holds its worst paths) and the own checks of its make signoff.

| Target | Specification | Measured (r13) | Source |
|---|---|---|---|
| Decapsulation cycles at 4 lanes | at most 8,000 | 6,529 in the bench (CYCLES register 6,242) | sign-off run, bench |
| Decapsulations per second | about 140,000 | 172,300 | from the bench figure at 888.9 ps |
| Lane-bank read address to accumulator write | at most 7 cycles | 7, on the RTL and on the final netlist | bench; make netlist-bench |
| Feedthrough, edge to edge | exactly 2 cycles | 2, on the RTL and on the final netlist | bench; make netlist-bench |
| Bench, coverage, mutants, gate-level simulation | pass, 90% of lines and branches | pass: 99.4% of lines, 98.8% of branches; mutants 100% and 95% (one survivor, equivalent by reasoning); 20 of 20 netlist runs | sign-off run |
| Equivalence, RTL match, crossings, structure | pass | pass | sign-off run |
| Cells | about 98,000 (ceiling 200,000) | 98,138 at synthesis, 106,464 routed | sign-off run |
| Outline | 1.4:1, long side east-west, at most 75,873 um2 | 325.62 x 233.01 um (75,873 um2, 1.397:1) | sign-off run (goals) |
| Utilization | 50% start | 50.0% at placement, 53.8% routed | flow reports; sign-off run |
| Setup and hold at SS, TT and FF, routed | met in both modes | met: setup +12.5 ps at SS; hold +14.4 ps at SS, +10.4 at TT, +10.2 at FF, in func and shift | sign-off run (slack) |
| Port registers near the mean clock arrival | within 44.4 ps, every corner | met: worst 39.8 ps at SS, 34.8 at TT, 32.5 at FF | sign-off run (clocks) |
| Clock-pin slew at TT | at most 60 ps | 46.4 ps | sign-off run (clocks) |
| Slew and capacitance | Liberty and SDC limits | met: worst slew 298.7 ps at SS against 320; worst load 18.7 fF against 23.04 | sign-off run (electrical) |
| core_clk skew, every corner | at most 88.9 ps (twice the port window) | 82.8 ps at SS, 57.9 at TT, 51.4 at FF | make clock-check |
| core_clk insertion at SS | at most 550 ps | 432.9 ps (mean over the registers) | make clock-check |
| SRAM clock-buffer input slew at TT | at most 60 ps | 43.0 ps, 0 of 86 pins over | make clock-check |
| Static IR drop | within 3% | 2.00% on VDD (14.0 mV), 1.76% on VSS | sign-off run (ir) |
| Routing, DRC, LVS | clean | 0 router violations, 0 shorts; routing, drc, lvs and grid pass | sign-off run |
| SLVT share | at most 35% | 0% (LVT only) | make vt-share-final |
| Scan shift through every chain | 16 chains | 16 of 16 on the final netlist | make scan-shift-final |
| Bus plan | doc/bus_plan.rst | 58 of 58 items (stations, layers and stage slacks of r13) | make bus-plan-check |
| Hand-off views | Liberty within 5 ps of flat timing | every port group within 5 ps at SS, TT and FF; committed views equal the built ones | make views-check; sign-off run (rebuilt) |
| Faults of the own checks | each check fails on its fault | 9 of 9 faults caught (the 5 that need the routed database only at the release) | sign-off runs (faults) |

Release 1.1 (run r14) against release 1.0 (r13), from the ECO's record run on commit 7611c40 and its own checks;
r15's own checks and release runs on commit 056d6cf gave the same figures:

| Target | Specification | Measured (r14) | Source |
|---|---|---|---|
| Interrupt latencies in axi_clk cycles | 1 rise, 0 after a clearing CONTROL write, 1 after an INT_ENABLE write | 1, 0, 1 on the RTL and on the final netlist | sign-off run (goals); make eco-netlist-bench |
| Frozen placement, clock tree, outline, pins, pin order | unchanged but the listed exceptions | 6 of 6; 0 start cells moved or resized, 12 removed (listed), 167 nets rerouted by the ECO | sign-off run (frozen); runs/r14.rst |
| Setup and hold, routed, func and shift | met | setup +10.2 ps at SS (1.0: +12.5); hold +15.2 / +11.5 / +10.6 ps at SS / TT / FF | sign-off run (slack) |
| core_clk skew, every corner | at most 88.9 ps | 81.2 ps at SS, 56.3 at TT, 51.8 at FF | make eco-clock-check |
| Scan | 16 chains, chain 3 grown by the 3 new flops | 16 of 16 shift; chain 3 913 flops, spares in no chain | make eco-scan-shift; make eco-floorplan-check |
| Spare cells | clusters on about 40 um | 57 clusters, every cell area within 39.4 um | runs/r14.rst |
| Hand-off views of 1.1 | within 5 ps of flat timing | every port group within 5 ps at SS, TT and FF | make eco-views-check; sign-off run (rebuilt) |

## Documents

- doc/plan.rst: the plan, with parameters, algorithms, units, memories, pipeline, cycle budget, floorplan and clocking
- doc/interface.rst: the specification of the ports and registers, which the bench is written from
- doc/design_review.rst: the review table and the tests that cover each finding
- doc/bus_plan.rst: the long buses with their stations, layers and stage slacks
- doc/integration.rst: integration notes for the chip team: pins, supplies, clocks, budgets, views and open points
- runs/index.rst: the table of runs, with a record of each run that decided something

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the reference model's checks, the bench, coverage (at least 90% of lines and of branches) and mutants under
the sign-off command, the flow through placement and scan stitching, the constraint and macro check, the sign-off
command's early checks on the placed database, the floorplan and scan check, the four-state reset simulation, the
scan shift simulation and the SLVT count, and for release 1.1 the patched bench under the ECO's configuration
(`make eco-bench`, the interrupt test among its runs) and the four-state check with axil_irq (`make
eco-four-state`). The checks run side by side where their inputs allow: the function checks
beside the flow, and the checks of the placed design beside scan stitching. Each check runs to its end even when
another fails. CI took 18 min on a clean clone of commit cea07d7 with an empty HOME (with the bench of release 1.1) while a `make signoff` ran beside it; it took 14 min (842 s) for commit 752b175, and 21 min on a clean clone of
commit e525e91 with an empty HOME while the sign-off run of r13 used 12 of the machine's 15 cores. Single steps are `make model-check`, `make bench`, `make function`, `make synth`,
`make floorplan`, `make pdn`, `make place`, `make scan`, `make constraints-check`, `make early`, `make
floorplan-check`, `make four-state`, `make scan-shift` and `make vt-share`. The later stages are `make cts`, `make
groute`, `make route`, `make eco` (extraction and repair on the routed database, then a new detailed route of
every signal net), `make repair` (one repair round on the extracted wires, which also splits the clock tree's
slowest upper nets, rerouting only the nets it changed), `make fix` (one more such round for the last misses, with
wider margins and long nets split for slew) and `make final`, and `make placement-picture` redraws the placement picture.

A flow stage runs again only when the content of its inputs changes: its scripts, the RTL and SDC that it reads, the
values it runs with (thread counts, and ECO_SOURCE, ECO_SPEF and ECO_RESULT for the post-route repair) and the
outputs of the stages before it. File dates play no part, so a build/ restored under a fresh checkout is kept as it is. Each stage
writes a stamp with these hashes to build/flow/stamps, and `make flow-status` shows which stages a build would run.
To run a stage again, with every stage after it, delete its output. An edit of a recipe in flow/flow.mk is not seen,
because only scripts and values are hashed, so delete the output in that case too. Outputs from a build made before
the stamps have none, and the flow refuses to overwrite them. `make adopt-build` stamps them from the present
inputs, so run it only when they were built from the sources of your checkout.

`make signoff` builds the design to GDS and the hand-off views (`make views`), runs the project's own checks on the
routed design (four-state reset simulation, scan shift through every chain of the final netlist, SLVT share,
floorplan and routing layers, clock insertion, skew and SRAM clock slew at each corner, the bench on the final
netlist for both fixed latencies, the Liberty models against flat timing and the bus plan), then, for
release 1.1, `make eco` and `make eco-views` and the ECO's own checks on its routed design, and last `signoff run
signoff/tiber_kem.toml` and `signoff run signoff/tiber_kem_eco.toml` side by side, each in both modes, on THREADS
threads each and with its log in build/checks/signoff.log and build/eco/checks/signoff.log. A miss of an own check must stand in signoff/pending under the
check's name, and the target fails otherwise. `make signoff THREADS=12 SIGNOFF_ARGS="--record"` is the closing
run, and SIGNOFF_ARGS passes further arguments to the sign-off command. A release is then `signoff run
signoff/tiber_kem.toml -j 12 --release` on the commit that carries the record, since the command compares a
release's figures with runs/signoff.csv and refuses --release together with --record. The flow took 3 h 46 min
from synthesis to the post-route repair in r09 and r13, on 4 threads up to scan stitching and 12 from the clock
tree on; detailed routing then needs 37 GB and the post-route repair's reroute 45 GB, near the machine's 48, so run
nothing large beside it. In r13 the repair stage took 81 min on 8 threads (75 in detailed routing, whose first
attempt stops on DRT-1231 and is run again), the fix stage 51 min (45 routing), the final stage 6 min and the views
about 13 min. Each sign-off run of r13 took about 85 minutes. Each own check has a fault under [[fault]] in signoff/tiber_kem.toml,
planted by the sign-off command in a copy of the project, and the faults that need the routed database run only at
a release. `make worst-paths` copies the worst paths of the last full sign-off run into runs/worst_paths.txt, which
holds those of r13's record run from `python3 flow/worst_paths.py build/signoff/tiber_kem r13`. `make bus-plan-table RUN=rNN` renews the bus
table's stage slacks from the last bus-plan check's log. `make cases` regenerates the test cases from the reference
model. Results go to build/.

Release 1.1 is built by `make eco` on top of release 1.0's final database: `make eco-src` copies the sources and
applies the patches in eco/, then `eco-synth`, `eco-patch` (the functional patch and the spare cells), `eco-place`,
`eco-route` (only the changed nets), `eco-final` and `eco-gds` write build/eco/flow, stamped by their inputs'
content as the flow's stages are (`make eco-status`). `make eco-views` builds the 1.1 views into build/eco/views,
`make eco-own-checks` runs the ECO's own checks, and `make signoff` builds both releases and signs off both
configurations. The 1.1 views are committed in views/release_1_1, apart from release 1.0's in views/, whose Liberty
files release 1.0's configuration holds by the pattern views/tiber_kem_*.lib. In r14 the ECO took about 75 minutes, 55 of them in detailed routing.

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD, KLayout, Python 3.11 and GNU make. The ASAP7
platform of OpenROAD-flow-scripts is read in place from $FLOW_HOME.

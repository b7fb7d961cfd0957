# tiber-kem

tiber-kem is the HQC-1 decapsulation engine of a post-quantum security processor: one flat block in ASAP7 at
1.125 GHz with 18 SRAM macros. It takes the public key, the secret support and a ciphertext on a 128-bit load
stream, decodes m' (Reed-Muller by Hadamard transform, Reed-Solomon by a 31-element Berlekamp-Massey solver and
Chien search), hands m' to the hash engine, takes back the supports r1, r2 and e, re-encrypts and returns one match
bit. Control is an AXI4-Lite register file at half the core clock. The block also carries the key-store DMA's
265-bit feedthrough in two register stages.

![Routed layout, run r09](runs/layout.png)

The routed layout of run r09, drawn by `make layout-picture` from its final database, with the 18 SRAM macros named
by bank, the standard cells coloured by the unit they belong to and the pins coloured by interface. The red, blue
and green lines are the routed wires of every eighth bit of the feedthrough and of the bank-to-lane read buses. A
cell without a hierarchical name takes its unit from its connected neighbours, so unit borders are approximate. The
placement picture of run r04 is runs/placement.png.

## Status

The design is not signed off, and no release has been made. The sign-off figures below are from run r09 (commit
e3ae468, runs/r09.rst), the first `make signoff` from a clean checkout: one make command, started with an empty build
folder and an empty HOME, built it from synthesis to GDS and the hand-off views, ran the own checks and then the full
sign-off run in both modes (`--record`). The sign-off command holds every port register within its 44.4 ps window at
SS, TT and FF, and IR drop, drc, lvs, grid, bench, coverage, mutants, gate-level simulation, equivalence, crossings,
structure, placement, power and the constraint checks pass. Still failing, each with a row in signoff/pending: setup
at SS (-49.9 ps, 10 endpoints), hold at every corner (-19.6 ps at FF, 39 endpoints), clock-pin slew at TT (127.7 ps
on 3 pins), one pin over the slew limit at SS (334.4 ps), and the own clock check (core_clk skew 120.1 ps against
88.9, one SRAM clock-buffer input at 71.9 ps). The run's verdict was SIGNOFF FAIL: 25 checks passed, slack and
electrical were open (their misses are pending rows), clocks failed also because its pending row for the port
registers no longer matched a failure (the row was removed after the run), and [[rebuilt]] failed as expected,
because the committed views were r08's when the run started (they are r09's since commit 39a3c12). lock did not
apply in the clone, which had no lock beside it; the faults run (4 of 4) passed. The RTL is frozen at commit 16bb9c0,
and the outline with it (doc/plan.rst, RTL freeze).

Run r10 (commit d3ab862, runs/r10.rst) adds an incremental repair stage (`make repair`) after the post-route repair,
aimed at r09's setup, hold and slew misses. On r09's routed database, timed on the stage's own extraction at
the end of its one round, setup at SS went from -49.9 to -0.4 ps (1 endpoint) and hold from -19.6 to -1.3 ps at FF,
-8.8 to +1.7 at TT and -4.8 to +7.0 at SS, with every port register still within its window (worst 38.1 ps at SS);
three pins are over the slew limit at SS (334.5 ps, the same net as in r09), and the skew is unchanged at 120 ps.
These are flow figures: the final stage and the sign-off run have not been run on r10, so the table below still
gives r09's sign-off figures.

Run r11 (runs/r11.rst) ran a first version of the last fix stage (`make fix`) on r10's build. It split the four
nets with pins over 304 ps of slew at SS and added 222 hold cells, and on its own extraction left no slew pin over
the limit and hold at +10.2 ps at FF, +11.8 at TT and +13.8 at SS. Setup at SS went to -19.5 ps, through a pin swap
that its setup repair had timed without wires, and its detailed route, called a second time in the session that had
stopped on DRT-1231, kept 234 violations. The stage of commit 4f4ef04 mends setup by sizing alone and routes in
sessions of its own that start again from the unrouted database. Run r12 (runs/r12.rst) is that stage on r10's
build: on its own extraction, setup is met at SS (+4.2 ps), hold at every corner (+10.5 ps at FF, +11.8 at TT,
+13.9 at SS), no pin is over a slew, capacitance or fanout limit, every port register is within its window, and the
router left no violation. The core_clk skew is unchanged (119.7 ps at SS). These are flow figures as well: the sign-off
command has not judged r11 or r12, so the table below still gives r09's sign-off figures and signoff/pending holds
r09's misses.

Figures come from commit 16bb9c0 for the RTL and from run r09 (commit e3ae468, runs/r09.rst) for the layout and
every check, unless a row says otherwise. runs/signoff.csv holds the figures that r09's sign-off run recorded.
runs/worst_paths.txt holds the worst paths of r09.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Decapsulation cycles at 4 lanes | at most 8,000 | 6,529 in the bench (CYCLES register 6,242) | sign-off run, bench |
| Decapsulations per second | about 140,000 | 172,300 | from the bench figure at 888.9 ps |
| Lane-bank read address to accumulator write | at most 7 cycles | 7, on the RTL and on the final netlist | bench; make netlist-bench on r09 |
| Feedthrough, edge to edge | exactly 2 cycles | 2, on the RTL and on the final netlist | bench; make netlist-bench on r09 |
| Bench, coverage, mutants, gate-level simulation | pass, 90% of lines and branches | pass (1 equivalent survivor; 20 of 20 netlist runs) | sign-off run on r09 |
| Equivalence, RTL match, crossings, structure | pass | pass | sign-off run on r09 |
| Cells | about 98,000 (ceiling 200,000) | 98,138 at synthesis, 105,904 routed | r09 final stage |
| Outline | 1.4:1, long side east-west, at most 75,873 um2 | 325.62 x 233.01 um (75,873 um2, 1.397:1) | r09 |
| Utilization | 50% start | 50.0% at placement, 53.7% routed | r09 |
| Setup and hold at SS, TT and FF, routed | met in both modes | not met: setup -49.9 ps at SS (10 endpoints, TNS -200 ps); hold -4.8 ps at SS, -8.8 at TT, -19.6 at FF (39 endpoints at FF), in func and shift (r08: setup -33.8, hold -11.9 at FF) | sign-off run on r09 |
| Port registers near the mean clock arrival | within 44.4 ps, every corner | met at SS, TT and FF (flow report: worst 39.4 ps at SS; r08: 66.3 ps, 319 of 898 over at SS) | sign-off run on r09 |
| Clock-pin slew at TT | at most 60 ps | not met: 127.7 ps at u_ctrl.count_high[10], 3 pins over (r08: 79.2 ps, 4 pins) | sign-off run on r09 |
| Slew and capacitance | Liberty and SDC limits | not met: 1 pin over the 320 ps slew limit at SS, 334.4 ps; TT, FF and capacitance pass (r08: 4 pins, 329.4 ps) | sign-off run on r09 |
| core_clk skew, every corner | at most 88.9 ps (twice the port window) | not met: 120.1 ps at SS, 100.9 at FF, 106.9 at TT (r08: 122.0, 98.1, 106.5) | make clock-check on r09 |
| core_clk insertion at SS | at most 550 ps | 433.9 ps (r08: 462.5) | make clock-check on r09 |
| SRAM clock-buffer input slew at TT | at most 60 ps | not met: 71.9 ps, 1 of 86 pins (r08: 88.3 ps, 7 of 70) | make clock-check on r09 |
| Static IR drop | within 3% | 2.00% on VDD (14.0 mV), 1.76% on VSS (r08: 1.86% and 1.73%) | sign-off run on r09 |
| Routing, DRC, LVS | clean | 0 router violations; drc, lvs and grid pass | sign-off run on r09 |
| SLVT share | at most 35% | 0% (LVT only) | make vt-share-final on r09 |
| Scan shift through every chain | 16 chains | 16 of 16 on the final netlist | make scan-shift-final on r09 |
| Bus plan | doc/bus_plan.rst | 58 of 58 items (stations, layers, stage slacks renewed from r09) | make bus-plan-check on r09 |
| Hand-off views | Liberty within 5 ps of flat timing | every port group within 5 ps at SS, TT and FF | make views-check on r09 |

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
scan shift simulation and the SLVT count. The checks run side by side where their inputs allow: the function checks
beside the flow, and the checks of the placed design beside scan stitching. Each check runs to its end even when
another fails. CI took 19 minutes (18 min 46 s) on a clean clone of commit f4232cd with an empty HOME, on the build
machine shared with other jobs. Single steps are `make model-check`, `make bench`, `make function`, `make synth`,
`make floorplan`, `make pdn`, `make place`, `make scan`, `make constraints-check`, `make early`, `make
floorplan-check`, `make four-state`, `make scan-shift` and `make vt-share`. The later stages are `make cts`, `make
groute`, `make route`, `make eco` (extraction and repair on the routed database, then a new detailed route of
every signal net), `make repair` (repair rounds on the extracted wires, each rerouting only the nets it changed;
REPAIR_ROUNDS, 1 by default), `make fix` (one more such round for the last misses, with wider margins and long nets
split for slew) and `make final`, and `make placement-picture` redraws the placement picture.

A flow stage runs again only when the content of its inputs changes: its scripts, the RTL and SDC that it reads, the
values it runs with (thread counts, ECO_SOURCE, ECO_SPEF and ECO_RESULT for the post-route repair, and
REPAIR_ROUNDS) and the outputs of the
stages before it. File dates play no part, so a build/ restored under a fresh checkout is kept as it is. Each stage
writes a stamp with these hashes to build/flow/stamps, and `make flow-status` shows which stages a build would run.
To run a stage again, with every stage after it, delete its output. An edit of a recipe in flow/flow.mk is not seen,
because only scripts and values are hashed, so delete the output in that case too. Outputs from a build made before
the stamps have none, and the flow refuses to overwrite them. `make adopt-build` stamps them from the present
inputs, so run it only when they were built from the sources of your checkout.

`make signoff` builds the design to GDS and the hand-off views (`make views`), runs the project's own checks on the
routed design (four-state reset simulation, scan shift through every chain of the final netlist, SLVT share,
floorplan and routing layers, clock insertion, skew and SRAM clock slew at each corner, the bench on the final
netlist for both fixed latencies, the Liberty models against flat timing and the bus plan), then
`signoff run signoff/tiber_kem.toml` in both modes. A miss of an own check must stand in signoff/pending under the
check's name, and the target fails otherwise. `make signoff THREADS=12 SIGNOFF_ARGS="--record"` is the closing
run; SIGNOFF_ARGS passes further arguments to the sign-off command, such as --release. The flow took 3 h 46 min
from synthesis in r09, on 4 threads up to scan stitching and 12 from the clock tree on; detailed routing then needs
37 GB and the post-route repair's reroute 45 GB, near the machine's 48, so run nothing large beside it. The
repair stage after it took 77 min on 8 threads in r10, 53 of them in detailed routing at up to 43 GB, and the fix
stage 74 min in r12, 63 of them in its routing session. The
sign-off run takes about one and a half hours. Each own check has a fault under [[fault]] in signoff/tiber_kem.toml,
planted by the sign-off command in a copy of the project, and the faults that need the routed database run only at
a release. `make worst-paths` copies the worst paths of the last full sign-off run into runs/worst_paths.txt, which
holds r09's from `python3 flow/worst_paths.py build/signoff/tiber_kem r09`. `make bus-plan-table RUN=rNN` renews the bus
table's stage slacks from the last bus-plan check's log. `make cases` regenerates the test cases from the reference
model. Results go to build/.

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD, KLayout, Python 3.11 and GNU make. The ASAP7
platform of OpenROAD-flow-scripts is read in place from $FLOW_HOME.

# tiber-kem

tiber-kem is the HQC-1 decapsulation engine of a post-quantum security processor: one flat block in ASAP7 at
1.125 GHz with 18 SRAM macros. It takes the public key, the secret support and a ciphertext on a 128-bit load
stream, decodes m' (Reed-Muller by Hadamard transform, Reed-Solomon by a 31-element Berlekamp-Massey solver and
Chien search), hands m' to the hash engine, takes back the supports r1, r2 and e, re-encrypts and returns one match
bit. Control is an AXI4-Lite register file at half the core clock. The block also carries the key-store DMA's
265-bit feedthrough in two register stages.

![Routed layout, run r12](runs/layout.png)

The routed layout of run r12, drawn by `make layout-picture` from its final database, with the 18 SRAM macros named
by bank, the standard cells coloured by the unit they belong to and the pins coloured by interface. The red, blue
and green lines are the routed wires of every eighth bit of the feedthrough and of the bank-to-lane read buses. A
cell without a hierarchical name takes its unit from its connected neighbours, so unit borders are approximate. The
placement picture of run r04 is runs/placement.png.

## Status

The design is not signed off, and no release has been made. The latest layout is run r12 (runs/r12.rst): run r09's
clean build carried by make through the incremental repair stage (run r10) and the last fix stage of commit 4f4ef04,
then the final stage. A sign-off run limited to slack, clocks, electrical, drc, lvs and routing (`--only`, without
`--record`) judged it in both modes. Every item of those six checks passes: setup at SS +4.2 ps, hold +10.5 ps at
FF, +11.8 at TT and +13.9 at SS, every port register within its 44.4 ps window (39.3 ps at SS), clock-pin slew at
most 46.3 ps at TT, no pin over a slew or capacitance limit (worst slew 299.9 ps at SS), and no router or DRC
violation. That run's verdict was SIGNOFF FAIL only because its pending rows for setup, hold, slew and clock-pin slew
no longer matched a failure; they were removed after it. The one pending row left is the own clock check: core_clk
skew 119.7 ps at SS, 100.8 at FF and 106.6 at TT against 88.9 ps, and one SRAM clock-buffer input at 62.3 ps at TT
(make clock-check on r12). The other checks (IR drop, bench, coverage, mutants, gate-level simulation, equivalence,
crossings, structure, placement, power, the constraint checks, [[rebuilt]] and the faults) were last judged on run
r09, and no `make signoff` from a clean checkout has been run on the current flow. The committed views (views/) were
renewed from r12 after make views-check passed on it, and the bus table passes make bus-plan-check on r12 (58 of 58).
The RTL is frozen at commit 16bb9c0, and the outline with it (doc/plan.rst, RTL freeze).

A second clean run, r13, was started as the closing run of this flow and has not finished (one clone, commits
582db2e, 77bd755 and 0ffe06b; runs/r13.rst says which stages each ran). It reproduced r09's build byte for byte up
to the post-route repair. Its repair stage now also splits the clock tree's slowest upper nets, whose routed wires
had made the 271 latest registers late (commit 77bd755), and routes its changes with flow/droute.sh (commit 0ffe06b,
after its own detailed route stopped with DRT-1231). On that stage's own extraction the core_clk skew is 81.1 ps at
SS, 56.4 at TT and 51.6 at FF, within the plan's 88.9 ps, with every port register in its window, setup -13.7 ps at
SS on one endpoint and hold +4.8 ps at FF. The fix stage after it (setup +12.4 ps and hold +12.0 ps before routing)
was stopped during its detailed route, and runs again when the make continues. These are flow figures: the own clock
check, the final stage and the sign-off run have not been run on r13, so the clock check's pending row stands.

Run r09 (commit e3ae468, runs/r09.rst) was the first `make signoff` from a clean checkout: one make command, started
with an empty build folder and an empty HOME, built it from synthesis to GDS and the hand-off views, ran the own checks
and the full sign-off run in both modes (`--record`). It missed setup at SS (-49.9 ps), hold (-19.6 ps at FF),
clock-pin slew (127.7 ps at TT on 3 pins), one slew pin at SS (334.4 ps) and the own clock check; IR drop (2.00%),
drc, lvs, grid, bench, coverage, mutants, gate-level simulation, equivalence, crossings, structure, placement, power,
the constraint checks and the faults run (4 of 4) passed. Run r10 (runs/r10.rst) added the incremental repair stage
(`make repair`), which reached -0.4 ps of setup and -1.3 ps of hold on its own extraction. Run r11 (runs/r11.rst)
was a first version of the fix stage (`make fix`) whose pin swaps cost 19.5 ps of setup and whose second detailed
route in a stopped session kept 234 violations; the committed stage mends setup by sizing alone and routes in
sessions of its own, and gave r12.

Figures come from commit 16bb9c0 for the RTL, from run r12 (commit 4f4ef04's fix stage on r09's carried build,
runs/r12.rst) where a row names it, and from run r09 (commit e3ae468, runs/r09.rst) otherwise. runs/signoff.csv
holds the figures that r09's full sign-off run recorded; the r12 run did not record. runs/worst_paths.txt holds the
worst paths of r09.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Decapsulation cycles at 4 lanes | at most 8,000 | 6,529 in the bench (CYCLES register 6,242) | sign-off run, bench |
| Decapsulations per second | about 140,000 | 172,300 | from the bench figure at 888.9 ps |
| Lane-bank read address to accumulator write | at most 7 cycles | 7, on the RTL and on the final netlist | bench; make netlist-bench on r09 |
| Feedthrough, edge to edge | exactly 2 cycles | 2, on the RTL and on the final netlist | bench; make netlist-bench on r09 |
| Bench, coverage, mutants, gate-level simulation | pass, 90% of lines and branches | pass (1 equivalent survivor; 20 of 20 netlist runs) | sign-off run on r09 |
| Equivalence, RTL match, crossings, structure | pass | pass | sign-off run on r09 |
| Cells | about 98,000 (ceiling 200,000) | 98,138 at synthesis, 106,331 routed (r09: 105,904) | r12 final stage |
| Outline | 1.4:1, long side east-west, at most 75,873 um2 | 325.62 x 233.01 um (75,873 um2, 1.397:1) | r09 |
| Utilization | 50% start | 50.0% at placement, 53.7% routed | r09, r12 |
| Setup and hold at SS, TT and FF, routed | met in both modes | met: setup +4.2 ps at SS; hold +13.9 ps at SS, +11.8 at TT, +10.5 at FF, in func and shift (r09: setup -49.9, hold -19.6 at FF) | sign-off run on r12 (slack only) |
| Port registers near the mean clock arrival | within 44.4 ps, every corner | met at SS, TT and FF (worst 39.3 ps at SS; r09: met, 39.4 ps in the flow report) | sign-off run on r12 (clocks) |
| Clock-pin slew at TT | at most 60 ps | met: 46.3 ps (r09: 127.7 ps at u_ctrl.count_high[10], 3 pins over) | sign-off run on r12 (clocks) |
| Slew and capacitance | Liberty and SDC limits | met: worst slew 299.9 ps at SS against 320; capacitance passes (r09: 1 pin at 334.4 ps) | sign-off run on r12 (electrical) |
| core_clk skew, every corner | at most 88.9 ps (twice the port window) | not met: 119.7 ps at SS, 100.8 at FF, 106.6 at TT (r09: 120.1, 100.9, 106.9); r13's repair stage report: 81.1, 51.6, 56.4 (flow figure, own check not run) | make clock-check on r12; r13 repair_after |
| core_clk insertion at SS | at most 550 ps | 433.7 ps (r09: 433.9) | make clock-check on r12 |
| SRAM clock-buffer input slew at TT | at most 60 ps | not met: 62.3 ps, 1 of 86 pins (r09: 71.9 ps) | make clock-check on r12 |
| Static IR drop | within 3% | 2.00% on VDD (14.0 mV), 1.76% on VSS (r08: 1.86% and 1.73%) | sign-off run on r09 |
| Routing, DRC, LVS | clean | 0 router violations; routing, drc and lvs pass (grid passed on r09) | sign-off run on r12 |
| SLVT share | at most 35% | 0% (LVT only) | make vt-share-final on r09 |
| Scan shift through every chain | 16 chains | 16 of 16 on the final netlist | make scan-shift-final on r09 |
| Bus plan | doc/bus_plan.rst | 58 of 58 items (stations, layers, stage slacks renewed from r12) | make bus-plan-check on r12 |
| Hand-off views | Liberty within 5 ps of flat timing | every port group within 5 ps at SS, TT and FF | make views-check on r12 |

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

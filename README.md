# tiber-kem

tiber-kem is the HQC-1 decapsulation engine of a post-quantum security processor: one flat block in ASAP7 at
1.125 GHz with 18 SRAM macros. It takes the public key, the secret support and a ciphertext on a 128-bit load
stream, decodes m' (Reed-Muller by Hadamard transform, Reed-Solomon by a 31-element Berlekamp-Massey solver and
Chien search), hands m' to the hash engine, takes back the supports r1, r2 and e, re-encrypts and returns one match
bit. Control is an AXI4-Lite register file at half the core clock, with an interrupt output from release 1.1 on. The
block also carries the key-store DMA's 265-bit feedthrough in two register stages.

![Routed layout of release 1.0, run r13](runs/layout.png)

The routed layout of release 1.0 (run r13): the 18 SRAM macros named by bank, the standard cells coloured by unit,
and every eighth bit of the feedthrough and of the bank-to-lane read buses. runs/layout_1_1.png marks the cells of
release 1.1 and the spare clusters, and runs/layout_1_2.png shows the wiring of release 1.2.

## Results

Release 1.0's figures come from run r13 (its `--record` sign-off run and the own checks of its `make signoff`),
and the RTL's from commit 16bb9c0. Release 1.1's come from r14's record run and r15's release run and own checks,
release 1.2's from r16's record run and own checks (database of commit 99e8ecb's scripts).

| Target | Specification | Measured, release 1.0 (r13) | Release 1.1 (r14) | Release 1.2 (r16) |
|---|---|---|---|---|
| Decapsulation cycles at 4 lanes | at most 8,000 | 6,529 in the bench (172,300 per second) | same | same |
| Bank read address to accumulator write | at most 7 cycles | 7, RTL and final netlist | same | same |
| Feedthrough, edge to edge | exactly 2 cycles | 2, RTL and final netlist | same | same |
| Interrupt latencies (axi_clk cycles) | as doc/interface.rst, Interrupt | none in 1.0 | 1 rise, 0 clear, 1 after an enable write | WAIT_INDEX 1 rise, 1 fall; the others as 1.1 |
| Bench, coverage, mutants, gate-level runs | pass, 90% of lines and branches | 99.4% lines, 98.8% branches, mutants 30 of 30 and 19 of 20 | pass | 99.4% lines, 98.9% branches, mutants 30 of 30 and 19 of 20 |
| Equivalence, RTL match, crossings, structure | pass | pass | pass | pass; equiv matches the spare flop to INT_ENABLE bit 2 |
| Cells and outline | about 98,000; 325.62 x 233.01 um | 106,464 routed; 75,873 um2 | 107,085 with 570 spares | 107,085; no cell added, removed, moved or resized |
| Setup at SS, routed | met in func and shift | +12.5 ps | +10.2 ps | +10.1 ps |
| Hold at SS / TT / FF | met in func and shift | +14.4 / +10.4 / +10.2 ps | +15.2 / +11.5 / +10.6 ps | +15.2 / +11.5 / +10.6 ps |
| Port registers near the mean clock arrival | within 44.4 ps | 39.8 ps at SS | 38.6 ps | 38.6 ps |
| Clock-pin slew at TT | at most 60 ps | 46.4 ps | 46.4 ps | 46.4 ps |
| core_clk skew at SS / TT / FF | at most 88.9 ps | 82.8 / 57.9 / 51.4 ps | 81.2 / 56.3 / 51.8 ps | 81.3 / 56.3 / 51.8 ps |
| Slew and capacitance | Liberty and SDC limits | 298.7 of 320 ps; 18.7 of 23.04 fF | met | met (13 of 13 items) |
| Static IR drop | within 3% | 2.00% VDD, 1.76% VSS | met | 2.00% VDD (power 155.3 mW) |
| Routing, DRC, LVS | clean | 0 violations; routing, drc, lvs, grid pass | pass | 0 violations; routing, drc, lvs, grid pass |
| Frozen items against the start | unchanged but listed exceptions | none | 6 of 6 | 18 of 18 with layers V4 to M9 held; 25 nets changed, 0 shapes changed from V4 up |
| Scan shift | 16 chains | 16 of 16 (chain 3 910 flops) | 16 of 16 (913) | 16 of 16 (914) |
| SLVT share | at most 35% | 0% | 0% | 0% |
| Bus plan | doc/bus_plan.rst | 58 of 58 | 58 of 58 | 58 of 58 |
| Hand-off views | within 5 ps of flat timing | pass at SS, TT and FF | pass | pass (at most 4.6 ps) |

## Releases

**Release 1.0** is commit b6f6789, built and signed off by run r13 (`make signoff` from an empty build folder,
then `signoff run signoff/tiber_kem.toml --release`: SIGNOFF PASS, 31 checks). It is the block as specified. Build
it with `make signoff` or, for the database alone, `make final`.

**Release 1.1** is commit 056d6cf, built by run r14 and signed off by run r15 (SIGNOFF PASS for
signoff/tiber_kem_eco.toml, 32 checks, frozen 6 of 6). It adds axil_irq, INT_ENABLE (offset 0x14) and 570 spare
cells in 57 clusters, as a functional ECO on release 1.0's routed database (runs/r14.rst). Build it with `make eco`
and `make eco-views`.

**Release 1.2** is not released yet. It adds WAIT_INDEX as a third interrupt source (INT_ENABLE bit 2) as a
metal-only ECO on release 1.1's database: 10 spare cells in three clusters are wired on M1 to M4 with vias V1 to V3,
and no cell and no shape from V4 up changes (run r16, runs/r16.rst). The commit that adds its rows to runs/signoff.csv
carries the figures of its `--record` sign-off run (SIGNOFF PASS in func and shift, 29 checks passed, on the
database of commit 99e8ecb's scripts); the `--release` run on that commit has not been made, and neither has
one `make signoff` of all three releases together. Build it with `make eco12` and `make eco12-views`;
signoff/tiber_kem_1_2.toml is its configuration, with a frozen table against release 1.1's final database.

What is open, for every release: the SRAM macros are the platform's abstract models with a typical view only, so
paths through them, the power and the IR drop are estimates; the kit has no LVS deck and no antenna rules, so lvs
traced metal to pins and antenna was not judged; the views carry no on-chip variation; abutment with the neighbours
is not checked; one control mutant (103 in 1.0, 105 in 1.1, 106 in 1.2) survives and is equivalent by reasoning
only (runs/r13.rst). For release 1.2 also: its release run; the record run ran without the four [[rebuilt]] views,
which were rebuilt beside it (the release run holds them); the router does not check corner spacing against held
wiring, so the route stage relies on the router's own checker over the change area and on blockages; the sign-off
drc sampled 159 of 792 windows. doc/integration.rst lists the open points in full.

## Documents

- doc/plan.rst: the plan, with parameters, units, memories, pipeline, cycle budget, floorplan, clocking and spares
- doc/interface.rst: the specification of the ports and registers, which the bench is written from
- doc/design_review.rst: the review findings and the tests that cover each
- doc/bus_plan.rst: the long buses with their stations, layers and stage slacks
- doc/integration.rst: integration notes for the chip team, with the build's stages, times and stamps
- runs/index.rst: the table of runs, with a record of each run that decided something

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the reference model's checks, the bench, coverage and mutants under the sign-off command, the flow through
placement and scan stitching with the constraint, early, floorplan, four-state, scan shift and SLVT checks, and the
patched benches and four-state checks of releases 1.1 and 1.2 (`make eco-bench eco-four-state eco12-bench
eco12-four-state`). It took 17 min 25 s on a clean clone of commit 99e8ecb with an empty HOME, beside a sign-off run and the views
of release 1.2.

`make signoff` builds all three releases to GDS with their views, runs each release's own checks on its routed
design and then the three sign-off runs side by side, and fails if any of them fails. SIGNOFF_ARGS passes arguments
to all three runs, and SIGNOFF_ARGS_1_0, SIGNOFF_ARGS_1_1 and SIGNOFF_ARGS_1_2 to one. A release is `signoff run
CONFIGURATION --release` on the commit that carries the `--record` figures in runs/signoff.csv. Each flow and ECO
stage runs again only when the content of its inputs changes; doc/integration.rst (Building) gives the stages,
their stamps and their times.

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD, KLayout, Python 3.11 and GNU make. The ASAP7
platform of OpenROAD-flow-scripts is read in place from $FLOW_HOME.

# tiber-kem

tiber-kem is the HQC-1 decapsulation engine of a post-quantum security processor: one flat block in ASAP7 at
1.125 GHz with 18 SRAM macros. It takes the public key, the secret support and a ciphertext on a 128-bit load
stream, decodes m' (Reed-Muller by Hadamard transform, Reed-Solomon by a 31-element Berlekamp-Massey solver and
Chien search), hands m' to the hash engine, takes back the supports r1, r2 and e, re-encrypts and returns one match
bit. Control is an AXI4-Lite register file at half the core clock, with an interrupt output. The block also carries
the key-store DMA's 265-bit feedthrough in two register stages.

![Routed layout of release 2.0, run r19](runs/layout_2_0.png)

The routed layout of release 2.0 (run r19): the 18 SRAM macros named by bank, the standard cells coloured by unit,
the spare cell clusters, and every eighth bit of the feedthrough and of the bank-to-lane read buses.

## Status

The design in this commit is release 2.0: the RTL of release 1.2 (the interrupt output axil_irq and INT_ENABLE with
DONE, ERROR and WAIT_INDEX) with two mends of the CONTROL handshake at the reset edges, laid out anew from rtl/ with
570 spare cells. Run r18 built it from an empty build folder to GDS, and run r19 added the mend stage on r18's
fixed database (commit d3fc3b2). On r19's final database all eight own checks pass, signoff/pending is empty, and
`signoff run signoff/tiber_kem.toml --record` gave **SIGNOFF PASS** (figures in runs/signoff.csv). Release 2.0 is
**not yet released**: the `--release` run, which also plants faults in the own checks, runs on the commit that
carries this record and has not been run.

Releases 1.0 to 1.2 were built from earlier commits and carry both handshake faults: after power-up the sequencer
can decide a command nobody wrote (ld_tready drops for two cycles), and a CONTROL write decided in the core cycle
before a core reset takes effect but is answered SLVERR (doc/design_review.rst, rows H-1 and H-2; doc/integration.rst
says how to avoid both).

| Release | Commit | Built by | Signed off | Change |
|---|---|---|---|---|
| 1.0 | b6f6789 | r13 | r13, SIGNOFF PASS with `--release` | The block as specified |
| 1.1 | 056d6cf | r14 | r15, SIGNOFF PASS with `--release` | axil_irq, INT_ENABLE bits 1:0 and 570 spare cells, as a functional ECO on 1.0's database |
| 1.2 | ced2dd2 | r16 | not released: record run SIGNOFF PASS (r16), release run stopped unfinished (r17) | INT_ENABLE bit 2 (WAIT_INDEX), as a metal-only ECO on 1.1's spare cells |
| 2.0 | d3fc3b2 | r18, r19 | not released: record run SIGNOFF PASS (r19), release run not run | Both ECOs folded into rtl/, the two handshake mends, a new layout |

The ECO scripts and patches of releases 1.1 and 1.2 (eco/, eco/1_2/, signoff/tiber_kem_eco.toml and
signoff/tiber_kem_1_2.toml) stay in the tree for reference. They are no longer part of the build or of CI, and they
run at commit ced2dd2 (`make eco eco-views eco12 eco12-views` there, on the database of `make final`).

## Results

Release 2.0's figures come from run r19 on commit d3fc3b2: the sign-off command's record run on the final database
where it measures a figure, and otherwise the flow's final reports (hold at TT) and the own checks on the same
database (runs/r19.rst). Commit c0870a1 adds the bench case padding_range (a position above 17,668 in every padding
slot of y, r1, r2 and e) and changes no RTL; `make function THREADS=8` on it gave bench 16 of 16, lines 1094 of
1094, branches 439 of 439 and mutants 30 of 30 and 20 of 20, the figures of the table's bench row. Release 1.1, the last released design, has the figures of runs r13 to r15 (r13 for
everything that its ECO left as it was).

| Target | Specification | Release 2.0 (r19) | Release 1.1 (r14, r15) |
|---|---|---|---|
| Decapsulation cycles at 4 lanes | at most 8,000 | 6,529 (172,300 per second) | 6,529 |
| Bank read address to accumulator write | at most 7 cycles | 7, RTL and final netlist | 7, RTL and final netlist |
| Feedthrough, edge to edge | exactly 2 cycles | 2, RTL and final netlist | 2, RTL and final netlist |
| Interrupt latencies (axi_clk cycles) | as doc/interface.rst, Interrupt | 1 rise, 0 clear, 1 after an enable write, WAIT_INDEX 1 and 1 | 1, 0, 1 (no WAIT_INDEX) |
| Bench, coverage, mutants | pass, 90% of lines and branches | 16 of 16, 100% lines, 100% branches, mutants 30 of 30 and 20 of 20 | pass, 99.4% and 98.8%, 19 of 20 control mutants |
| Gate-level runs, equivalence, RTL match, crossings | pass | pass | pass |
| Cells and outline | about 98,000; 325.62 x 233.01 um | 106,708 with 570 spares, 15,660 um2 of cells (53.9%) | 107,085 with 570 spares |
| Setup at SS | met in func and shift | +7.2 ps | +10.2 ps |
| Hold at SS / TT / FF | met in func and shift | +23.2 / +16.2 / +8.6 ps | +15.2 / +11.5 / +10.6 ps |
| Port registers near the mean clock arrival | within 44.4 ps | 43.5 / 40.4 / 38.4 ps at SS / TT / FF | 38.6 ps |
| core_clk skew at SS / TT / FF | at most 88.9 ps (plan) | 83.3 / 73.6 / 70.2 ps | 81.2 / 56.3 / 51.8 ps |
| Clock-pin slew, slew, capacitance, IR drop | 60 ps at TT; Liberty and SDC limits; 3% | 53.4 ps; met; 1.76% on VDD | met; IR 2.00% |
| Power at TT on the workload | estimate | 154.8 mW (109.6 mW the macros) | 155.2 mW (r13) |
| Routing, DRC, LVS | clean | pass (DRC on 159 of 792 windows) | pass |
| Scan shift | 16 chains | 16 of 16 on the final netlist | 16 of 16 |
| SLVT share | at most 35% | 0% | 0% |
| Bus plan | doc/bus_plan.rst | 58 of 58 | pass |
| Hand-off views | within 5 ps of flat timing | every port group within 1.9 ps | pass |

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

It runs the reference model's checks, the bench, coverage and mutants under the sign-off command, the four-state
check, and the flow through placement and scan stitching with the constraint, early, floorplan, scan shift and SLVT
checks. It took 23 min 32 s on a clean clone of commit e5fc329 with an empty HOME, at low priority beside a
sign-off run (18 min 32 s on commit fbd6d1a beside a detailed route).

`make signoff` builds the block to GDS with its views (`make final`, `make views`), runs the own checks on the
routed design and then `signoff run signoff/tiber_kem.toml` in both modes, and fails if either fails. SIGNOFF_ARGS
passes arguments to the sign-off run. A release is `signoff run signoff/tiber_kem.toml --release` on the commit
that carries the `--record` figures in runs/signoff.csv; the record there is release 2.0's, from run r19. Each flow stage
runs again only when the content of its inputs changes; doc/integration.rst (Building) gives the stages, their
stamps and their times.

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD, KLayout, Python 3.11 and GNU make. The ASAP7
platform of OpenROAD-flow-scripts is read in place from $FLOW_HOME.

# tiber-kem

tiber-kem is the HQC-1 decapsulation engine of a post-quantum security processor: one flat block in ASAP7 at
1.125 GHz with 18 SRAM macros. It takes the public key, the secret support and a ciphertext on a 128-bit load
stream, decodes m' (Reed-Muller by Hadamard transform, Reed-Solomon by a 31-element Berlekamp-Massey solver and
Chien search), hands m' to the hash engine, takes back the supports r1, r2 and e, re-encrypts and returns one match
bit. Control is an AXI4-Lite register file at half the core clock. The block also carries the key-store DMA's
265-bit feedthrough in two register stages.

![Placed layout](runs/layout.png)

## Status

The design is not signed off. The trial netlist is closed: the full-size RTL passes its bench, coverage and
mutants under the sign-off command, and the placed design meets setup at SS with scan flops. The first pass reached a
routed GDS (run r04), and the sign-off command ran on it in both modes with the verdict SIGNOFF FAIL (runs/r04.rst).
A post-route repair stage has been added to the flow since, and RTL freeze has not been declared. The figures below
come from commit 16bb9c0 (bench, coverage, mutants, synthesis) and from runs r02 to r04 (runs/index.rst), r04 being
the RTL of commit 16bb9c0.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Decapsulation cycles at 4 lanes | at most 8,000 | 6,529 in the bench (CYCLES register 6,242) | bench, workload run |
| Decapsulations per second | about 140,000 | 172,300 | from the bench figure at 888.9 ps |
| Lane-bank read address to accumulator write | at most 7 cycles | 7 | bench, every pass |
| Feedthrough, edge to edge | exactly 2 cycles | 2 | bench, every cycle |
| Bench, coverage, mutants | pass | pass (10 runs; 99.4% of lines, 98.8% of branches; 1 equivalent survivor) | sign-off run on r04 |
| Cells | about 50,000 (ceiling 100,000) | 98,138 at synthesis, 105,024 placed | sign-off run on r04 |
| Outline | 1.4:1, long side east-west | 325.62 x 233.01 um (75,873 um2) | r04 |
| Utilization | 50% start | 50.0% at placement, 53.5% routed | r04 |
| Setup and hold at SS and FF, routed | met in both modes | not met: setup -37.1 ps (SS), hold -29.1 ps (SS), -26.5 ps (FF) | sign-off run on r04 |
| Port registers near the mean clock arrival | within 44.4 ps | 124.5 ps at SS, 388 of 898 over | sign-off run on r04 |
| Clock-pin slew at TT | at most 60 ps | 69.8 ps, 33 pins over | sign-off run on r04 |
| Static IR drop | within 3% | 5.04% on VDD, 3.84% on VSS | sign-off run on r04 |
| Routing, DRC, LVS | clean | 0 router violations; drc and lvs pass | sign-off run on r04 |
| SLVT share | at most 35% | 0% (LVT only) | synthesis |

## Documents

- doc/plan.rst: the plan, with parameters, algorithms, units, memories, pipeline, cycle budget, floorplan and clocking
- doc/interface.rst: the specification of the ports and registers, which the bench is written from
- doc/design_review.rst: the review table and the tests that cover each finding
- runs/index.rst: the table of runs, with a record of each run that decided something

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the reference model's checks, the bench, coverage and mutants under the sign-off command, the flow through
placement and scan stitching, the constraint and macro check, the sign-off command's early checks on the placed
database, the floorplan and scan check, the four-state reset simulation, the scan shift simulation and the SLVT
count. It took 25.5 minutes on a clean clone. Single steps are `make model-check`, `make bench`, `make function`,
`make synth`, `make floorplan`, `make pdn`, `make place`, `make scan`, `make constraints-check`, `make early`,
`make floorplan-check`, `make four-state`, `make scan-shift` and `make vt-share`. The later stages are `make cts`,
`make groute`, `make route`, `make eco` (extraction and repair on the routed database, then a new detailed route)
and `make final`, and `make placement-picture` redraws the placement picture.

`make signoff` builds the design to GDS and runs the project's own checks on the routed design (four-state reset
simulation, scan shift through every chain of the final netlist, SLVT share, floorplan and routing layers, clock
insertion and skew at each corner, and the bench on the final netlist for both fixed latencies), then
`signoff run signoff/tiber_kem.toml` in both modes. A miss of an own check must stand in signoff/pending under the
check's name, and the target fails otherwise. `make cases` regenerates the test
cases from the reference model. Results go to build/.

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD, KLayout, Python 3.11 and GNU make. The ASAP7
platform of OpenROAD-flow-scripts is read in place from $FLOW_HOME.

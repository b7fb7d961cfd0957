r14: release 1.1, the interrupt and spare cells as a functional ECO on r13's routed database
=============================================================================================

Run r14 is the ECO of release 1.1 (`make eco`), built on release 1.0's final database as r13 left it. The build
folder was a copy of r13's, and make flow-status showed every stage of release 1.0 fresh, so release 1.0 was not
rebuilt. Every ECO stage wrote its own database under build/eco/flow and is stamped with the hashes of its inputs,
among them release 1.0's synth.v and final.odb. All ECO stages ran on 8 threads.

The change
----------

The specification (Interrupt, release 1.1) adds the output axil_irq and the register INT_ENABLE. eco/rtl.patch
changes kem_csr and tiber_kem in a copy of the RTL, and eco/bench.patch and eco/checks.patch do the same for the
bench, the four-state check and the netlist bench. flow/synth.tcl synthesized the patched copy unchanged.

No tool computes a functional patch, so eco/patch.py derives it. It simulates both synthesized netlists on the same
8,192 random values of every register output and input port and compares all 31,566 register and macro inputs.
Only two next-state functions differ, those of axil_rdata[0] and axil_rdata[1] (the read multiplexer gains offset
0x14), and three registers are new (the two INT_ENABLE bits and axil_irq). The fan-in cones of these five
registers, 59 gates back to register outputs and ports, were copied from the new netlist into the database, and the
old cones of axil_rdata[1:0] were swept, since they then drove nothing.

.. code-block:: text

   patch: 31566 register and macro inputs compared, 2 changed
   patch:   changed: axil_rdata[0]$_SDFFE_PN0P_/D
   patch:   changed: axil_rdata[1]$_SDFFE_PN0P_/D
   patch:   new register: axil_irq$_SDFF_PN0_ (DFFHQNx1_ASAP7_75t_L)
   patch:   new register: u_csr.int_enable[0]$_SDFFE_PN0P_ (DFFHQNx1_ASAP7_75t_L)
   patch:   new register: u_csr.int_enable[1]$_SDFFE_PN0P_ (DFFHQNx1_ASAP7_75t_L)
   patch: 12 start cells removed

The new flops are SDFHx1 scan flops, each clocked from the axi_clk leaf net of the nearest axi_clk flop and
stitched at the end of chain 3, behind its last 1.0 flop, so that chain 3 grows from 910 to 913 flops. axil_irq has
its own pin on the south edge on M5, one pitch east of scan_out[15], and its own BUFx2 port buffer beside it.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Cells added by the patch
     - 63: 59 gates (11 INVx1, 10 BUFx2 with the port buffer, 9 AND2x2, 4 AND3x1, 3 each of NAND2x1, NOR2x1 and
       OAI22x1, 2 each of AO21x1, OA211x2, OA33x2 and OR3x1, 9 others) and 3 SDFHx1, and the pin
   * - Spare cells
     - 570 in 57 clusters, 68.1 um2 (Spare cells, in the plan)
   * - Start cells removed
     - 12: ten gates of the old read multiplexer of axil_rdata[1:0] (_092259_ to _092268_) and two repair buffers
       that fed only them (wire13746, place13435), each named in the frozen exceptions
   * - Start cells moved or resized
     - 0
   * - Nets rerouted
     - 167 by the ECO (120 new, 47 whose pins changed); the sign-off command's frozen check counts 364 nets whose
       wires differ, because the detailed router also moves wires of neighbouring nets
   * - Fillers
     - 2,875 of release 1.0's fillers gave way to new cells, every other one stands where it stood, and 711 new
       fillers fill the gaps

Placement and routing
---------------------

The placement stage took the fillers out, locked every start cell and legalized the 633 new cells alone (at most
17.2 um from their target, 1.4 um on average). Before routing, every path through the patch had 244.9 ps of setup
at SS and 14.4 ps of hold at FF on the placement estimates, so nothing was sized or buffered.

Two attempts at routing were stopped by hand and changed the route stage. With global_route -start_incremental and
-end_incremental, the 120 new nets got no route guides, and the detailed router sat in its guide set-up at 36 GB.
The stage now unroutes only the changed and new nets and runs a plain global_route, which routes those 167 nets and
keeps every other wire. With the fillers in, the detailed router reached 38 GB before its first pass, so the route
stage takes them out and the final stage puts them back by name and place. The detailed route then ran in a session
of its own through flow/droute.sh, without DRT-1231:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 927.
   [INFO DRT-0199]   Number of violations = 315.
   [INFO DRT-0199]   Number of violations = 303.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 0.

Global routing had no overflow. The changed nets hold 2,519 um of wire. The longest are two existing nets that
gained a load (u_csr.core_in_reset, 194 um, and _000016_, 170 um), and no new net is longer than 78 um. The patch
cells sit in the register file's area at x 90 to 117 um near the south edge, beside the register file's flops,
but for the port buffer at x 124 um by the pin and two gates that read u_csr.core_in_reset (eco_41 and eco_45, at x
143 um, y 40 um, toward that net's other loads; a probe on r14's final database, not committed)
(runs/layout_1_1.png, drawn by make eco-layout-picture).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis of the patched RTL
     - 271 s
   * - Patch (derivation and database edit, spares included)
     - 10 s and 22 s
   * - Placement and pre-route timing
     - 115 s, and two timing sessions of about 3 min
   * - Global route and unrouting
     - 37 s
   * - Detailed route
     - 3,283 s (55 min, about 37 GB at its peak)
   * - Final stage, timing of both modes
     - 121 s, then 362 s (func) and 306 s (shift)
   * - GDS
     - 30 s

Timing
------

Worst slack in ps on the extracted wires of each final database, from the ECO's final stage (the same scripts time
both):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - func
     - SS
     - 12.5
     - 10.2
     - 14.4
     - 15.2
   * - func
     - TT
     - 131.7
     - 132.3
     - 10.4
     - 11.5
   * - func
     - FF
     - 186.1
     - 187.0
     - 10.2
     - 10.6
   * - shift
     - SS
     - 4,776.8
     - 4,782.6
     - 30.5
     - 30.5
   * - shift
     - TT
     - 4,822.1
     - 4,827.5
     - 17.9
     - 17.9
   * - shift
     - FF
     - 4,843.5
     - 4,848.4
     - 10.2
     - 10.6

Paths through the patch have 264.1 ps of setup at SS and 19.0 ps of hold at FF after routing. The worst setup path
at SS is still in product B (low_plain to word[113]) and does not pass the patch. A probe after the release
(OpenSTA at SS on both final databases with their own SPEF, scripts not committed) traced its loss: the same path
had 13.23 ps in release 1.0 and has 10.21 ps now, and 3.0 of the 3.2 ps of later arrival come from one net,
_057043_ (driven by _120593_ at x 94 um, y 29 um, inside the patch area), which the ECO did not reroute. Its
extracted capacitance rose from 12.31 to 13.06 fF, 1.18 fF of it coupling to the new net eco_net_42 (eco_42 to
eco_41) routed beside it, which raised _120593_'s output slew from 80.7 to 84.3 ps. The endpoint of release 1.0's
worst path (word[72], 12.46 ps) has 11.97 ps now.

Own checks
----------

`make eco-own-checks` on r14's final database, after the views (make eco-views) were built and committed
(commit 7611c40): 8 of 8 pass.

.. code-block:: text

   PASS spare_flops: 57 flops named spare_* left out of the chains, 0 of their pins neither tied nor open
   PASS scan_chains: 16 chains, 0 broken, 14558 of 14558 flops, 0 of another length than given
   PASS core_clk_skew slow: 81.2 ps over 14475 registers (at most 88.9 ps, 10% of the period)
   PASS core_clk_skew typical: 56.3 ps over 14475 registers (at most 88.9 ps, 10% of the period)
   PASS core_clk_skew fast: 51.8 ps over 14475 registers (at most 88.9 ps, 10% of the period)
   PASS core_clk_insertion slow: mean 432.8 ps (at most 550.0 ps)
   PASS sram_clock_slew typical: worst 43.0 ps at sram_clock_buffer_2_3/A over 86 pins (at most 60 ps), 0 over
   PASS vt-share: SLVT 0.00% of cells, within 35%

The scan shift passes all 16 chains, chain 3 with 913 flops, the latch, and an inverted output. The netlist bench
runs the workload and the interrupt test on the ECO's final netlist from all-zero and all-one starts, and prints
the same figures as the bench on RTL (lane_to_acc_cycles 7, feedthrough_cycles 2, irq_set_cycles 1,
irq_clear_cycles 0, irq_enable_cycles 1). The four-state check sees axil_irq known after reset. The views check
finds every port group within 5 ps at SS, TT and FF, and the bus-plan check holds doc/bus_plan.rst's stations,
layers and stage slacks (within 10 ps) on the ECO's database, so the bus table was not renewed.

Sign-off
--------

`signoff run signoff/tiber_kem_eco.toml -j 10 --record` in the working checkout (08:46 to 10:14), with an empty
HOME:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 12 changes
           note: clock_tree: frozen.except allows 60 changes
           note: pins: frozen.except allows 1 changes
           note: pin_order: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 105 (control): kem_ctrl.sv:195: the case match for 'if (cmd_req) begin' stuck at 1,
           in the logic of u_ctrl.command_start
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        9 of 9 items passed
   N/A   faults       3 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tiber_kem_eco: 30 passed; not applicable: antenna, levels, faults, record

Its figures: setup +10.2 ps at SS, hold +10.6 ps, power 155.25 mW, cell area 15,597 um2 (1.0: 15,524), 97,992
cells at synthesis, 63,992 timed endpoints (1.0: 63,978), and the three interrupt figures within their goals. The
surviving mutant is release 1.0's mutant 103, numbered 105 in the patched copy, equivalent by the reasoning in
runs/r13.rst. The record run did not run the three faults of the ECO's own checks, which need the routed database
and run only at a release.

Release run
-----------

`signoff run signoff/tiber_kem_eco.toml -j 10 --release` on commit d15f065, the commit that carries the record, in
the working checkout with an empty HOME (10:52 to 12:25). The checkout held uncommitted edits of documents and of the
layout picture's script only; none of them is among the run's inputs, which report.json lists by hash (the ECO's
final database, GDS and netlist, the patched sources, eco/design.json, the ECO's SDCs, release 1.0's final database
and the 1.1 views).

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS tiber_kem_eco: 32 passed; not applicable: antenna, levels

The three faults of the ECO's own checks (a chain 3 flop taken out of its chain, a spare flop's scan enable moved
onto scan_en, and an FF model with one output 8 ps too early, each against the check that should fail on it) were
each caught, and the 21 recorded figures came out within 2% of the record. This run passed, but release 1.0's
configuration failed rebuilt on the same commit (found in r15), so release 1.1 is commit 056d6cf, signed off by
run r15 (runs/r15.rst).

What was not run or not checked
-------------------------------

- Release 1.0 was not rebuilt and its own checks and sign-off were not rerun in this run; its database is r13's.
- `make signoff` as a whole (both releases in one make) did not run in r14; its steps ran one by one as above. r15
  ran it (runs/r15.rst).
- The ECO's function checks (bench, coverage, mutants on the patched RTL) are not part of `make ci`.
- The incremental form of global routing (global_route -start_incremental) could not serve, as described above.

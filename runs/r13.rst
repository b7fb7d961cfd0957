r13: the clock tree's slow upper nets split in the repair stage, on a clean build; release 1.0
===============================================================================================

Run r13 is a `make signoff` from an empty build folder and an empty HOME (THREADS=12), in a clone of the
repository, and the closing run of this flow. It started on commit 582db2e; the clone's checkout was moved to commit
77bd755, which changes flow/repair.tcl and doc/plan.rst only, while the global route ran, before any stage that reads
either file. Its repair stage then stopped with DRT-1231 (below), and the make was started again in the same clone on
commit 0ffe06b, which changes flow/repair.tcl, flow/droute.tcl and flow/flow.mk (the repair stage's inputs and
recipe) and the documents; make ran the repair stage again and kept every stage before it. Every stage is stamped
with the hashes of the inputs it ran from, so the stages up to the post-route repair are those of all three commits.
Their outputs are byte for byte those of r09's build for synthesis, floorplan, power grid, placement, scan, clock
tree, global and detailed routing (stamp output hashes), and route.spef differs from r09's only in its date line.

The fix stage, the final stage and the views ran on commit 752b175 (records and documents only since 0ffe06b). The
own checks ran on commit 752b175 and again on commit e525e91, which adds the views, bus table and layout picture of
this run, an empty signoff/pending and the bus-plan layer fault as a build script; none of these is an input of a
flow stage, and make flow-status showed every stage fresh on e525e91. Before that last make the clone was moved,
unchanged and with its build, to the build machine's work folder, where the sign-off command's lock check finds the
locked files that it compares (in r09's clone the lock check had nothing to compare and was N/A). The sign-off runs
below ran on e525e91 and on b6f6789, which adds the record that the first wrote and a comment in the Makefile.

Cause
-----

The own clock check has missed its core_clk skew bar (88.9 ps, twice the port window) since r06; r07, r08 and r09
each changed the tree at the clock tree stage, and r09 to r12 stayed at 120 ps at SS. A probe session on r12's final
database and final.spef, one corner at a time (not part of the flow), listed every register's core_clk latency with
its leaf buffer and the buffers above it:

.. code-block:: text

   corner   min     max     skew   registers more than 88.9 ps after the earliest
   SS       404.0   523.7   119.7  271, all below 4 nets
   TT       313.4   420.0   106.6  121, below 2 of them
   FF       258.9   359.6   100.8   78, below 1 of them

The four nets are the last level above the leaf buffers, each driven by a BUFx16f:

.. code-block:: text

   net                                        loads  wire (um)            slew at loads, SS   late registers (SS)
   clknet_5_19__leaf_clk_product_b              11   195 (M5 108, M6 65)  192 to 224 ps        98
   clknet_6_31_0_core_clk_trunk14310_regs        8   257 (M5 174, M6 28)  31 to 209 ps         23
   clknet_6_7_0_core_clk_trunk14310_regs         9   163 (M5 113, M4 49)  191 to 199 ps        62
   clknet_6_6_0_core_clk_trunk14310_regs        13   146 (M5 95, M4 49)   173 to 186 ps        88

Each drives leaf buffers 30 to 100 um away, through two to three times that length of routed wire. On the worst
path of clknet_6_7_0 the wire took 65.8 ps and the leaf buffer 59.8 ps at SS, where a leaf elsewhere takes about
5 and 38 ps. Without the registers below these four nets, the skew would have been 82.7, 64.3 and 59.2 ps at SS, TT
and FF. The next net by slew at its loads had 129 ps at SS and the one after it 103 ps.

The fix
-------

flow/repair.tcl (commit 77bd755): in its round, after the clock-pin repairs, each tree net whose tree-buffer loads
see more than 120 ps of slew at SS gets a BUFx16f at the centre of its loads that lie more than half the farthest
load's distance from the driver, and a second at the centre of the others when two or more of them lie on average
more than 20 um away; the tree's dummy loads stay. The SRAM clock-chain driver behind the own check's one failing
SRAM clock-buffer input is sized two steps (BUFx12 to BUFx24) instead of one, since one step had left it at 62.3 ps
at TT in r12.

A dry run of the new script on r09's eco.odb (stopped after the split, not part of the flow) split six nets with
seven repeaters (the four above, clknet_6_5_0 at 129.0 ps and clknet_6_0_0 at 125.4 ps). A probe that split the
nets of r12's final database the same way timed, without wires on the new nets, 82.7 ps of skew at SS, with setup
at -37.0 ps at SS and hold at -23.8 ps at FF before any repair, which the round's own repair then mends.

The repair stage
----------------

Its first report, on its own extraction of the post-route repair's database, equals r10's (setup -49.9 ps at SS, hold
-19.6 ps at FF, core_clk skew 120.1 / 100.9 / 106.9 ps at SS / FF / TT). The round gave three registers their own
clock buffer and sized two SRAM clock-chain drivers (sram_clock_buffer_3_1 from BUFx12 to BUFx24, 71.9 ps at its
load), as in r10 apart from the second step, took 3 of 12 hold cells out, and split six tree nets with seven BUFx16f
repeaters (the six of the dry run). repair_design inserted 1 buffer; setup repair at +5 ps of margin sized 17 cells
up and inserted 2 buffers, and stopped at +3.7 ps at SS (RSZ-0062); hold repair found 372 endpoints. Timed before
routing (repair1_repaired): setup +3.7 ps at SS, hold +8.0 / +8.8 / +12.4 ps at FF / TT / SS; 387 new or resized
cells, 6,753 nets unrouted.

The round's own detailed route, in the session of the repair (commit 77bd755), stopped with DRT-1231 on
u_product_b.g_lane[1].u_lane.window_oldest[122]/SI, a register's scan input, in the second optimization pass. Commit
0ffe06b routes the stage's changes with flow/droute.sh, as the fix stage does. Its first attempt stopped on the same
pin; the second, with that cell's four signal nets unrouted as well, ended its passes at 6,194, 330, 200 and 0
violations. The repair stage took 6 min to its unrouted database and 75 min to route (both attempts) and time it.

Timed on the stage's own extraction of the routed result (repair_after):

.. code-block:: text

   corner    setup WNS    setup TNS   hold WNS     hold TNS
   slow          -13.7        -13.7       14.6          0.0     (repair_after)
   fast          186.1          0.0        4.8          0.0
   typical       131.7          0.0        9.5          0.0
   cells 106272, cell area 15504 um2, utilization 53.7%

   clock    corner    min (ps) mean (ps)  max (ps)    skew  ports   port off  over
   core_clk slow         404.2     432.8     485.3    81.1    898       38.5     0
   core_clk fast         259.0     277.4     310.6    51.6    898       33.2     0
   core_clk typical      313.5     334.4     369.9    56.4    898       34.7     0

The one setup miss is u_product_b.g_lane[0].u_lane.offset[0] to word[110] in product B lane 0, a register below one of
the split nets, now clocked earlier. The latest register moved from 524.2 to 485.3 ps at SS, the earliest stayed,
and the port registers stay inside their 44.4 ps window at every corner (worst 38.5 ps at SS). The worst slew in the
core_clk tree is now 103.5 ps at SS, at clkbuf_0_clk_product_a/A (upper tree, not a judged pin); it was 223.9 ps at
clkbuf_leaf_274_clk_product_b/A.

.. list-table:: core_clk skew (ps), each on its stage's own extraction
   :header-rows: 1

   * - Corner
     - r12 (fix_after)
     - r13 (repair_after)
     - Plan's limit
   * - SS
     - 119.7
     - 81.1
     - 88.9
   * - TT
     - 106.6
     - 56.4
     - 88.9
   * - FF
     - 100.8
     - 51.6
     - 88.9

These are flow figures from the stage's report, not the own clock check, which runs on the final database.

The fix stage
-------------

The fix stage started on the repair's result: it split four nets for slew at SS (place10801/A at 334.3 ps and
three pins at 304.9 to 313.0 ps), sized 13 cells up for 6 setup endpoints and added 188 hold cells for 181
endpoints. Timed before routing (fix_repaired): setup +12.4 ps at SS, hold +12.0 / +12.2 / +15.3 ps at FF / TT /
SS; 201 new or resized cells, 5,935 nets unrouted. Its first detailed route was stopped by hand about 3 minutes in
during the previous session, to leave the machine to the CI run of that landing commit; the make marks the stage as
started, so it ran again in full. In this session the clone's checkout was moved to commit 752b175 (records and
documents only since 0ffe06b) and make ran the fix stage again from its start: the same splits, sizes and hold
cells, then one routing session (no DRT-1231) whose passes ended at 0 violations. The stage took 6 min to its
unrouted database and 45 min to route and time it, on 8 threads.

Timed on the stage's own extraction of the routed result (fix_after):

.. code-block:: text

   corner    setup WNS    setup TNS   hold WNS     hold TNS
   slow           12.5          0.0       14.4          0.0     (fix_after)
   fast          186.1          0.0       10.2          0.0
   typical       131.7          0.0       10.4          0.0
   cells 106464, cell area 15524 um2, utilization 53.8%

   clock    corner    min (ps) mean (ps)  max (ps)    skew  ports   port off  over
   core_clk slow         404.0     432.9     486.8    82.8    898       39.8     0
   core_clk fast         259.1     277.5     310.5    51.4    898       32.5     0
   core_clk typical      313.4     334.5     371.2    57.9    898       34.8     0

No pin is over a slew or capacitance limit in the stage's electrical report. The final stage (6 min) and the GDS
followed, and make views wrote the hand-off views (about 13 min); make views took 70 min from the fix stage's start.

Own checks on the final database
--------------------------------

make own-checks (commit 752b175, 21:00 to 21:20):

.. code-block:: text

   PASS four-state
   PASS scan-shift-final
   PASS vt-share-final
   PASS floorplan-check-final
   PASS clock-check
   PASS netlist-bench
   PASS views-check
   FAIL bus-plan-check

   PASS core_clk_skew slow: 82.8 ps over 14475 registers (at most 88.9 ps, 10% of the period)
   PASS core_clk_skew typical: 57.9 ps over 14475 registers
   PASS core_clk_skew fast: 51.4 ps over 14475 registers
   PASS sram_clock_slew typical: worst 43.0 ps at sram_clock_buffer_2_3/A over 86 pins (at most 60 ps), 0 over

The clock check passes at every corner for the first time (r12: 119.7 / 106.6 / 100.8 ps of skew and 62.3 ps at one
SRAM clock-buffer input). The bus-plan check failed only on three stage slacks that the split tree had moved away
from r12's table by more than its 10 ps: lane B0's station stage (485 against 525 ps), lane B1's (449 against 517
ps) and the decoder read (372 against 326 ps); every station and every layer share passed. Commit 08b0199 renews the
slack column from that log (make bus-plan-table RUN=r13), the views from r13 (the models that views-check had just
passed), the layout picture and the integration notes' insertion delays, and empties signoff/pending, since no own
check misses any more.

The make signoff on commit e525e91 (21:24) ran the own checks again, all 8 passing, the bus-plan check with 58 of
58 items on the renewed table. Its sign-off step stopped at once with "SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own", since it had been given --release and --record together.
The two sign-off runs below were therefore started by hand in the clone, each with an empty HOME.

Sign-off with --record
----------------------

`signoff run signoff/tiber_kem.toml -j 12 --record` on e525e91, 21:50 to 23:14 (84 min):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  faults       4 of 4 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tiber_kem: 30 passed; not applicable: frozen, antenna, levels, record

The other checks (size, structure, design, bench, coverage, equiv, crossings, gatesim, mutants, rtl, lvs, grid, drc,
placement, macros, parasitics, corners, exceptions, constrained, sdc, power, goals) passed as well. Its figures:

.. list-table::
   :header-rows: 1

   * - Item
     - r13
     - r09 (its record run)
   * - Setup at SS (func and shift)
     - +12.5 ps, u_product_b.g_lane[1].u_lane.offset[1] to word[72]
     - -49.9 ps
   * - Hold at SS / TT / FF
     - +14.4 / +10.4 / +10.2 ps
     - -4.8 / -8.8 / -19.6 ps
   * - Port registers off the mean clock arrival, SS / TT / FF
     - 39.8 / 34.8 / 32.5 ps (at most 44.4)
     - 39.4 ps at SS
   * - Clock-pin slew at TT
     - 46.4 ps
     - 127.7 ps
   * - Worst slew at SS, worst load
     - 298.7 ps (at most 320), 18.7 fF (at most 23.04)
     - 334.4 ps, 1 pin over
   * - Static IR drop, VDD / VSS
     - 2.00% / 1.76%
     - 2.00% / 1.76%
   * - Power at TT on the workload (macros)
     - 155.2 mW (109.5)
     - 155.3 mW (109.5)
   * - Cells placed, cell area, utilization
     - 106,464, 15,524 um2, 53.8%
     - 105,904, 15,464 um2, 53.7%
   * - Wire length
     - 1.054 m
     - 1.054 m

The mutants check passed with 30 of 30 of the whole draw caught and 19 of 20 of the control draw, as in r09. Its one
survivor, 103, turns the condition of ``if (cmd_req)`` in the idle state of kem_ctrl.sv's command handshake (line
195) to true for the register command_start, which then follows cmd_start in every idle cycle instead of only when a
request arrives. The command did not prove it equivalent. Read here: command_start is used only in command_ok,
start_commit and load_hold, each of which is gated by the states C_HOLD or C_DECIDE, and the handshake enters
C_HOLD only from the idle state on cmd_req, in the same cycle in which both the design and the mutant load
command_start from cmd_start; in C_HOLD, C_DECIDE and the acknowledge state it holds in both. So no sequence of
inputs tells the two apart, and no test was added for it. r09's record called it an equivalent survivor without this
reasoning.

The record run's worst paths are in runs/worst_paths.txt. The tightest setup paths are all in product B (lanes 1
and 3), from the offset and window registers to the word registers. The tightest hold paths are scan-in paths (to
a register's SI pin, which the chains stitch by location): into the write registers of product B's accumulator
banks (u_bank_acc_b0 and b1) from product B's source, station and sum registers, and at FF between two output
registers of bank h2.

Release
-------

`signoff run signoff/tiber_kem.toml -j 12 --release` on b6f6789 (the record committed), 23:14 to 00:45 (90 min):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS tiber_kem: 31 passed; not applicable: frozen, antenna, levels

   faults, each planted in a copy of the project:
   pass views_check_early_output         the command exited with 2 and printed 'FAIL views-check FF'
   pass four_state_ld_tready             the command exited with 2 and printed 'FAIL ld_tready'
   pass vt_share_slvt                    the command exited with 2 and printed 'FAIL vt-share: SLVT'
   pass floorplan_pin_edge               the command exited with 2 and printed 'ld_tdata[0]: not on the north edge'
   pass clock_check_partial_spef         the command exited with 1 and printed 'FAIL parasitics fast'
   pass bus_plan_wrong_layer             the command exited with 2 and printed 'FAIL layers Feedthrough'
   pass bus_plan_missing_station         the command exited with 2 and printed 'FAIL stations Lane A3'
   pass netlist_bench_feedthrough_stage  the command exited with 2 and printed 'feedthrough output differs from the
                                         input two cycles earlier'
   pass scan_shift_open_chain            the command exited with 2 and printed 'FAIL chain  5'

Every other check passed as in the record run, and every recorded figure lay within 2% of it (setup, hold, power,
cell area and wire length equal to the record's digits). This is the first time the five faults that need the
routed database ran under the sign-off command. Commit b6f6789 is release 1.0.

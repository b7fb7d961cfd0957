r13: the clock tree's slow upper nets split in the repair stage, on a clean build
=================================================================================

Run r13 is a `make signoff` from an empty build folder and an empty HOME (THREADS=12, SIGNOFF_ARGS="--record"),
in a clone of the repository. It started on commit 582db2e; the clone's checkout was moved to commit 77bd755, which
changes flow/repair.tcl and doc/plan.rst only, while the global route ran, before any stage that reads either file.
Its repair stage then stopped with DRT-1231 (below), and the make was started again in the same clone on commit
0ffe06b, which changes flow/repair.tcl, flow/droute.tcl and flow/flow.mk (the repair stage's inputs and recipe) and
the documents; make ran the repair stage again and kept every stage before it. Every stage is stamped with the hashes
of the inputs it ran from, so the stages up to the post-route repair are those of all three commits. Their outputs are byte for byte those of r09's build for synthesis, floorplan, power grid,
placement, scan, clock tree, global and detailed routing (stamp output hashes), and route.spef differs from r09's
only in its date line.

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
three pins at 304.9 to 313.0 ps), sized 13 cells up for 6 setup endpoints and added hold cells for 181 endpoints.
Timed before routing (fix_repaired): setup +12.4 ps at SS, hold +12.0 / +12.2 / +15.3 ps at FF / TT / SS; 201 new or
resized cells, 5,935 nets unrouted. Its detailed route was stopped by hand about 3 minutes in, before it could have ended
(r12's took 63 minutes), to leave the machine to the CI run of the landing commit; the make marks the stage as
started, so it runs again in full when the make continues. The fix stage, the final stage, the views, the own checks
and the sign-off run of r13 have not run to an end.

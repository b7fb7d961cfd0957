r18: release 2.0, the handshake mends and a new layout from rtl/
=================================================================

Run r18 is the first layout of release 2.0: `make final` from an empty build folder on the RTL of commit 5786d8e,
which holds releases 1.1 and 1.2 in rtl/ and the two mends of the CONTROL handshake at the reset edges. No database
of an earlier run was left on the build machine, so a metal-only or functional ECO on release 1.2 would first have
had to rebuild releases 1.0, 1.1 and 1.2. The block was laid out anew with the flow of release 1.0, with three
changes: axil_irq is the last pin of the south row, the constraints give it the AXI4-Lite budgets, and the
clock-tree stage adds the 57 spare clusters before it builds the tree. Threads as committed (4 up to scan
stitching, 12 from the clock tree, 8 for the repair and fix stages).

The change and its tests
------------------------

kem_ctrl takes no CONTROL request while the register file's region reset is asserted, and kem_csr answers an
acknowledged request before it looks at the core reset. The bench gained a power-up check at the start of every run
and a sweep of CLEAR_ERROR and START against a core reset from H + 4 to H + 12 (commit 8243930). On the RTL without
the mends the bench failed every run:

.. code-block:: text

   BENCH FAIL [workload] edge 55: power-up: ld_tready low at 2 edges from edge 7 with no write made
   BENCH FAIL [resets] edge 41287: CLEAR_ERROR with the core reset from H + 8: answered 10 after the write took effect
   BENCH FAIL [resets] edge 44949: START with the core reset from H + 8: answered 10 after the write took effect

With the mends, `signoff run signoff/tiber_kem.toml --only lock,design,bench,coverage,mutants -j 4`: bench 16 of 16,
coverage 100% of lines (1,094) and branches (439), mutants 30 of 30 and 20 of 20 with no survivor; `make
four-state`: 15 passed, axil_irq among the outputs. Verilator's random start shows the power-up fault on about 5% of
seeds (96 of 2,000), so each bench run starts from a seed chosen among those that show it before the mend, or from
all ones, which always shows it.

A reading of the mend, simulated at the top level from random start states (about 17,000 runs over reset
placements), found no write whose response disagrees with its effect, and one case that the mend leaves open: when
the register file's reset is first sampled after the last low sample of the core reset, its region reset flop still
holds its power-up value when the core starts, and a phantom command can still occur (2 of 40 states). The
Interface specification (Resets) now states the rule axi_rst_n first sampled low no later than edge R - 1 of
core_rst_n; the phantom occurred exactly when the rule was broken. Rows H-1 to H-5 of doc/design_review.rst.

Stages
------

.. code-block:: text

   stage            time      setup WNS / TNS at SS (ps)    hold WNS at FF (ps)
   synthesis        3.2 min   99,159 cells
   placement        6.0 min   +10.3 / 0 (ideal clocks)
   scan stitching   3.3 min   +3.7 / 0; 16 chains, 14,559 flops
   clock tree       9.1 min   +5.1 / 0                     +4.8
   global route     33 min    -31.7 / -65.5                -7.8
   detailed route   65 min    0 violations
   post-route repair 77 min   route.spef: -41.6 / -294.1   -16.2
                              repaired, before the reroute: +5.2 / 0     +12.0
                              0 violations after the reroute

The clock tree on its estimate had a core_clk skew of 94.7 ps at SS with two port registers outside the 44.4 ps
window; after the global route 118.9 ps and 5 outside. The post-route repair moved 37 port registers to nearer leaf
nets and resized clock drivers, and before the repair stage the skew on the extracted wires is 119.8 / 100.9 / 107.4
ps at SS / FF / TT with every port register inside its window (worst 35.9 ps at SS). r13 stood at 120.1 ps at the
same point, and its repair stage brought it to 81.1 ps.

The repair stage
----------------

On its own extraction of the post-route repair's routed database (repair1_before) the block stood at setup
-22.4 ps (TNS -41.4 ps) at SS and hold +10.7 / -8.4 / -22.2 ps at SS / TT / FF. r13 stood at -49.9 ps and -19.6 ps
at FF at the same point, and its repair and fix stages ended at +12.5 ps and +10.2 ps.

.. code-block:: text

   repair1_before: slow          -22.4        -41.4       10.7          0.0
   repair1_before: fast          156.8          0.0      -22.2       -214.5
   repair1_before: typical        92.4          0.0       -8.4        -23.3
   repair1_before: core_clk slow         396.2     432.0     516.0   119.8    898       35.9     0

Its round gave seven clock sinks a buffer of their own (three SRAM bank registers at 107 to 158 ps of clock-pin
slew on upper tree nets), resized five clock drivers, took one hold cell out, and split two tree nets (186.5 and
136.5 ps at their loads) with one repeater each; r13 split six. Timed before routing (repair1_repaired): setup
+7.8 ps at SS, hold +8.0 / +11.8 / +18.8 ps at FF / TT / SS, 106,409 cells, 2,707 nets unrouted.

The first detailed route of the round stopped on DRT-1231 after 43 minutes, at 90% of its third pass with 201
violations, on the D pin of u_product_b.g_lane[3].u_lane.word[59], as r13's first attempt had on another register
pin. The second attempt was stopped by the end of its session during its second pass. In the next session the build
folder was still on the build machine with every stage up to eco fresh, and the second attempt was run again by
hand: flow/droute.tcl with ROUTE_STAGE=repair on 8 threads, on the stage's unrouted database and the list of
DRT-1231 cells of attempt 1, both unchanged since the stage had started (the stage's stamp named the same inputs).
It routed in 51 min with 0 violations, and the stage was then stamped in flow.mk's format by hand.

On its own extraction (repair_after) the block stood at:

.. code-block:: text

   repair_after: slow           -6.5        -10.1       12.9          0.0
   repair_after: fast          173.1          0.0       -4.8         -8.3
   repair_after: typical       129.4          0.0        7.1          0.0
   repair_after: core_clk slow         396.3     431.8     509.8   113.6    898       49.7     1

with g_lane[1].u_bank_s.rdata[19] 49.7 ps after the mean at SS (window 44.4 ps), ten u_sparse_add clock pins over
60 ps at TT (107 ps at the farthest three) and a core_clk skew of 113.6 / 87.5 / 81.4 ps at SS / TT / FF.

The fix stage
-------------

The fix stage now mends the clock sinks on the extracted wires before its timing repair (flow/clock_mend.tcl,
commit 8efac2f): register clock pins over 55 ps at TT get a BUFx4 a cluster of 20 um, a port register behind a
buffer of its own goes back to the net above when that net's loads stay under 55 ps, registers more than 55 ps after
the mean (ports 38) move to the nearest leaf net of the same clock gate within 25 um (ports 40) whose registers lie
near the mean at every corner, and registers more than 30 ps before the mean get a BUFx4 ahead of them. In r18 that
gave 23 mends: four slew clusters, rdata[19] back on its upper net, 12 registers moved (among them scan_lockup_4,
which samples on the falling edge, from +78 ps), six delayed. Two port registers, g_lane[0].u_bank_s.rdata[17] and
g_lane[1].u_bank_s.rdata[14] at +43.5 and +42.6 ps, were left as they were, since no leaf net near the mean lay
within 40 um. The timing repair then resized 13 cells for setup and added 288 hold buffers (fix_repaired: +11.7 ps
at SS, +12.0 ps hold at FF, 106,708 cells). Its first detailed route stopped on DRT-1231 at the SE pin of
u_bank_v.bank_wdata[117] after about 45 minutes, and the second routed 7,266 nets with 0 violations in 48 minutes.

.. code-block:: text

   fix_after: slow            7.2          0.0       23.5          0.0
   fix_after: fast          173.5          0.0        9.1          0.0
   fix_after: typical       129.7          0.0       16.4          0.0
   fix_after: cells 106708, cell area 15660 um2, utilization 53.9%
   clock    corner    min (ps) mean (ps)  max (ps)    skew  ports   port off  over
   core_clk slow         402.3     432.1     491.5    89.2    898       43.4     0
   core_clk fast         255.2     277.1     325.8    70.6    898       38.3     0
   core_clk typical      310.2     334.0     384.2    74.0    898       40.4     0

The final stage (fill, netlists, DEF, extraction) took 7.2 min and the GDS 22 s; make views with make views-check 15
min, and the three model sessions each ran with one corner loaded. Stage times of this session: repair route 51 min,
fix 9.1 min and its routes 112 min, final 7.2 min (build/flow/logs/stage_times.txt).

Own checks on the final database
--------------------------------

make four-state, scan-shift-final, vt-share-final, floorplan-check-final and netlist-bench pass (netlist-bench 21
of 21, both new interrupt latencies 1). make bus-plan-check passes 58 of 58 after make bus-plan-table RUN=r18
renewed the stage-slack column (doc/bus_plan.rst). Two fail, and stand in signoff/pending:

- make clock-check: core_clk skew 89.2 ps at SS against the plan's 88.9 ps (74.0 at TT, 70.6 at FF; mean insertion
  432.1 ps against 550; SRAM clock slew 50.4 ps at TT against 60). The latest registers are
  u_sparse_add.slot_index[2], [3] and [5] at 491.5 ps, 5.5 ps behind every other register: they stand at x 93 um,
  110 um west of the rest of the clk_sparse tree, and the fix stage's slew mend put them behind a BUFx4 at the end
  of that branch (88 ps of slew at its input at SS). Without those three the skew is 83.7 ps.
- make views-check: at ld_tdata[40] the models' earliest input that meets hold differs from flat timing by -5.2,
  -5.6 and -5.1 ps at SS, TT and FF, against 5 ps. Every other port group agrees within 4.3 ps. The port's input
  buffer input419 has stood 62 um east of its pin since placement, so the port carries 14.6 fF of wire and a 100 ps
  slew at SS from the constraints' BUFx2. Seven more input buffers stand 16 to 66 um from their pins, and the
  output buffer of idx_tready 56 um.

Both need a change to the layout. The views were committed as built (views/), with the miss listed.

Sign-off
--------

`signoff run signoff/tiber_kem.toml -j 12 --record` on commit e1e28e5, from an empty HOME, took 81.6 min and gave
SIGNOFF PASS (30 passed; frozen, antenna, levels and record not applicable). Figures: setup +7.2 ps at SS, hold +9.1
ps at FF, 63,996 endpoints timed, clock-pin slew 53.4 ps at TT (60), port registers within 43.4 ps of the mean
(44.4), power 154.8 mW at TT (109.6 mW of it the macros), static drop 1.76% on VDD and 1.53% on VSS, DRC on 159 of
792 windows with 0 violations, 106,708 cells and 15,660 um2 of cell area. The run's 21 figures are in
runs/signoff.csv and its worst paths in runs/worst_paths.txt. The faults marked release = true (five own checks with
a planted fault) run only with --release, which was not run: it needs the record committed first, and it cannot pass
while signoff/pending lists the two own checks above.

Run r19 continues this build with a mend stage between the fix and final stages, which closes both own checks
(runs/r19.rst).

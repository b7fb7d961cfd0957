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
pin. flow/droute.sh started the second attempt at 00:50. Its first pass ended at 3,083 violations, and the run was
stopped during its second pass, before the stage had a routed result, so the skew after the split is not known.
The next run restarts at the repair stage from eco.odb where this run's build folder is kept, and otherwise from
an empty build folder.

What was not run
----------------

- The rest of the repair stage, the fix and final stages, the views, the own checks on the routed design and the
  sign-off command on release 2.0. Release 2.0 is not signed off.
- The CI checks of the placed design (constraints, early, SLVT share, floorplan and scan, scan shift) were run once on
  this run's build by hand (all pass) and then by the CI emulation on commit f8f3b9d (passed in 19 min 7 s).
- The record in runs/signoff.csv is still release 1.0's; release 2.0 needs its own `--record` run.

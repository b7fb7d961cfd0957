r19: release 2.0, the mend stage on r18's fixed database
========================================================

Run r19 continues run r18 in the same build folder. r18's final database passed the sign-off command's record run
but missed two of the project's own checks (runs/r18.rst): core_clk skew 89.2 ps at SS against 88.9 ps, and the
Liberty models' hold at ld_tdata[40] 5.2 to 5.6 ps from flat timing against 5 ps. Both causes lie in the layout, so
a new stage between the fix and final stages mends them on the routed database (flow/mend.tcl): every stage up to
fix stayed fresh, and only mend, final, gds and the views ran.

The mend stage
--------------

On its own extraction of fix.odb (mend_before, the same figures as r18's final database) the stage:

- moved the nine port buffers that stood more than 15 um from their pins to the pins: input419 of ld_tdata[40]
  (61.9 um), input425 of ld_tdata[46] (66.5), input427 of ld_tdata[48] (43.3), input364, input412, input413,
  input402 and input485 of ld_tdata[106], [34], [35], [25] and ld_tdest[0] (16.8 to 26.0), and output795 of
  idx_tready (55.6). They had stood there since placement, next to the first placement buffer of their paths;
- resized the one clock buffer behind registers later than the earliest plus 85.9 ps at SS,
  clock_leaf_buffer_021000 ahead of u_sparse_add.slot_index[2], [3] and [5], in place from BUFx4 to BUFx3. Tried in
  OpenSTA on the extracted wires, BUFx2 clocked them at 482.9 ps and BUFx3 at 480.1 ps, against 491.5 ps with the
  BUFx4, with 11.6 ps of slew at TT.

The legalizer moved the ten cells by at most 0.9 um, and 206 nets were unrouted for rerouting (the changed cells'
nets and those of 139 cells beside them). The stage's OpenROAD session ran once as a trial, on 2 threads with its
build folder elsewhere and the same mend.tcl and fix.odb, and wrote the unrouted database that the stage then
routed: flow/droute.sh mend 8 in the build folder routed it in 43 min in one attempt with 0 violations (peak
37.5 GB), and the stage was stamped by hand in flow.mk's format. Its log build/flow/logs/mend.log is the trial's.
Its lines about moved port buffers name the new place after "from" as well as after "to its pin", since the script
reads the box after the move; the distances are right.

.. code-block:: text

   mend_after: slow            7.2          0.0       23.2          0.0
   mend_after: fast          173.5          0.0        8.9          0.0
   mend_after: typical       129.7          0.0       16.2          0.0
   mend_after: cells 106708, cell area 15660 um2, utilization 53.9%
   clock    corner    min (ps) mean (ps)  max (ps)    skew  ports   port off  over
   core_clk slow         402.5     432.1     485.8    83.3    898       43.5     0
   core_clk fast         255.5     277.1     325.7    70.2    898       38.4     0
   core_clk typical      310.5     334.0     384.1    73.6    898       40.4     0

The final stage took about 7 min, and make views with make views-check about 16 min (file dates rule the views, so
they were written anew).

Own checks on the final database
--------------------------------

checks/own_checks.sh with the eight checks of make signoff, on the final database: all pass.

- make clock-check: core_clk skew 83.3 / 73.6 / 70.2 ps at SS / TT / FF (88.9), mean insertion 432.1 ps at SS
  (550), axi_clk skew 5.8 ps, SRAM clock slew 50.4 ps at TT (60).
- make views-check: every port group of SS, TT and FF within 1.9 ps of flat timing without derates (5); ld_tdata
  earliest input that meets hold within 1.0 ps. The views were renewed by make views-update.
- make bus-plan-check: 58 of 58; make bus-plan-table RUN=r19 then renewed the stage-slack column, which moved by
  at most 1 ps (doc/bus_plan.rst).
- make four-state (15 of 15), scan-shift-final (16 chains), vt-share-final (SLVT 0%), floorplan-check-final (12 of
  12) and netlist-bench pass.

signoff/pending is empty.

Sign-off
--------

`signoff run signoff/tiber_kem.toml -j 12 --record` on commit d3fc3b2, from an empty HOME, took 80.7 min and gave
SIGNOFF PASS (30 passed; frozen, antenna, levels and record not applicable). Figures: setup +7.2 ps at SS, hold
+8.6 ps at FF, clock-pin slew 53.4 ps at TT (60), port registers within 43.5 ps of the mean (44.4), power 154.8 mW
at TT (109.6 mW of it the macros), static drop 1.76% on VDD and 1.53% on VSS, DRC on 159 of 792 windows with 0
violations, coverage 100% of lines and branches, mutants 30 of 30 and 20 of 20, gate-level runs from three random
starts and all ones. The run's 21 figures replace r18's in runs/signoff.csv, and its worst paths are in
runs/worst_paths.txt. A CI emulation (.ci/run on a clean clone of commit e5fc329 with an empty HOME, at low priority
beside this run) passed in 23 min 32 s.

The release run (`--release`, which also runs the five own checks with a planted fault) needs this record
committed first and was not run in this session, so release 2.0 is not yet released.

r17: make signoff of the three releases, and the release run of release 1.2
==========================================================================

Run r17 is `make signoff` with `SIGNOFF_ARGS=--release` for releases 1.0, 1.1 and 1.2 in one clean clone of
commit c95afc6 (the commit that carries release 1.2's record in runs/signoff.csv) with an empty HOME, and then the
release run of release 1.2 alone on commit ced2dd2 in the build machine's work folder.

Build folder
------------

Rebuilding release 1.0 from an empty build folder takes about seven hours (r13), more than one session, so the
clone's build folder was a copy of r16's (everything but its sign-off folders). make flow-status, eco-status and
eco12-status showed every stage of all three releases fresh in the clone, so no flow or ECO stage ran again. The
views of the three releases go by file dates, and the clone's sources were newer than the copied build, so all
three sets were written again from the final databases (03:34 to 03:59; `make eco-views` and `make eco12-views` ran
beside the make, since the make's own view jobs of release 1.0 held its job slots).

Own checks (make signoff, commit c95afc6, 04:00 to 05:08)
---------------------------------------------------------

`make -j3 signoff THREADS=5 SIGNOFF_ARGS=--release`. The own checks of all three releases passed, 8 of 8 each,
with the figures of r13, r14 and r16:

.. code-block:: text

   release 1.0 (build/checks)     core_clk skew 82.8 / 57.9 / 51.4 ps at SS / TT / FF, axi_clk 9.2 ps, insertion 432.9 ps
   release 1.1 (build/eco/checks)     core_clk skew 81.2 / 56.3 / 51.8 ps, axi_clk 12.1 ps (84 registers)
   release 1.2 (build/eco_1_2/checks) core_clk skew 81.3 ps at SS, axi_clk 12.1 ps (85 registers);
                                      scan 16 chains, longest 914 flops; spare_cells 570 of 570 in place,
                                      spare_inputs 1083 driven; netlist bench 6529, 7 and 2 cycles and both
                                      new interrupt latencies 1; views within 5 ps at SS, TT and FF
   all three: four-state, scan shift, SLVT share, floorplan and scan, clock, netlist bench, views, bus plan pass

Sign-off runs of the make (from 05:08)
--------------------------------------

The make then started the three sign-off runs side by side, each with `-j 5 --release`:

.. code-block:: text

   SIGNOFF PASS tiber_kem: 30 passed; not applicable: lock, frozen, antenna, levels
     faults 9 of 9, record 18 of 18, rebuilt 4 of 4, goals 3 of 3; 06:47
   SIGNOFF PASS tiber_kem_eco: 31 passed; not applicable: lock, antenna, levels
     frozen 6 of 6, faults 3 of 3, record 21 of 21, rebuilt 4 of 4, goals 9 of 9; 06:46
   tiber_kem_1_2: stopped at 05:26 with status 137 after 11 checks had passed
     (rebuilt 4 of 4, frozen 18 of 18, equiv, lvs, coverage, bench 16 of 16 among them)

Every figure of the two passing runs equals its record. The kernel stopped release 1.2's run for want of memory
(the kernel log names the run's python3 process, with 12.7 GB resident): each of the three sign-off
processes held 9 to 13 GB, and the timing sessions beside them 3 to 4 GB each, more than the build machine's 48 GB.
In r15 two runs side by side had fitted. So the make failed (exit 2, "FAIL signoff run
signoff/tiber_kem_1_2.toml"). Commit ced2dd2 changes make signoff to run at most two sign-off runs at a time,
release 1.2 after release 1.1 beside release 1.0; that order has not yet run to its end in one make.

The lock check was not applicable in these runs: the clone lay under /var/cache, where the sign-off command finds
no locked files to compare, as r09's clone had (runs/r13.rst). `signoff run CONFIGURATION --only lock` on commit
c95afc6 in the work folder passed for all three configurations (2 of 2, 1 of 1 and 1 of 1 items).

Release run of release 1.2 (commit ced2dd2)
-------------------------------------------

`signoff run signoff/tiber_kem_1_2.toml -j 10 --release` started at 06:48 in the work folder, on a clean tree of
commit ced2dd2 and r16's build. By 07:23 it had passed lock, rebuilt (4 of 4), size, structure, design, crossings,
bench (16 of 16), coverage, frozen (18 of 18), equiv, gatesim (24 of 24), mutants, grid, lvs, placement, rtl and drc,
with antenna not applicable. The session ended before the timing, parasitics, routing, goals, faults and record
checks had run, and its end stopped the run, so it gave no verdict. Release 1.2 therefore has its record run's
SIGNOFF PASS (r16) but no release run, and is not released.

What was not run or not checked
-------------------------------

- No release was rebuilt from an empty build folder: the databases are r13's, r14's and r16's, copied; the views
  were written again from them and equal the committed ones (rebuilt 4 of 4 in each run).
- make signoff with the order of commit ced2dd2 has not run to its end; release 1.2's sign-off run of r17's make
  was stopped by the kernel, and its release run on its own was stopped by the end of the session.
- The lock was compared by the unfinished release run of release 1.2 and by the short lock runs above, not by the make's
  sign-off runs of releases 1.0 and 1.1.

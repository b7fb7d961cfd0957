r15: make signoff of both releases in one clean clone, on a copy of r14's build
===============================================================================

Run r15 is `make signoff` as the README gives it, with release 1.0 and the ECO of release 1.1 in one make, in a
clean clone of the repository with an empty HOME. Rebuilding release 1.0 from an empty build folder takes about
seven hours (r13), more than one session, so the clone's build folder was a copy of r14's (everything but r14's
sign-off folders). The flow and ECO stages are stamped by their inputs' content, and make flow-status and make
eco-status showed every stage of both releases fresh in the clone, so no stage of either flow ran again. The views
of both releases are made by rules that go by file dates, and the clone's sources were newer than the copied build,
so both sets of views were written again from the final databases.

First make, commit bcac422 (14:50 to 16:20)
-------------------------------------------

`make signoff THREADS=12`. Both sets of views were written again, and both releases' own checks passed, 8 of 8
each. The sign-off run of release 1.0's configuration then failed one check:

.. code-block:: text

   FAIL  rebuilt      1 of 2 items passed, 0 s
           fail views/tiber_kem_*.lib: 6 files are committed and 3 built: tiber_kem_1_1_FF.lib,
           tiber_kem_1_1_SS.lib, tiber_kem_1_1_TT.lib

Release 1.0's configuration holds its Liberty models by the pattern views/tiber_kem_*.lib, and the 1.1 models,
committed beside them as views/tiber_kem_1_1_*.lib in commit 7611c40, matched it. Release 1.0's sign-off has
therefore failed on main since 7611c40; r14 ran only the ECO's configuration and did not see it. This is case C-4 of
the design review in another form: the 1.1 views had names of their own, but not names outside release 1.0's
pattern. The make was stopped during that run. Commit 056d6cf moved the 1.1 views to views/release_1_1 (the ECO's
[[rebuilt]] entries and make eco-views-update with them), leaving release 1.0's configuration and views unchanged.
`signoff run --only lock,rebuilt` then passed for both configurations (4 of 4 items each), and make signoff was
changed to run the two sign-off runs side by side, each with a log of its own.

Second make, commit 056d6cf
---------------------------

The clone was moved forward to commit 056d6cf with nothing else changed, and `make signoff THREADS=7
SIGNOFF_ARGS=--release` ran with an empty HOME (from 16:20). No stage and no view was built again. Both releases'
own checks passed, 8 of 8 each, with the figures of r13 and r14:

.. code-block:: text

   release 1.0 (build/checks)                         release 1.1 (build/eco/checks)
   core_clk skew SS / TT / FF  82.8 / 57.9 / 51.4 ps  81.2 / 56.3 / 51.8 ps   (at most 88.9 ps)
   core_clk insertion SS       432.9 ps               432.8 ps                (at most 550.0 ps)
   SRAM clock-buffer input TT  43.0 ps                43.0 ps                 (at most 60 ps)
   axi_clk skew SS             9.2 ps                 12.1 ps                 (at most 177.8 ps)
   netlist bench               7 and 2 cycles         7, 2 and 1, 0, 1 cycles
   scan shift                  16 of 16 chains        16 of 16 chains (chain 3: 913 flops)
   views check                 within 5 ps            within 5 ps
   four-state, SLVT share, floorplan and scan, bus plan: pass for both

Then the two sign-off runs ran side by side, each with `-j 7 --release` (the record of both, runs/signoff.csv, was
already committed). The make ended at 18:35, after 135 min, with exit status 0:

.. code-block:: text

   SIGNOFF PASS tiber_kem: 31 passed; not applicable: frozen, antenna, levels
     faults 9 of 9 (the 5 that need the routed database among them), record 18 of 18, rebuilt 4 of 4
     setup +12.5 ps at SS, hold +10.2 ps, power 155.24 mW, cell area 15,524 um2
   SIGNOFF PASS tiber_kem_eco: 32 passed; not applicable: antenna, levels
     frozen 6 of 6, faults 3 of 3, record 21 of 21, rebuilt 4 of 4, goals 9 of 9
     setup +10.2 ps at SS, hold +10.6 ps, power 155.25 mW, cell area 15,597 um2

Every figure of both runs equals its record in runs/signoff.csv. Commit 056d6cf is therefore release 1.1: the
ECO's configuration passed its release run on it, and so did release 1.0's, whose configuration, views and
database are those of release 1.0 (commit b6f6789). The ECO's release run of r14 on commit d15f065 also passed,
but on that commit release 1.0's configuration failed rebuilt, as above.

What was not run or not checked
-------------------------------

- Release 1.0 was not rebuilt from an empty build folder in this run; its database is r13's, and the ECO's is r14's.
- The views of both releases were written again from the final databases and equalled the committed ones
  (rebuilt), but the databases themselves were copied, not built.
- CI (.ci/run in a clean clone with an empty HOME) passed on commit 056d6cf in 19 min 49 s, while the first part of
  this make ran beside it.

Runs
====

Each run is named by its number. Figures are at the SS corner in the functional mode, in ps, from the run's own
reports. WNS and TNS are setup slack. Hold, overflow and DRC are blank until the run reaches the clock tree, global
routing and detailed routing. Area is the standard-cell area from the placement report, macros excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - First full-size RTL, no fences
     - Scan swap
     - -1.3
     - -1.3
     - 
     - 
     - 
     - 
   * - r02
     - Feedthrough fences, commit 4ed2b6f
     - Scan swap
     - -46.2
     - -2,042
     - 
     - 
     - 
     - 13,273 (synthesis)
   * - r03
     - Two-cycle re-encoder lookup, repair_timing at placement, clock tree, RTL between commits caa1433 and 16bb9c0
     - Global route (stopped)
     - -82.3
     - -3,794
     - -38.9
     - 0
     - 
     - 15,202
   * - r04
     - Entry-stage port handshakes, commit 16bb9c0
     - GDS (extracted, three corners)
     - -19.9
     - -580
     - -29.1
     - 0
     - 0
     - 15,318
   * - r05
     - r04's routed database through the first post-route repair stage
     - GDS (extracted, three corners); sign-off run stopped after 12 of its timing and layout checks
     - -34.6
     - -110
     - -57.0 (FF)
     - 0
     - 0
     - 15,424
   * - r06
     - r04's routed database through the post-route repair with the load cap and kept clock wires
     - GDS (extracted, three corners); full sign-off run in func and shift
     - -17.0
     - -178
     - -23.8 (FF)
     - 0
     - 0
     - 15,450
   * - r07
     - Clock tree without the long-wire repair, BUFx16f trunk buffer, commit c230d3f
     - Global route (stopped during its repair)
     - -457.5 (before the repair)
     - -50,728
     - -63.5 (FF, before the repair)
     - 0
     - 
     - 15,089 (after the tree)
   * - r08
     - Gated branches delayed to the ungated mean, denser M5 and M8 grid, feedthrough on M5 to M7, commit c36c988
     - GDS (extracted, three corners); sign-off run of slack, clocks, electrical, ir, drc, lvs and grid
     - -33.8
     - -211
     - -11.9 (FF)
     - 0
     - 0
     - 15,458
   * - r09
     - Distinct trunk names, SRAM chains spread from their inputs, post-route clock balancing on true arrivals, commit e3ae468
     - GDS (extracted, three corners), the flow's final report; first make signoff from a clean checkout
     - -49.9
     - -200
     - -19.6 (FF)
     - 0
     - 0
     - 15,464
   * - r10
     - Incremental repair on r09's extracted wires (make repair), commit d3ab862
     - Repair stage on r09's build, timed on its own extraction; final stage and sign-off not run
     - -0.4
     - -0.4
     - -1.3 (FF)
     - 
     - 0
     - 15,485
   * - r11
     - First version of the fix stage on r10's build (sizing with pin swaps, detailed routing retried in the same session), not committed in that form
     - Fix stage, timed on its own extraction; 234 router violations left; final stage and sign-off not run
     - -19.5
     - -19.5
     - +10.2 (FF)
     - 
     - 234
     - 15,509
   * - r12
     - Fix stage of commit 4f4ef04 (sizing only for setup, detailed routing in sessions of its own) on r10's build
     - GDS; sign-off run of slack, clocks, electrical, drc, lvs and routing (all items pass, four stale pending rows)
     - +4.2
     - 0
     - +10.5 (FF)
     - 
     - 0
     - 15,509
   * - r13
     - make signoff from an empty build (commits 582db2e to e525e91 in one clone, runs/r13.rst): the repair stage splits the tree's six slowest upper nets and routes with flow/droute.sh
     - GDS, views, own checks (8 of 8 pass; core_clk skew 82.8 / 57.9 / 51.4 ps at SS / TT / FF) and sign-off runs; figures from the fix stage's own extraction
     - +12.5
     - 0
     - +10.2 (FF)
     - 
     - 0
     - 15,524
   * - r14
     - Release 1.1: functional ECO (axil_irq, INT_ENABLE, 57 spare clusters) on r13's final database by the scripts in eco/ (commits 254b0b8 to d15f065, runs/r14.rst); 167 nets rerouted
     - ECO GDS, 1.1 views, ECO own checks (8 of 8 pass) and sign-off runs (record, release: SIGNOFF PASS); figures from the ECO's final timing
     - +10.2
     - 0
     - +10.6 (FF)
     - 
     - 0
     - 15,597
   * - r15
     - make signoff of both releases in one clean clone on a copy of r14's build (commits bcac422 and 056d6cf, runs/r15.rst); the 1.1 views moved to views/release_1_1
     - Own checks of both releases (8 of 8 each) and both sign-off runs with --release (SIGNOFF PASS each); figures equal to r13's and r14's
     - +10.2
     - 0
     - +10.6 (FF)
     - 
     - 0
     - 15,597
   * - r16
     - Release 1.2: metal-only ECO (INT_ENABLE bit 2, WAIT_INDEX interrupt) on 10 spare cells of r14's final database by the scripts in eco/1_2/ (runs/r16.rst); no cell changed, no shape changed from V4 up
     - ECO GDS, 1.2 views, own checks (8 of 8 pass) and the --record sign-off run (SIGNOFF PASS, 29 passed); no --release run yet; figures from the ECO's final timing
     - +10.1
     - 0
     - +10.6 (FF)
     - 
     - 0
     - 15,597
   * - r17
     - make signoff of releases 1.0, 1.1 and 1.2 with --release on r16's build (commit c95afc6), then the release run of release 1.2 on commit ced2dd2 (runs/r17.rst)
     - Own checks 8 of 8 for each release; SIGNOFF PASS for 1.0 and 1.1; 1.2's run in the make stopped by the kernel for want of memory; 1.2's own release run passed 17 checks and was stopped by the end of the session before its verdict
     - +10.1
     - 0
     - +10.6 (FF)
     - 
     - 0
     - 15,597
   * - r18
     - Release 2.0: make final from an empty build on rtl/ with releases 1.1 and 1.2 folded in and the CONTROL handshake mends (commit 5786d8e, runs/r18.rst); spares added by the clock-tree stage; the fix stage's clock mends (commit 8efac2f)
     - Final and GDS; views; own checks 6 of 8 (clock-check: skew 89.2 at SS, views-check: ld_tdata[40] hold 5.2 from flat); signoff run --record on commit e1e28e5: SIGNOFF PASS
     - +7.2
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 15,660
   * - r19
     - Release 2.0 continued on r18's build: the mend stage (nine port buffers to their pins, one clock buffer resized, commit d3fc3b2, runs/r19.rst)
     - Final and GDS; views; own checks 8 of 8; signoff run --record on commit d3fc3b2: SIGNOFF PASS
     - +7.2
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 15,660

r09: distinct trunk names, post-route clock balancing on true arrivals, first clean make signoff
==================================================================================================

Run r09 is the first `make signoff` from a clean checkout: commit e3ae468 cloned into an empty build folder and
built from synthesis to the sign-off run by one make command with an empty HOME, on 4 threads up to scan stitching
and 12 from the clock tree on. It carries the fixes of one cause found on r08's databases, and of what that cause
had hidden.

The trunk that the SPEF broke
-----------------------------

The clock tree stage inserted the core_clk trunk buffer with `insert_buffer -buffer_name core_clk_trunk -net_name
core_clk_trunk`. The command appends one number to both names, so the buffer and its output net were both named
core_clk_trunk14310. In r08's route.spef the name map then holds that name twice, once for the net and once for the
instance, and OpenSTA read the net's internal nodes as pins of the instance. The post-route repair logged it 1,001
times:

.. code-block:: text

   [WARNING STA-1652] .../route.spef line 5771182, pin core_clk_trunk14310:21 not found.

The trunk's resistors beyond its first nodes were dropped, and the repair timed every core_clk register about 35 ps
early. The final stage renames a net that shares its name with an instance, so final.spef and the sign-off
command's own extraction were not affected (no STA-1652 in r08's sign-off logs). With the instance renamed in a
copy of r08's route.odb and route.spef, the arrivals of r08's routed design at SS (core_clk registers, port
registers as the flow's report finds them) read:

.. list-table::
   :header-rows: 1

   * - r08 at SS
     - Mean arrival (ps)
     - East ports: feedthrough exit, result, index
     - North feedthrough exit
     - South: product B, control, cycle count
   * - Tree estimate (cts.odb)
     - 533.2
     - -6 to +2
     - 0
     - +13 to +22
   * - Routed, route.spef as the repair read it
     - 494.8
     - -37 to -23
     - -33
     - +21 to +37
   * - Routed, trunk renamed
     - 529.5
     - -37 to -23
     - -33
     - +21 to +37
   * - Final (after the repair), final.spef
     - 493.9
     - +16 to +41
     - +58
     - -4 to +26

The offsets from the mean were the same with and without the trunk's resistors (within 0.5 ps), so the repair read
which port registers were early and late correctly; the broken trunk moved every register alike. What it did not
read correctly was the slew into the upper tree, and the delay of the buffers that it added: with the trunk renamed,
the repair still upsizes the same 37 clock drivers (55 to 255 ps of slew at TT at the inputs of the upper tree's
buffers), which took every register about 35 ps earlier, and its delay chains of three BUFx4, timed at +28 ps on
nets without wires, gave about +60 ps once routed, so that the east went from 30 ps early to 30 to 60 ps late.

Changes
-------

- flow/cts.tcl names the trunk buffer core_clk_trunk_buffer, and renames any net named like an instance before it
  writes its database (flow/netnames.tcl); flow/extract.tcl stops if one is left. The check was seen to fail on
  r08's route.odb ("1 nets share a name with an instance (core_clk_trunk14310)").
- flow/eco.tcl counts each delay chain from the measured offset, one BUFx4 for each 20 ps beyond 10 ps, at most
  three; clocks a leaf whose remaining port registers are all late from one level higher; and repairs hold with a
  12 ps margin (8 in r08).
- flow/cts.tcl spreads an SRAM clock chain again from its new input's driver each time the chain moves up the tree,
  with a head buffer added where the span grew, since r08's head buffers stayed behind (7 of 70 inputs at up to
  88 ps of slew at TT).
- Stages from the clock tree on run on 12 threads (ROUTE_THREADS, ECO_THREADS).

A trial that did not land
-------------------------

The port registers were also balanced at global routing, on the global route's wires, in four trials on a tree
built by the new clock tree script from r08's scan database (flow/port_clocks.tcl, not committed). On those wires
the east port registers read 15 to 20 ps less early than they were once routed, but in the same direction.
Upsizing the clock drivers whose sinks saw more than 70 ps at SS (26 drivers) brought every port register within
the window on that estimate (worst 44.4 ps); four passes of delay buffers and lifts then oscillated (a lifted leaf
of eight registers went from 25 ps late to 27 ps early) and ended at 42.0 ps. Each edit made in the database after
an incremental global route left the estimator's parasitics invalid, and the next insert_buffer or repair_design
stopped with EST-0104 (inconsistent parasitics state), so the step was taken out again and the balancing stays in
the post-route repair, on extracted wires.

Results of the flow
-------------------

Synthesis, floorplan, grid, placement and scan stitching gave the same files as r08 (the stamps' output hashes
match). The stages took 3 h 46 min: synthesis 4 min, placement 5, the clock tree 9, global routing 39, detailed
routing 71, the post-route repair 85 (most of it the reroute of every signal net) and the final stage 7. Twelve
threads bought little against r08's eight (detailed routing 77 min there) and took detailed routing to 37 GB and the
repair's reroute to 45 GB of the machine's 48.

The clock tree, on its estimate: three of the eighteen SRAM chains moved up to the root net
(core_clk_trunk14310_regs), and the chains have two to six buffers each, spread from their inputs. The gated
branches then arrived within 12 ps of the ungated registers without delay cells (r08: 12 cells). The likely cause,
not measured, is that r08's head buffers stayed behind and hung long wires on the upper nets of the ungated tree. The mean insertion fell from 500.3 to 447.8 ps at SS.

.. code-block:: text

   clock    corner    min (ps) mean (ps)  max (ps)    skew  ports   port off  over
   core_clk slow         417.1     447.8     499.2    82.1    898       41.9     0     (cts, estimate)
   core_clk slow         468.6     510.1     622.4   153.8    898       78.4    24     (global route)
   core_clk slow         404.1     433.9     524.2   120.1    898       39.4     0     (final, final.spef)
   core_clk fast         259.1     278.6     360.0   100.9    898       31.5     0     (final)
   core_clk typical      313.4     335.6     420.4   106.9    898       34.6     0     (final)

Read on the routed design before the repair (route.spef, no STA-1652 this time), the port registers stood as in
r08: the east and north-east 20 to 33 ps early, the south late, more than in r08 (cycle counter +70 ps, control
+76 ps, the bank output registers of the south up to +94 ps). The repair upsized 37 clock drivers, moved 99 port
registers to nearer leaf nets (44 of the feedthrough's exit stage and 43 of the load interface's arrival
registers), lifted one all-late leaf and gave 15 leaves one delay buffer each. After it, with the SS corner and
the port registers as the flow's report finds them:

.. list-table::
   :header-rows: 1

   * - Port registers, SS, offset from the mean (ps)
     - r08 final
     - r09 before the repair
     - r09 final
   * - Feedthrough exit, east
     - +31 (-27 to +62)
     - -33 (-38 to -14)
     - -2 (-21 to +14)
   * - Result and index ports, east
     - +16 to +41
     - -20 to -25
     - -10 to -15
   * - Feedthrough exit, north
     - +58
     - -30
     - -11
   * - Feedthrough entry, north and west
     - -5 and -10
     - +13 and +1
     - +19 and +12
   * - South: product B, cycle counter, control
     - -4 to +26
     - +28 to +76
     - -19 to +22
   * - Load interface arrival registers, north
     - -57 to +71
     - -33 to +82
     - -22 to +42
   * - Port registers over 44.4 ps
     - 332
     - 35
     - 0

Timing at the flow's final stage (final.spef, three corners loaded, as the flow reports it):

.. code-block:: text

   corner    setup WNS    setup TNS   hold WNS     hold TNS
   slow          -49.9       -200.3       -4.8        -17.0
   fast          182.0          0.0      -19.6       -159.6
   typical       110.7          0.0       -8.8        -46.4

The repair had timed its result at -5.3 ps of setup and +12.0 ps of hold at FF before its reroute of every signal
net. The worst setup path, pass_index[51] to product B lane 3's read_address[0], runs through six HB4 hold cells
(about 480 ps of the path) and has a launch clock 50 ps later than its capture clock; the hold cells were timed
without wires when they were added.

Sign-off
--------

`make signoff` ran the own checks and then `signoff run signoff/tiber_kem.toml -j 12 --record` on the same build,
which took 1 h 37 min and ended:

.. code-block:: text

   SIGNOFF FAIL tiber_kem (not signed off): 25 passed; failed: clocks, rebuilt; open: slack, electrical;
   not applicable: lock, frozen, antenna, levels, record
   fail pending/port_skew/func/*: nothing fails under the pending row tiber_kem:clocks:port_skew/func/*: remove the row

The port-skew row was removed after the run, and clocks fails also on its pending clock-pin slew. lock did not apply
in the clone, which had no lock beside it. The four faults that do not need the release bars each failed their
check (faults: 4 of 4).
The sign-off command's figures equal the flow's final report (setup -49.9 ps at SS, hold -4.8 / -8.8 / -19.6 ps at
SS / TT / FF):

.. list-table::
   :header-rows: 1

   * - Check or figure
     - r08
     - r09
   * - Port registers outside 44.4 ps, SS / TT / FF (sign-off)
     - 319 / 68 / 0, worst 66.3 ps
     - 0 / 0 / 0
   * - Setup at SS (sign-off)
     - -33.8 ps, 9 endpoints
     - -49.9 ps, 10 endpoints, TNS -200 ps
   * - Hold at FF / TT / SS (sign-off)
     - -11.9 / -10.7 / -11.0 ps, 54 endpoints at FF
     - -19.6 / -8.8 / -4.8 ps, 39 endpoints at FF
   * - Clock-pin slew at TT (sign-off)
     - 79.2 ps, 4 pins
     - 127.7 ps, 3 pins (u_ctrl.count_high[10], moved by the repair)
   * - Slew over 320 ps at SS (sign-off)
     - 4 pins, 329.4 ps
     - 1 pin, 334.4 ps
   * - Static IR drop VDD / VSS (sign-off)
     - 1.86% / 1.73%
     - 2.00% / 1.76%
   * - core_clk skew SS / TT / FF (own check)
     - 122.0 / 106.5 / 98.1 ps
     - 120.1 / 106.9 / 100.9 ps
   * - core_clk mean insertion at SS (own check)
     - 462.5 ps
     - 433.9 ps
   * - SRAM clock-buffer input slew at TT (own check)
     - 88.3 ps, 7 of 70 pins
     - 71.9 ps, 1 of 86 pins
   * - Cells routed, utilization
     - 105,812, 53.7%
     - 105,904, 53.7%

The other checks that ran pass: size, structure, design, bench, coverage, equivalence (compared with scan_en at 0),
placement, gate-level simulation (20 of 20), mutants (one equivalent survivor, 103), grid, lvs, drc, rtl, power,
parasitics, corners, ir, crossings, exceptions, constrained, sdc, macros, routing and goals; antenna and levels do not
apply. [[rebuilt]] failed as expected: the committed views were r08's at commit e3ae468, and r09's views were
committed after the run. The own checks: four-state, scan shift (16 of 16 chains), SLVT share (0%), floorplan,
netlist bench (7 and 2 cycles) and the views check (every port group within 5 ps) pass; the clock check fails as in
the table; the bus-plan check failed on its stage slacks, since its table held r08's, and passes 58 of 58 on r09's
database after `make bus-plan-table RUN=r09`.

Open after r09
--------------

- Setup and hold. The post-route repair's reroute of every signal net moves its result by up to 45 ps of setup and
  32 ps of hold at FF, and the hold cells it adds are timed without wires. A second, smaller repair on the extracted
  result, routed incrementally with only the changed nets unrouted (and the nets that stop the router with DRT-1231),
  is the next step; so is checking why the worst path carries six HB4 cells.
- Clock-pin slew after the repair's register moves: limit the moves to nets whose wire would stay short, or buffer
  the moved registers.
- The upper levels of the tree see 55 to 255 ps of slew at TT once routed, which the tree's M5 estimate does not
  show; the post-route repair upsizes 37 drivers for it. Upsizing on the global route's wires worked in the trial
  above but stopped the later repair with EST-0104; doing it at the tree stage, on the estimate with a lower bar, has
  not been tried.
- core_clk skew of 120 ps against the plan's 88.9 ps: the port registers meet the window, but the tree as a whole
  does not meet the plan's target.

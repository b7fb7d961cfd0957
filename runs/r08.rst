r08: balanced clock tree, denser power grid, feedthrough on M5 to M7
=====================================================================

Run r08 is the first full pass after r06 with the four classes of r06's misses worked on at their cause: the clock
tree, the setup and hold misses that followed from it, the slew and capacitance misses, and the static IR drop. It
was built by make with the stamps of commit c36c988 (RTL of commit 16bb9c0), from floorplan to GDS, on 4 threads up to
scan stitching and 8 from the clock tree on. synth.v was kept from r06's synthesis of the same RTL and script and
stamped by make adopt-build. The stages took 3 h 53 min in all: global routing 34 min, detailed routing 77 min (r06:
68 min on 4 threads) and the post-route repair 95 min, most of it in its reroute of every signal net.

Clock tree
----------

r06's tree stage ran a long-wire repair after the tree builder, which added 114 ps of insertion and unbalanced the
gated branches (run r07 has the measurements). r08 builds the tree with a buffer every 40 um instead, from a BUFx16f
at the pin, with the double-spacing rule on the upper half of the levels, and then delays each clock gate's branch by
BUFx4 cells until it arrives with the ungated registers, which hold nearly every port register.

.. code-block:: text

   cts: u_gate_product_a.u_cell branch 59 ps early, one more delay buffer
   cts: u_gate_product_a.u_cell branch 33 ps early, one more delay buffer
   cts: 12 delay buffers ahead of the clock gates
   core_clk slow         470.3     500.3     554.4    84.1    898       44.6     1

On the tree's estimate the skew came within twice the port window (84.1 ps at SS against 88.9), and one port
register was 0.2 ps outside it. Routing then moved the branches by region. On the extracted wires of the routed
database, before the post-route repair:

.. list-table::
   :header-rows: 1

   * - Registers (SS, extracted, before the repair)
     - Mean offset from the mean (ps)
     - Range (ps)
   * - Product B (south row and middle band)
     - +36
     - +2 to +98
   * - Ungated: banks, load, index and result ports, feedthrough
     - 0
     - -38 to +94
   * - Feedthrough exit stage (east edge)
     - -36
     - -42 to -16
   * - Index and result ports, load interface (east and north-east)
     - -23 to -30
     - -35 to -17
   * - Product A, decoder, compare, solver
     - -20 to -5
     - -34 to +19

The south of the block came 30 to 50 ps later than the estimate and the east 25 to 35 ps earlier. The skew grew from
84 to 140 ps. The post-route repair then moved 151 port registers to nearer nets, found no nearer net for 350, and added 168
clock delay buffers for the early ones among those.

The final stage measured, and the own clock check (one corner a session) agreed:

.. code-block:: text

   core_clk slow         409.4     462.5     531.3   122.0    898       66.3   319
   core_clk fast         269.4     293.7     367.5    98.1    898       39.4     0
   core_clk typical      320.4     355.4     426.8   106.5    898       49.1    68
   FAIL core_clk_skew slow: 122.0 ps over 14475 registers (at most 88.9 ps, 10% of the period)
   FAIL sram_clock_slew typical: worst 88.3 ps at sram_clock_buffer_8_0/A over 70 pins (at most 60 ps), 7 over

The sign-off run on r08:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.066301 ns (at most 0.044445), res_tdata[50]$_DFF_P_/CLK at 0.5288,
        mean 0.4625; 319 of 898 port registers over
   fail port_skew/func/TT/core_clk: 0.04905 ns (at most 0.044445), res_tdata[50]$_DFF_P_/CLK at 0.4044,
        mean 0.3554; 68 of 898 port registers over
   fail slew/func/TT: 79.157 ps (at most 60), u_product_b.g_lane[1].u_lane.window_oldest[49]$_DFF_P_/CLK;
        4 of 14556 pins over

The window now holds at FF, and at TT all but 68 registers lie in it. At SS the result port's registers are the
worst, 66 ps late, although before the repair they were 17 to 28 ps early. The likely cause is the repair's delay
cells for the early east side, which it adds until the worst corner is within 28 ps, overshooting at SS; this was
not traced.

The tree is balanced on the placement estimate, and routing then shifts whole regions. Balancing has to move to a
stage where the clock wires are routed: the next step is to route the clock nets first at global routing and repeat
the gate delays and the port-register moves on those wires, before the signal nets are routed. The SRAM clock chains
moved up the tree to keep their 50 ps lead, which left their first buffer a long wire from the new tree net; the
buffers should move with their input.

Setup and hold
--------------

.. code-block:: text

   fail setup/func/SS: -0.033787 ns (at least 0), u_product_b.g_lane[1].u_lane.low_plain$_SDFF_PN0_/QN to
        u_product_b.g_lane[1].u_lane.word[89]$_DFF_P_/D; 9 of 31537 endpoints miss, by 0.2114 ns in all
   fail hold/func/FF: -0.011894 ns (at least 0), u_product_b.g_lane[3].u_lane.word[5]$_DFF_P_/QN to
        u_sparse_add.slot_index[18]$_DFFE_PP_/SI; 54 of 31537 endpoints miss, by 0.1506 ns in all

The load and result port paths that missed in r06 are not among the misses. res_tready still enters through two HB4
hold cells in series (hold20589 and hold15835 in the final netlist), as in r06, so the hold repair still places its
delay at the port, ahead of the fan-out to the result registers, and its setup slack there was not read out. No
buffer tree was built for res_tready in this run, and the result port keeps its combinational ready. What misses
now are inner paths. The
setup miss is a select path of product B's lane 1, launched from the south branch that routing made late. The post-
route repair measured -32.4 ps at SS on the routed wires, repaired to +8.3 ps of hold and -37.8 ps of setup (on
scan_out[15], see below), and then its reroute of every signal net gave the figures above. The hold misses are scan
shift paths (into SI pins) from bank output registers to lane stations, which the repair had left at +8 ps.

The repair's own report also showed a setup miss of -37.8 ps at SS on scan_out[15] in the func mode: chain 15 ends
in the index interface on the east side of the middle band, and its scan_out pin is on the south edge 120 um west,
so 300 um of wire stand between them. Sign-off's report lists only the worst five of its 9 endpoints (all in
product B's lane 1), so whether scan_out[15] is among the others was not read out. Moving each scan_out pin below the
end of its chain removes this path's wire.

Electrical
----------

repair_design now keeps a margin of 25% on slew and 15% on capacitance at placement and scan stitching, and 20% and
10% at global routing, because the extracted wires of r06's high-fanout select nets came out up to 16% slower than
the estimate. The post-route repair keeps 5% on both.

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst _120715_/A2 0.3294 ns (at most 0.32), _120235_/A 0.3294 ns (at most 0.32)

Capacitance now passes at every corner, and so does slew at TT and FF. Four pins are still 9 ps over at SS.

Static IR drop
--------------

r06's drop was carried by the M1 and M2 rails, up to 22.7 mV of its 35.3 mV. The grid of r08 spaces the M5 straps at
5.4 um (10.8 before), so that no rail runs more than 2.7 um to its via stack, cuts the core grid only 0.5 um north and
south of each SRAM so that the straps reach the last rail row beside it, and doubles the M8 straps (the plan's Power
grid section has the sizing and the drop by layer). The denser M5 straps are also the likely reason why detailed
routing took 77 minutes on 8 threads, against 68 on 4 for r06.

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 3171 s
           fail pending/drop/*: nothing fails under the pending row tiber_kem:ir:drop/*: remove the row

Both drops now pass, and the row has left signoff/pending. Read from the run's ir/VDD.voltage.csv and
ir/VSS.voltage.csv, the worst drop is 13.0 mV (1.86%) on VDD at clkbuf_4_7_0_core_clk_trunk14310_regs (94.6,
175.2) and 12.1 mV (1.73%) on VSS beside it, within 0.1 points of the estimate that the grid was sized on (1.97%
and 1.78% on r06's placement).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r08
   * - Setup WNS at SS, failing endpoints (sign-off)
     - -17.8 ps, 17
     - -33.8 ps, 9
   * - Hold WNS at SS / TT / FF (sign-off)
     - -5.2 / -14.6 / -23.8 ps
     - -11.0 / -10.7 / -11.9 ps
   * - Port registers outside 44.4 ps at SS / TT / FF (sign-off)
     - 224 / 3 / 3
     - 319 / 68 / 0
   * - Clock-pin slew at TT (sign-off)
     - 72.4 ps, 38 pins
     - 79.2 ps, 4 pins
   * - core_clk skew at SS / TT / FF (own check)
     - 216.0 / 160.4 / 128.9 ps
     - 122.0 / 106.5 / 98.1 ps
   * - core_clk mean insertion at SS (own check)
     - 528.2 ps
     - 462.5 ps
   * - SRAM clock-buffer input slew at TT (own check)
     - 101.0 ps
     - 88.3 ps
   * - Slew over the limit at SS / TT / FF (sign-off)
     - 95 / 43 / 91 pins, 370.5 ps
     - 4 / 0 / 0 pins, 329.4 ps
   * - Capacitance over the limit (sign-off)
     - 1 pin, 23.8 fF
     - none
   * - Static IR drop VDD / VSS (sign-off)
     - 5.04% / 3.84%
     - 1.86% / 1.73%
   * - drc, lvs, grid (sign-off)
     - pass
     - pass
   * - Cells, utilization routed
     - 106,210, 53.7%
     - 105,812, 53.7%

Not checked in r08
------------------

The sign-off run of r08 covered slack, clocks, electrical, ir, drc, lvs and grid only, and gave SIGNOFF FAIL because
it read r06's pending list, whose capacitance and IR rows no longer matched a failure; the list was renewed after
it, and the run was not repeated. Bench, coverage, mutants,
gate-level simulation, equivalence, structure, crossings, placement, macros, routing, power, parasitics as a check,
faults and record were not run on r08, and their last results are r06's. The routed own checks ran by hand on r08:
four-state, scan shift through 16 chains, SLVT share, floorplan and layers, the netlist bench (7 and 2 cycles from
zero and one starts), the bus plan (58 of 58 after its table was renewed from this run) and the views check pass;
the clock check fails as above. make signoff did not run as one command.

Correction, found on r08's databases in run r09
-----------------------------------------------

The clock tree stage gave the trunk buffer and its net one name (core_clk_trunk14310), and OpenSTA read route.spef's
nodes of that net as pins of the buffer (STA-1652, 1,001 lines in the post-route repair's log), so the repair timed
every core_clk register about 35 ps early. The offsets between registers, and with them the table of regions above,
are the same within 0.5 ps with the name corrected; the skew over all registers of the routed design before the
repair is 158.7 ps with it (140.1 ps as read above). final.spef and the sign-off figures were not affected.
runs/r09.rst has the measurements.

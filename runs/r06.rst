r06: post-route repair with the load cap and kept clock wires
=============================================================

Run r06 is r05 with the changed post-route stage: a net takes at most four moved port registers, a move must gain
at least 5 ps, and the clock nets that the repair leaves alone keep their wires through the reroute. It starts from
the same routed database as r05 (r04's RTL of commit 16bb9c0 and scripts up to detailed routing), and it is the
database that the sign-off command judged with the verdict below.

The stage log:

.. code-block:: text

   eco: 15 clock drivers resized
   eco: 212 port registers moved, 387 without a nearer net
   eco: 162 clock delay buffers
   [INFO RSZ-0038] Inserted 51 buffers in 83 nets.
   [INFO RSZ-0051] Resized 29 instances: 28 up, 1 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 973 hold buffers.
   eco_repaired: slow    5.3    0.0    8.3    0.0
   eco_repaired: fast  142.9    0.0    8.0    0.0
   eco: 102992 nets unrouted, 2051 clock nets kept
   eco: 0 violations after detailed routing

The reroute took 55 minutes on 8 threads and ended with no violation. The final stage's report, on extracted
wires with the port budgets picked on them:

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Setup WNS / TNS at SS (ps)
     - -34.6 / -110
     - -17.0 / -178
   * - Hold WNS at SS / FF / TT (ps)
     - -35.7 / -57.0 / -48.9
     - -5.2 / -23.8 / -14.6
   * - Hold TNS at FF (ps)
     - -2,253
     - -117
   * - Port registers outside 44.4 ps at SS / FF / TT
     - 43 / 38 / 41
     - 224 / 3 / 3
   * - Worst port-register offset at SS (ps)
     - 114.0
     - 87.1
   * - core_clk skew at SS / FF / TT (ps)
     - 215.8 / 132.2 / 160.1
     - 216.0 / 128.9 / 160.4
   * - Worst clock-tree slew at TT (ps)
     - 210.0 (a register pin)
     - 101.0 (the input of an SRAM clock buffer)
   * - Cells, utilization
     - 105,958, 53.6%
     - 106,210, 53.7%

Keeping the clock wires made the repair's estimate hold much better: hold at SS is within 14 ps of the repair's
+8.3 ps. What is left:

- Hold at FF (-23.8 ps, TNS -117 ps) ends mostly at the load port's arrival registers (u_load_if.arrival_data),
  port registers whose clock pins were moved, and at a few index and result port registers. A second repair round
  on this database would time them on their new wires.
- Setup at SS (-17.0 ps) is on the port paths ld_tdata into u_load_if.arrival_data and res_tready into res_tdata.
  Both end at port registers, whose clock the move and the delay chains shifted.
- 224 port registers stay outside the window at SS, although only 3 are at FF and TT. Most of them are the
  feedthrough's exit stage (ft_out_data), which sits at the east edge where the tree arrives early. The three-buffer
  chains brought them within the window at FF and TT but not at SS, where the buffers' delay and the tree's
  differ. The tree itself spreads over 216 ps at SS, so that the window of 44.4 ps is narrow against it.
- The skew of core_clk (216 ps at SS) comes from the tree as built: its estimate at the clock-tree stage was
  159 ps, and routing added the rest, with the south-west registers 40 to 60 ps later and the east ones 15 to 30 ps
  earlier than estimated.

Sign-off run
------------

`signoff run signoff/tiber_kem.toml -j 12 --record` on this database took 89 minutes. The verdict was SIGNOFF FAIL:
24 checks passed (among them gatesim, 20 of 20 runs, structure, equiv, rtl, lvs, drc, routing, crossings, sdc,
constrained, exceptions and goals), and four failed:

.. code-block:: text

   fail setup/func/SS: -0.017831 ns, ld_tdata[71] to u_load_if.arrival_data[71]$_DFFE_PP_/D; 17 of 31537 endpoints miss
   fail hold/func/FF: -0.023755 ns, u_load_if.arrival_data[11]$_DFFE_PP_/QN to u_load_if.arrival_data[4]$_DFFE_PP_/SI; 32 miss
   fail port_skew/func/SS/core_clk: 0.087064 ns (at most 0.044445); 224 of 898 port registers over
   fail slew/func/TT: 72.398 ps (at most 60), u_feedthrough.entry_data[164]$_DFF_P_/CLK; 38 of 14556 pins over
   fail slew/func/SS: 95 pins over; worst place10795/A 0.3705 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _125723_/Y 23.84 fF (at most 23.04)
   fail drop/VDD: 5.0386 % (at most 3), 35.3 mV at clkbuf_3_2_0_clk_product_a (64.476, 144.99)
   fail drop/VSS: 3.8424 % (at most 3), 26.9 mV at place12131 (82.458, 163.08)

Hold and setup agree with the final stage's report to 0.8 ps. The hold misses are the same in func and shift. The
clock-pin slew miss sits on the feedthrough's entry stage, whose leaf drivers the stage's slew fix did not resize;
why its own measurement stayed under 55 ps there has not been found yet. Every failing item is in signoff/pending, written after the run; the run
was not repeated with the list. The project's own checks on this database: four-state, scan shift through all 16
chains of the final netlist, SLVT share (0%), the floorplan and routing-layer check and the netlist bench (7 and 2
cycles) passed; the clock check failed on the core_clk skew at SS (216.0 ps against 177.8 ps). The worst paths are
in runs/worst_paths.txt, and the figures in runs/signoff.csv.

r05: post-route repair of r04
=============================

Run r05 takes r04's routed database, which the flow rebuilds unchanged from the same RTL (commit 16bb9c0) and
scripts, through the new post-route stage (flow/eco.tcl) and the final stage. The stage times the routed design on
its extracted wires at SS, FF and TT, and then:

- upsizes the driver of each clock net whose sinks see more than 55 ps of slew at TT (15 drivers, BUFx12 to BUFx16f
  near the root and BUFx8 to BUFx12 at the SRAM branches and leaves),
- moves each port register more than 28 ps from the mean clock arrival at any corner onto a nearby leaf net, or the
  net one buffer above it, of its own gated branch that arrives nearer the mean (551 moved),
- gives the early port registers that have no such net a chain of up to three buffers on their leaf net (8 leaf
  nets, 24 buffers, mostly the feedthrough's exit stage at the east edge),
- repairs slew and capacitance (51 buffers), setup (19 cells resized) and hold (857 buffers) at every corner,
  legalizes only the new and resized cells, and routes the whole block again along the updated guides.

The repair's own estimate, with the new nets unextracted:

.. code-block:: text

   eco_before:   slow  -38.5 -1792.5  -29.1 -1158.2
   eco_before:   fast  169.5     0.0  -26.5 -2298.3
   eco_repaired: slow    5.7     0.0    8.3     0.0
   eco_repaired: fast  178.3     0.0    8.0     0.0

A first attempt rerouted only the changed nets between the old wires. The router stopped twice with DRT-1231 (a pin
without an access point) on cells that the repair had not touched, once four minutes in and once in its third
iteration after 55 minutes, even with the nets of the 8,000 cells beside the changed ones unrouted. The stage
therefore unroutes every signal net and routes the block again along the guides, on 8 threads.

The route finished with no violation in 52 minutes, and the final stage filled the rows and extracted the
parasitics. Its own report, with the port budgets now picked on the extracted wires as at sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 routed (route.odb, extracted)
     - r05 final (eco.odb)
   * - Setup WNS / TNS at SS (ps)
     - -38.5 / -1,793
     - -34.6 / -110
   * - Hold WNS at SS / FF / TT (ps)
     - -29.1 / -26.5 / -27.9
     - -35.7 / -57.0 / -48.9
   * - Port registers outside 44.4 ps at SS / FF / TT
     - 388 / 20 / 58
     - 43 / 38 / 41
   * - core_clk skew at SS (ps)
     - 228.8
     - 215.8
   * - Worst clock-pin slew at TT (ps)
     - 110.3
     - 210.0
   * - Cells, utilization
     - 105,024, 53.5%
     - 105,958, 53.6%

The port registers and setup improved, but hold and clock slew got worse, for one cause. The move of port registers
took no account of the load it added, and all 64 registers of the index port's beat buffer (u_index_if.beat_data)
went onto one net, each for a gain of about 3 ps. That net then had 216 ps of slew at SS, its registers were
clocked late, and they make the worst hold paths (index_idx_wdata into beat_data, -57 ps at FF) and the worst
setup path (beat_dest[0] into scan_out[15]). The full reroute also moved every clock wire, so that the arrivals
that the repair had worked from no longer held.

The stage was changed for r06: a net takes at most four moved registers, a move must gain at least 5 ps, and the
clock nets that the repair leaves alone keep their wires through the reroute.

The sign-off command ran on r05 as well and was stopped after 19 checks, once r06 was ready. Structure and gatesim
passed there for the first time (20 of 20 runs), and its slack agreed with the final stage's report to 0.1 ps:

.. code-block:: text

   fail setup/func/SS: -0.022478 ns, ld_tdata[80] to u_load_if.arrival_data[80]$_DFFE_PP_/D; 9 of 31537 endpoints miss
   fail output_setup/func/SS: -0.03465 ns, u_index_if.beat_dest[0]$_DFF_P_/QN to scan_out[15]
   fail hold/func/FF: -0.056986 ns, index_idx_wdata[60]$_SDFF_PN0_/QN to u_index_if.beat_data[60]$_DFF_P_/SI; 120 endpoints miss
   fail slew/func/SS: 82 pins over; worst place10795/A 0.3776 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _125723_/Y 24.12 fF (at most 23.04)

The slew misses fell from 1,018 pins in r04 to 82, after the stage's repair_design. Its clocks, ir and routing
checks did not run.

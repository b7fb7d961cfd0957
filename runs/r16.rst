r16: release 1.2, WAIT_INDEX as a metal-only ECO on release 1.1's spare cells
=============================================================================

Run r16 is the ECO of release 1.2 (`make eco12`), built on release 1.1's final database as r14 left it. The build
folder was r15's, and make flow-status and make eco-status showed every stage of releases 1.0 and 1.1 fresh, so they
were not rebuilt. Each stage of the ECO wrote its outputs under build/eco_1_2/flow and is stamped with the hashes of
its inputs, among them release 1.1's final.odb. The stages ran on 8 threads, and make rebuilt them after each
fix below.

The change
----------

The specification (Interrupt, release 1.2) adds INT_ENABLE bit 2 and a third source of axil_irq, STATUS.WAIT_INDEX.
eco/1_2/rtl.patch changes kem_csr in the copy that release 1.1's patches leave, and flow/synth.tcl synthesized the
result as the netlist that the sign-off command compares with the final one.

The patch is small enough to write by hand, so eco/1_2/map.py holds it as nine gates and a flop over nets of the
start database: the new flop's next state from the registered wdata[2], the INT_ENABLE load enable and the register-file
reset; offset 0x14 in bit 2 of the read multiplexer; and the new term of axil_irq's next state. It maps them onto
the spare cells of eco/spares.txt. An inverter may be an INVx1, or a NAND2 or NOR2 with both inputs on the signal,
and every input of a used cell takes a patch signal, so no input stays on the tie net. Three pins of the start
cells move to new nets: the read multiplexer's AND3 input (_092256_/C), the axil_irq register's D and the scan input
of INT_ENABLE bit 0, behind which the new flop joins chain 3.

Clusters are chosen by routed length on a 0.54 um grid in which every macro blocks M1 to M4. The register file sits
in the channel west of acc_a1, and WAIT_INDEX and the east copy of the register-file reset reach the axil_irq
register on the east side, so the interrupt term went to the cluster east of acc_a1 and its connections stay there.

.. list-table::
   :header-rows: 1

   * - Group
     - Cluster and side of acc_a1
     - Cells used
     - Routed length to the taps (grid estimate)
   * - INT_ENABLE bit 2 and its next state
     - spare_02, west
     - SDFHx1 (the flop), INVx1, OAI21x1, AOI21x1
     - 75.6 um
   * - Read multiplexer bit 2
     - spare_54, west (under acc_a0's south end)
     - NOR2x1, AOI21x1, INVx1
     - 112.9 um (spare_02, at 75.6 um, had no AOI21 left)
   * - axil_irq term
     - spare_03, east
     - NOR2x1, AOI21x1, INVx1
     - 90.2 um

Routing
-------

A net that gains a pin keeps its wiring. eco/1_2/stubs.py reads the patched design from its DEF in a scratch
session, turns the wiring of every other net into special wiring, which the router neither moves nor rips up, and
routes on M2 to M4 only. Each tapped net is routed from its new pins to a pin placed on its nearest remaining M2 to
M4 shape by routed length, and the rest of its wiring stands as a held net of its own. The new nets and the tie nets
of the three used clusters are routed whole. Where a pin left a net, eco/1_2/map.py cut the wire that reached it
back to the first junction or held shape, so the axil_irq register's old next-state net (eco_net_32) keeps its M5
and M6 crossing over acc_a1 and ends in a via stack, on whose M4 landing the new AOI21's stub ends.
eco/1_2/merge.py adds each stub to its net's wiring in the patched database, splitting the net's wire where a stub
ends inside it, then checks the area of the change with the detailed router's own checker against release 1.1 over
the same area, and counts every shape per layer.

The route took five versions to come out clean, each found by a check:

- With only the patch's nets free, six to seven shorts stayed at the used spare pins, where the tie nets' wires
  still crossed the pins' access points. The tie nets of the used clusters are now routed whole (they lie on M1 to
  M4 only).
- The first complete database missed the slew limit on net _005321_ (araddr_in[2] from its flop, 12 loads), to
  which a 33 um stub had been added: 321.8 ps against 320 at SS (reports/eco12_after_func_electrical.txt). The read
  term now taps the inverted copy of that bit (_092102_/Y, two loads) and takes the enable and the offset decode
  in one NOR2, so it needs three cells instead of four. The timing script now stops on any slew, load or fanout
  miss of the new database.
- The tapped nets' own wiring, kept as special wiring of the same net, was no obstacle to the other new wires: the
  router's checker found 13 shorts, 3 cut shorts and 10 corner-spacing markers on the changed nets, and a first
  sign-off run, stopped at that point, failed drc with 3 M3.S.6 corner-to-corner spacings. The extraction also
  split eco_net_39 in two, because its stub ended inside an M2 wire and extraction joins wires at shared points
  only; make eco12-clock-check's parasitics item found it. The held nets and the join at shared points fixed both.
- The sign-off run on that database (the record run, 22:42 to 23:50) passed every check but parasitics: eco_net_39
  was still in two pieces in the sign-off command's extraction and in the flow's. Its stub ran along the very M2
  wire it landed on, and extraction leaves such a loop open. The merge now drops a stub segment that lies on a wire
  of its own net, and the final stage checks that every changed net is one piece in final.spef
  (eco/1_2/spef_check.py, which failed on that database with eco_net_39 apart).
- The router does not check corner spacing against special wiring. The first attempt of the present stage left 8
  corner-spacing markers on the changed nets, each became a routing blockage, and the second attempt left none (21
  markers in the area, every one also in release 1.1).

.. code-block:: text

   stubs: 107837 nets held as special wiring (37 s)
   stubs: 8 blockages from earlier attempts (37 s)
   stubs: 25 nets routed with no violation, wrote build/eco_1_2/flow/routes.json (153 s)
   merge:   eco_net_39: 1 stub wires on the net's own wire dropped, 1 wires split, 0 landing pieces
   merge:   net13114: 1 stub wires on the net's own wire dropped, 1 wires split, 0 landing pieces
   merge: 21 markers of the router's checker in 65257 0 124013 24140 (dbu), 0 of them on changed nets
   merge: no shape changed on V4, M5, V5, M6, V6, M7, V7, M8, V8, M9
   spef_check: 25 changed nets, each one piece in build/eco_1_2/flow/final.spef

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes removed
     - Shapes added
   * - M1 / V1
     - 36 / 36
     - 46 / 46
   * - M2 / V2
     - 159 / 58
     - 554 / 308
   * - M3 / V3
     - 136 / 21
     - 736 / 171
   * - M4
     - 33
     - 258
   * - V4 to M9
     - 0
     - 0

Twelve tapped nets got a stub (10 to 37 um), ten new nets and the three tie nets were routed whole. The longest new
net is INT_ENABLE bit 2's output (107 um on M2 to M4), which runs from spare_02 to the read term in spare_54 and
along the strip south of acc_a1 to spare_03. The clock stub to the new flop is 15.2 um on M2 to M4 from an M2 shape
of the axi_clk leaf clknet_3_6. runs/layout_1_2.png shows the change (`make eco12-layout-picture`): the macros in
grey, the new wiring in blue (M2), green (M3) and red (M4), vias in black and each stub's target in orange.

Cells: 1,176,408 instances before and after, fill included, none added, removed, moved, resized or swapped
(reports/final_cells.txt against reports/start_cells.txt). Chain 3 has 914 flops.

Timing
------

Both databases were timed in both modes at SS, TT and FF on their own extraction (eco/1_2/timing.tcl):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before / after (ps)
     - Hold before / after (ps)
   * - func SS
     - +10.2 / +10.1
     - +15.2 / +15.2
   * - func TT
     - +132.3 / +132.3
     - +11.5 / +11.5
   * - func FF
     - +187.0 / +187.0
     - +10.6 / +10.6
   * - shift SS
     - +4782.6 / +4785.5
     - +30.5 / +30.5
   * - shift FF
     - +4848.4 / +4849.8
     - +10.6 / +10.6

Through the used cells and the moved pins, the worst setup slack is +270.7 ps at SS and the worst hold slack +33.4
ps at FF (+49.7 at TT, +72.5 at SS), so no hold buffer was needed. The worst setup path of the block lost 0.1 ps.
No slew, load or fanout limit is missed.

Stage times of the last build: synthesis 266 s and map 34 s (earlier builds, their inputs unchanged since), route two attempts,
175 s and 185 s, each with its merge and check (46 s for the first, which found 8 markers, and 251 s for the second
with the shape count), final database, extraction and the extraction check 59 s, timing of both releases in both
modes 5 minutes side by side, GDS 21 s. build/eco_1_2/flow/logs/stage_times.txt keeps the times of every build,
failed attempts included.

Sign-off
--------

The own checks of release 1.2 all passed on the final database (make eco12-own-checks, 8 of 8): four-state,
scan shift 16 of 16 (chain 3 914 flops, 1 latch), SLVT 0%, floorplan and scan 14 of 14 items (spare_cells: 570
cells at their master, place and orientation; spare_inputs: 1083 inputs driven; 56 spare flops out of the chains
and spare_02_flop counted in chain 3), clock (core_clk skew 81.3 / 56.3 / 51.8 ps at SS / TT / FF, axi_clk 12.1 ps,
insertion 432.8 ps, SRAM clock slew 43.0 ps), netlist bench (7 and 2 cycles, irq_wait_set_cycles and
irq_wait_clear_cycles both 1), views within 5 ps of flat timing (at most 4.6 ps) and bus plan 58 of 58.

A short run, `signoff run signoff/tiber_kem_1_2.toml --only lock,equiv,rtl,frozen`, on the first database showed
that the equivalence checks match spare_02_flop to the RTL's INT_ENABLE bit 2 by function, so the flop keeps its
spare name and frozen.except names it alone (the clock tree gains it as a sink).

Three sign-off runs with `--record` were started. The first (21:51) was stopped after drc failed on the corner
spacings above. The second (22:42 to 23:50) passed every check but parasitics (eco_net_39 open), and its figures,
which the command wrote to runs/signoff.csv, were not kept. The third, `signoff run signoff/tiber_kem_1_2.toml -j 10
--record` on the database of commit 99e8ecb's scripts (00:19 to 01:28), gave:

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 372 s
   PASS  parasitics   3 of 3 items passed, 2231 s
   PASS  drc          3 of 3 items passed, 1130 s
   PASS  routing      6 of 6 items passed, 3928 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tiber_kem_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its configuration then had no [[rebuilt]] entries, because the views were being rebuilt from the same database
beside it; the committed configuration lists them, and the views' own check passed. Its figures: setup +10.1 ps at
SS, hold +15.2 / +11.5 / +10.6 ps at SS / TT / FF, port skew 38.6 ps, clock-pin slew 46.4 ps, IR drop 2.00%, power
155.3 mW, 0 router and 0 DRC violations, cells added, removed, resized and moved 0, 25 nets rerouted, both new
interrupt latencies 1. The `--release` run on the commit that carries the record has not been made, so release 1.2
is not released. r17 started that run, and the end of its session stopped it before the verdict (runs/r17.rst).

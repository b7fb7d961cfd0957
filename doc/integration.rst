Integration notes
=================

tiber-kem is delivered as one flat hard block of 325.62 x 233.01 um in ASAP7, with 1,001 signal pins on its four
edges and its supply pins on M9. It runs on core_clk at 888.9 ps (1.125 GHz) and on axi_clk at half that rate. Each
data port meets a register next to its pins. The feedthrough of the key-store DMA crosses the block from west to
east in two register stages. The neighbours on those two edges abut the block and must match its pin order.

Release 2.0 is laid out anew from the RTL (run r18, with the mend stage of run r19). Its record sign-off run gave
SIGNOFF PASS (run r19), and its release run has not yet been made (Open points). Outline, pins, power grid and
budgets are those of release 1.1, except that axil_irq now sits at x 124.044 um, one pitch east of scan_out[15]
(124.032 um in 1.1 and 1.2). The scan chains are restitched (Scan). Figures in these notes come from run r19 where
they name no run.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 30

   * - Release
     - Commit
     - Content
     - State
   * - 1.0
     - b6f6789
     - The block as specified
     - Signed off (r13)
   * - 1.1
     - 056d6cf
     - axil_irq, INT_ENABLE bits 1:0 and spare cells, by functional ECO on 1.0's database
     - Signed off (r15)
   * - 1.2
     - ced2dd2
     - INT_ENABLE bit 2 (WAIT_INDEX), by metal-only ECO on 1.1's spare cells
     - Record run passed (r16), not released
   * - 2.0
     - d3fc3b2
     - The RTL of 1.2 with the two handshake mends below, laid out anew with its own spare cells
     - Record run SIGNOFF PASS (r19), not yet released

Releases 1.0 to 1.2 carry two faults of the CONTROL handshake, which release 2.0 mends:

- After power-up the sequencer can decide a command from the register file's power-up state, which drops ld_tready
  for two cycles, when both resets are applied together. With those releases, start axi_rst_n so that it is first
  sampled low at least three core_clk edges before the first edge at which core_rst_n is sampled high.
- A CONTROL write decided in the core_clk cycle before a core reset clears the core takes effect but is answered
  SLVERR. With those releases, do not assert core_rst_n while a CONTROL write is outstanding, or read STATUS and
  ERROR after a SLVERR that came with a core reset.

Pins
----

The origin is the lower left corner of the outline. A signal pin is a rectangle 0.24 um deep from the die edge,
0.024 um wide on M4 and M5 and 0.032 um wide on M6. The pins of a row follow the order in the table at a fixed
pitch, and pin k of a row has its centre at the first position plus k times the pitch. North and south rows count
from west to east, and east and west rows from south to north. The positions were read from the routed database of
r06 and follow the pin order of the floorplan script; the LEF abstracts of r13 and r19 give the same positions,
but for axil_irq (above).

.. list-table::
   :header-rows: 1
   :widths: 12 52 7 8 21

   * - Edge
     - Ports in pin order
     - Layer
     - Pitch (um)
     - Centres (um)
   * - North
     - ld_tdata[0] to ld_tdata[127], ld_tdest[0] to ld_tdest[2], ld_tlast, ld_tvalid, ld_tready (134 pins)
     - M5
     - 0.288
     - x 99.708 to 138.012
   * - East, middle band
     - idx_tdata[0] to idx_tdata[63], idx_tdest[0] to idx_tdest[1], idx_tlast, idx_tvalid, idx_tready, res_tready,
       res_tvalid, res_tlast, res_tuser, res_tdata[0] to res_tdata[127] (201 pins)
     - M4
     - 0.192
     - y 97.308 to 135.708
   * - East, north row
     - Feedthrough exit, as in the next table (265 pins)
     - M6
     - 0.256
     - y 154.192 to 221.776
   * - West, north row
     - Feedthrough entry, as in the next table (265 pins)
     - M6
     - 0.256
     - y 154.192 to 221.776
   * - South
     - scan_in[0] to scan_in[15], scan_en, axi_rst_n, axil_awaddr[0] to [7], axil_awvalid, axil_awready,
       axil_wdata[0] to [31], axil_wstrb[0] to [3], axil_wvalid, axil_wready, axil_bresp[0] to [1], axil_bvalid,
       axil_bready, axil_araddr[0] to [7], axil_arvalid, axil_arready, axil_rdata[0] to [31], axil_rresp[0] to [1],
       axil_rvalid, axil_rready, axi_clk, core_clk, core_rst_n, scan_out[0] to scan_out[15], axil_irq (136 pins)
     - M5
     - 0.288
     - x 85.164 to 124.044

The feedthrough pins sit bit for bit at the same heights on both edges, centred on the north macro row. The DMA side
on the west edge must drive feedthrough bit k at the height given below, and the hash-engine side on the east edge
receives it at the same height. Both rows are on M6.

.. list-table::
   :header-rows: 1
   :widths: 12 26 26 36

   * - k
     - West pin (entry)
     - East pin (exit)
     - Centre y (um)
   * - 0 to 255
     - ft_in_data[k]
     - ft_out_data[k]
     - 154.192 + 0.256 k, so 154.192 to 219.472
   * - 256 to 263
     - ft_in_tag[k - 256]
     - ft_out_tag[k - 256]
     - 219.728 to 221.520
   * - 264
     - ft_in_valid
     - ft_out_valid
     - 221.776

ft_out_data, ft_out_tag and ft_out_valid carry ft_in_data, ft_in_tag and ft_in_valid of exactly two core_clk cycles
earlier. The feedthrough has no backpressure and no reset.

Power and layers
----------------

VDD and VSS each have 15 pins, which are the M9 straps of the grid. Each strap is 1.6 um wide and runs from y 0.531
to y 232.479 um, at a pitch of 21.6 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Centres x (um)
   * - VSS
     - M9
     - 15
     - 11.34 + 21.6 k, k = 0 to 14 (11.34 to 313.74)
   * - VDD
     - M9
     - 15
     - 13.34 + 21.6 k, k = 0 to 14 (13.34 to 315.74)

Below the pins the grid is an M8 mesh of the same width and pitch, joined to M5 to M7 straps and the M1 and M2
rails. The M4 supply pins of the SRAMs are strapped on M5. The drop analysis feeds each net over its M9 pins, and
the chip grid must land on all 30 of them. The specification's limit of 3% static drop is measured from those pins,
and the drop of the chip grid up to the pins adds to it.

Signals are routed on M2 to M7 and clock nets on M4 to M7, and M1 carries the cell pins and their access. With the
grid on M1, M2 and M5 to M9, the block uses all nine metal layers across its outline. You must not route over it.

The keep-outs are all inside the outline. Each macro has a 1 um halo. The macros stand about 3 um inside the north
and south edges to leave room for the port buffers. The feedthrough stages are held in two exclusive fences at the
height of the north row, x 3.0 to 11.0 um for the entry stage and x 314.62 to 322.62 um for the exit stage (y 146.01
to 230.01 um). Standard-cell rows stop 0.54 um inside the outline.

Clocks
------

Both clocks enter on the south edge at the centre channel, axi_clk at x 118.572 um and core_clk at x 118.860 um.
axi_clk is not divided inside the block. You supply it at half the rate of core_clk, with its rising edges on
alternate rising edges of core_clk. The constraints define it as a divide-by-2 generated clock of core_clk on its
pin and time the paths between the two clocks as synchronous paths. They assume coincident edges at the two pins,
with 27 ps of setup and 8 ps of hold uncertainty, and any skew between the pins comes out of the crossing paths.

The port budgets count from the mean clock arrival at the registers of the block, not from the clock pin. The chip
tree must therefore be balanced against the insertion delay below (r19, make clock-check on the final database,
mean over the registers, earliest and latest in parentheses). Inputs are timed as driven by a BUFx2_ASAP7_75t_L, clock pins included, and outputs with 5 fF.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - core_clk
     - 432.1 (402.5 to 485.8)
     - 334.0 (310.5 to 384.1)
     - 277.1 (255.5 to 325.7)
   * - axi_clk
     - 439.3 (436.4 to 442.1)
     - 324.6 (321.9 to 327.3)
     - 256.1 (253.4 to 258.7)

Resets
------

Both resets are active low and synchronous, with no synchronizer in the block, so each must be asserted and released
on its own clock. Each is registered at its entry and once more in each region. A reset first sampled low at edge E
clears the flip-flops from edge E + 2, and one last sampled low at edge R - 1 lets them run from edge R + 2. The
interface specification (Resets) gives the handshakes edge by edge.

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 50

   * - Reset
     - Clock
     - Minimum length
     - Clears
   * - core_rst_n
     - core_clk
     - 2 core_clk cycles
     - The engine, the stream interfaces, all VALID bits, BUSY, DONE, MATCH, ERROR and CYCLES. The memories keep
       their contents, but every vector must be loaded again.
   * - axi_rst_n
     - axi_clk
     - 2 axi_clk cycles
     - The register file only. A transaction in progress is dropped without a response.

After power-up, axi_rst_n must be first sampled low no later than the last core_clk edge at which core_rst_n is
sampled low, as the interface specification (Resets) states. Asserting both resets from power-on with axi_clk
running meets it.

The feedthrough has no reset. Its two stages are flushed by ft_in_valid, which the DMA must hold at 0 for at least
two core_clk cycles while it is in reset.

Scan
----

The block has two timing modes, func and shift. In func, scan_en must be 0. In shift, scan_en is 1, both clock pins
run at 10 ns in phase, and the ports have 3,000 ps of budget on each side. Scan is full, in 16 chains from
scan_in[i] to scan_out[i], with a BUFx2_ASAP7_75t_L next to each scan pin. The clock gates (ICG cells) have their
test enable on scan_en and run the gated clocks while you shift. The constraints define no capture mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops per chain (release 2.0, r18)
     - Clock
     - At scan_out
   * - 0 to 3 and 5 to 14
     - 910
     - core_clk
     - The bit shifted in
   * - 4
     - 825, the lockup latch scan_lockup_4, then 85
     - core_clk, then axi_clk
     - The bit shifted in
   * - 15
     - 909
     - core_clk
     - The inverse of the bit shifted in

The scan flip-flops (SDFH) have an inverted output only, so a chain of odd length inverts. A bit appears at scan_out
after as many shift cycles as its chain has flip-flops. The lockup latch of chain 4 is open while core_clk is low.
It passes the last core_clk bit to the axi_clk flip-flops half a cycle later, without adding a shift cycle or
inverting. The scan stage of the flow lists each chain in order in its reports.

Port budgets
------------

A budget is the part of the period that the logic outside the block may use. The functional constraints give it as
the maximum input or output delay against the mean clock arrival, at the values of the specification's limits. The
minimum delay is 0 ps at all ports, so the hold margin on your side must come from your own paths.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 8 56

   * - Interface
     - Clock
     - In (ps)
     - Out (ps)
     - Registers at the ports
   * - Load (north)
     - core_clk
     - 450
     - 450
     - The arrival registers of the load port (data, tdest, tlast, valid) and its idle flag. ld_tready is a
       register.
   * - Index (east)
     - core_clk
     - 355
     - 355
     - The beat registers of the index port (data, tdest, tlast, valid). idx_tready is a register.
   * - Result (east)
     - core_clk
     - 355
     - 355
     - res_tdata, res_tuser, res_tlast and res_tvalid are registers. res_tready goes straight to all 131 of them
       and to the two beat-accepted flags, with no input register. A ready seen only through a register would send
       each beat twice.
   * - AXI4-Lite (south)
     - axi_clk
     - 800
     - 800
     - The input registers of the register file for the address, valid, wdata[2:0] and wstrb[0] bits. bready
       and rready go straight to the bvalid and rvalid registers. The outputs that switch are registers.
   * - Feedthrough entry (west)
     - core_clk
     - 440
     -
     - The entry stage (265 flip-flops in the west fence)
   * - Feedthrough exit (east)
     - core_clk
     -
     - 440
     - The exit stage (265 flip-flops in the east fence)
   * - core_rst_n
     - core_clk
     - 450
     -
     - The entry register of the core reset
   * - scan_en, scan_in, scan_out
     - core_clk
     - 450
     - 450
     - scan_en is held at 0. scan_in and scan_out meet the first and last flip-flop of each chain through their pin
       buffers.
   * - axi_rst_n
     - axi_clk
     - 450
     -
     - The entry register of the AXI reset

The register map ignores axil_awaddr[1:0], axil_araddr[1:0], axil_wdata[31:3] and axil_wstrb[3:1], which reach no
register. axil_bresp[0] and axil_rresp[1:0] are always 0, because a write answers OKAY or SLVERR and every read
answers OKAY.

Views
-----

make views builds the hand-off views from the final database into build/views: the GDS, the LEF abstract (signal
pins on their edges and layers, obstructions on every layer, VDD and VSS on M9), Liberty models of the func mode at
SS, TT and FF, the final netlist with and without its physical-only cells, a SPEF for each corner (the kit has one
set of RC rules, so the three are the same extraction) and the SDC of each mode. Each model is written in a session
of its own corner, from the functional constraints without their driving cells. The LEF and the Liberty models of
r19 are committed under views/, and make views-update renews them after make views-check has passed.

make views-check reads each model back into OpenSTA against the functional constraints and compares its port timing
with flat timing of the block at the same corner. On r19 every port group agrees within 1.9 ps without derates. On
r18, before the mend stage moved the input buffer of ld_tdata[40] from 62 um away to its pin, that port differed by
up to 5.6 ps. Two limits of the models matter at the chip level (figures from make views-check on r19):

- The setup and hold arcs carry no on-chip variation of the block's own clock tree and input paths. With the 5%
  derates of the functional constraints, the models allow input arrivals up to 38 ps later (setup) and 37 ps earlier
  (hold) than flat timing at SS, 29 and 27 ps at TT and 25 and 22 ps at FF. Add that margin to the paths into the
  block, or time the block flat.
- Only the latest clock-to-output change is kept, so the earliest output change comes out up to 36 ps later than
  flat timing at SS, 26 ps at TT and 21 ps at FF (without derates). Hold at the chip level on paths from the block's
  outputs is optimistic by that much.

build/views/check/comparison.rst holds the full table of each corner.

Release 1.1
-----------

Release 1.1 adds the interrupt output axil_irq, the register INT_ENABLE at offset 0x14 and spare cells, as one
functional ECO on release 1.0's routed database (run r14). Everything else in these notes holds for both releases.
Placement, clock tree, outline and the pins of release 1.0 are unchanged, so a floorplan made for 1.0 takes 1.1 with
one more pin. The views of release 1.1 are views/release_1_1/tiber_kem_1_1.lef and tiber_kem_1_1_SS.lib, _TT.lib
and _FF.lib in the same folder, built by make eco-views from the ECO's final database into build/eco/views. They
sit in a folder of their own because release 1.0's configuration holds every views/tiber_kem_*.lib to release 1.0's
built models.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Release 1.1
   * - Pin
     - axil_irq, output, on the south edge on M5 with the shape of the other south pins, centre x 124.032 um, one
       pitch (0.288 um) east of scan_out[15], which stays the last pin of 1.0's order
   * - Driver
     - A BUFx2_ASAP7_75t_L next to the pin, fed from the axil_irq register on axi_clk through an inverter
   * - Budget
     - 800 ps of the axi_clk period out and 0 ps minimum in func, 3,000 ps in shift, like the other AXI4-Lite
       outputs. The Interface specification gives its latencies (section Interrupt)
   * - Register
     - INT_ENABLE, 0x14, bit 0 DONE and bit 1 ERROR, cleared by axi_rst_n
   * - Scan
     - Chain 3 takes the two INT_ENABLE flops and the axil_irq flop at its end, after its last 1.0 flop: 829 core_clk
       flops, the lockup latch and 84 axi_clk flops. At 913 flops it now inverts. The other chains are those of 1.0.
   * - Spare cells
     - 57 clusters of ten cells on a 36 x 39 um grid, inputs tied low, outputs open. eco/spares.txt lists each one
       with its place (Spare cells in the plan)

axil_irq is a level on axi_clk. Take it into the interrupt controller on axi_clk or through your own synchronizer.
It rises at the first axi_clk edge after the core cycle that sets DONE or an ERROR bit, and it needs no
acknowledgement other than the CONTROL write that clears its source.

The Liberty models of release 1.1 agree with flat timing of the ECO's database within 5 ps at SS, TT and FF
(make eco-views-check). Their limits are those of release 1.0: with the derates, the models allow input arrivals
up to 40 ps later (setup) and 39 ps earlier (hold) than flat timing at SS, and the earliest output change comes out
up to 32 ps later than flat timing at SS (build/eco/views/check/comparison.rst).

Release 1.2
-----------

Release 1.2 adds INT_ENABLE bit 2 (WAIT_INDEX) and a third source of axil_irq, as a metal-only ECO on release 1.1's
routed database (run r16). Every cell of release 1.1, fill included, is the same cell in the same place, and the
layers from V4 up keep every wire, via and fill shape, so the base layers and the upper masks of 1.1 serve 1.2.
Pins, budgets, clocks and power are those of release 1.1. The views of release 1.2 are
views/release_1_2/tiber_kem_1_2.lef and tiber_kem_1_2_SS.lib, _TT.lib and _FF.lib, built by make eco12-views into
build/eco_1_2/views.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Release 1.2
   * - Register
     - INT_ENABLE, 0x14, bit 2 WAIT_INDEX beside bits 1:0, cleared by axi_rst_n. The Interface specification gives
       the two new latencies (section Interrupt)
   * - Cells
     - 10 spare cells of release 1.1 in clusters spare_02, spare_03 and spare_54, wired on M1 to M4 with vias V1 to
       V3 (runs/r16.rst). eco/1_2/spares.txt lists the 560 spare cells that are left, for the next change
   * - Scan
     - The spare flop spare_02_flop holds INT_ENABLE bit 2 and sits in chain 3 between INT_ENABLE bits 1 and 0, so
       chain 3 has 914 flops and no longer inverts. The other chains are those of release 1.0
   * - Clock
     - The new flop is a sink of the axi_clk leaf clknet_3_6, joined by a 15.2 um stub on M2 to M4

Building
--------

Each stage of the flow runs again only when the content of its inputs changes: its scripts, the RTL and SDC that it
reads, the values it runs with (thread counts among them) and the outputs of the stages before it. Each stage
writes a stamp with these hashes in build/flow/stamps, and make flow-status shows which stages a build would run.
The views' rules go by file dates, so a build folder restored under a new checkout writes the views again. The ECO
builds of releases 1.1 and 1.2 run at commit ced2dd2 (make eco, eco-views, eco12, eco12-views there).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Build
     - Stages and times
   * - Release 2.0 (make final, make views)
     - In r18: synthesis 3.2 min, placement 6.0, scan stitching 3.3 (4 threads), the clock tree 9.1, global routing
       33, detailed routing 65, the post-route repair 77 min (12 threads), the repair stage's detailed route 51 min
       (its other parts were not timed in one piece, since its second route was run by hand), the fix stage 9.1 and
       its routes 112 min, of which about 45 went to an attempt stopped by DRT-1231 (8 threads), the final stage 7.2
       and the GDS 0.4 min, the views with make views-check 15 min. In r19 the mend stage's detailed route took
       43 min (its OpenROAD session 17 min on 2 threads), the final stage and the views as in r18. Detailed routing
       needs 37 GB and the repair, fix and mend stages 35 to 38 GB on 8 threads (runs/r18.rst, runs/r19.rst)
   * - Sign-off
     - Each full sign-off run took 81 to 135 minutes (runs/r13.rst, runs/r15.rst, runs/r16.rst, runs/r18.rst,
       runs/r19.rst), with 9 to 13 GB of memory

Figures that rest on the SRAM model
-----------------------------------

The SRAM macros are the abstract fakeram_256x128 and fakeram_256x64 of the platform, whose Liberty has a typical
view only. It serves the SS, TT and FF analyses with a 10% derate on the macros in place of 5%, so the timing of a
path into or out of a macro is an estimate at each corner (a read costs 218 ps in the typical view and 240 ps with
the derate). No port path touches a macro, and the port budgets do not rest on this model. The power of the macros
is the specification's estimate on the abstract models, 3 mW for each 256x128 and 1.5 mW for the 256x64. The power
of r19 (154.8 mW at TT on the workload of the testbench, 109.6 mW of it the macros, in the sign-off run) and the
static drop computed at that power (1.76% on VDD, 1.53% on VSS) are therefore estimates too.

Open points
-----------

Release 2.0 (commit d3fc3b2, run r19) passed the sign-off command's record run (SIGNOFF PASS, its figures in
runs/signoff.csv), and every own check passes on its final database with signoff/pending empty. It is not yet
released: the release run, which also plants faults in the own checks, runs on the commit that carries the record
and has not been run. Until then release 1.1 is the last released design, with the two handshake faults described
under Releases. The points below hold for release 2.0 as well.

Release 1.0 (commit b6f6789) is signed off by run r13: the sign-off command's release run passed in the func and
shift modes, after a make signoff from an empty build folder whose own checks all passed, and signoff/pending is
empty. The points below are not closed by that sign-off:

- The timing of paths into and out of the SRAM macros, the power and the static IR drop rest on the typical-only
  abstract SRAM model (Figures that rest on the SRAM model).
- The Liberty models carry no on-chip variation of the block's own paths and keep only the latest clock-to-output
  change (Views).
- Abutment with the west and east neighbours has not been checked against their layouts, which are not part of
  this repository.
- The kit has no LVS deck and no antenna rules: the sign-off command traced the GDS's metal and vias to the cells'
  pins without extracting devices, and judged no antenna rule.

Release 1.1 (commit 056d6cf) is built by run r14 and signed off by run r15: in one make signoff, the sign-off
command's release runs of the ECO's configuration and of release 1.0's passed in the func and shift modes, frozen
included for the ECO, and both releases' own checks all passed on their final databases. The points above hold for it too. Beyond them, its views were measured against flat timing of the ECO's
database only (Release 1.1), and the spare cells have not yet served a metal-only change, so their reach (39.4 um of
routed wire at most) is a measure of distance, not of a routed change.

Release 1.2 is built by run r16 but not released: its `--record` sign-off run passed (runs/r16.rst), and the
`--release` run on commit ced2dd2 passed 17 checks before the end of its session stopped it (runs/r17.rst). One
make signoff of all three releases together has not passed as a whole. The points above hold for it too. Beyond them, the record run ran without the [[rebuilt]] entries of the
1.2 views, which were rebuilt beside it; the router does not check corner spacing against held wiring, so the
route stage relies on the router's own checker over the area of the change and on blockages, and the sign-off drc
sampled 159 of the die's 792 windows.

Bus plan
========

Most data in tiber-kem moves on wide buses between the two SRAM rows, the middle band and the east region.
Sixteen banks feed the two products: the twelve dense copies (h, u and s) through the eight lanes, and the four
accumulators as the products' sources. v is the first source of product A. The load interface writes every loaded
vector into its banks, the RM decoder and the compare read the accumulators, the index and result buses
run to the east edge, and the 265-bit feedthrough crosses the block from the west edge to the east edge. Each bus
is a chain of registers, and each hop from one register to the next is a stage that must close in one core_clk
cycle.

Buses
-----

The table gives every long bus of run r19 with its width, its registers from end to end, the layers that carry
most of its routed wire, and the worst setup slack of each stage at SS in the func mode, on extracted parasitics
with 5% OCV. The first and last registers of a chain are its ends, and those between are its stations.

.. csv-table:: Long buses of run r19
   :header: "Bus", "Width", "Registers from end to end", "Layers", "Stage slack at SS (ps)"
   :widths: 10, 6, 62, 8, 14

   "Lane A0", 128, "``g_lane[0].u_bank_{h,u}.rdata > u_product_a.g_lane[0].u_lane.station > u_product_a.g_lane[0].u_lane.word``", "M2-M4", "430, 316"
   "Lane A1", 128, "``g_lane[1].u_bank_{h,u}.rdata > u_product_a.g_lane[1].u_lane.station > u_product_a.g_lane[1].u_lane.word``", "M2-M4", "500, 256"
   "Lane A2", 128, "``g_lane[2].u_bank_{h,u}.rdata > u_product_a.g_lane[2].u_lane.station > u_product_a.g_lane[2].u_lane.word``", "M2-M4", "480, 351"
   "Lane A3", 128, "``g_lane[3].u_bank_{h,u}.rdata > u_product_a.g_lane[3].u_lane.station > u_product_a.g_lane[3].u_lane.word``", "M2-M4", "461, 323"
   "Lane B0", 128, "``g_lane[0].u_bank_s.rdata > u_product_b.g_lane[0].u_lane.station > u_product_b.g_lane[0].u_lane.word``", "M3-M6", "398, 145"
   "Lane B1", 128, "``g_lane[1].u_bank_s.rdata > u_product_b.g_lane[1].u_lane.station > u_product_b.g_lane[1].u_lane.word``", "M3-M6", "461, 57"
   "Lane B2", 128, "``g_lane[2].u_bank_s.rdata > u_product_b.g_lane[2].u_lane.station > u_product_b.g_lane[2].u_lane.word``", "M2-M4", "454, 355"
   "Lane B3", 128, "``g_lane[3].u_bank_s.rdata > u_product_b.g_lane[3].u_lane.station > u_product_b.g_lane[3].u_lane.word``", "M2-M4", "497, 222"
   "Source A", 128, "``u_bank_v.rdata, acc_a{0-1}_rdata > u_product_a.source_station > u_product_a.source_aligned``", "M3-M6", "261, 649"
   "Source B", 128, "``acc_b{0-1}_rdata > u_product_b.source_station > u_product_b.source_aligned``", "M3-M5", "371, 479"
   "Accumulator A", 128, "``u_product_a.g_lane[{0-3}].u_lane.word, u_product_a.source_aligned > u_product_a.sum > u_bank_acc_a{0-1}.bank_wdata > u_bank_acc_a{0-1}.g_sram.u_sram.u_macro``", "M3-M6", "493, 503, 484"
   "Accumulator B", 128, "``u_product_b.g_lane[{0-3}].u_lane.word, u_product_b.source_aligned > u_product_b.sum > u_bank_acc_b{0-1}.bank_wdata > u_bank_acc_b{0-1}.g_sram.u_sram.u_macro``", "M3-M6", "364, 378, 604"
   "Load write", 128, "``g_lane[0].u_bank_h.req_wdata > g_lane[0].u_bank_{h,u,s}.bank_wdata, u_bank_v.bank_wdata > g_lane[{0-3}].u_bank_{h,u,s}.g_sram.u_sram.u_macro, u_bank_v.g_sram.u_sram.u_macro``", "M3-M6", "434, 122"
   "Decoder read", 128, "``acc_a{0-1}_rdata > u_rm_decoder.ones``", "M3-M7", "362"
   "Compare read", 128, "``acc_a{0-1}_rdata, g_lane[0].u_bank_u.rdata, acc_b{0-1}_rdata, u_bank_v.rdata > u_compare.partial_u, u_compare.partial_v``", "M3-M6", "256"
   "Index write", 64, "``idx_tdata (port) > u_index_if.beat_data > index_idx_wdata > u_bank_idx.bank_wdata > u_bank_idx.g_sram.u_sram.u_macro``", "M2-M4", "207, 672, 638, 501"
   "Index read", 60, "``idx_rdata > u_ctrl.staged_index > pass_index > g_lane[{0-3}].u_bank_{h,u,s}.bank_addr``", "M2-M5", "160, 631, 264"
   "Result", 128, "``message > res_tdata > res_tdata (port)``", "M2-M4", "542, 377"
   "Feedthrough", 265, "``ft_in_{data,tag,valid} (port) > u_feedthrough.entry_{data,tag,valid} > ft_out_{data,tag,valid} > ft_out_{data,tag,valid} (port)``", "M5-M7", "91, 323, 291"

The names are those of the routed netlist. Braces expand as in a shell, ``{0-3}`` to 0 through 3 and ``{h,u}`` to
each name in turn, and "(port)" marks block pins. A stage's figure is the worst over all its bits, in the order of
the chain. Synthesis names some registers after the net that they drive, so the load interface's write-data
register appears as ``g_lane[0].u_bank_h.req_wdata`` and the index interface's as ``index_idx_wdata``. It has also
merged the bank write registers of the four copies of each vector into one, so ``g_lane[0].u_bank_h.bank_wdata``
drives all four h macros across the north row, and the far copy (h0) sets the load write bus's second stage (80 ps
in r08, 191 ps in r09, 166 ps in r12, 163 ps in r13). A lane
of product A ORs the output registers of its h and u banks into one station, since only one copy reads in a pass.
The funnel's low bits come from its window registers, which follow the station, so not every bit of a funnel
register is fed by the station.

Farthest bank
-------------

The pass schedule fixes the path from a lane's read address to the accumulator write at 7 cycles and gives every
lane a station after its bank output register (stage 3). Only the farthest bank needs it for its wire, and the
other lanes keep it so that every bank has the same latency. Counted from macro centre to accumulator macro centre,
u3 is the farthest bank, about 270 um from acc_a0 and acc_a1 on average, with h3 next at 240 um. Both feed lane A3.
In r06 (not looked at again in r08) the placer kept lane A3's station
(``u_product_a.g_lane[3].u_lane.station``) at the foot of the h3/u3 pair, next to the bank output registers, so
the station does not split the wire. The funnel stage carries the wire from
the pair toward product A's XOR point instead, and both stages of lane A3 keep more than 260 ps. The longest lane
wires are in product B. The funnel registers of lanes B0 and B1 sit 90 to 140 um east of their stations, toward
product B's XOR point, so their funnel stages (136 and 119 ps in r13, 140 and 111 ps in r12) are the tightest lane
stages, and in r08 the placer had spread the station of B0 along that wire (not looked at again in r09).

Layers
------

Signals route on M2 to M7 under the M8 and M9 grid, and the macros of both rows block M1 to M4. The plan gives a
layer to one bus only. The feedthrough runs on M6 over the north row, with its repeaters in the channels, so it does
not compete with the bank buses in the middle band. flow/bus_layers.tcl holds it there. The global router takes one
layer range for every signal net, so the script routes the feedthrough's wires between its two stages again, with
the range narrowed to M5 to M7, in an incremental pass right after the first global routing, and stops on
overflow. In r08 this took the feedthrough from 77% of its wire on M5 to M7 (r06, routed before the step) to 90%,
75% of it on M6, and in r09, r12 and r13 to 88%, 71% on M6. The other buses are left to the router, and their Layers column gives the range that carries most
of their wire.

Check
-----

``make bus-plan-check`` holds this table to the routed database. It reads ``$(FLOW_OUT)/final.odb`` and the SS
timing of the final netlist on ``$(FLOW_OUT)/final.spef`` (FLOW_OUT is build/flow unless you set it, and
BUS_PLAN_ODB and BUS_PLAN_SPEF name other files). It fails when a listed register, macro or port is missing, when
a station's bit count is not a whole number of bus widths, when a station bit is not fed from the registers
before it, when a bus wire has no parasitics, when less than 70% of a bus's routed length lies on its stated
layers, or when a stage's slack differs from the table by more than 10 ps. Its log
(build/checks/bus_plan_check.log) prints every measured figure in the table's order, and ``make bus-plan-table
RUN=rNN`` renews the slack column and the run's name from it; stations and layers are renewed by hand. make signoff runs it with the other checks of the routed design, and while it fails it stands in
signoff/pending.

The figures come from run r19 (the slack column was renewed from the check's log on its database, by
checks/bus_plan_table.py). On r06 the flow's extraction (final.spef) and the sign-off command's SS extraction gave
the same stage slacks.

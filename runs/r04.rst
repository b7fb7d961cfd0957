r04: the current RTL to global route
====================================

The RTL of commit 16bb9c0 (port handshakes on the reset's entry stage) was taken from synthesis through global
routing with the flow of commit 392142a.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
     - Utilization
   * - Placement
     - +53.4
     - 
     - 
     - 50%
   * - With scan flops, 16 chains stitched
     - +38.3
     - 
     - 
     - 51.8%
   * - Clock tree, repaired
     - +17.1
     - +6.9 / +4.7
     - 103,901
     - 53.3%
   * - Global route, repaired
     - +0.4
     - +4.0 / -6.6
     - 105,024
     - 53.5%

Against r03 the placement gained about 30 ps and the global route about 80 ps of setup slack, on the same flow
settings. The hold repair at global route left -6.6 ps (TNS -12.9 ps) at the fast corner. Global routing had no
overflow, so the run met the flow's condition for detailed routing. The clock-pin slew and the port-register spread
of r03's tree were not re-measured in this record.

Detailed routing then finished with no violation (1,051 mm of wire, 1.18 million vias), and the final stage
filled the rows, extracted parasitics with the platform's RCX rules and streamed the GDS. No repair runs after
detailed routing yet, and the extracted timing misses:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - SS
     - -19.9 / -580
     - -29.1 / -1,171
   * - FF
     - +173.8 / 0
     - -26.5 / -2,325
   * - TT
     - +122.4 / 0
     - -27.9 / -1,451

The misses come from clock skew, which the estimate at the clock tree understated:

.. list-table::
   :header-rows: 1

   * - core_clk, SS / FF / TT
     - At the clock tree (estimated wires)
     - After routing (extracted)
   * - Mean insertion (ps)
     - 520 / 304 / 383
     - 531 / 314 / 393
   * - Skew (ps)
     - 159 / 92 / 116
     - 229 / 141 / 173
   * - Port registers outside 44 ps of the mean (of 898)
     - 5 / 4 / 5
     - 388 / 20 / 58
   * - Worst clock-pin slew at TT (ps)
     - 77
     - 110

The worst paths are the sparse add into the write data of acc_a0, res_tready into res_tdata, and bank s read data
into lane 3 of product B. The next run needs a post-route repair stage on the extracted parasitics, the port-register
balancing redone on routed clock wires, and repeaters on the SRAM clock branches. The same flow run twice gave the
same figures.

Sign-off run
------------

The sign-off command then ran every check on this database in both modes (`signoff run`, 8 cores, 79 minutes),
after scan was listed as inserted at layout and the lockup latch as an allowed latch. The verdict was SIGNOFF FAIL,
with 22 checks passing, among them equiv, rtl, lvs, drc, routing, placement, grid, crossings, sdc, constrained,
exceptions, coverage (99.4% of lines, 98.8% of branches) and mutants. The failures:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - gatesim
     - every run failed from two of the random starts at edge 1, before reset had acted: the bench followed a result
       handshake from the power-up state of res_tvalid. The bench now follows handshakes only once the reset has
       acted, and gatesim then passed 20 of 20 on the same netlists.
   * - structure
     - 36 unread register-file inputs and 3 constant response bits, all as the register map has them; now listed
       under [[allow]] with their reasons.
   * - slack
     - setup -37.1 ps at SS (res_tready to res_tdata[124]), hold -29.1 / -27.9 / -26.5 ps at SS / TT / FF
       (bank s read data of lane 3 into the lane's station), in func and in shift.
   * - clocks
     - port registers up to 124.5 ps from the mean at SS (388 of 898 over 44.4 ps), 59 over at TT and 20 at FF;
       clock-pin slew 69.8 ps at TT (33 pins over 60 ps).
   * - electrical
     - 1,018 pins over the 320 ps slew limit at SS, most of them loads of select nets such as one BUFx10 that drives
       100 gates (393 ps); one output at 24.2 fF against 23.0 fF.
   * - ir
     - static drop 5.04% on VDD (35.3 mV at a clock buffer of product A) and 3.84% on VSS, against 3%, with the
       block's 15 M9 straps of each net as ideal supplies.
   * - record
     - runs/signoff.csv did not exist yet.

The setup figure is 17 ps worse than the flow's own final report, because the sign-off command picks the port
budgets' reference registers on the extracted wires, and the final stage picked them on estimated ones.

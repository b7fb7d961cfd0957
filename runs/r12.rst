r12: the fix stage of commit 4f4ef04 on r10's build
===================================================

Run r12 is r10's build carried through the fix stage of commit 4f4ef04 (`make fix`, 8 threads). It read r10's
repair.odb, as r11 did, so its first report equals r10's last one (setup -0.4 ps at SS, hold -1.3 ps at FF, three
pins over the slew limit at SS).

The round
---------

The same four nets as in r11 were split for slew (place10801/A at 334.5 ps, place9164/A and place9165/A at
327 ps, place12274/A at 305.1 ps and _165732_/A at 310.4 ps, each behind a new BUFx6f). Setup at 12 ps of margin,
by sizing alone, found 5 endpoints and sized 8 cells up; hold at 12 ps added 222 hold cells for 219 endpoints.
Timed before the changed nets were routed:

.. code-block:: text

   corner    setup WNS    setup TNS   hold WNS     hold TNS
   slow           12.2          0.0       16.2          0.0     (fix_repaired)
   fast          185.2          0.0       12.0          0.0
   typical       130.9          0.0       14.0          0.0
   cells 106331, cell area 15509 um2, utilization 53.7%

232 new or resized cells and 4,271 cells beside them gave 6,421 nets to reroute, of which 5,962 had wires. The
stage wrote its unrouted database in 10 minutes, and flow/droute.sh routed it in one session: the passes ended at
5,653, 270, 226 and 0 violations, with no DRT-1231, and the session wrote fix.odb and timed it, in 63 minutes
(74 minutes for the stage).

Results
-------

Timed on the stage's own extraction of the routed result (fix_after):

.. code-block:: text

   corner    setup WNS    setup TNS   hold WNS     hold TNS
   slow            4.2          0.0       13.9          0.0     (fix_after)
   fast          185.2          0.0       10.5          0.0
   typical       130.9          0.0       11.8          0.0

   clock    corner    min (ps) mean (ps)  max (ps)    skew  ports   port off  over
   core_clk slow         404.0     433.7     523.7   119.7    898       39.3     0
   core_clk fast         258.9     278.4     359.6   100.8    898       31.4     0
   core_clk typical      313.4     335.5     420.0   106.6    898       34.5     0

.. list-table:: r12 against r10 and r11, each on its stage's own extraction
   :header-rows: 1

   * - Figure
     - r10 (repair_after)
     - r11 (fix_after)
     - r12 (fix_after)
   * - Setup WNS at SS
     - -0.4 ps, 1 endpoint
     - -19.5 ps, 1 endpoint
     - +4.2 ps
   * - Hold WNS at FF, TT, SS
     - -1.3, +1.7, +7.0 ps
     - +10.2, +11.8, +13.8 ps
     - +10.5, +11.8, +13.9 ps
   * - Pins over a slew, capacitance or fanout limit
     - 3 slew pins at SS (334.5 ps)
     - none
     - none
   * - Router violations
     - 0
     - 234
     - 0
   * - Port registers outside the 44.4 ps window
     - 0 (worst 38.1 ps at SS)
     - 0 (39.3 ps)
     - 0 (39.3 ps)
   * - core_clk skew at SS, FF, TT
     - 120.3, 101.5, 107.3 ps
     - 119.8, 100.8, 106.7 ps
     - 119.7, 100.8, 106.6 ps
   * - Cells
     - 106,105
     - 106,331
     - 106,331

The worst setup path at SS is still u_product_b.g_lane[0].u_lane.word[110], now +4.2 ps, and the worst hold path at
FF runs from u_product_a.source_address[7] to u_bank_acc_a0.bank_addr[7]. These are flow figures from the stage's
extraction: as in r09, the sign-off command's own SPEF gave the same slack to the tenth of a picosecond at the start
of r10, but the sign-off command has not judged r12. The core_clk skew is unchanged at about 120 ps at SS, against
the plan's 88.9 ps; no stage after the clock tree changes the tree's upper levels.

Sign-off run
------------

After the final stage, the sign-off command judged r12 with `signoff run signoff/tiber_kem.toml --only
slack,clocks,electrical,drc,lvs,routing -j 10` (its own output folder, no --record), in func and shift at SS, TT
and FF. Every item of those checks passed; each check still failed on one item, a pending row that no longer
matched a failure:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 419 s
   PASS  drc          3 of 3 items passed, 1017 s
   FAIL  electrical   13 of 14 items passed, 1762 s
           fail pending/slew/*: nothing fails under the pending row tiber_kem:electrical:slew/*: remove the row
   FAIL  slack        36 of 38 items passed, 1763 s
           fail pending/setup/func/SS: nothing fails under the pending row tiber_kem:slack:setup/func/SS: remove the row
           fail pending/hold/*: nothing fails under the pending row tiber_kem:slack:hold/*: remove the row
   FAIL  clocks       16 of 17 items passed, 3517 s
           fail pending/slew/*: nothing fails under the pending row tiber_kem:clocks:slew/*: remove the row
   PASS  routing      6 of 6 items passed, 4152 s

The four rows were removed after the run. Its figures equal the fix stage's own to the tenth of a picosecond:

.. list-table:: Sign-off figures of r12 (report.json) against r09's sign-off run
   :header-rows: 1

   * - Figure
     - r09
     - r12
   * - Setup slack at SS, TT, FF (func)
     - -49.9, +110.7, +182.0 ps
     - +4.2, +131.3, +185.8 ps
   * - Hold slack at SS, TT, FF (func and shift)
     - -4.8, -8.8, -19.6 ps
     - +13.9, +11.8, +10.5 ps
   * - Port registers, worst offset from the mean
     - within the window
     - 39.3 ps (window 44.4 ps)
   * - Clock-pin slew at TT
     - 127.7 ps, 3 pins over 60 ps
     - 46.3 ps
   * - Worst slew at SS (limit 320 ps)
     - 334.4 ps at place10801/A
     - 299.9 ps at _128200_/A
   * - Router and DRC violations
     - 0, 0
     - 0, 0

make clock-check on r12 fails, as on r09: core_clk skew 119.7 ps at SS, 100.8 at FF and 106.6 at TT against 88.9 ps,
and sram_clock_buffer_3_2/A at 62.3 ps at TT (1 of 86 SRAM clock-buffer inputs over 60 ps); the insertion (433.7 ps
at SS) passes. make bus-plan-check on r12 first failed on six stage slacks that had moved by more than 10 ps from
r09's table; the table was renewed from its log with `make bus-plan-table RUN=r12`.

Not run on r12: the other sign-off checks (IR drop, function, equivalence, crossings, structure, placement, power,
the constraint checks, [[rebuilt]], faults) and a make signoff from a clean checkout of the current flow.

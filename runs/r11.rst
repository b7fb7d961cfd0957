r11: a first last-fix round on r10's extracted wires
===================================================

Run r11 is r10's build carried one stage further, by a first version of the fix stage (flow/fix.tcl) that was not
committed in that form. It read r10's repair.odb and ran on 8 threads. Its script differed from the fix stage of
commit 4f4ef04 in two places, each changed after this run at the cause it showed: setup was repaired with every
move of repair_timing (sizing, pin swaps, buffering, cloning, buffer removal), and detailed routing ran in the
stage's own session, first without and then with one retry after DRT-1231 in that session. The final stage, the
views and the sign-off command were not run on r11.

What r10 left
-------------

The stage's first report, on its own extraction of r10's routed database, equals r10's last one (setup -0.4 ps at
SS, hold -1.3 ps at FF). A probe session on the same database and SPEF (not committed) read the rest:

- No register clock pin is over 50 ps at TT, the three that r10 gave their own clock buffer included (the probe
  listed every clock sink over 50 ps; only tree buffers, the three new buffers' inputs at 96 to 103 ps and one SRAM
  clock-buffer input were on it). The sign-off's clock-pin slew item was not run. One SRAM clock-buffer input is still over 60 ps
  at TT (sram_clock_buffer_3_2/A, 73.5 ps; r09 71.9 ps), behind the driver that r10 sized up; that item belongs to
  the own clock check only.
- The three pins over the slew limit at SS are the far ends of long routed nets from weak drivers: place10801/A
  (334.5 ps) is 102 um from a BUFx5 on a net of 252 um of wire with 56 fF, and place9164/A and place9165/A (327 ps)
  are 106 um from a BUFx3 on 191 um of wire with 41 fF. repair_design had timed its own changes on these nets
  without wires (EST-0027 in the repair's log), so it left them.
- The hold misses at FF are product B lane 1 station registers (station[25]/SI at -1.3 ps, launched by
  g_lane[1].u_bank_s.rdata[6]), with no hold cell on their paths; the setup miss at SS is
  u_product_b.g_lane[0].u_lane.word[110] (-0.4 ps).

The round
---------

Four nets had input pins over 304 ps of slew (95% of the limit) and each was split by a BUFx6f halfway between its
driver and its far loads:

.. code-block:: text

   fix: net12275 (place12274/A 305.1) split by slew_buffer21719 at 139.7 180.9 um, 1 of 1 loads behind it, farthest 113.2 um
   fix: net10802 (place10801/A 334.5) split by slew_buffer21720 at 145.6 188.3 um, 1 of 2 loads behind it, farthest 101.9 um
   fix: net9166 (place9164/A 327.1, place9165/A 326.9) split by slew_buffer21721 at 147.6 73.8 um, 2 of 2 loads behind it, farthest 107.4 um
   fix: _010590_ (_165732_/A 310.4) split by slew_buffer21722 at 175.2 70.2 um, 1 of 2 loads behind it, farthest 43.2 um

Setup at 12 ps of margin found 5 endpoints and resized 4 cells and swapped the inputs of 2; hold at 12 ps found 219
endpoints and added 222 hold cells. Timed before the changed nets were routed:

.. code-block:: text

   corner    setup WNS    setup TNS   hold WNS     hold TNS
   slow           13.9          0.0       16.2          0.0     (fix_repaired)
   fast          185.2          0.0       12.0          0.0
   typical       130.9          0.0       14.0          0.0
   cells 106331, cell area 15509 um2, utilization 53.7%

229 new or resized cells, 4,177 cells beside them and 6,265 nets to reroute; 5,814 nets were unrouted.

Detailed routing
----------------

The first attempt ended its first two passes at 5,410 and 256 violations and stopped 70% into the third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_product_a.g_lane\[2\].u_lane.window_middle\[64\]$_DFF_P_/SE does not have access point

The pin access step had found an access point for every pin (stdCellPinNoAp = 0). The stage stopped there after
67 minutes. A second run of the stage then caught the error, unrouted the five nets of that register and called
detailed_route again in the same session. That route ran to its end, but from its first pass (5,651 violations) it
settled at 234 and kept them through every later pass: 145 metal spacing, 48 end-of-line keep-out, 24 shorts, 13 cut
spacing and 4 end-of-line spacing, many of them between wires that the stage had not touched (the core_clk trunk
against VSS, for example). The likely cause, not proven, is the one met in r10's third trial: the failed route had
already changed the wires in memory that the second route then read. The whole stage took 129 minutes.

Results
-------

Timed on the stage's own extraction of the routed result (fix_after):

.. code-block:: text

   corner    setup WNS    setup TNS   hold WNS     hold TNS
   slow          -19.5        -19.5       13.8          0.0     (fix_after)
   fast          185.4          0.0       10.2          0.0
   typical       131.1          0.0       11.8          0.0

   clock    corner    min (ps) mean (ps)  max (ps)    skew  ports   port off  over
   core_clk slow         403.9     433.7     523.7   119.8    898       39.3     0
   core_clk fast         258.9     278.4     359.6   100.8    898       31.4     0
   core_clk typical      313.3     335.4     420.0   106.7    898       34.5     0

Against r10: hold at FF from -1.3 to +10.2 ps, at TT from +1.7 to +11.8 and at SS from +7.0 to +13.8; no pin over the
slew, capacitance or fanout limits (the electrical report is empty; r10 had 3 slew pins); every port register within
its window (worst 39.3 ps at SS). Setup at SS went from -0.4 to -19.5 ps on the same endpoint,
u_product_b.g_lane[0].u_lane.word[110]: the path now runs through input A2 of _125381_ (AOI211x1), one of the two
pin swaps, whose output slew rose from 116 to 125 ps and its delay from 76 to 92 ps once the swapped nets were
routed. 234 router violations remain, so the result can't be signed off.

Changed after r11
-----------------

- Setup is mended by sizing alone (repair_timing -skip_pin_swap -skip_buffering -skip_gate_cloning
  -skip_buffer_removal), which keeps every net and its extracted wires.
- The fix stage writes its unrouted database and flow/droute.sh routes it in a session of its own
  (flow/droute.tcl), which also writes fix.odb and times it. After DRT-1231 it starts a new session from the same
  unrouted database with the signal nets of the pin's cell unrouted as well, at most three attempts in all.

Not run on r11: the final stage, the views, the own checks and the sign-off command. signoff/pending still holds
r09's sign-off figures.

Design review
=============

The plan was read against the requirements by reviewers who had no part in writing it. They worked concrete cases
through it and reported only faults that they could show. A second reading of the plan added cases SR-1 to SR-4.
Each row gives the failing case, its severity, the fix now in the design and the test or run that covers it. Bench
runs are named by their plusargs (for example ``+test=errors``).

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Symbols fed to Horner's rule lowest degree first give the syndromes of the mirrored word. A single symbol
       error at position 3 is "corrected" at 42, and one at 40 lands in parity and stays. Honest ciphertexts have
       zero syndromes either way.
     - serious
     - The RM decoder delivers symbols 45 down to 0, and the plan states the order.
     - ``+test=errors``: one forced symbol error at 3, one at 40, 15 errors, and 16 errors (decoding failure).
   * - DR-2
     - Every lane takes a slot each pass, so the padding slot of r2 (slot 75) and of y (slots 66 to 71) is
       multiplied in. With padding 0 every valid ciphertext returns match 0. y needs 18 index words.
     - serious
     - Each lane has a valid flag from the fixed weight. An idle lane still reads and delivers zero. y takes 18
       words.
     - ``+test=padding``: random nonzero padding in y, r1, r2 and e, match 1; and padding above 17,668 in every
       padding slot (17,669 in y slot 66 and in slot 75 of r1, r2 and e), so y stays valid, no range error is set
       and match is 1.
   * - DR-3
     - A Hadamard transform of bit sums leaves 192 in the first coefficient, so index 0 wins every symbol.
     - serious
     - Bits are mapped to +1 and -1 before the copies are summed. The sign rule for bit 7 and the lowest-index tie
       rule are specified.
     - Reference model checks, and ``+test=padding``: tie case (m' depends on the tie rule) and noisy case.
   * - DR-4
     - A unit behind a closed clock gate keeps its power-up state through a synchronous reset, so the first
       decapsulation is wrong and control outputs are unknown.
     - serious
     - A gate's enable is its phase enable or the unit's reset. The minimum reset length counts the gate latch.
     - ``+test=resets`` and ``+test=phases`` at the minimum length, from random traffic. The four-state
       Icarus simulation of the RTL (make four-state). Gate-level simulation from random and all-ones starts is
       not run yet.
   * - DR-5
     - Ports take transfers while the logic behind them is in reset: a START during a core reset is lost, a done
       event is lost in a register-file reset, and a core reset drops feedthrough beats.
     - serious
     - CONTROL writes get SLVERR while the core is in reset. DONE and ERROR are held in the core. Streams hold
       tready and tvalid at 0 in reset. The feedthrough has no reset.
     - ``+test=resets`` and ``+test=phases``: each reset alone in mid-traffic with the feedthrough busy, both
       together in every phase, at every cycle of a START write, and an access at the first edge each port allows
       after each reset.
   * - DR-6
     - At 50% utilization two 84 um macro rows and a 50 um band fill the whole height, leaving no room for edge pins,
       halos or the load interface.
     - serious
     - The rows sit about 3 um inside the die edges and the band takes the rest (at least 40 um). The load
       interface and the register file sit in the band, reached through channels.
     - The floorplan stage and the CI floorplan check.
   * - DR-7
     - core_rst_n as a 450 ps port path reaches flops 330 um away, and every flop it clears counts as a port
       register.
     - serious
     - Each reset is registered at its entry and once more per region. Every data input is registered next to its
       pins.
     - Placed timing at SS, and the clocks check of the first full run.
   * - DR-8
     - A position of 17,669 or more makes a lane read words that were never written, and an r1 position of 20,000
       flips a word outside the compare.
     - moderate
     - Positions are checked at the interfaces. A bad y is refused at START. A bad support forces match 0 in full
       time and is treated as padding.
     - ``+test=range``: 17,668, 17,669, 17,792 and 32,767.
   * - DR-9
     - After a core reset in mid-vector the fabric resumes at beat 71 and the row counter restarts at 0, so h is
       misframed. An early or missing tlast has the same effect.
     - moderate
     - tlast must come exactly on the last beat, or the vector is invalid with a sticky error and START is refused.
     - ``+test=framing``: mid-vector reset, early and missing tlast on both stream inputs.
   * - DR-10
     - Scaling the multiply by 4 / LANES ignores the ceilings of 66 / LANES and 75 / LANES. At 3 lanes the total is
       8,365 cycles.
     - moderate
     - The plan states the pass counts and totals at 3 to 6 lanes. 8,000 cycles holds at 4 lanes.
     - ``+test=workload``: the decap_cycles figure at the chosen lane count.
   * - DR-11
     - The macro read was given as 240 ps with the derate's figure swapped.
     - minor
     - 218 ps typical, 240 ps with the 10% derate.
     - None needed.
   * - SR-1
     - Loading the next ciphertext during a run changes u0 under the compare and gives a false mismatch. 50 beats of
       a new u followed by START run u·y on a mixture of two ciphertexts.
     - serious
     - ld_tready is 0 from START until the match beat. The first beat of a vector clears its VALID bit, and START is
       decided against the VALID bits in one core cycle.
     - ``+test=ports`` (SR-1): a new u streamed during a decapsulation, and START after 50 beats of a new u.
   * - SR-2
     - After a core reset in mid-r1, the rest of the aborted run's r2 and e are taken as the next run's supports.
     - serious
     - Outside WAIT, idx_tready is 1 and every beat is discarded. The received flags are cleared when the m' beat is
       taken.
     - ``+test=resets`` (SR-2) and ``+test=framing``: index beats outside WAIT, and a core reset after five beats
       of r1.
   * - SR-3
     - Dropping beats until the next tlast after an early tlast discards the whole next vector and hangs the engine.
       After reset the first vector is discarded the same way.
     - serious
     - An early tlast ends its vector, which counts as received. After reset the ports count from beat zero. Only an
       overlong vector drops beats up to its tlast.
     - ``+test=ports`` (SR-3): r2 with tlast on beat 18 followed by a good e. ``+test=resets``: the first vectors
       after a reset, with no dummy packet.
   * - SR-4
     - The register file takes the done event and acknowledges it. A register-file reset before software reads
       STATUS then loses it.
     - serious
     - DONE and ERROR are held in the core until software clears them by a CONTROL write. The register file only
       shows their level.
     - ``+test=resets`` (SR-4): a register-file reset after DONE, before STATUS is read.

Checked in the same passes and found to close: the three-word rotation window at every position 0 to 17,668 (at
most 140 reads and no bubble), single-port use of every bank in every phase, the macro area and pin counts per edge,
channel track counts, the stage delays of the 7-cycle path, the feedthrough, the solver update and the transform
stage, the cycle budget at 4 lanes, and IR drop with supply pins on M9. The band's horizontal tracks near the north
row's centre close with little margin, so the running-sum XOR of the lanes is kept as the fallback.

Release 1.1: interrupt and spare cells
--------------------------------------

The interrupt output, the INT_ENABLE register and the spare cells of release 1.1 are made as one functional ECO on
release 1.0's routed database. The change was read against the requirements, the register map, the register file's
RTL, the constraints, the sign-off configuration and the locked limits. Rows C-1 to C-6 are the faults that this
reading found. Rows C-7 to C-12 are the cases that such a change breaks, each with the bench run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - Three new axi_clk flops in chain 3 make it 3 longer than the other chains, against the floorplan and scan
       check's limit of one flop. Spare flops with tied SE and SI are scan cells outside any chain, so the check's
       counts of scan flops and chain members fail.
     - serious
     - The ECO writes its own chain reports, and its checks hold it to its own chain lengths (chain 3 plus the new
       flops) and leave the spare flops out by name, with the reason.
     - make eco-floorplan-check and make eco-scan-shift on the ECO's final database.
   * - C-2
     - A pin placed between two AXI4-Lite pins gives a start pin a new neighbour, so the frozen check's pin order
       fails.
     - serious
     - axil_irq is placed after the last pin of the south edge's order.
     - Sign-off frozen check of the ECO (pin_order).
   * - C-3
     - 800 ps of output delay in shift is below the locked 3,000 ps of every port in shift, so the constraint check
       fails.
     - serious
     - axil_irq has 800 ps in func only and 3,000 ps in shift, like the other AXI4-Lite outputs.
     - Sign-off sdc check of the ECO in shift.
   * - C-4
     - Views of 1.1 committed over those of 1.0 break 1.0's rebuilt check, and one views folder serves one
       database only.
     - serious
     - The 1.1 views are built into a folder of their own, committed under their own names in a folder of their
       own (views/release_1_1) and held by the ECO's configuration only. Committed first beside release 1.0's views
       as views/tiber_kem_1_1_*.lib, they matched release 1.0's pattern views/tiber_kem_*.lib, and release 1.0's
       rebuilt check failed (run r15) until they were moved.
     - Sign-off rebuilt check of both configurations (run r15, release runs of both on commit 056d6cf).
   * - C-5
     - A clearing CONTROL write and an INT_ENABLE write drop axil_irq in different cycles, so one latency figure
       cannot state both.
     - minor
     - The specification states three latencies (rise, clear and enable), and the bench checks each.
     - ``+test=irq``: FIGURE lines irq_set_cycles, irq_clear_cycles and irq_enable_cycles, with goals in the ECO's
       configuration.
   * - C-6
     - A spare or ECO flop with only a QN output, or a stored inverse, could drive axil_irq without a port buffer of
       its own.
     - minor
     - axil_irq has its own buffer at the pin, like every other output.
     - Sign-off electrical check of the ECO.
   * - C-7
     - INT_ENABLE.DONE is set while DONE is already 1. An interrupt that only looks at the rising edge of DONE never
       fires.
     - moderate
     - axil_irq is a level of the enabled sources, so it rises one cycle after the write's response.
     - ``+test=irq``
   * - C-8
     - DONE and an ERROR bit are set in the same core cycle, and software clears only one of them.
     - moderate
     - Each enabled source holds axil_irq on its own, so it stays 1 until the last one is cleared.
     - ``+test=irq``
   * - C-9
     - CLEAR_DONE is decided in the core cycle in which DONE rises, and the new DONE is lost.
     - moderate
     - The event wins over the clear, as in release 1.0, so DONE and axil_irq stay 1.
     - ``+test=irq``
   * - C-10
     - A register-file reset alone leaves axil_irq at 1 with INT_ENABLE at 0, or clears DONE.
     - moderate
     - The reset clears INT_ENABLE and the axil_irq register. DONE stays in the core.
     - ``+test=irq``
   * - C-11
     - A core reset alone clears DONE and ERROR, but axil_irq is held from before the reset.
     - moderate
     - axil_irq is recomputed at every axi_clk edge, so it falls at the first edge after DONE and ERROR clear.
       INT_ENABLE is kept.
     - ``+test=irq``
   * - C-12
     - A read of 0x14 beside a write to it returns a mix of the old and new values.
     - minor
     - The read samples INT_ENABLE at one edge, so it returns the old or the new value.
     - ``+test=irq``

Release 1.2: WAIT_INDEX interrupt
---------------------------------

Release 1.2 adds STATUS.WAIT_INDEX as a third source of axil_irq, with its enable in INT_ENABLE bit 2, made on the
spare cells of release 1.1. Rows W-1 to W-5 are the cases that a third source breaks, each with the bench case that
covers it. Every case is a named step of ``+test=irq_wait``, which make eco12-bench runs under the sign-off command
with release 1.2's configuration. The sign-off command also ran it with coverage and mutants on that configuration
(lock, design, bench, coverage and mutants).

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W-1
     - INT_ENABLE.WAIT_INDEX is set while WAIT_INDEX is already 1. An interrupt that only looks at the rising edge
       of WAIT_INDEX never fires, and the engine waits for index vectors that nobody sends.
     - moderate
     - axil_irq is a level of the enabled sources, so it rises one axi_clk cycle after the write's response.
     - ``+test=irq_wait``: INT_ENABLE.WAIT_INDEX written in WAIT.
   * - W-2
     - WAIT_INDEX falls in the cycle of an INT_ENABLE write that clears bit 2. Taken at different edges, the two
       could drop axil_irq late or let it fall and rise again.
     - moderate
     - axil_irq is recomputed at every axi_clk edge from the enable register and the WAIT_INDEX level, so it falls
       once, at the first axi_clk edge after the earlier of the two.
     - ``+test=irq_wait``: WAIT_INDEX cleared from two core cycles before to three after the edge that raises the
       write's response.
   * - W-3
     - DONE and WAIT_INDEX are both enabled over a decapsulation. If axil_irq stayed 1 from WAIT to DONE, software
       could not tell the request for index vectors from the end of the decapsulation.
     - minor
     - START clears DONE, so the two sources are never 1 together in one decapsulation. axil_irq rises for WAIT,
       falls one cycle after the last index vector and rises again for DONE.
     - ``+test=irq_wait``: DONE and WAIT_INDEX enabled over a decapsulation.
   * - W-4
     - A core reset in WAIT clears WAIT_INDEX, but axil_irq is held from before the reset, or INT_ENABLE is cleared
       with the core.
     - moderate
     - axil_irq falls at the first axi_clk edge after core_clk edge E + 2, which clears WAIT_INDEX. INT_ENABLE is in
       the register file and is kept.
     - ``+test=irq_wait``: core reset in WAIT from an odd and from an even edge.
   * - W-5
     - A register-file reset alone in WAIT leaves axil_irq at 1 with INT_ENABLE at 0, or aborts the engine's wait.
     - moderate
     - The reset clears INT_ENABLE and the axil_irq register only. WAIT_INDEX stays 1, the remaining index
       vectors complete the decapsulation, and axil_irq stays 0 until bit 2 is written again.
     - ``+test=irq_wait``: register-file reset alone in WAIT.

Release 1.2: the metal-only change
----------------------------------

Rows M-1 to M-5 are the faults found in reading the plan of release 1.2's change itself: spare cells wired in
metal alone on release 1.1's routed database. Each row names the script, check or run that covers it. runs/r16.rst
records the change.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - TIELO is the only tie cell, so NAND2(x, 0) and an OAI21 with B at 0 are stuck at 1. An input left open reads
       0 in the proofs but floats in silicon, and no check would see it.
     - major
     - Every input of a used spare cell takes a patch signal. An inverter made of a NAND2 or NOR2 takes the signal on
       both inputs. eco/1_2/map.py stops when an input of a used cell is left on a tie or open.
     - make eco12-floorplan-check: spare_inputs holds every input of every spare cell to a driven net, with its
       fault (tests/faults/open_spare_input.tcl)
   * - M-2
     - A changed net that is unrouted and routed whole loses its shapes on V4 and above (the axi_clk leaf, or a
       tapped net routed over a macro on M5 and M6), so frozen layers fails, and a route on M1 to M4 alone finds no
       path between rows.
     - major
     - Each tapped net keeps its wiring, and its new pin is joined by a stub to the nearest remaining M2 to M4 shape
       of the net, routed in a scratch session in which every other net is special wiring (eco/1_2/stubs.py). Wires
       that reached a pin that left its net are cut back to the first held shape only. eco/1_2/merge.py counts the
       shapes per layer and stops on any change on a held layer.
     - reports/shapes_changed.txt of make eco12 (zero on V4 to M9); sign-off frozen with layers V4 to M9
   * - M-3
     - The SRAMs block M1 to M4, so the nearest cluster by distance can be the farthest by routed length. acc_a1
       splits the register file, and a long clock stub risks the 60 ps clock-pin slew limit.
     - moderate
     - eco/1_2/map.py chooses the clusters by routed length on a grid in which every macro blocks, and each stub
       ends on the side of acc_a1 where the tapped net's lower-layer shapes lie (reports/map.txt names cluster and
       side for each connection).
     - reports/map.txt; make eco12-clock-check; sign-off clocks
   * - M-4
     - Naming the used spare gates in frozen.except switches base_layers off for them, so a later resize or Vt swap
       of a used gate would pass unseen.
     - moderate
     - frozen.except names only the spare flop, which the clock tree check flags as a new sink. Every spare cell,
       used or not, is held to its master, place and orientation.
     - sign-off frozen; make eco12-floorplan-check: spare_cells, with its fault (tests/faults/move_spare_cell.tcl)
   * - M-5
     - Without the SLVT and bus-plan checks on release 1.2's database, a new M2 to M4 wire that couples onto a bus
       would go unmeasured, as a new net of release 1.1 cost 3.0 ps of setup.
     - moderate
     - Both checks run on release 1.2's final database and extraction, and the ECO times both modes at SS, TT and
       FF before and after the change.
     - make eco12-vt-share and make eco12-bus-plan-check; reports/eco12_summary.txt

Release 2.0: the CONTROL handshake at the reset edges
-----------------------------------------------------

Rows H-1 and H-2 are the two faults of the CONTROL handshake that releases 1.0 to 1.2 carry, and rows H-3 to H-5
come from reading the mend once against the requirements, the Interface specification and the RTL, with the
sweeps simulated at the top level from random start states.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-1
     - Both resets at minimum length from a random power-up state, the core reset ending first (core_rst_n low at
       edges 1 and 2, axi_rst_n at axi_clk edges 2 and 4). The sequencer runs from edge 5 while the register file
       holds its power-up state until edge 6, takes a random cmd_req and decides a command nobody wrote, so
       ld_tready drops for two cycles.
     - serious
     - kem_ctrl takes no request while the register file's region reset is asserted.
     - The power-up check at the start of every bench run, from start states that show the fault before the mend
   * - H-2
     - A CONTROL write decided at edge E + 1 of a core reset (handshake at H, E = H + 8) takes effect, and the
       register file, seeing the acknowledge and the core reset at the same edge, answers SLVERR.
     - serious
     - kem_csr answers an acknowledged request before it looks at the core reset.
     - ``+test=resets``: CLEAR_ERROR and START against a core reset from H + 4 to H + 12
   * - H-3
     - The mend still lets the sequencer take a random command when the register file's reset starts after the
       core's ends (core_rst_n low at edges 2 and 3, axi_rst_n at axi_clk edges 4 and 6): the region reset flop
       itself still holds its power-up value at edge 6.
     - moderate
     - The Interface specification (Resets) states the power-up rule: axi_rst_n is first sampled low no later than
       edge R - 1 of core_rst_n. The bench's power-up sequence lies inside it.
     - The power-up check (inside the rule); outside it the block's behaviour is not specified
   * - H-4
     - The specification said a core reset lets the register file answer a pending CONTROL write with SLVERR, but
       after the mend a write decided at E + 1 gets OKAY while STATUS.CORE_RESET already reads 1.
     - minor
     - The Interface specification (Resets and Registers) states which writes are refused.
     - ``+test=resets``
   * - H-5
     - The mend adds a path from the register file's region reset flop (axi_clk) to the sequencer's command
       registers (core_clk). An exception on it would leave it untimed.
     - minor
     - None needed: the constraints hold no exception between the clocks, so it is timed as a synchronous path of
       one core_clk period, as cmd_req is.
     - Sign-off timing and the exceptions check

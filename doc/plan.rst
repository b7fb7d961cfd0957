tiber-kem plan
==============

tiber-kem is the HQC-1 decapsulation engine of the security processor. It holds the public key (h, s), the secret
support y and the ciphertext (u, v), decodes m' from v - u·y, hands m' to the hash and sampler engine, takes back
the supports r1, r2 and e, re-encrypts m' and returns one match bit. It is one flat block in ASAP7 at 1.125 GHz with
18 SRAM macros. What the block does at its ports is specified in doc/interface.rst. This document gives the
parameters, the algorithms, the units, the floorplan and the clocking, and derives the main sizes and margins.

The design has one level. It is synthesized and laid out flat, so timing across a hierarchy of hardened blocks does
not apply.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - n
     - 17,669 bits, 139 words of 128 bits (word 138 holds 5 bits)
   * - n1 x n2
     - 46 x 384 = 17,664 bits, 138 words (v and the decoder input)
   * - Weight of y
     - 66 (18 index words, 72 slots)
   * - Weight of r1, r2, e
     - 75 (19 index words each, 76 slots)
   * - Outer code
     - Shortened Reed-Solomon [46,16] over GF(2^8), t = 15, 30 syndromes
   * - Inner code
     - Reed-Muller RM(1,7), 128 bits a symbol, each symbol sent three times
   * - LANES
     - Lanes per product, 4 (3 to 6 allowed). Dense banks 3 x LANES, macros 3 x LANES + 6

Codes
-----

The field, the codes and their bit orders follow the HQC specification (sections on the Reed-Solomon code, the
duplicated Reed-Muller code and the concatenated code).

* GF(2^8) is built on x^8 + x^4 + x^3 + x^2 + 1 with alpha = x.
* The generator polynomial is g(x) = (x - alpha)(x - alpha^2)...(x - alpha^30).
* Encoding is systematic. Message symbol i is the coefficient of x^(30+i), and the 30 parity symbols are the
  coefficients of x^0 to x^29 of m(x)·x^30 mod g(x).
* RS symbol j occupies words 3j to 3j+2 of v. Bit b of each copy is c7 XOR parity(c[6:0] AND b), where c is the
  symbol.

Decoding
~~~~~~~~

The RM decoder maps each received bit to +1 (bit 0) or -1 (bit 1), sums the three copies per position and takes
the 128-point Hadamard transform F. It picks the index w with the largest ``|F[w]|``, the lowest index winning a tie,
and returns w with bit 7 set when F[w] is negative. Mapping before summing matters: a transform of plain bit sums
leaves 192 in F[0] whatever the symbol.

The syndromes are S_j = r(alpha^(j+1)) for j = 0 to 29. They are computed by Horner's rule with the symbols
delivered from symbol 45 down to symbol 0, since Horner's rule takes the highest degree first.

The key-equation solver is the inversionless Berlekamp-Massey algorithm in the form with 2t + 1 = 31 processing
elements. Element p holds a pair (d_p, th_p). At the start d_p = th_p = S_p for p = 0 to 29, d_30 = th_30 = 1,
gamma = 1 and k = 0. Each of the 30 iterations r computes, from the old values::

    delta  = d_0
    th'_p  = (p == 29 - r) ? 0 : th_p
    d_p    = gamma·d_(p+1) + delta·th'_p        (d_31 = 0)
    th_p   = d_(p+1)   if delta != 0 and k >= 0,   else th'_p
    gamma  = delta,    k = -k - 1   if delta != 0 and k >= 0
                       k = k + 1    otherwise

At iteration r the elements 0 to 29 - r hold the discrepancy polynomial and the elements 30 - r to 30 hold the error
locator, with the scratch polynomial in th. The element at the boundary uses and keeps zero in place of th, which
is what the classic three-part form holds there, so the locator's scratch polynomial gets its zero constant term. After 30 iterations Lambda_i = d_i for i = 0 to 15.

Error values follow Forney's formula with the evaluator Omega_i = sum of Lambda_j·S_(i-j) for i = 0 to 14. At each
position i = 0 to 45 with X^-1 = alpha^-i, a zero of Lambda marks an error of value
X^-1·Omega(X^-1) / Lambda_odd(X^-1), where the inverse of 0 is taken as 0. Positions 30 to 45 are corrected into
m'. These rules fix m' bit for bit also for words beyond the decoder's reach, which the bench checks against the
reference model.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - kem_load_if
     - Registers each load beat next to the pins, checks framing, and writes h, s and u to all LANES copies at
       once, v to its bank and y to idx (two idx words a beat)
   * - kem_lane
     - Reads 140 words of its dense bank and delivers the 139 words of the operand rotated by its index, through a
       three-word window and a 128-bit funnel shifter, with no bubble at the seam after word 138
   * - kem_product
     - XORs its lanes with the source word and writes the other accumulator of its pair. Product A reads u (u·y) or
       h, product B reads s
   * - kem_rm_decoder
     - Reads v - u·y three words a symbol from symbol 45 down, and decodes each symbol by the Hadamard transform
   * - kem_rs_syndrome
     - 30 syndromes by Horner's rule, one symbol a cycle
   * - kem_rs_solver
     - The 31-element solver, one iteration a cycle
   * - kem_rs_chien
     - Omega, Chien search and Forney over all 46 positions in fixed time, and the correction of m'
   * - kem_index_if
     - Registers index beats, checks framing and range, and writes r1, r2 and e into idx
   * - kem_sparse_add
     - Adds r1 to product A's result and e to product B's by read-modify-write, side by side, in fixed time
   * - kem_reencode
     - RS-encodes m' and gives the RM word of any codeword symbol
   * - kem_compare
     - Compares product A with u0 and product B plus m'G with v
   * - kem_result_if
     - Sends the m' beat and the match beat
   * - kem_ctrl
     - The sequencer, the pass index fetch, the phase clock enables and the cycle counter
   * - kem_csr
     - AXI4-Lite register file on axi_clk
   * - kem_feedthrough
     - Two register stages, 265 bits
   * - kem_bank_port, kem_sram_*
     - Bank input and output registers and the wrappers of the SRAM macros
   * - kem_clock_gate
     - Wrapper of the integrated clock-gate cell

Memories
--------

.. list-table::
   :header-rows: 1

   * - Bank
     - Macro
     - Use
   * - h0 to h3
     - fakeram_256x128
     - Copies of h, read by lanes A0 to A3 in re-encryption
   * - u0 to u3
     - fakeram_256x128
     - Copies of u, read by lanes A0 to A3 for u·y, u0 again in the compare
   * - s0 to s3
     - fakeram_256x128
     - Copies of s, read by lanes B0 to B3
   * - v
     - fakeram_256x128
     - Source of the first u·y pass, compared with v'
   * - acc_a0, acc_a1
     - fakeram_256x128
     - Ping-pong accumulator of product A
   * - acc_b0, acc_b1
     - fakeram_256x128
     - Ping-pong accumulator of product B
   * - idx
     - fakeram_256x64
     - y at words 0 to 17, r1 at 32 to 50, r2 at 64 to 82, e at 96 to 114, four slots a word

The macros are the platform's abstract SRAMs. They have a typical timing view only, so they are timed with a 10%
derate, and every figure that rests on them is an estimate. Read data is valid only in the cycle after an access
with ce_in high, and a write replaces the whole word.

Pipeline
--------

A product pass issues one read a cycle to every lane bank and to the source bank. The path from a lane bank's read
address to the accumulator write has seven stages: the bank input register (0), the macro read (1), the bank output
register (2), a station (3), the funnel shifter (4), the XOR of the lanes and the source (5) and the accumulator's
input register (6), which writes at edge 7. Only the farthest bank needs the station for its wire, but every lane
has the register so that all banks see the same latency.

If lane read j of a pass is taken by the macros at edge R0 + j (j = 0 to 139), destination word k is written at edge
R0 + k + 8 and source word k is read at R0 + k + 2. The next pass starts 148 cycles later, after the last write,
because it reads the accumulator that was just written.

Cycle budget
~~~~~~~~~~~~

A pass takes 148 cycles. u·y needs ceil(66 / LANES) passes and the re-encryption products ceil(75 / LANES). The
other phases do not depend on the lane count: ciphertext load 277, RM decoding with syndromes 380, solver and Chien
search 100, m' beat 2, sparse additions 400, compare and match beat 150, control 100, in all 1,409 cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - Macros
     - u·y passes
     - r2 passes
     - Multiply cycles
     - Total
   * - 3
     - 15
     - 22
     - 25
     - 6,956
     - 8,365
   * - 4
     - 18
     - 17
     - 19
     - 5,328
     - 6,737
   * - 5
     - 21
     - 14
     - 15
     - 4,292
     - 5,701
   * - 6
     - 24
     - 11
     - 13
     - 3,552
     - 4,961

The 8,000-cycle limit is stated at 4 lanes. The count runs from the first u beat to the match beat, less the wait
for the hash engine, and is the same for every input.

Lane count and size
~~~~~~~~~~~~~~~~~~~

The requirements estimate about 50,000 cells and allow 3 to 6 lanes, with the lane count chosen to come nearest
that estimate. The first synthesis at 4 lanes (run r02) gave 100,312 cells, 14,546 of them flip-flops, and
13,273 um2 of standard cells. The count per unit, mapped before flattening, is:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - Product A, with 4 lanes
     - 20,248
     - 2,601
   * - Product B, with 4 lanes
     - 20,248
     - 2,601
   * - Bank ports (18)
     - 16,826
     - 4,678
   * - RM decoder
     - 16,691
     - 2,160
   * - RS solver
     - 11,276
     - 583
   * - Re-encoder
     - 9,418
     - 382
   * - Chien search and Forney
     - 5,521
     - 438
   * - Load interface
     - 2,411
     - 573
   * - Syndromes
     - 2,292
     - 375
   * - Sequencer
     - 1,610
     - 307
   * - Sparse add
     - 1,484
     - 53
   * - Feedthrough
     - 1,060
     - 530
   * - Compare, result and index interfaces, register file, resets, clock gates
     - 3,103
     - 

The decoders alone are about 38,000 cells. The Hadamard transform needs at least 54 butterflies a cycle to fit its
380-cycle budget, and the solver's 31 elements hold 62 variable multipliers, so neither can shrink by much. Fewer
lanes remove one lane and one bank port per product and lane: on the RTL of commit 16bb9c0 the flat synthesis
gives 98,156 cells at 4 lanes and 87,112 at 3. At 3 lanes, however, the
decapsulation takes 8,157 cycles in the bench, over the 8,000-cycle limit and under the 140,000 decapsulations a
second that the limits hold. The design therefore keeps 4 lanes, and the count stays about twice the estimate.
Nothing was added or removed to move it. The specification's estimate now follows the first synthesis: about
98,000 cells at 4 lanes, with a ceiling of 200,000, twice that.

Clocks, resets and modes
------------------------

core_clk has a period of 888.9 ps. axi_clk runs at half the rate, 1,777.8 ps, with its rising edge on every other
rising edge of core_clk. Both come from the processor's clock tree. The constraints define axi_clk as a divide-by-2
generated clock of core_clk on its port, so paths between the two are timed as synchronous paths, with no clock
groups and no false paths between them.

The register file hands CONTROL writes to the core by a four-phase handshake of levels (request with the command,
acknowledge with the outcome), so no pulse has to cross between the clocks. DONE, MATCH and the ERROR bits are held
in the core as levels until software clears them.

Both resets are active low and synchronous, and are timed inputs. Each is registered once at its entry and once more
in each region (each unit, each clock-gate group and each bank) on the free-running clock. These are pipeline stages
of a reset that is already synchronous. They keep the port path short and the port registers few. The stream and
AXI4-Lite handshake registers take the entry stage, one cycle ahead of the logic behind them, so that no port takes
a transfer at an edge where that logic is in reset.

The modes are func and shift. In shift, scan_en is 1 and both clock ports run at 10 ns in phase. Scan is full, in 16
chains, and is stitched after placement by the project's own script. The scan flip-flops (SDFHx) have only an
inverted output, so the data inverts along a chain. No flip-flop has an asynchronous reset.

There is one clock gate per phase group: product A with its lanes, product B with its lanes, the RM decoder with the
syndromes, the solver with Chien search, the sparse add, and the compare with the re-encoder. Each is an ICGx1 cell
behind the kem_clock_gate wrapper, with its test enable on scan_en. A gate's enable is the registered phase enable
or the group's region reset, so every gated flip-flop sees a reset while its phase is idle. The minimum reset
lengths in the specification follow from this and from the handshake registers (2 cycles of each clock).

Levels
------

tiber_kem is one flat level. It is synthesized, placed and routed as a whole, and no part of it is hardened as a
partition with timing views of its own. The sign-off command times the whole layout flat, so the flat timing
across a hierarchy that a partitioned design needs does not apply.

Timing budget
-------------

At SS with 27 ps of setup uncertainty and 5% on-chip variation, a stage has about 720 ps for logic and wire:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 888.9
   * - Setup uncertainty
     - -27
   * - Clock path variation, 5% of about 300 ps of insertion on each side
     - -30
   * - Flip-flop clock-to-output and setup
     - -75
   * - Left for logic and wire, before the 5% data derate
     - 757
   * - Left for logic and wire
     - about 720

A macro read costs 218 ps, or 240 ps with the 10% derate on the typical-only view, which leaves about 480 ps of wire
from the macro pins to the bank output register in the channel. No register-to-register path is planned above
about 550 ps at synthesis, so that placement, scan (about 18 ps a path) and the clock tree fit in the rest.

The sign-off command holds every register on a port path within 5% of the period (44.4 ps) of its clock's mean
arrival, at every corner. Port registers stand at all four edges, so they can only all lie in that window if the
whole tree does: a tree whose latest and earliest registers are at most twice the window apart, 88.9 ps, centres
every register within it. That is the tree's target, and the clock trees are held to it and to two more figures
of their own at every corner, measured on the routed, extracted layout with one corner loaded at a time
(make clock-check):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - core_clk mean insertion delay at the registers, SS
     - 550 ps
   * - core_clk skew over the registers (latest minus earliest), every corner
     - 88.9 ps (10% of the period, twice the port window)
   * - axi_clk skew over the registers, every corner
     - 177.8 ps (10% of the period, twice the port window)
   * - Slew at the SRAM clock buffers' inputs and the macro clock pins, TT
     - 60 ps, as at the register clock pins

The insertion limit keeps the part of the tree that on-chip variation acts on near the budget above, since only
the branches below the last shared buffer of a path count. The sign-off command holds the clock-pin slew of the
registers within 60 ps at TT.

The core_clk tree starts at one BUFx16f at the pin in the south channel. From there the tree builder grows one
tree through the six clock gates and one for the ungated registers, with buffers at most 40 um apart along every
branch and a double-spacing rule on the upper half of the levels. The ungated tree holds nearly every port
register, so each gated branch is then delayed by BUFx4 cells ahead of its gate until its registers arrive at the
mean of the ungated ones (two cells a gate in run r08, none in r09). The SRAM clock pins are taken off the net while the tree is
built and hung afterwards on the tree of their own bank, far enough up that each macro samples at least 50 ps
ahead of its address and data registers. Port registers still more than 30 ps from the mean are moved to a nearby
leaf net whose arrival is nearer the mean, at most four to a net. No long-wire repair follows the tree: in run r06
it added 114 ps of insertion and unbalanced the gated branches by up to 50 ps. When an SRAM's chain moves up the
tree, its buffers are spread again from the new input's driver to the macro, with one more at the head where the
span has grown past 50 um a buffer: in r08 the head buffer stayed behind, and 7 of the 70 chain inputs saw up to
88 ps of slew at TT.

The tree is judged once more on its routed, extracted wires, in the post-route repair. Routing moved the port
registers of r08 against the tree's estimate: read on its extracted layout, the east and north-east port registers
came 25 to 35 ps earlier than the mean and those of the south 20 to 37 ps later, and the upper levels of the tree
saw up to 255 ps of slew at TT. The repair first upsizes the drivers of clock nets whose sinks see more than 55 ps
at TT, then measures the port registers again. Those more than 28 ps from the mean move to a nearby leaf net nearer
the mean, at most four to a net; a leaf whose remaining port registers are all late takes its clock from one level
higher; and the early ones get a chain of BUFx4 cells of their own, one for each 20 ps, counted from the measured
offset because the new nets have no wires yet (in r08 three buffers timed at +28 ps without wires gave about
+60 ps once routed). The clock nets that the repair leaves alone keep their routed wires.

The post-route repair reroutes every signal net after it, so its own slack does not hold: in run r09 it timed
-5.3 ps of setup and +12.0 ps of hold at FF, and the rerouted design missed by 49.9 and 19.6 ps. An incremental
repair stage (flow/repair.tcl) follows it and keeps the wires. Its one round extracts the routed database in a session
of its own, times SS, TT and FF on the extracted wires, and mends what misses: a register clock pin over 55 ps at TT
on a net that also drives tree buffers gets a BUFx4 of its own beside it, and the driver behind any other register,
SRAM-buffer or macro clock pin over 55 ps is sized one step up (two steps behind an SRAM clock buffer or a macro clock
pin over 65 ps, since one step took the worst SRAM clock-buffer input from 71.9 ps to 62.3 ps between r10 and r12); a
hold cell on a path within 10 ps of missing setup is taken out where every path through it keeps 12 ps of hold at
every corner; then slew and capacitance, setup to +5 ps at SS and hold to +8 ps at every corner. Only the new and
resized cells are legalized, with one site of padding on each side, and only the nets they touch, with the nets of up
to ten pins of the cells within 1 um of them, are routed again, by flow/droute.sh as in the fix stage below: in run
r13 the stage's own detailed route, in the session of the repair, stopped with DRT-1231 on a register's scan input.

The round also splits the slowest nets of the tree's upper levels. Read on r12's final extraction at SS, the registers
more than 88.9 ps after the earliest (271 of 14,475) all hung below four nets, each from a BUFx16f to about ten leaf
buffers 30 to 100 um away, routed in 146 to 257 um of wire: their loads saw 186 to 224 ps of slew, and the wire and
the slowed leaf buffer cost 65 to 95 ps more than at the tree's other leaves. Without those four subtrees the core_clk
skew was 82.7, 64.3 and 59.2 ps at SS, TT and FF. A tree net whose tree-buffer loads see more than 120 ps of slew at
SS (twice the clock-pin limit; five nets in r12, the next at 103 ps) therefore gets a BUFx16f at the centre of its
loads more than half the farthest load's distance from the driver, and another at the centre of the rest when two or
more of them lie on average over 20 um away. The tree's dummy loads stay on the driver. The other upper-level nets are
left alone, since a change there moves every register below them. The new nets are timed without wires in the round (a
probe session on r12's final database, not part of the flow, timed the skew at 82.7 ps at SS once the five nets were
split, with setup at -37.0 ps and hold at -23.8 ps at FF before any repair), so the round's repair works from early
arrivals below them, and the fix stage after it times them on their extracted wires. In run r13 the round split six
nets with seven repeaters, and make clock-check measured 82.8, 57.9 and 51.4 ps of core_clk skew at SS, TT and FF on
the final database, and 43.0 ps at the worst SRAM clock-buffer input at TT.

The cells that a round adds are timed without wires, and their routing costs slack: in run r10 the round timed
+9.0 ps of setup and +8.1 ps of hold before it routed its changes, and -0.4 and -1.3 ps after. Three pins were also
left over the slew limit at SS, at the far ends of 190 to 250 um of routed wire from a BUFx3 or a BUFx5, because
repair_design timed its own changes without wires. A last fix stage (flow/fix.tcl) therefore runs one more such
round with 12 ps of margin on both sides. Each net with an input pin over 304 ps of slew (95% of the limit) is
split first: its loads more than half the farthest load's distance from the driver get a BUFx6f halfway between the
driver and their centre. Setup is then mended by sizing alone, which keeps every net and its extracted wires, and
hold by delay cells. The changed nets are routed in a session of their own (flow/droute.sh), and an attempt that
stops on DRT-1231 (a pin without an access point) is started again from the unrouted database with the signal nets
of that pin's cell unrouted as well. Run r11 showed why: the first version of the stage swapped the inputs of a gate
on the worst setup path, which timed +13.9 ps without wires and missed by 19.5 ps once routed, and its second
detailed route in the session that had stopped on DRT-1231 kept 234 violations on wires that the stage had not
touched.

Before its timing repair the fix stage also mends the clock sinks on the extracted wires (flow/clock_mend.tcl). Read
on the repair stage's extraction in run r18, ten register clock pins of u_sparse_add were over the sign-off's 60 ps
at TT (107 ps at the farthest), at the ends of clk_sparse leaf nets that run 65 to 110 um from their BUFx24
drivers; one port register was 49.7 ps after the mean at SS, behind the BUFx4 that the repair round had given it
before it split the tree net above; and the core_clk skew was 113.6 ps at SS, with 12 registers more than 55 ps
after the mean (the scan lockup latch, which samples on the falling edge, at +78 ps) and 6 more than 30 ps before
it. The stage therefore:

- puts the register clock pins over 55 ps at TT, in clusters of 20 um, behind a BUFx4 at the cluster's centre;
- takes out a repair-stage clock buffer ahead of a port register more than 38 ps after the mean, where the net
  above it now gives its loads no more than 55 ps at TT;
- moves any other register more than 55 ps after the mean at some corner (a port register: 38 ps) to the nearest
  leaf net of the same clock gate, within 25 um of its driver (a port register: 40 um), whose registers arrive on
  average between 20 ps before and 25 ps after the mean at every corner;
- gives each register more than 30 ps before the mean a BUFx4 of its own.

The SRAMs, which the tree clocks early on purpose, are left out. Timed without the new wires on r18's repair
result, these 23 changes gave a core_clk skew of 84.2, 74.6 and 71.2 ps at SS, TT and FF, and port registers
within 43.6 ps of the mean (before the 40 um reach for port registers was added). Routed and extracted, they gave
89.2, 74.0 and 70.6 ps and port registers within 43.4 ps (r18's final database, make clock-check). The latest
registers at SS are then three of u_sparse_add.slot_index, 5.5 ps behind all others: they stand at x 93 um, 110 um
west of the rest of the clk_sparse tree, and the slew mend put them behind a BUFx4 at the end of that branch, whose
input sees 88 ps of slew at SS. Without them the skew is 83.7 ps.

A last stage, mend, acts on the fixed database before the final stage (flow/mend.tcl). It moves every port buffer
that stands more than 15 um from its pin to the pin, since a port that carries the wire to a distant buffer loads
the neighbour's driver and is timed less exactly by the Liberty models (in r18 input419 stood 62 um from
ld_tdata[40], which carried 14.6 fF). It resizes each clock buffer behind a register later than the earliest plus
85.9 ps at SS (the skew target less 3 ps) to the buffer no wider than itself that clocks that register earliest
with its clock pins within 55 ps at TT, in place, so that no other cell moves. It then reroutes what it changed, as
the fix stage does. In run r19 it moved nine port buffers and resized the BUFx4 ahead of the three slot_index
registers to a BUFx3, which brought the skew to 83.3 ps at SS.

A net must not share its name with an instance. In r08 the trunk buffer and its net were both named
core_clk_trunk14310, and the SPEF of the routed design then named the net's nodes like pins of the buffer:
OpenSTA dropped the trunk's resistors with STA-1652 in the post-route repair, which read every core_clk register
about 35 ps early. The clock tree stage now renames such nets, and the extraction stops if one is left.

Floorplan
---------

The outline is a 1.4:1 rectangle, long side east-west, sized from the first synthesis at 50% utilization. With
24,578 um2 of macros (17 x 16.72 x 84 um and one 16.72 x 42 um) and 13,273 um2 of cells, the core is
(24,578 + 13,273) / 0.5 = 75,700 um2, which gives a die of 326.6 x 233.6 um (run r02). The outline is fixed at RTL
freeze.

The macros stand upright in two rows, north and south, 3 um inside their die edges, so that the edge pins keep
room for their buffers. The middle band between the rows takes the rest of the height, 233.6 - 2 x (3 + 84) =
59.6 um, above the 40 um floor below which v and idx would move into the east region. A macro's pins are all on one
side edge, so the macros stand in facing pairs (MY and R0) with their pins toward a 15 um channel that holds the bank
registers. A pair is 2 x 16.72 + 15 = 48.4 um wide.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North row
     - h_l and u_l facing each other over lane A_l's channel, four pairs, with a 12 um channel at the centre
   * - South row
     - s0/s1, acc_a0/acc_a1, acc_b0/acc_b1, s2/s3 from west to east, with the accumulators under the centre; v and idx
       as a pair at the east end
   * - Middle band
     - Lanes under their banks, the product XOR points near the accumulators, the load interface below the north row,
       the register file at the south centre
   * - East region
     - RM and RS decoders, re-encoder, compare, index and result interfaces, the feedthrough's second stage
   * - West strip
     - The feedthrough's first stage, fenced at the north row's height

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - North
     - Load port
     - 134
   * - East
     - Index and result ports, feedthrough exit
     - 466
   * - West
     - Feedthrough entry, at the north row's height
     - 265
   * - South
     - AXI4-Lite, clocks, resets, scan
     - 136, axil_irq last, after scan_out[15]

The east edge is the densest, at 0.5 um of edge a pin. Signals use M1 to M7. The grid is a mesh on M8 and M9 joined
to the rails and to each macro's M4 supply straps through M5 to M7, with the block's supply pins on M9 (see Power
grid).

Spare cells
~~~~~~~~~~~

Spare cells allow later metal-only changes: a fix after tape-out can then change only wires and vias, using gates
that are already in the base layers. The spares stand in 57 clusters of ten cells: a NAND2, a NOR2, an inverter, a
BUFx2 and a BUFx4, an AOI21, an OAI21, an XOR2, an SDFHx1 (the scan flop of the chains) and the TIELO cell that
ties every input of the cluster, the flop's clock, scan enable and scan input included. Their outputs are open, and
no spare is on the clock tree or in a scan chain. The 570 cells take 68.1 um2, 0.4% of the cell area. The clock-tree
stage adds them (flow/spares.tcl) before it builds the tree, and the final stage lists each one with its cluster,
cell, instance name and place in reports/spares.txt, the input of a later metal-only ECO.

The clusters stand on a grid of 9 x 6 points, 36.1 um apart east-west and 38.7 um north-south, which puts every
point of the cell area within 40 um (Manhattan distance) of a cluster. Of the 54 grid points, 17 fall on a macro and
move to the nearest cell row, in the bank channels or at the row ends, and three clusters fill gaps that the grid
leaves at the die edges. The farthest cell area is 39.4 um from a cluster. Distance is optimistic beside the
macros, because the SRAMs block M1 to M4, so a change must choose its clusters by routed length with the macros
blocking, as release 1.2's metal-only change did (runs/r16.rst).

Power grid
----------

The grid takes both supplies from the block pins on M9 down to the M1 and M2 followpin rails of the standard cells
and to the M4 supply pins of the SRAMs. It is built by flow/pdn.tcl from these layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch per net (um)
   * - M1, M2
     - Followpin rails
     - 0.018
     - 0.54
   * - M5
     - Straps over the standard cells
     - 0.12
     - 5.4
   * - M5
     - Straps over each SRAM, on its M4 pins
     - 0.12
     - 2.16
   * - M6
     - Straps
     - 0.288
     - 10.8
   * - M7
     - Straps
     - 0.544
     - 21.6
   * - M8
     - Straps
     - 1.6
     - 10.8
   * - M9
     - Straps and block pins
     - 1.6
     - 21.6

A stack of V1 to V4 joins each rail to every M5 strap that crosses it. The V6 and V8 arrays are built with cut
pitches of 0.078 um and 0.114 um, because the default arrays break the cut spacing of the sign-off deck.

Current
~~~~~~~

The drop analysis of run r06 takes 155.4 mW of workload power at 0.7 V, so each net carries 222 mA. The SRAMs draw
156 mA of it through their M4 pins and the standard cells 66 mA through the rails. The largest currents on the VDD
grid are these (VSS is similar):

.. list-table::
   :header-rows: 1

   * - Element
     - Grid of r06
     - Present grid
   * - Via stack from a rail to M5
     - 118 uA
     - 72 uA
   * - M5 strap
     - 0.53 mA
     - 0.32 mA
   * - V6 array from M6 to M7
     - 1.85 mA
     - 1.54 mA
   * - M7 strap
     - 1.72 mA
     - 1.47 mA
   * - M8 strap
     - 1.32 mA
     - 0.75 mA

Sizing
~~~~~~

With the sheet resistances of the sign-off deck, the 18 nm rails are the weakest part of the grid, at about 46 ohm/um
on M2 and 70 ohm/um on M1. A rail is fed only at its via stacks, so the rail length to the nearest stack sets the
drop along a busy row. The M5 straps are therefore spaced at 5.4 um, and no rail runs more than 2.7 um from a stack.

The core grid is cut 0.5 um north and south of each SRAM, inside the 1 um placement halo, so that the M5 straps reach
the last rail row beside the SRAM. When the cut followed the full halo, the straps ended short of that row. The row
along the north edge of the middle band was then fed only from the straps in the channels, up to 54 um apart, and it
carried the worst VDD drop of r06.

M8 carries no signals, so its straps are at 10.8 um, which halves the M7 length between M8 taps. M6 and M7 keep the
widths and pitches of r06 because signals route on them. The denser M5 straps take about 7% of the M5 tracks over
the standard cells, up from 3.6%, and the global route of r06 used 13% of M5.

Static drop
~~~~~~~~~~~

The figures for the present grid are estimates on the placement of r06. The grid was rebuilt on the routed database
of r06, and the drop analysis of sign-off was repeated with the same sheet resistances, instance powers and M9
sources. Each worst drop is split by layer along the path of steepest voltage change from the instance to M9, and
the figures are in mV.

.. list-table::
   :header-rows: 1

   * - Net and grid
     - Worst drop
     - Instance (x, y in um)
     - Rails
     - V2 to V4
     - M5
     - V5, M6
     - V6, M7
     - V7 to M9
   * - VDD, r06
     - 35.3 mV, 5.04%
     - clkbuf_3_2_0_clk_product_a (64.48, 144.99)
     - 22.7
     - 2.4
     - 1.4
     - 4.5
     - 3.5
     - 0.8
   * - VDD, present
     - 13.8 mV, 1.97%
     - clkbuf_4_7_0_core_clk_regs (94.61, 174.69)
     - 3.1
     - 1.5
     - 3.3
     - 4.6
     - 1.2
     - 0.2
   * - VSS, r06
     - 26.9 mV, 3.84%
     - place12131 (82.46, 163.08)
     - 8.6
     - 1.5
     - 5.5
     - 6.0
     - 4.8
     - 0.5
   * - VSS, present
     - 12.5 mV, 1.78%
     - clkbuf_4_7_0_core_clk_regs (94.61, 174.96)
     - 3.2
     - 1.1
     - 3.1
     - 4.5
     - 0.4
     - 0.2

The worst drops of r06 were in the rails. On the present grid, the instances that were worst on r06 see 5.6 mV
(clkbuf_3_2_0_clk_product_a, VDD) and 10.0 mV (place12131, VSS). The largest share of what is left falls in V5 and
M6, in the channel between the SRAMs of lane 1 in the north row. The limit of the specification is 3%, and the
estimate leaves about 1% for the next placement. If that placement needs more margin, you can halve the M7 pitch
to 10.8 um. On r06 this lowered the VDD drop to 1.53% (VSS was not estimated) for about 6% of the M7 tracks, of
which r06 used 2.7%.

The present grid has not yet been routed or checked for DRC. On the floorplan of r06, pdngen builds it with one
warning, where it removes a VSS stack of seven vias from M2 to M5 at (95.04, 230.59) near the north edge, and
check_power_grid finds every shape on both nets connected.

Power
~~~~~

The drop analysis of r06 uses these powers, grouped by instance name and cell:

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Power (mW)
     - Share
   * - SRAM macros
     - 18
     - 109.5
     - 70.5%
   * - Clock tree (buffers, inverters, dummy loads and gates)
     - 3,746
     - 13.6
     - 8.8%
   * - Bank registers, ungated
     - 3,081
     - 5.2
     - 3.3%
   * - Other registers
     - 10,945
     - 11.3
     - 7.2%
   * - Feedthrough
     - 530
     - 1.3
     - 0.8%
   * - Logic and repair buffers
     - 87,908
     - 14.5
     - 9.3%
   * - Total
     - 106,228
     - 155.4
     - 100%

The SRAM figure is an estimate. It is the sum of the power analysis on the typical abstract views of the macros
(57.0 mW) and the estimates of the specification (3 mW for each 256x128 and 1.5 mW for the 256x64, 52.5 mW in
all), which the drop analysis adds. The clock tree includes the switching of the clock nets, while the clock pin
power of the flops is counted with the registers.

RTL freeze
----------

The RTL was frozen at commit 16bb9c0, the RTL of runs r04 to r06, for release 1.0. The first
sign-off runs asked for no RTL change: their misses are in timing, the clock tree and the power grid, and the
bench fault that gatesim found was in the bench. From here on an RTL change needs a reason from a report, a review
or a failing test, and is listed in this section with that reason.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Release
     - Change
     - Reason
   * - 1.1
     - kem_csr and tiber_kem: output axil_irq, register INT_ENABLE at 0x14 (write decode, read multiplexer, two
       enable flops and the interrupt flop), made as the patch eco/rtl.patch on release 1.0's RTL.
     - The interrupt requirement of release 1.1: the processor waits for DONE or an error without polling STATUS
       (Interface specification, section Interrupt).
   * - 1.2
     - kem_csr: INT_ENABLE bit 2 and WAIT_INDEX as a third interrupt source, made as the patch eco/1_2/rtl.patch
       and mapped onto spare cells.
     - The processor also waits for the engine's request for the index vectors.
   * - 2.0
     - rtl/ takes both patches. kem_ctrl takes no CONTROL request while the register file's region reset is
       asserted, and kem_csr answers an acknowledged request before it looks at the core reset.
     - Two faults of the CONTROL handshake at the reset edges (doc/design_review.rst, rows H-1 and H-2). The block is
       laid out anew from rtl/, so the patches of releases 1.1 and 1.2 leave the build.

The outline is fixed with the RTL:

.. list-table::
   :header-rows: 1

   * - Die width
     - Die height
     - Die area
     - Aspect
     - Utilization
   * - 325.62 um
     - 233.01 um
     - 75,873 um2
     - 1.397:1, long side east-west
     - 50.0% placed, 53.7% after the post-route repair (r06)

Verification
------------

The reference model (model/hqc_model.py) implements decapsulation with the block's exact decoder, including the
solver and Forney rules above, and stands in for the hash engine by SHAKE256 of m'. model/make_cases.py writes the
bench's test cases to tests/cases/, and model/check_model.py checks the model against textbook decoders and slow
references.

The self-checking bench (tb/) is written from doc/interface.rst and runs under the sign-off command. Its runs are
workload (back-to-back decapsulations, the cycle figure, the feedthrough and the 7-cycle path), errors, tamper,
padding, range, framing, resets and csr. The bench observes the macros through its own corrected macro models,
which record each access, and checks every pass against the pass timing above.

The sign-off command's coverage and mutation checks run on every landing. One drawn mutant is known to survive, and
no test can catch it: it makes the sequencer copy the command bits from the register file in every idle cycle, not
only when a request arrives. The register file changes those bits only in the cycle it raises the request, so the
copy is the same either way. It is listed here as a weakness of the draw, not of the bench.

The project's own checks run in CI as well: a four-state Icarus simulation of the RTL from an all-unknown start, in
which no control output is unknown from the edge at which each reset clears the flip-flops (make four-state); a
scan shift simulation that passes a pattern through each of the 16 chains of the placed, stitched netlist
(make scan-shift); and the SLVT share of the placed cells (make vt-share).

make signoff runs them again on the routed design, with three more: the floorplan and routing-layer check on the
final database, the clock insertion and skew figures above at each corner (make clock-check), and the bench's
workload run on the final netlist from all-zero and all-one starts, which must show the 7-cycle path and the
2-cycle feedthrough (make netlist-bench). Each of these checks was seen to fail on a bad input: a moved macro and
an M8 wire in a copy of the database, a missing or partial SPEF and a tightened limit, an added register stage on
one feedthrough bit, and a netlist cell without a model. The sign-off command's own gate-level simulation runs every
bench run on the synthesized and final netlists from random starts as well.

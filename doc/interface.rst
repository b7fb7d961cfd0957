Interface specification
=======================

tiber-kem decapsulates HQC-1 ciphertexts. You load the public key (h, s), the secret support y and a ciphertext
(u, v) on the load port, and start the engine from the control port. The engine decodes m' from v - u·y and sends
it on the result port. The hash engine then returns the supports r1, r2 and e on the index port, and tiber-kem
re-encrypts m', compares the result with the stored ciphertext and sends one match bit. The block also carries the
key-store DMA's feedthrough across its outline.

This document specifies everything that can be seen at the ports and in the registers. The parameters, the code
and the reference model are described in the plan (doc/plan.rst).

Ports
-----

All ports except the AXI4-Lite port are on core_clk. The AXI4-Lite port is on axi_clk, which runs at half the rate
of core_clk with its rising edges on every other rising edge of core_clk.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use
   * - core_clk
     - in
     - 1
     - Core clock, 888.9 ps
   * - axi_clk
     - in
     - 1
     - Register-file clock, 1,777.8 ps, synchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - Core reset, active low, synchronous to core_clk
   * - axi_rst_n
     - in
     - 1
     - Register-file reset, active low, synchronous to axi_clk
   * - ld_tdata
     - in
     - 128
     - Load stream data
   * - ld_tdest
     - in
     - 3
     - Vector code
   * - ld_tlast, ld_tvalid
     - in
     - 1
     - Last beat of a vector, beat valid
   * - ld_tready
     - out
     - 1
     - Load beat accepted
   * - idx_tdata
     - in
     - 64
     - Index stream data, four slots
   * - idx_tdest
     - in
     - 2
     - Vector code
   * - idx_tlast, idx_tvalid
     - in
     - 1
     - Last beat of a vector, beat valid
   * - idx_tready
     - out
     - 1
     - Index beat accepted
   * - res_tdata
     - out
     - 128
     - Result data
   * - res_tuser
     - out
     - 1
     - 0 for the m' beat, 1 for the match beat
   * - res_tlast, res_tvalid
     - out
     - 1
     - Last beat, beat valid
   * - res_tready
     - in
     - 1
     - Result beat taken
   * - axil_aw*, axil_w*, axil_b*, axil_ar*, axil_r*
     - 
     - 
     - AXI4-Lite slave, 8-bit address, 32-bit data, no protection signals
   * - axil_irq
     - out
     - 1
     - Interrupt, active high, on axi_clk (see Interrupt)
   * - ft_in_data, ft_in_tag, ft_in_valid
     - in
     - 256, 8, 1
     - Feedthrough entry (west edge)
   * - ft_out_data, ft_out_tag, ft_out_valid
     - out
     - 256, 8, 1
     - Feedthrough exit (east edge)
   * - scan_en, scan_in
     - in
     - 1, 16
     - Scan enable and chain inputs
   * - scan_out
     - out
     - 16
     - Chain outputs

A transfer on a stream port happens on a rising edge of core_clk at which tvalid and tready are both 1.

Data formats
------------

A vector of n = 17,669 bits is carried as 139 words of 128 bits. Bit i of the vector is bit i mod 128 of word
i / 128. Word 138 holds bits 17,664 to 17,668 in its bits 4:0. The ciphertext part v is truncated to
n1·n2 = 17,664 bits and is carried as 138 words.

A support (y, r1, r2 or e) is a list of 15-bit bit positions. Each position travels in a 16-bit slot, with the
position in bits 14:0 and bit 15 ignored. y has 66 positions, and r1, r2 and e have 75 each. The slots after the
last position are padding and are ignored whatever they hold. A position above 17,668 in a slot that is not padding
is out of range.

m' is 16 bytes. Byte i is carried in res_tdata[8i+7:8i] and is message symbol i of the Reed-Solomon code.

Normal operation
----------------

1. Load h, s, y, u and v on the load port in any order. Each vector sets its VALID bit in STATUS when its last
   beat has been taken and its framing and positions were correct.
2. Write CONTROL.START. The write gets OKAY when the engine starts.
3. The engine computes v - u·y, decodes it and sends the m' beat on the result port.
4. Once the m' beat has been taken, the engine waits for r1, r2 and e on the index port (WAIT_INDEX in STATUS).
5. When all three have arrived, the engine re-encrypts m' and compares. It then sends the match beat and sets DONE.

The key stays loaded across decapsulations. To decapsulate the next ciphertext, load u and v again and write START.
A decapsulation takes the same number of core cycles for every input, decoding failures and bad index streams
included. The plan gives the phase budget and the measured figure.

Load port
---------

.. list-table::
   :header-rows: 1

   * - ld_tdest
     - Vector
     - Beats
     - Content of beat k
   * - 0
     - h
     - 139
     - Word k
   * - 1
     - s
     - 139
     - Word k
   * - 2
     - y
     - 9
     - Slots 8k to 8k+7, slot m in ld_tdata[16m+15:16m]
   * - 3
     - u
     - 139
     - Word k
   * - 4
     - v
     - 138
     - Word k
   * - 5 to 7
     - none
     - 
     - Illegal

In beat 138 of h, s and u only bits 4:0 are used. Bits 127:5 are ignored and stored as 0. y has 72 slots, of
which slots 66 to 71 are padding.

ld_tready is 1 at one beat a cycle for h, s, u and v. A y beat is written as two idx words, so y is taken at one
beat every two cycles after its first two beats. A beat that ends a y vector by its ld_tdest is taken at y's rate,
and each of the two beats after it can wait one cycle. The load port holds up to two beats in its input registers.

ld_tready is 0 while the core is in reset (see Resets), for two cycles while a START write is decided, and from
START accepted until the match beat has been taken, so the stored operands cannot change during a decapsulation. It
is 1 again at edge M + 3, where M is the edge at which the match beat is taken.

The tdest of the first beat names the vector, and the first beat clears that vector's VALID bit. Vectors must not
interleave. The vector becomes
valid when its last beat arrives with ld_tlast and the beat count is exact, and for y when every position is in
range. The load port checks framing as follows, and each failure sets ERROR.LOAD_FRAME:

* ld_tlast before the last beat ends the vector there. The vector stays invalid and the next beat starts a new
  vector.
* No ld_tlast on the last beat leaves the vector invalid. The following beats are dropped, whatever their tdest, up
  to and including the next beat with ld_tlast.
* A beat whose ld_tdest differs from the first beat's ends the open vector as invalid, and starts a new vector.
* A vector with an illegal ld_tdest is dropped, whatever the tdest of its later beats, up to and including its beat
  with ld_tlast.

A y with a position out of range stays invalid and sets ERROR.LOAD_RANGE, from the beat that carries the position.
Positions are checked only in beats that are written. A discarded or dropped beat sets no range error.

A VALID bit changes at the first or second core_clk edge after the beat that changes it is taken, and LOAD_FRAME and
LOAD_RANGE are set at the second or third. The later edge applies only when a y beat was taken at one of the two
edges before.
The VALID bits survive a decapsulation, so START can be repeated on the same vectors. After a core reset the load
port counts beats from zero, so the first beat after reset starts a vector.

Result port
-----------

Each decapsulation sends two beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - res_tuser
     - res_tlast
     - res_tdata
   * - m'
     - 0
     - 0
     - m', byte i in bits 8i+7:8i
   * - match
     - 1
     - 1
     - Bit 0 is the match bit, bits 127:1 are 0

res_tvalid stays 1 until res_tready is 1, and the data does not change meanwhile. res_tdata, res_tuser and res_tlast
are 0 while res_tvalid is 0. The engine does not go on while the m' beat waits, so backpressure on the result port
delays the schedule and is counted in CYCLES. The match bit is 1 only if u' equals u, v' equals v and the index
stream of this decapsulation had no error.

Index port
----------

.. list-table::
   :header-rows: 1

   * - idx_tdest
     - Vector
     - Beats
     - Content of beat k
   * - 0
     - r1
     - 19
     - Slots 4k to 4k+3, slot m in idx_tdata[16m+15:16m]
   * - 1
     - r2
     - 19
     - As r1
   * - 2
     - e
     - 19
     - As r1
   * - 3
     - none
     - 
     - Illegal

Each vector has 76 slots, of which slot 75 is padding. The engine takes index vectors only in the WAIT phase, which
begins when the m' beat is taken and ends when r1, r2 and e have all been received. They may come in any order, but
must not interleave. The three received flags are cleared when the m' beat is taken, so vectors of an aborted
decapsulation are never used. Taking the m' beat also ends a drop to idx_tlast left over from the last WAIT, so the
first beat of the new WAIT always starts a vector.

Outside WAIT, and outside core reset, idx_tready is 1 and every beat is discarded without an error. In WAIT,
idx_tready is 1 at one beat a cycle. A beat taken in the same cycle as the m' beat already belongs to the new WAIT.
There is no time-out: a vector that never comes keeps the engine in WAIT until a core reset.

A vector counts as received at its beat with idx_tlast or at its 19th beat, whichever comes first. It is bad, and
sets ERROR.INDEX_FRAME, in these cases:

* idx_tlast before beat 19. The vector ends there and counts as received.
* No idx_tlast on beat 19. The beats that follow are dropped, whatever their tdest, up to and including the next
  beat with idx_tlast.
* A beat whose idx_tdest differs from the first beat's. The vector ends as received and bad, and that beat starts
  a new vector.
* A beat whose idx_tdest names a vector already received in this WAIT. If another vector is open, the beat first
  ends it as received and bad. Each such beat is discarded on its own, so a good vector that follows is never lost.
* A vector with idx_tdest 3. It is dropped, whatever the tdest of its later beats, up to and including its beat with
  idx_tlast.

A position out of range sets ERROR.INDEX_RANGE. Positions are checked only in beats that are written. A discarded
or dropped beat sets no range error. INDEX_FRAME and INDEX_RANGE are set at the second core_clk edge after the index
beat that causes them is taken. A bad vector or an out-of-range position forces the match bit to 0.
The schedule does not change: an out-of-range or missing slot is treated as padding in the arithmetic. After a core
reset the index port counts beats from zero.

Feedthrough
-----------

ft_out_data, ft_out_tag and ft_out_valid equal ft_in_data, ft_in_tag and ft_in_valid of exactly two core_clk cycles
earlier, in every cycle. The feedthrough has no backpressure and no reset, so a reset of this block never drops a
DMA beat. The DMA holds ft_in_valid at 0 for at least two cycles in its own reset, which flushes both stages.

Registers
---------

The register file is an AXI4-Lite slave on axi_clk with an 8-bit byte address and 32-bit data.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - Offset
     - Register
     - Access
     - Fields
   * - 0x00
     - CONTROL
     - W
     - 0 START, 1 CLEAR_DONE, 2 CLEAR_ERROR. Reads as 0
   * - 0x04
     - STATUS
     - R
     - 0 BUSY, 1 DONE, 2 MATCH, 3 CORE_RESET, 4 WAIT_INDEX, 8 VALID_H, 9 VALID_S, 10 VALID_Y, 11 VALID_U,
       12 VALID_V
   * - 0x08
     - ERROR
     - R
     - 0 LOAD_FRAME, 1 LOAD_RANGE, 2 INDEX_FRAME, 3 INDEX_RANGE
   * - 0x0C
     - CYCLES
     - R
     - Core cycles of the last decapsulation, V - B - (X - P), where BUSY rises at edge B, res_tvalid rises
       for the match beat at edge V, the m' beat is taken at edge P and the index beat that completes the third
       vector at edge X. Written one cycle after the match beat becomes valid
   * - 0x10
     - PARAMS
     - R
     - 7:0 LANES, 31:16 n (17,669)
   * - 0x14
     - INT_ENABLE
     - R/W
     - 0 DONE, 1 ERROR, 2 WAIT_INDEX. See Interrupt

Address bits 1:0 are ignored, and bits not listed read as 0. Reads of other offsets return 0 with OKAY. Writes to
offsets other than CONTROL are ignored with OKAY, and so is a CONTROL write with wstrb[0] at 0, also while the core
is in reset.

A CONTROL write with any of bits 2:0 set is passed to the core. The core decides a CONTROL write at the ninth
core_clk edge after its handshake (the later of AW and W), and BUSY rises at that edge for an accepted START. bvalid
rises at the next axi_clk edge. A CONTROL write refused for a core reset is answered at the first axi_clk edge, from
the second after its handshake, at which the core is in reset. Other writes are answered at the second axi_clk edge
after their handshake. So is a CONTROL write with bits 2:0 at 0, which is not passed to the core. It gets SLVERR if
the core is in reset at that edge, and OKAY otherwise. A read is answered at the first axi_clk edge after its
handshake. Each answer carries the values that the registers hold just before its edge. The core decides as follows:

* The write gets SLVERR and has no effect if the core's flip-flops are in reset (edges E + 2 to R + 1) at an axi_clk
  edge from the second after its handshake until the core has decided it. A write taken in the last cycles of a core
  reset is therefore decided once the core runs again.
* START is accepted when the engine is not BUSY, all five VALID bits are 1, no vector is partly loaded or being
  dropped up to its ld_tlast, and no load beat is held in the load port or taken in the cycle of the decision.
  Otherwise the write gets SLVERR and has no effect, its CLEAR bits included.
* An accepted START clears DONE and MATCH and applies any CLEAR bits of the same write. The write gets OKAY.
* CLEAR_DONE clears DONE and MATCH, and CLEAR_ERROR clears every ERROR bit. An event in the same cycle as a clear
  wins. A write with only CLEAR bits gets OKAY.

The response of a CONTROL write comes after its effect is visible in STATUS. DONE, MATCH and ERROR are held in the
core, so a reset of the register file alone does not change them. They are cleared only by CONTROL or by a core
reset.

ld_tready is 1 again at edge M + 3, where M is the edge at which the match beat is taken. WAIT_INDEX is 1 from the
cycle after the m' beat is taken until all three index vectors have been received.

The register file handles one write and one read at a time. A read and a write can be accepted in the same cycle,
and the order between them is free: the read may return the value from before or after the write.

Resets
------

Both resets are synchronous and active low, and each is released on its own clock by the processor's reset
controller. Each is registered at its entry and once more in each region. A reset first sampled low at edge E
clears the flip-flops from edge E + 2. If it is last sampled low at edge R - 1 and high at edge R, the flip-flops
run again from edge R + 2.

The port handshakes follow the entry register, one stage ahead of the logic behind them, so that no port takes a
transfer at an edge where that logic is in reset. ld_tready, idx_tready and res_tvalid are 0 at edges E + 2 to
R + 1 of core_rst_n, and idx_tready and ld_tready (when idle) are 1 again at edge R + 2. The AXI4-Lite ready and
valid outputs follow axi_rst_n in the same way on axi_clk edges. A beat taken at edge E + 1 is discarded by the
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - core_rst_n
     - 2 core_clk cycles
     - The engine, all VALID bits, BUSY, DONE, MATCH, ERROR, CYCLES, the index received flags and the stream
       interfaces
   * - axi_rst_n
     - 2 axi_clk cycles
     - The register file only

A gated unit's clock gate opens on the unit's region reset. The enable rises after the region register's edge, the
gate latch is open in the low phase, and the gated clock pulses at the next edge, so the latch adds no cycle. The
handshake registers leave reset one edge ahead of the logic behind them, so each reset must last two cycles of its
clock: the logic is then cleared at the edge where the handshake registers restart. The core reset also needs the
two cycles so that the register file, on axi_clk, sees CORE_RESET at one of its edges and answers a pending CONTROL
write that the core has not decided with SLVERR. A CONTROL write decided at or before edge E + 1 gets its normal
response, even though STATUS.CORE_RESET may already read 1 at that response. A core reset alone aborts a
decapsulation. The memories keep their contents, but all five vectors become invalid and must be loaded again.
STATUS.CORE_RESET is 1 at edges E + 2 to R + 1 of core_rst_n.

A register-file reset alone drops any transaction in progress without a response, and holds the AXI4-Lite ready
signals at 0. It never changes DONE, MATCH or ERROR. A CONTROL write that reached the core before the reset can
still take effect, without a response.

After power-up every flip-flop holds any value until its reset clears it. The core takes no CONTROL write while the
register file is in reset, so that it never decides a command from the register file's power-up state. This holds
when axi_rst_n is first sampled low no later than the last core_clk edge at which core_rst_n is sampled low
(R - 1), which a reset controller meets when it asserts both resets from power-on with axi_clk running. Both resets
must have been applied before the first AXI4-Lite access.

The feedthrough has no reset.

Interrupt
---------

axil_irq lets the processor wait for the engine without polling STATUS. It is a level, active high, driven from a
register on axi_clk. It is 1 while STATUS.DONE is 1 and INT_ENABLE.DONE is 1, while any ERROR bit is 1 and
INT_ENABLE.ERROR is 1, or while STATUS.WAIT_INDEX is 1 and INT_ENABLE.WAIT_INDEX is 1. It belongs to the AXI4-Lite
port and has the same output budget.

INT_ENABLE (offset 0x14) is read and written like any register. A write takes wdata[2:0] when wstrb[0] is 1, gets
OKAY, also while the core is in reset, and is ignored with OKAY when wstrb[0] is 0. Bits 31:3 read as 0. Writes to
offsets other than CONTROL and INT_ENABLE are ignored with OKAY.

axil_irq follows its sources with the latencies below, in axi_clk cycles. A source that stays 1 keeps axil_irq at 1
whatever happens to the others.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Event
     - Latency
     - Counted from
   * - DONE or an ERROR bit set, with its enable bit at 1
     - 1 (rise)
     - The axi_clk edge at or before the core_clk edge that sets the bit
   * - CONTROL write that clears the last source (CLEAR_DONE, CLEAR_ERROR or START)
     - 0 (fall)
     - The axi_clk edge at which the write's bvalid rises
   * - INT_ENABLE write
     - 1 (rise or fall)
     - The axi_clk edge at which the write's bvalid rises
   * - WAIT_INDEX set, with INT_ENABLE.WAIT_INDEX at 1
     - 1 (rise)
     - The axi_clk edge at or before the core_clk edge that sets WAIT_INDEX
   * - WAIT_INDEX cleared by the last index vector or by a core reset, with INT_ENABLE.WAIT_INDEX at 1
     - 1 (fall)
     - The axi_clk edge at or before the core_clk edge that clears WAIT_INDEX

In other words, axil_irq rises at the first axi_clk edge after the core_clk edge that sets DONE or an ERROR bit.
DONE and MATCH are set, and BUSY falls, at the core_clk edge after the match beat is taken. The Load port and Index
port sections give the edges at which the ERROR bits are set.

A clearing CONTROL write drops axil_irq at the same edge at which its response becomes valid, because the
response comes after the clear is visible in STATUS. An event in the same core cycle as a clear wins, so a
CLEAR_DONE decided in the cycle in which DONE rises leaves DONE and axil_irq at 1. An INT_ENABLE write takes effect
at the edge at which its response becomes valid, and axil_irq follows one edge later. Setting an enable bit while
its source is already 1 raises axil_irq one cycle after the write's response.

WAIT_INDEX is set at the core_clk edge after the m' beat is taken, and cleared at the core_clk edge after the index
beat that completes the third vector is taken. axil_irq rises at the first axi_clk edge after the first of these
edges and falls at the first axi_clk edge after the second. START clears DONE, so DONE and WAIT_INDEX are never 1
together within one decapsulation. With both enabled, axil_irq rises for WAIT, falls after the last index vector and
rises again for DONE.

When WAIT_INDEX falls near an INT_ENABLE write that clears bit 2, axil_irq falls once and stays at 0.
It falls at the first axi_clk edge after the earlier of the core_clk edge that clears WAIT_INDEX and the axi_clk
edge at which the write's bvalid rises.

A read of INT_ENABLE beside a write to it returns either the old or the new value, never another one, as for every
register.

A register-file reset alone clears INT_ENABLE and axil_irq from edge E + 2 of axi_rst_n, and axil_irq stays 0 after
it until an enable bit is written again. DONE, MATCH and ERROR are kept. A core reset alone clears DONE, MATCH and
ERROR from core_clk edge E + 2, and axil_irq falls at the first axi_clk edge after that. INT_ENABLE is kept, so
axil_irq rises again on the next enabled event.

A register-file reset alone in WAIT clears all three INT_ENABLE bits and axil_irq, while WAIT_INDEX stays 1 and the
engine goes on waiting for its index vectors. A core reset alone in WAIT clears WAIT_INDEX from core_clk edge E + 2,
like DONE and ERROR, and aborts the decapsulation.

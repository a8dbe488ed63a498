Rosetown-ECR interface
======================

Rosetown-ECR takes the router scores of one cluster's 32 experts for a batch of up to 1,024 tokens, keeps the best C
tokens of each expert, and sends every token, in token order, the list of experts that chose it with their weights.
This document gives everything that can be seen at the ports and registers, and is the reference for the testbench and
the reference model.

The compact outline (release 1.4) and the register-file derivative (release 1.5) have release 1.1's ports, register
map and behaviour at the ports. Functional ECO 3 (release 1.6), which changes how the two resets meet, is in all four
delivered configurations: release 1.1, revision B, the compact outline and the register-file derivative. The derivative's heap memories differ inside the block, which can change only the
number of cycles that a batch takes, within the same bound.

Ports
-----

=================== ===== ===== ========== ===============================================================
Port                Dir   Width Clock      Description
=================== ===== ===== ========== ===============================================================
``clk_core``        in    1                core clock, 850 MHz (1.176 ns); 1.0 GHz in the 1.0 GHz grade
``clk_reg``         in    1                register port clock, 200 MHz (5.0 ns), asynchronous to ``clk_core``
``rst_core_n``      in    1     async      core reset, active low
``rst_reg_n``       in    1     async      register port reset, active low
``s_axis_tdata``    in    256   clk_core   16 BF16 scores, lane l in bits 16l+15 to 16l
``s_axis_tvalid``   in    1     clk_core
``s_axis_tlast``    in    1     clk_core   last beat of a batch
``s_axis_tready``   out   1     clk_core
``m_axis_tdata``    out   128   clk_core   output beat, format below
``m_axis_tvalid``   out   1     clk_core
``m_axis_tlast``    out   1     clk_core   last beat of a batch
``m_axis_tready``   in    1     clk_core
``reg_req``         in    1     clk_reg    request, held until ``reg_ack``
``reg_we``          in    1     clk_reg    1 for a write
``reg_addr``        in    8     clk_reg    byte address of a 32-bit register
``reg_wdata``       in    32    clk_reg
``reg_ack``         out   1     clk_reg    one-cycle acknowledge
``reg_rdata``       out   32    clk_reg    valid in the ``reg_ack`` cycle
``scan_en``         in    1                scan shift enable
``scan_mode``       in    1                test mode: clock gates open, reset synchronizers bypassed
``scan_in``         in    8     shift      chain inputs
``scan_out``        out   8     shift      chain outputs (0 in functional mode)
=================== ===== ===== ========== ===============================================================

Both streams follow AXI4-Stream: a beat is transferred at a rising edge of ``clk_core`` where ``tvalid`` and ``tready``
are both high. ``scan_en`` and ``scan_mode`` must be 0 in functional operation.

Scores
------

A token takes two beats. Lane l of beat 0 carries the score of expert l, and lane l of beat 1 the score of expert
16 + l. Tokens are numbered from 0 in arrival order within a batch, and ``s_axis_tlast`` on beat 1 of token N-1 ends a
batch of N tokens (1 to 1,024).

Scores are compared as keys. The key of a BF16 pattern s is ``~s`` when its sign bit is set and ``s | 0x8000``
otherwise, compared as an unsigned 16-bit number. This is the IEEE 754 total order, so -0 (0x8000) ranks below +0
(0x0000), +inf (0x7F80) is above every finite value, positive NaNs (0x7F81 to 0x7FFF) are above +inf, and negative NaNs
(0xFF81 to 0xFFFF) are below -inf. NaNs are kept or dropped by their keys like any other score.

An entry (score, token) is better than another when its key is greater, or when the keys are equal and its token ID is
lower. For each expert the design keeps the C best of the entries it received in the batch, or all of them when the
batch has fewer than C tokens. C is the CAPACITY register (1 to 63) as latched by the batch.

Output beats
------------

The output carries tokens 0 to N-1 of the batch in order. Each token's entries are sent in increasing local expert
index (0 to 31), so with EXPERT_BASE above 224 the global IDs wrap to 0 within a token's list. They go four to a beat, so a token with k entries takes ceil(k / 4) beats, and a token that no expert kept takes one beat with
no entries. Every token therefore appears on the output, and the receiver never has to count.

=========== ==========================================================================
Bits        Field
=========== ==========================================================================
23:0        entry 0: expert ID in 23:16, weight in 15:0
47:24       entry 1, same layout
71:48       entry 2
95:72       entry 3
105:96      token ID (0 to 1,023)
108:106     number of entries in this beat (0 to 4)
109         last beat of this token
127:110     zero
=========== ==========================================================================

Entries beyond the beat's count are zero. The weight is the BF16 score exactly as received. The expert ID is the
global one, (EXPERT_BASE + local expert index) mod 256, with EXPERT_BASE as latched by the batch.
``m_axis_tlast`` is set on the last beat of token N-1 and on no other beat, and is low while ``m_axis_tvalid`` is low.

Example: token 5 is kept by local experts 2, 7, 9, 20 and 31, with EXPERT_BASE = 64. It takes two beats. The first
has entries for experts 66, 71, 73 and 84, count 4, bit 109 clear. The second has the entry for expert 95, count 1, bit
109 set.

Malformed input
---------------

=========================================== ===================================================================
Case                                        Outcome
=========================================== ===================================================================
``tlast`` on beat 0 of token t              STATUS.ERR_TLAST_BEAT0 is set. The batch ends with token t (N =
                                            t + 1). Token t is scored for experts 0 to 15 only, so experts 16
                                            to 31 choose among tokens 0 to t-1. The next beat is beat 0 of
                                            token 0 of a new batch.
beat 1 of token 1,023 without ``tlast``     STATUS.ERR_OVERLONG is set and the batch ends there (N = 1,024).
(an overrun)                                What follows differs by revision, in the table below.
=========================================== ===================================================================

=========================== ======================================== ==============================================
After an overrun            Release 1.0, functional ECO 1            From functional ECO 2
=========================== ======================================== ==============================================
the next accepted beat      beat 0 of token 0 of a new batch, so     dropped, as is every accepted beat up to and
                            the overrun's tail becomes batches       including the next beat with ``tlast`` (the
                            that look like the sender's own          tail). The first beat accepted after that one
                                                                     is beat 0 of token 0 of a new batch.
=========================== ======================================== ==============================================

A ``tlast`` on beat 0 of token 0 makes a batch of one token scored for experts 0 to 15.

Overrun tail (from functional ECO 2)
------------------------------------

From functional ECO 2 (revision B of the 1.0 GHz grade, ID version 2) the design drops an overrun's tail, so that the
batch after it starts in step with the sender:

* The tail is every beat accepted after the overrun beat (beat 1 of token 1,023 without ``s_axis_tlast``), up to and
  including the next accepted beat with ``s_axis_tlast``, of any length. Dropped beats are scored for no expert,
  count no token, start no batch and set no error flag: a ``tlast`` on what would be beat 0 of a token ends the tail
  and does not set ERR_TLAST_BEAT0, and a tail of 2,048 beats or more does not set ERR_OVERLONG again.
* ``s_axis_tready`` is low from the edge after the overrun beat until the overrun batch's heaps are free, as after
  any last beat. After that each tail beat waits only while CONTROL.PAUSE is set, as a batch's first beat does.
* The overrun batch itself is processed and streamed as before (N = 1,024), and counts in BATCH_COUNT.
* A core reset ends the tail, whether it is asserted before the tail's first beat or during it. After the reset and
  the table sweep the next accepted beat is beat 0 of token 0 of a new batch. A sender that is reset with the block
  starts in step; one that is not should end its batch before it sends a new one.
* The beat accepted in the first cycle after the tail's ``tlast`` beat is beat 0 of token 0 of a new batch, which
  latches CAPACITY and EXPERT_BASE at that beat.
* A register-port reset does not affect the tail.
* STATUS does not show whether a tail is still being dropped. The tail lasts until the sender's next ``tlast``, so a
  sender that stops inside it must end it with a beat with ``tlast``, or the core must be reset, before the next
  batch.

Release 1.0 and functional ECO 1 (releases 1.0, 1.1 and 1.2) take the tail's first beat as beat 0 of token 0 of a new
batch, so a receiver can't tell the tail's batches from the sender's own.

Batches and throughput
----------------------

A batch latches CAPACITY and EXPERT_BASE at its first accepted beat and keeps them to its last output beat. After its
last input beat the design finishes the batch's insertions, inverts the heaps into per-token lists and streams them.
The next batch may start arriving once the previous batch's heaps have been read out, while its output is still
streaming, so two batches can be live at once. A 1,024-token batch of random scores at C = 63, with the sink always
ready, takes at most 10,000 ``clk_core`` cycles from its first accepted input beat to its last accepted output beat,
also when the batch arrives while the previous one is still streaming. No bound is given for other batches.

``s_axis_tready`` is low during a core reset and the table sweep after it, between batches until the previous batch's
heaps are free, while CONTROL.PAUSE is set (before a batch's first beat only), and whenever an insertion queue is
nearly full. The sender must not assume any ready latency.

Register port
-------------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four stable until
``reg_ack`` is high for one ``clk_reg`` cycle. Read data is valid in that cycle. The requester then lowers ``reg_req``,
and the port takes a new request only after it has seen ``reg_req`` low. The access is carried out in ``clk_core``
through a four-phase handshake. An access takes at most 12 ``clk_reg`` cycles, from the edge after which ``reg_req``
rises to the edge that takes ``reg_ack``, when no reset comes in between. ``reg_addr[1:0]`` is ignored.

======= ============ ====== ============ ================================================================
Address Register     Access Reset        Fields
======= ============ ====== ============ ================================================================
0x00    ID           RO     0x45430801   31:16 0x4543, 11:8 bank count (8), 7:0 version 1; version 2
                                         from functional ECO 2, which reads 0x45430802
0x04    CONTROL      RW     0            0 PAUSE: no new batch is started while set
0x08    CAPACITY     RW     63           5:0 C. A write of a value outside 1 to 63 (all 32 bits
                                         compared) is ignored and sets STATUS.ERR_CAPACITY.
0x0C    EXPERT_BASE  RW     0            7:0 added to the local expert index on the output
0x10    STATUS       mixed  0            0 SWEEP (RO), 1 INPUT (RO), 2 OUTPUT (RO), 3 BUSY (RO),
                                         8 ERR_CAPACITY, 9 ERR_OVERLONG, 10 ERR_TLAST_BEAT0 (W1C)
0x14    BATCH_COUNT  RO     0            batches completed since reset, modulo 2^32
0x18    BATCH_CYCLES RO     0            cycles of the last completed batch
0x1C    TOKEN_COUNT  RO     0            tokens N of the last completed batch
======= ============ ====== ============ ================================================================

Bits not listed read 0 and ignore writes. Addresses not listed read 0, ignore writes and are acknowledged. Writes to
read-only registers are ignored.

STATUS.SWEEP is 1 while the token table is swept after a core reset. INPUT is 1 from the edge that accepts a batch's
first beat until the batch's heaps are free for the next batch, which is when ``s_axis_tready`` can rise again. OUTPUT
is 1 while a batch is being inverted or streamed, which includes the offset pass over all eight slices, so after a
short batch OUTPUT stays 1 for at most 450 cycles after the last output beat. BUSY is the OR of the three.
The error flags are sticky and are cleared by writing 1 to them. Flags, counters and STATUS bits show an event within
3 ``clk_core`` cycles of the edge at which it happens.

A batch is completed when its last output beat is accepted. BATCH_COUNT then increments, BATCH_CYCLES becomes the
number of ``clk_core`` cycles between the edge that accepted the batch's first input beat and the edge that accepted
its last output beat, the difference of their edge counts, and TOKEN_COUNT becomes N.

Where requests meet
-------------------

================================================= =================================================================
Case                                              Outcome
================================================= =================================================================
CAPACITY or EXPERT_BASE written during a batch    The running batch keeps the values it latched. The new value
                                                  applies from the next batch whose first beat is accepted after
                                                  the write's ``reg_ack``.
the same, while two batches overlap               Each batch keeps its own values, so neither the streaming batch
                                                  nor the arriving one changes.
a write still unacknowledged when a batch's       The order is free: the batch takes the old or the new value.
first beat is accepted
error flag set in the same cycle as a W1C write   The flag stays set.
W1C write of 1 to a clear flag                    No effect.
CAPACITY write of 0 or of 64 and above            Register unchanged, ERR_CAPACITY set.
ties between equal keys                           The lower token ID is kept.
-0 against +0                                     +0 is greater, so it is kept first.
NaN, +inf, -inf                                   Ordered by key as above.
batch shorter than C                              Every token is kept by every expert (by experts 0 to 15 only
                                                  for a beat-0 ``tlast`` token), so each token gets 32 entries in
                                                  8 beats.
C = 1                                             Each expert keeps its single best entry.
================================================= =================================================================

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released through a two-stage reset
synchronizer. The minimum low time is four cycles of the domain's clock: 4.704 ns for ``rst_core_n`` and 20 ns for
``rst_reg_n``. Four cycles cover the clock gates, which need one full cycle to open after reset asserts, and the one
edge that the synchronous control flops need, with a cycle to spare either side.

At power-up ``rst_reg_n`` must fall before ``rst_core_n`` rises. After that the two resets need no order. Until its
first reset the register port's state is random, and a core that leaves its reset before the register reset has begun
may act on it.

A core reset does the following:

* ``s_axis_tready`` and ``m_axis_tvalid`` fall at once, asynchronously, and no stream beat is transferred at or after
  the edge where the reset is seen until it ends. Beats already accepted are discarded.
* Every batch in flight is discarded. A batch whose output was streaming ends without ``m_axis_tlast``, and the
  receiver must drop the partial batch.
* All registers return to their reset values.
* After release the token table is swept with ``s_axis_tready`` low. ``s_axis_tready`` rises after the 259th
  ``clk_core`` edge that follows the release of ``rst_core_n``, so the first beat can be taken at the 260th.
* The register port is not reset. ``reg_ack`` falls at once and stays low during the core reset. Every access that
  ``reg_ack`` confirms at a ``clk_reg`` edge took effect in ``clk_core`` after every core reset that began at least
  3 ns before that edge. A pending request, or one whose access the core reset may have undone, is carried out after
  the core reset ends and acknowledged once, and a read then returns the value after the reset. Registers written
  before the core reset must be written again after it.

A register-port reset does the following:

* ``reg_ack`` falls at once and stays low during the reset.
* The port's request to the core falls at once, so the core starts no access for the port while the port is in
  reset, even when the core leaves its own reset first.
* A request in progress is dropped. Its write may or may not have been carried out in ``clk_core``, and no
  ``reg_ack`` is given for it during the reset.
* After release the port waits until the core side of the handshake is idle, then takes ``reg_req`` as a new
  request. A request held high through the reset is therefore carried out again and acknowledged once.
* Stream traffic and the registers are not affected.

When both resets are asserted together, or overlap in either order, the design ends in the same state as after each
alone, and the first access after both end completes normally. Every reset may start at any point of a transfer or
handshake.

Layouts without functional ECO 3 (releases 1.0 to 1.5) take the port's request down only at the first ``clk_reg``
edge of the register reset. There a core reset that ends before that edge lets the core carry out an access from the
port's state of before the reset, at power-up a random one, so the register reset must have seen a ``clk_reg`` edge
before ``rst_core_n`` rises.

The 3 ns cover the output's 2.5 ns budget and the path from ``rst_core_n`` to ``reg_ack``. A core reset that begins
later, less than 3 ns before the edge at which ``reg_ack`` is sampled, may or may not take ``reg_ack`` low in time, so
the requester may take the acknowledge of an access that the reset then undoes, as in release 1.0. The port can't
tell whether the requester took it, and it carries the access out again if ``reg_req`` is still high two ``clk_reg``
edges after the acknowledge. A requester that holds ``reg_req`` that long after taking ``reg_ack`` then gets a second
acknowledge for the same request. One that lowers ``reg_req`` in the cycle after ``reg_ack`` never does.

Release 1.0 behaved differently, and a layout built from the release 1.0 database still does. There a write could
be undone by a core reset although its ``reg_ack`` came before the reset ended or up to three ``clk_reg`` cycles
(15 ns) after it, which is the acknowledge's latency through its synchronizer.

=================================== ============================================= =============================================
Core reset during an access          Release 1.0                                   From functional ECO 1
=================================== ============================================= =============================================
before the access is carried out     carried out after the reset, one ``reg_ack``  the same
after it is carried out, before      ``reg_ack`` given, the write is undone        no ``reg_ack`` for it, the access is carried
``reg_ack`` is sampled                                                             out again after the reset, one ``reg_ack``
after ``reg_ack`` is sampled         the write is undone, as is every register      the same
=================================== ============================================= =============================================

Test mode
---------

With ``scan_mode`` at 1 every clock gate is open and the reset synchronizers are bypassed, so the reset pins act
directly. With ``scan_en`` at 1 the eight scan chains shift on their domain's clock pin: chains 0 to 6 hold the
``clk_core`` flops and chain 7 the ``clk_reg`` flops. The chains are stitched in the layout, so the RTL ties
``scan_out`` to 0. In the layout each chain's last flop reaches ``scan_out`` through an AND gate with ``scan_mode``,
which keeps the outputs at 0 in functional mode.

Rosetown-ECR plan
=================

Rosetown-ECR is the expert-choice routing engine of one compute cluster. For each batch of up to 1,024 tokens it takes
the router scores of the cluster's 32 experts, keeps the best C tokens of each expert in a bounded min-heap, and then
sends every token, in token order, the experts that chose it with their weights. It is one flat block (``rosetown_ecr``)
in ASAP7 on the restricted cell list, with a core clock of 850 MHz, 21 SRAM macros and about 50,000 placed cells.

Everything that can be seen at the ports and registers is given in the Rosetown-ECR interface, which this plan does not
repeat. This plan covers how the block is built, where it sits, and how its sizes and margins were derived.

The block stays flat. At this size a full layout takes minutes, and a hardened bank would only add boundary budgets,
abstract views and a split IR limit.

Design
------

A batch passes through the units below in order. Scores enter on the north edge, survivors of the filter travel down
to the heap banks, and after the last insertion the inversion engine turns the per-expert heaps into per-token lists
that the streamer sends back out on the north edge.

================= ============================================================ ========================================
Unit              Job                                                          Storage
================= ============================================================ ========================================
``ingress``       input register, root shadows and filter, batch framing,      32 shadows of 17 bits
                  ``s_axis_tready``
``crossbar``      steers surviving lanes to their banks, two register stages
``heap_bank`` x 8 insertion queue, roots and heap sizes, sift engine, write     queue of 32 entries, 2 x
                  buffers, read port for the inversion                          ``fakeram7_128x64``
``inversion``     count, offset and scatter passes by slice, token-table       4 x ``fakeram_256x64`` (token table)
                  epoch and sweep
``streamer``      slot memory, output beats, output skid buffer                1 x ``fakeram7_2048x39`` (slot memory)
``reg_port``      register port in ``clk_reg``, four-phase crossing
``reg_file``      registers in ``clk_core``, cycle counter
wrappers          SRAMs, clock gates, synchronizers, reset synchronizers
================= ============================================================ ========================================

The bank count is the parameter ``NUM_BANKS``. Eight banks are planned and 6 to 8 must elaborate, although only eight
are tested. Bank b owns experts ``bank_first_expert(NUM_BANKS, b)`` up to the next bank's first expert, so the ranges
are as even as the count allows. At eight banks bank b owns experts 4b to 4b+3, and lane group g (lanes 4g to 4g+3)
feeds bank g on beat 0 and bank g+4 on beat 1.

Scores are compared as keys in IEEE 754 total order (``score_key`` in the package), and entries with equal keys are
ordered by token ID. Tokens arrive in increasing order, so a new score beats a kept entry exactly when its key is
strictly greater. Every compare inside a heap, however, uses the key and then the token, because entries inside a heap
can have equal keys.

Ingress and filter
~~~~~~~~~~~~~~~~~~

Each beat is captured in the input register next to the pins. In the next cycle the filter register compares the 16
lanes with the root shadows of their experts and marks the survivors. A lane survives when its expert's shadow full bit
is clear, or when its key is strictly greater than the shadow key. The crossbar takes the survivors from there.

The shadows are registered copies of the banks' ``root_key`` and ``root_full`` outputs, one transport register away
from the banks. A stale shadow is safe as long as it is never above the true root. While a heap fills its root can only
fall, and the clear full bit lets every score through. Once the heap is full its root can only rise, so an old shadow
can only let extra scores through, and the bank drops those in one cycle against its true root.

The full bit must not be set early. A bank sets the full bit of an expert only once the C-th entry's sift-up has
finished, in the same update as the settled root, and it never publishes a root value from the middle of an insertion.
Here is the case that the rule closes. With C = 63, expert 0 holds 62 entries whose lowest is 5.0. Token 62 scores 1.0
and is appended, so the heap reaches 63 entries while the new entry still sifts up from level 5 towards the root. If
the bank published the full bit at the append, the shadow would still hold 5.0, and a later token scoring 3.0 that
reaches the filter during the sift-up would be dropped, although it beats the settled root (1.0). With the rule, the
shadow stays not full until the root reads 1.0, and the 3.0 passes.

The ingress also frames the batch. It latches CAPACITY and EXPERT_BASE at the batch's first accepted beat
(``batch_capacity`` and ``batch_expert_base``) together with a stamp of the cycle counter, counts tokens, handles the two
malformed cases, and pulses ``batch_valid`` once the last beat is accepted. ``s_axis_tready`` comes from the ready
register, gated by the reset after the register. It is low during reset and the sweep that follows, while
CONTROL.PAUSE holds a new batch back, from a batch's last beat until ``heap_release`` has cleared the full bits and the
cleared bits have reached the shadows (a few cycles after the pulse), and while any bank queue lacks room.

Crossbar
~~~~~~~~

The crossbar has a crossbar register and then a transport register near the banks. For each bank it forwards the slot
valids, the scores and the token of the current beat, and it sends the batch's end mark to every bank whether or not
the bank has survivors on that beat. At eight banks a bank's four experts sit in one lane group, so the crossbar is a
column of registers. At six or seven banks a bank's experts can come from any lanes and the same RTL does the full
steering.

Heap banks
~~~~~~~~~~

Each bank has an insertion queue, the roots and sizes of its experts in flops, and two single-port macros for heap
levels 1 to 5. A heap holds up to 63 entries, with heap index i (root 0) and children 2i+1 and 2i+2. Each word of a
macro holds one sibling pair, with the left entry ``{score, token}`` in bits 25:0 and the right entry in bits 51:26.
Odd levels sit in the odd macro and even levels in the even macro.

===== ===== ========================== =================================
Level Macro Words per expert           Word of expert e (local index)
===== ===== ========================== =================================
1     odd   1                          21e
2     even  2                          10e to 10e+1
3     odd   4                          21e+1 to 21e+4
4     even  8                          10e+2 to 10e+9
5     odd   16                         21e+5 to 21e+20
===== ===== ========================== =================================

Four experts use 84 odd and 40 even words of the 128, and six experts (the largest bank at six banks) use 126 and 60.

The queue takes up to one entry per expert per cycle and gives one a cycle to the sift engine, which runs one
insertion at a time. When the expert's heap holds fewer than C entries, the entry is appended at index size and sifted
up. When it holds C, the entry is checked against the true root. It is dropped unless its key is strictly greater, and
otherwise it replaces the root and sifts down. A drop costs one cycle.

A sift-down level step reads the pair at level L, compares the two children with each other and with the new entry,
and sends the next address to the other macro, all in one cycle. The pair at level L-1 is only complete after that
compare, and it lives in the same macro as level L+1, which is read in the next cycle. Each macro therefore has a
one-entry write buffer that writes in the macro's next free cycle, and a read whose address matches the buffered write
takes the buffer's data. The macros have no write mask, so the sibling of a written entry comes from the pair read
earlier. Sift-up works the same way in the other direction, and its first step can read the new entry's own pair (for
its sibling) and the parent pair together, because they sit in different macros. The root check of a full heap shares
its cycle with the read of level 1, whose address depends only on the expert.

The table shows a replacement that sinks to level 5. The last step needs both buffers while the odd one still holds
level 3, so the engine waits one cycle for it. The cycle model counts these waits, about 480 cycles per bank in a batch
at eight banks. The last writes of an insertion drain during the first cycles of the next one.

===== ================= ================ ===================================
Cycle Odd macro port    Even macro port  Known at the end of the cycle
===== ================= ================ ===================================
1     read level 1                       new root, entry goes to level 1
2                       read level 2     level 1 pair, to the odd buffer
3     read level 3                       level 2 pair, to the even buffer
4     write level 1     read level 4     level 3 pair, to the odd buffer
5     write level 3     write level 2    nothing, the engine waits
6     read level 5                       level 4 and level 5 pairs
===== ================= ================ ===================================

``root_key`` and ``root_full`` change only when an insertion has finished, as the filter section requires. A bank
reports ``bank_done`` once it has seen the end mark, inserted every survivor and drained both buffers. For the
inversion it then serves read steps. Step s returns, two cycles later, the two entries of odd word s, the two entries of
even word s and the root of expert s, each valid only where its heap index is below that expert's size. Reading a
whole bank takes 21 steps per expert (84 at eight banks). ``heap_release`` sets every size to zero and clears the full
bits for the next batch.

The bank's clock gate opens for queue activity, an insertion, a pending buffered write or a read step.

Inversion
~~~~~~~~~

The inversion engine turns the heaps into per-token lists in eight slices of 128 tokens. The token table holds one
64-bit word per token, token t in macro t mod 4 at address t div 4.

====== =========================================
Bits   Field
====== =========================================
31:0   expert bitmap
37:32  entry count
48:38  slot offset
49     epoch
====== =========================================

For each slice it runs three passes. The count pass reads the heaps and, for each entry whose token lies in the slice,
sets the expert's bit in the token's word by a read-modify-write, two cycles per entry in each macro. The offset pass
reads the slice's 128 words, computes each token's count and running offset, and writes them back. The scatter pass
reads the heaps again and writes each entry to slot address offset[t] plus the rank of the expert among the bits set in
the token's bitmap, so slots run in token order and, within a token, in increasing expert order. The count and offset
passes of slice k+1 run on the token table while the slot memory serves the scatter of slice k and the streaming of
slice k-1. ``heap_release`` follows the last scatter pass.

The slot entry is 39 bits: the BF16 weight as received in 15:0, the local expert in 20:16, a last-entry-of-token flag
in 21, the token ID in 31:22, and zero in 38:32.

The epoch bit flips at every batch. Every batch runs the offset pass over all eight slices, whatever its token count,
and writes back every word with the current epoch, and a word whose epoch is stale reads as zero. A short batch
therefore cannot leave a word that a later batch takes for its own. After reset the engine sweeps all 1,024 words (256
cycles over the four macros) before it raises ``sweep_done``.

The token table and the slot memory belong to one batch at a time. A batch's first count pass waits for
``stream_done`` of the previous batch, while its input and insertions may overlap the previous batch's streaming. The
batch's capacity, EXPERT_BASE, token count, epoch and stamp travel with it through the inversion engine and the
streamer.

Streamer
~~~~~~~~

The streamer owns the slot memory, whose single port is shared by the scatter writes and its own reads. It reads the
slots in order up to the slots written so far (``slice_slots_end``), packs each token's entries four to a beat, and
sends an empty beat for every token ID that has no slot. The output goes through a skid buffer next to the pins, and
``m_axis_tvalid`` is gated by the reset after its register. At the batch's last accepted beat it reports
``stream_done``, the token count and ``done_cycles``, the cycle counter minus the batch's stamp.

Register port and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port runs in ``clk_reg``. It takes a request, raises ``xfer_req`` with the address, write flag and data
held stable, and waits for the synchronized ``xfer_ack``. The register file in ``clk_core`` synchronizes ``xfer_req``
through two flops, performs the access, and raises ``xfer_ack`` with the read data held stable. The port then pulses
``reg_ack``, lowers ``xfer_req``, and takes no new request until the synchronized ``xfer_ack`` is low again and
``reg_req`` has been seen low. Because address, data and read data are held for the whole phase, only the two request
and acknowledge bits are synchronized. The register file also keeps the free-running cycle counter that stamps batches.

Wrappers
~~~~~~~~

Every macro and special cell sits behind a wrapper, so the RTL names no kit cell outside these files.

================ ====================================== ==========================================================
Wrapper          Contains                               Notes
================ ====================================== ==========================================================
``sram_128x64``  ``fakeram7_128x64``                    heap levels, two per bank
``sram_256x64``  ``fakeram_256x64``                     token table, four
``sram_2048x39`` ``fakeram7_2048x39``                   slot memory
``clock_gate``   ``ICGx1_ASAP7_75t_R``                  test enable is ``scan_en`` or ``scan_mode``
``sync_2ff``     two flops with synchronous reset       every single-bit crossing
``reset_sync``   two flops with asynchronous reset      the only non-scan flops, bypassed in ``scan_mode``
================ ====================================== ==========================================================

Read data of a macro appears after the edge that samples a read and is undefined after an edge without one, so the RTL
registers what it needs. On a write the read data is the old word. The simulator uses behavioural models of the project's
own for all three macros, because the kit ships an empty stub for the 128x64 and models that merge a write into the old
word for the others.

Clocks and modes
----------------

============ ========== ============ ============ ============================
Clock        Port       ``func``     ``shift``    Setup / hold uncertainty
============ ========== ============ ============ ============================
``clk_core`` clk_core   1.176 ns     10 ns        35 / 8 ps
``clk_reg``  clk_reg    5.0 ns       10 ns        150 / 8 ps
============ ========== ============ ============ ============================

In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clock pins carry the 100 MHz shift clock. Setup is
timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets and 10% on the SRAMs, which have
typical views only. The two clocks are asynchronous. Every crossing is bounded by a maximum delay of one period of the
receiving clock, with clock latency ignored and no hold check, and the written reason sits next to each bound in the
constraints.

``clk_core`` enters on the west edge and drives about 13,500 flops and 21 macro clock pins. Each bank, the inversion
engine and the streamer have their own clock gate, ten in all. The macros' clock pins are hung on the register tree
after it is built, with their arrival set ahead of the registers that drive the macro inputs by about the macros'
50 ps input hold. The hold is then met by clock arrival instead of chains of hold buffers, which must be full-size
here because the kit's hold buffers are banned. Both macros of a bank get the same offset, so the sift loop, which runs
from macro to macro, sees none of it, while paths from registers into a macro lose the offset from their setup budget.
Hold buffers may take at most 10% of cell area, and SLVT cells at most 32% of the cells.

Scan replaces every flop except the reset synchronizers' with SDFH cells. No ASAP7 scan flop has an asynchronous
reset, which is why every control flop uses a synchronous one. There are eight chains, stitched by location after the
first global placement. Chains 0 to 6 hold the ``clk_core`` flops, about 1,900 each, and chain 7 holds the ``clk_reg``
flops, so no chain crosses a clock domain. The RTL ties ``scan_out`` to 0 and the layout connects the chains.

Floorplan
---------

The data flow runs from the north edge down to the banks and the token tables, and back up through the slot memory
to the north edge. The outline is a 1.6:1 rectangle with a core of 260.98 x 163.08 um, sized for 52% (derived below).

================ ======== ===================================================================================
Band             Height   Contents
================ ======== ===================================================================================
north            35 um    the slot memory, turned, along the north edge and centred under the stream pins, its
                          pins facing south to the streamer's memory logic in the 14 um channel below it;
                          input registers, filter, output register and skid buffer beside it and below it
bank field       86 um    four columns of 68.7 um, bank g at the top and bank g+4 at the bottom of column g,
                          with the queues between them
south            43 um    one token table at the west side of each column, pins facing east into it, with the
                          inversion logic beside and above them
================ ======== ===================================================================================

The band heights are those of the floorplan. In the bank field each bank's two macros face each other across about
14 um of sift logic, one of them mirrored because the pins are on the macro's west edge, and neighbouring columns meet
at the macros' pinless backs across a 14 um channel. Channels between macros are either zero or at least 14 um wide,
because narrower rows get no taps, and placement keep-outs hold the channels' mouths open. The floorplan scripts find
every macro and pin by query.

The SRAM views cover the whole macro with M1 to M4 obstructions and put their pins, 24 nm squares, on M4 at the west
edge. The heap macros and the token tables stand upright (R0 or mirrored), with each signal pin's centre on an M4 track
and on an M5 track across it, so that the router runs into each pin along M4. The 2048x39 slot memory is 166.6 um
long, more than the 163.08 um of the core, so it lies turned, and its pin edge then runs along M4. On that edge a wire
or a via that lands on a pin touches the obstruction, and the deck wants any M4 that meets a pin from outside the
macro to be at least 44 nm wide (M4.W.5). Each slot memory pin is therefore reached through an M4 stub, 46 nm across
and 120 nm deep, 96 nm of it outside the macro, with a V4 via to M5 near its outer end. The router works on a routing
view of the macro in which each pin is its stub and the M4 obstruction reaches 72 nm past the stubs, the spacing
that its rules ask around wide metal. The final stage draws the stubs as special wiring of the pins' nets, and the
layout, the GDS and sign-off keep the kit's own view of the macro. The floorplan places the macro so that both ends
of every stub lie on the deck's 24 nm grid and an M4 track crosses each stub 24 nm clear of the macro. The three
attempts that led here are in the run record "Outline at 52%". Each stub covers 11 nm of the macro's edge beside its
pin, where the abstract view can't tell whether a real macro keeps its own M4 clear.

The north edge carries both streams in the neighbour's expert order, west to east:

1. ``s_axis_tdata`` 0 to 63 (lanes 0 to 3), then ``m_axis_tdata`` 31 to 0
2. ``s_axis_tdata`` 64 to 127 (lanes 4 to 7), then ``m_axis_tdata`` 63 to 32
3. the stream control pins: ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``m_axis_tvalid``,
   ``m_axis_tlast``, ``m_axis_tready``
4. ``s_axis_tdata`` 128 to 191 (lanes 8 to 11), then ``m_axis_tdata`` 95 to 64
5. ``s_axis_tdata`` 192 to 255 (lanes 12 to 15), then ``m_axis_tdata`` 127 to 96

The west edge carries the clocks, resets, register port and scan pins, with the register port logic, the crossings and
the reset synchronizers behind them. The pin order is a file that the floorplan reads, and it is part of the hand-off.

Power grid
----------

Signal wires run on M2 to M7, reaching the cells' M1 pins by vias, and power on M8 (horizontal) and M9 (vertical),
and the block's supply pins are the M9 straps. The M1 and M2 followpins reach M9 through via stacks where the straps
cross them, and thin M8 straps between the rails join the M9 straps to each other. The upright macros' M4 supply
stripes run east-west and reach every M9 strap that crosses them through via stacks. The turned slot memory's stripes
run north-south, beside the M9 straps, so 1.6 um M8 straps at 5.4 um pitch cross it and join its stripes to M9. Static IR drop must stay within 2% on each rail with the workload's activity and the
stated macro powers (1.0 mW per 128x64, 1.5 mW per 256x64, 2.5 mW for the 2048x39).

Sizes and margins
-----------------

Outline
~~~~~~~

The outline follows from the cell area, the macro area and the 52% starting utilization, counted as cells and macros
over the core with the scan flops in.

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.52}, \qquad W = \sqrt{1.6\,A_{core}}, \qquad H = W / 1.6

The macro area is 16 x 361 um2 (16.72 x 21.6 um) + 4 x 702 um2 (16.72 x 42.0 um) + 3,387 um2 (20.33 x 166.6 um), or
11,970 um2. The planning estimate of the cells is below.

=========================================== ======= =======
Unit                                        Flops   Cells
=========================================== ======= =======
ingress and filter                          1,200   3,000
crossbar                                    900     1,500
8 bank queues and write buffers             7,200   20,000
8 sift engines, roots and sizes             2,600   10,000
inversion                                   600     4,000
streamer                                    600     2,500
register port, crossings and resets         400     1,500
clock tree, repair and hold buffers                 6,000
total                                       13,500  48,500
=========================================== ======= =======

At 0.36 um2 per scan flop the flops take 4,860 um2, and the other 35,000 cells at about 0.09 um2 take 3,140 um2, so
the cells are about 8,000 um2. The core is then (8,000 + 11,970) / 0.52 = 38,400 um2, or 248 x 155 um.

This is the plan's estimate. The floorplan step computes the outline from the synthesized cell area with the same
formula, counting every flop at its scan twin's size. The trial netlist (run table, run on cf555e1) synthesizes to
56,695 cells and 8,950 um2, and the floorplan sizes the core at 260.98 x 163.08 um (42,561 um2) for 51.9%, which
reads 53.2% after detailed placement. The frozen design keeps that core, with the slot memory turned (see
Floorplan): the die is 263.14 x 165.24 um (43,482 um2), and the floorplan check measures 52.3% at the start, counting
the taps. From RTL freeze to the layout of 689b13e the slot memory stood upright, in a 268.70 x 167.94 um core at 49.3%.

The first synthesis of the complete RTL gave 79,933 cells, 61,000 of them in the eight heap banks (7,622 each) and
9,824 in the inversion engine. Fewer banks would not have helped: the same bank synthesized for six banks took
11,564 cells, so six banks come to about 69,000 cells in the banks alone. ``NUM_BANKS`` therefore stays at 8, and the
excess was taken out of the units instead. The bank queue now loads each row through its own clock gate, and the
inversion engine keeps only the entries of the slices it is working on, which brought the banks to about 5,240 cells
each and the inversion engine to about 5,700.

Corrected planned size
~~~~~~~~~~~~~~~~~~~~~~

The estimate above was low by about a third. The size that the design has at ``NUM_BANKS`` = 8, the setting nearest
the plan, is below, and it is the planned size from here on. Synthesized counts are from the synthesis report of the
frozen RTL, final counts from the final netlist of the layout of 51b64a9, the one of run record "Full sign-off run", whose
placement check counts the same 67,217 cells.
Final cells of a unit are those that keep a synthesized name, so resizing and restructuring move a few cells between
a unit and the repair row. The repair, clock tree and hold buffers are counted apart, and tap and fill cells are left
out.

=============================================== =========== ========== ================
Unit                                            Synthesized Final      Final area (um2)
=============================================== =========== ========== ================
8 heap banks                                    41,896      40,875     7,385.9
inversion                                       5,699       5,649      1,045.9
ingress and filter                              2,687       2,670      594.9
crossbar                                        2,250       2,249      513.6
streamer                                        2,163       2,145      381.3
register file                                   728         687        119.1
register port                                   185         185        40.1
reset synchronizers                             6           8          1.6
top (scan-out gating, port logic)               1,068       1,052      51.5
repair buffers and resized cells                            5,835      472.2
clock tree and SRAM clock buffers                           1,125      169.2
hold buffers                                                4,737      381.3
total                                           56,682      67,217     11,156.7
=============================================== =========== ========== ================

The cell count the specification plans is about 50,000 placed cells. The synthesized netlist is 13% above that and the
placed one 34% above. Most of the excess lies in the heap banks and in the repair and hold buffers. The sign-off size
check's own setting is twice the plan, because synthesis settings alone move the count by half, so this design passes
it, and the README keeps the count against the plan.

Queue depth and headroom
~~~~~~~~~~~~~~~~~~~~~~~~

A survivor reaches its bank queue at most 5 cycles after its beat is accepted (input register, filter register,
crossbar register, transport register, queue write). Queue fill reaches the ready pin in at most 4 cycles (fill compare
register, transport register, combine register, ready register). When a queue crosses its threshold, the beats already
in the input path and those accepted before ready falls can still arrive, which is 9 beats. A queue has room when its
fill is at most depth minus headroom.

At eight banks a bank's experts all sit in one half of the token, so at most 5 of any 9 consecutive beats carry them,
with up to 4 survivors each. The headroom is 5 x 4 = 20 entries. At six banks the largest banks own six experts, also
in one half (banks 2 and 5, experts 10 to 15 and 26 to 31), so the headroom is 5 x 6 = 30. Seven banks use the six-bank
sizes, which cover them, since their worst bank needs 25.

The threshold must also keep a bank busy while ready comes back. Once a queue falls to the threshold, new entries arrive
9 cycles later at the earliest, and the bank takes at most one entry a cycle, so the threshold must be at least 9
entries. It is given 12, so the depth is 20 + 12 = 32 at eight banks and 30 + 12 = 42 at six and seven. A queue entry
is 28 bits (score, token and a 2-bit local expert) at eight banks.

The cycle model confirms both numbers. The largest fill it sees is 30 of 32 entries at eight banks and 39 of 42 at six.
With R8's original six-bank queue of 32 entries (threshold 2), the model puts the batch at 11,909 to 12,083 cycles,
over the six-bank limit.

Loop budgets
~~~~~~~~~~~~

The sift-down level step is the block's critical loop, from one macro's clock to the other macro's address pins. The
SRAM figures come from typical-only views with 10% derate, so the table is an estimate at SS.

=================================================== =====
Sift-down level step                                ps
=================================================== =====
macro clock to read data, with 10% derate           240
wire to the compare logic                           30
three key-and-token compares in parallel            250
select and next address                             150
write buffer address match and bypass               40
wire and setup at the other macro, with derate      85
setup uncertainty                                   35
total, of a 1,176 ps period                         830
=================================================== =====

The write data leaves the loop through the write buffer. The two macros of a bank face each other across the sift
logic to keep the wires short.

The count pass's read-modify-write on the token table has the same shape with a shorter middle.

=================================================== =====
Token-table read-modify-write                       ps
=================================================== =====
macro clock to read data, with 10% derate           240
wire to the merge logic                             30
epoch check, expert decode and bit set              160
write data select                                   40
wire and setup at the macro, with derate            85
setup uncertainty                                   35
total, of a 1,176 ps period                         590
=================================================== =====

Each macro alternates a read and a write, and a new read of a macro waits until its write is done, so two entries of
one token never meet in flight. The filter compare, the queue fill and ready path, and the popcount for the slot
address are each broken by the registers described above. Long paths are fixed in the RTL while placed timing is still
more than about 5% short.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. The stream inputs are ``s_axis_tdata``,
``s_axis_tvalid``, ``s_axis_tlast`` and ``m_axis_tready``, and the stream outputs are ``m_axis_tdata``,
``m_axis_tvalid``, ``m_axis_tlast`` and ``s_axis_tready``.

=============================== ========== ============= =============
Ports                           Outside    Uncertainty   Left inside
=============================== ========== ============= =============
stream inputs                   530 ps     35 ps         611 ps
stream outputs                  470 ps     35 ps         671 ps
register port, either way       2.5 ns     150 ps        2.35 ns
scan ports in shift, either way 4.0 ns     35 or 150 ps  about 6 ns
=============================== ========== ============= =============

Every stream port is registered within about 20 um of its pin. The only logic between a stream register and its pin is
the reset gate on ``s_axis_tready`` and ``m_axis_tvalid``. Inputs are driven by ``BUFx4_ASAP7_75t_R``, and outputs see
5 fF on the streams and 10 fF elsewhere.

Cycle budget
~~~~~~~~~~~~

The budget is for a 1,024-token batch of random scores at C = 63 with the sink always ready, from the first accepted
input beat to the last accepted output beat. Its largest part, the bank phase, comes from the project's cycle model of the banks
(``model/bank_cycles.py``). The model runs every bank cycle by cycle with its queue, one insertion at a time, one level
step per cycle, each macro's single port in every cycle, and the one-entry write buffers with their bypass. It couples
the banks through the shared ready with the 5-cycle input path and the 4-cycle ready path, and publishes roots and full
bits as the filter section requires. It checks every heap read against a reference heap, checks that every expert ends
with its best C entries, and stops on a queue fill above the depth. The rest of the budget is the count and offset of
the first slice (about 200 cycles), the slot memory (one write and one read for each of the 32 x 63 = 2,016 entries),
and about 100 cycles of pipeline latency.

The model makes two assumptions about the schedule, which the RTL must match, or the model must change with it. The
next insertion starts in the cycle after the last step of the previous one, and the root check of a full heap shares
its cycle with the level-1 read.

.. code-block:: console

   $ python3 model/bank_cycles.py --banks 6 7 8 --seeds 4

Over seeds 1 to 4 the model gives the figures below. "Ready low" counts the cycles in which a beat was waiting and
``s_axis_tready`` was low because of a queue.

====== =============== ================= =========== ================= =================
Banks  Bank phase      Busiest bank      Ready low   Largest fill      Batch
====== =============== ================= =========== ================= =================
8      4,530 to 4,658  4,321 to 4,378    2,469 to    30 of 32          8,862 to 8,990
                                         2,593
7      5,514 to 5,633  5,262 to 5,560    3,444 to    34 of 42          9,846 to 9,965
                                         3,553
6      6,261 to 6,491  6,157 to 6,372    4,184 to    39 of 42          10,593 to 10,823
                                         4,411
====== =============== ================= =========== ================= =================

The banks are about twice as slow as the input, so ready is low for much of the input phase. The bank phase exceeds
the busiest bank's work by about 250 cycles at eight banks, which is what the shared ready costs.

==================================================== ========= =========
Phase (worst seed)                                   8 banks   6 banks
==================================================== ========= =========
input and insertion (bank phase)                     4,658     6,491
count and offset of the first slice                  200       200
slot memory, 2,016 writes and 2,016 reads            4,032     4,032
pipeline latency                                     100       100
total                                                8,990     10,823
limit                                                10,000    12,000
==================================================== ========= =========

Eight banks keep 10% in hand and six keep 9.8%. The requirements give no limit for seven banks, and the model puts them
at 9,965. Without slices, the count pass (1,008 cycles) and the offset pass (512) would run before the slot memory
starts, and eight banks would need about 10,300 cycles.

The testbench's workload run measures the real figure on the RTL at eight banks: 9,222 cycles for its largest batch
of four, against the model's 8,990 for its worst seed (sign-off's bench check). The RTL is 2.6% slower. The heap
bank measured alone spends 4,233 to 4,766 cycles on a batch, a little more than the model's busiest bank, because a
queue head for the expert being worked on waits while that expert's root can still change. The inversion engine and
the streamer take about 4,390 cycles from the last bank finishing to the last output beat, against the 4,332 that the
budget gives them.

The model prints ``MODEL batch_cycles N`` for each bank count, the worst over its seeds, and exits with an error when a
queue overflows, a heap read returns a stale entry, an expert loses one of its best entries, or the eight-bank or
six-bank figure exceeds its limit. It was seen to fail on these inputs:

==================================================== ===========================================================
Command                                              Result
==================================================== ===========================================================
``--banks 8 --seeds 1 --headroom 12``                queue reached 33 of 32 entries at cycle 27, exit 1
``--banks 8 --seeds 1 --headroom 30``                8-bank batch 10,249 cycles, over the limit, exit 1
``--banks 6 --seeds 4 --depth 32``                   6-bank batch 12,083 cycles, over the limit, exit 1
==================================================== ===========================================================

Two copies of the model with the filter rules broken, made only to see the checks fail, also failed. Without the full
bit, a 200-token batch lost entries of expert 0 at the first seed, while a 1,024-token batch passed, because the entries
lost early are not among the best 63 of a long random batch. With the full bit set at the C-th append, random batches
passed at every length tried, and only the directed case ``tests/cases/full_bit_sift_up.case`` failed. That case holds
the input six cycles after each token so that token 63 reaches the filter during the sift-up. The model with the rules
as written passes it at six, seven and eight banks.

.. code-block:: console

   $ python3 model/bank_cycles.py --case tests/cases/full_bit_sift_up.case

The testbench's workload run prints ``FIGURE batch_cycles N``, the largest over its batches, and the back-to-back
interval. The measured eight-bank figure must agree with the model's within 5%, and a larger difference means that the
RTL or the model departs from the schedule above. The comparison is made in the cycle-budget section: 9,222 measured
against 8,990 modelled, 2.6% apart.

Resets
------

The visible effect of each reset, and the minimum low times, are given in the Rosetown-ECR interface, section Resets.
Inside, the rules are these.

Each domain has a reset synchronizer (``u_core_reset`` and ``u_reg_reset``) whose output ``rst`` rises asynchronously
with the pin and falls two edges after the pin is released. In ``scan_mode`` it follows the pin directly. Every control
flop is cleared synchronously by ``rst``. Data registers and SRAM contents are not reset, and every path that reads
them is qualified by control state, such as a size, a valid or a count.

A synchronous clear needs clock edges, and a closed clock gate would withhold them. Every clock gate's enable is
therefore forced on while its domain's ``rst`` is high. The gate opens within one cycle of the assertion and the next
edge clears the flops behind it, which with a cycle of margin on each side gives the four-cycle minimum.

A registered output would still be high at the first edge after an asynchronous assertion, and the neighbour would
complete a transfer that the block then forgets. ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` are therefore the
AND of their register with the inverted ``rst`` of their domain, so they fall with the reset itself.

================================= ============================================ ============================================
Item                              Core reset                                   Register-port reset
================================= ============================================ ============================================
stream ready and valid            low at once, ready held low through the      not affected
                                  sweep
``reg_ack``                       not gated, a new request waits because       low at once
                                  ``xfer_ack`` stays low
queues, heaps, batches            sizes, valids and counters cleared, the      not affected
                                  batch in flight is dropped
registers                         reset values                                 not affected
four-phase crossing               ``xfer_ack`` and its synchronizer cleared,   ``xfer_req`` cleared, the port waits for
                                  a held ``xfer_req`` is served after release  the synchronized ``xfer_ack`` to fall
token table                       swept after release (the interface,          not affected
                                  Resets, gives its length), ``sweep_done``
                                  then lets ready rise
================================= ============================================ ============================================

A register-port reset in the middle of a handshake can leave ``xfer_ack`` high in ``clk_core`` for a while. The port
waits for it to fall before it takes a request, so a stale acknowledge never completes a new one.

Functional ECO 1: acknowledge and core reset
--------------------------------------------

Release 1.0 lets ``reg_ack`` confirm a write that a core reset then undoes. ``xfer_ack`` rises in ``clk_core`` once the
access is done, and the port shows ``reg_ack`` two or three ``clk_reg`` edges later, when the synchronized copy arrives.
A core reset that begins in between clears the registers, but the acknowledge is already on its way, or even on the
pin, and the requester takes it. From this ECO on, every access that ``reg_ack`` confirms at a ``clk_reg`` edge took
effect after every core reset that began at least 3 ns before that edge. An access that a core reset catches is
carried out again
after the reset and acknowledged once, and a read then returns the value after the reset. The register-port reset,
the stream ports and the rest of the register behaviour stay as they are.

The change is made on the routed database of release 1.0 (the flow's ``final.odb``), as a real block's first fix after
release would be. The released RTL, constraints and scripts stay as they are, so that make still rebuilds that
database, and the change is kept as patches in ``eco/`` that make applies to a copy.

Mechanism
~~~~~~~~~

A third reset synchronizer, ``u_core_reset_reg``, takes ``rst_core_n`` into ``clk_reg``. Like the other two, its
output ``rst_core_reg`` rises asynchronously with the pin, falls two ``clk_reg`` edges after the pin is released, and
follows the pin in ``scan_mode``. The port uses it in three places:

* ``reg_ack`` is the AND of ``ack_pulse_q`` with both inverted resets, so an acknowledge on the pin falls as soon as a
  core reset begins.
* One flop, ``core_seen_q``, samples ``rst_core_reg`` at every edge, and the port's control logic reads only that
  flop. ``rst_core_reg`` rises at any time, and the flop makes every control flop see the same value at one edge.
* While ``core_seen_q`` is high the synchronized ``xfer_ack`` is not taken, so the port neither pulses ``reg_ack``
  nor lowers ``xfer_req``. A second flop, ``ack_prev_q``, remembers
  that an acknowledge was shown in the cycle before. If ``core_seen_q`` is high while ``ack_pulse_q`` or
  ``ack_prev_q`` is, the acknowledge is withdrawn: it was already held low on the pin by the reset, and the port is
  re-armed, so the request that the requester still holds is started again.

Here is the failing case of 1.0 and what happens now. A write to CAPACITY is carried out at core edge W and
``xfer_ack`` rises. The synchronized acknowledge reaches the port at ``clk_reg`` edge E, which starts the pulse, and
the requester samples ``reg_ack`` at E+1. ``rst_core_n`` falls 1 ns after E, which is 4 ns before E+1.

================================= ================================ ================================================
Event                             Release 1.0                      After this ECO
================================= ================================ ================================================
core registers                    CAPACITY back to 63 at the next  the same
                                  core edge
``reg_ack`` at E+1                high, the requester takes it     low, ``rst_core_reg`` holds it down
port at E+1 and E+2               goes on to release and idle      ``ack_prev_q`` and ``core_seen_q`` are both
                                                                   high from E+1, so ``armed_q`` is set at E+2
after the core reset              nothing, CAPACITY reads 63       ``reg_req`` is still high, so the write is
                                                                   carried out again and acknowledged once
================================= ================================ ================================================

A reset that begins earlier, while the port still waits for the acknowledge, needs no withdrawal. ``core_seen_q``
holds back the synchronized ``xfer_ack`` until ``rst_core_reg`` has fallen, by which time the two synchronizer stages
have sampled the cleared ``xfer_ack`` at least twice, so no stale acknowledge survives. ``xfer_req`` stays high and
the register file carries the access out after its own reset, as it did in 1.0. A reset that begins after E+1 leaves
the acknowledge alone, since the access was confirmed before the reset began.

The register-port reset keeps its 1.0 behaviour. It drops a request in progress, retries included, and a request held
through it is carried out again and acknowledged once. When both resets are asserted together the port reset wins
in ``clk_reg``, and ``core_seen_q`` keeps the first access after both from taking a stale acknowledge.

An asynchronous reset can begin just before an edge. The requester needs ``reg_ack`` settled 2.5 ns before the edge,
and the path from ``rst_core_n`` to ``reg_ack`` is bounded to 0.5 ns, so the rule is met for every core reset that
begins at least 3 ns before the edge at which ``reg_ack`` is sampled. A reset that begins closer to the edge may or
may not take the pin low in time. The port can't tell which, and it withdraws the acknowledge as soon as
``core_seen_q`` has seen the reset, which happens for any reset that begins up to the D input's setup time before the
edge. If the requester took the acknowledge, its access is undone as in 1.0. If it also still holds ``reg_req`` two
edges after the acknowledge, the access runs again and is acknowledged a second time, and a requester that counts
acknowledges would then take that one for its next request. A requester that lowers ``reg_req`` in the cycle after
``reg_ack`` gets no second acknowledge. The interface gives this window.

New crossing and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` now also enters ``clk_reg``, through ``u_core_reset_reg``, with the same reset scheme as ``rst_reg_n``.
Its release is synchronous to ``clk_reg``. Its assertion reaches ``core_seen_q`` and ``reg_ack`` through the
synchronizer's asynchronous clear, which the existing bound of one core period from ``rst_core_n`` covers. The path to
``reg_ack`` gets its own bound of 3 ns, of which the output's budget takes 2.5 ns, since the core period less that
budget would leave nothing. ``core_seen_q`` and ``ack_prev_q`` are ordinary ``clk_reg`` flops.

Cells
~~~~~

The patch needs these cells. They are added next to the port's logic in free sites, and every released cell stays in
its place.

================================================= ========================= =====
Function                                          Cell                      Count
================================================= ========================= =====
``u_core_reset_reg`` stages                       ``DFFASRHQNx1``           2
second stage's input                              ``INVx1``                 1
``rst_core_reg``, the pin in ``scan_mode``        ``OA222x2``               1
``core_seen_q`` and ``ack_prev_q``                ``SDFHx1``                2
``ack_pulse_q`` for ``ack_prev_q``                ``INVx1``                 1
synchronized acknowledge held back                ``AND2x2``                1
the same, inverted, for ``xfer_req``'s clear      ``NAND2x1``               1
withdrawal                                        ``AO21x1``                1
re-arm of ``armed_q``                             ``AND2x2``                1
``reg_ack`` with the third input                  ``NOR3x1``                1
================================================= ========================= =====

That is twelve cells added. One is removed, the two-input NOR that drives ``reg_ack`` today. The four new flops
clock from the ``clk_reg`` tree's nearest leaf nets, so the tree gains four sinks and no buffer. The new short paths
between ``clk_reg`` flops end at the D inputs of ``u_core_reset_reg``'s second stage, ``core_seen_q``,
``ack_prev_q``, ``armed_q`` (through the withdrawal) and the state flops (through the held-back acknowledge). Hold
repair may buffer each of these five, one buffer each at most. The first stage's D input is tied high, and the
paths from ``rst_core_n`` have no hold check. The sign-off targets of the ECO are therefore at most 17 cells added,
1 removed and none moved.

Nets are counted the same way. The eleven new cells other than the NOR drive eleven new nets. Sixteen released
nets gain or lose a pin: ``rst_core_n`` after its input buffer, the tie-high net, up to four ``clk_reg`` leaf nets,
inverted ``scan_mode``, inverted ``rst_core_n``, the synchronized acknowledge and its inverse, inverted ``armed_q``,
inverted ``ack_pulse_q``, the register-port reset, ``reg_ack``, and chain 7's last link and scan enable. Each hold
buffer adds one net. The target is at most 32 nets rerouted.

Release 1.0 has no spare cells, so the change can't be made in metal alone. ``u_core_reset_reg``'s stages are reset
flops without scan, like those of the other two synchronizers. ``core_seen_q`` and ``ack_prev_q`` are scan flops,
as every other flop is, and join the end of chain 7, between its last flop and its ``scan_out`` gate. That keeps the
plan's rule that only the reset synchronizers stay out of the chains, leaves the released part of the chain in its
order, and costs one rewired link. Chain 7 grows from 80 to 82 flops, and ``reg_ack`` now also falls when
``rst_core_n`` is pulsed in ``scan_mode``, so scan patterns for the block must be generated on the ECO's netlist.

1.0 GHz grade
-------------

The accelerator's next memory grade runs its pins at 8.0 Gb/s, so this grade's core clock is one eighth of that,
1.0 GHz. The grade takes the 850 MHz block's place in the chip: the same outline (die at most 43,800 um2), the same
pins in the same places and order, the register port at 200 MHz and scan shift at 100 MHz. Its design is the
delivered one, release 1.0's RTL with functional ECO 1's patches, implemented anew from synthesis at 1.0 ns. The
grade's changes are patches in ``grade/``, which ``make grade-src`` applies after ECO 1's to a copy in
``build/grade/src``. ``make grade`` then runs the flow's own rules in that copy, with ``build/grade`` as the build
folder, so the 850 MHz layouts stay as they were and still rebuild to their recorded DEFs.

Period and budgets
~~~~~~~~~~~~~~~~~~

The flow takes the period from the constraints: synthesis, every repair step and sign-off read it from the grade's
copy of ``clocks.sdc``. The abutting neighbour keeps its share of the cycle, 45% on scores and 40% on lists.

=================================== ===================== =====================
Item                                850 MHz               1.0 GHz grade
=================================== ===================== =====================
``clk_core`` period                 1,176 ps              1,000 ps
setup and hold uncertainty, OCV     35 ps, 8 ps, 5%       the same
stream inputs: outside, left inside 530 ps, 611 ps        450 ps, 515 ps
stream outputs: outside, inside     470 ps, 671 ps        400 ps, 565 ps
register port, ``clk_reg``          2.5 ns each way, 5 ns the same
scan shift, both clocks             10 ns                 the same
bounds of one core period           1,176 ps              1,000 ps
(``rst_core_n``, ``clk_reg`` to
``clk_core``)
``rst_core_n`` to ``reg_ack``       3 ns                  the same
=================================== ===================== =====================

SRAM views at 1.0 ns
~~~~~~~~~~~~~~~~~~~~

The three SRAM views are typical only and flat in slew and load. Their figures don't depend on the period:

================================= =================== ================== ====================
Figure                            ``fakeram7_128x64`` ``fakeram_256x64`` ``fakeram7_2048x39``
================================= =================== ================== ====================
clock to read data                218 ps              218 ps             218 ps
the same with the 10% late derate 240 ps              240 ps             240 ps
setup, every input                50 ps               50 ps              50 ps
hold, every input                 50 ps               50 ps              50 ps
================================= =================== ================== ====================

Sign-off applies the derate to the read delay and takes the setup as the view gives it. A path from one macro's
clock to another macro's input therefore has 1,000 - 240 - 50 - 35 = 675 ps for its logic and wires, less any
clock skew between the two macros, against 851 ps at 850 MHz. A path from a macro to a register has about 705 ps.

One cycle in each unit
~~~~~~~~~~~~~~~~~~~~~~

Each of these must fit in one cycle; none of them can take a second one without changing the cycle budgets below
(the sift-down step in one cycle, a score in its bank queue within 5 cycles, queue fill at the ready pin within 4).
The figures are the worst path of each at SS, func, on sign-off's extraction, from the run records "1.0 GHz
baseline" (release 1.1's database against the grade's constraints) and "1.0 GHz grade" (the grade's final layout).
The data path runs from the launching clock pin to the capturing pin.

========================================== ====================== ======================
One-cycle path                             Release 1.1 at 1.0 GHz The grade
                                           (slack, data path,     (slack, data path,
                                           cells)                 cells)
========================================== ====================== ======================
sift-down level step: heap macro read to   -130.2 ps, 864 ps, 24  +32.3 ps, 686 ps, 25
the next address or engine register
queue read into the heap macro address     -123.9 ps, 938 ps, 29  +46.0 ps, 770 ps, 28
inversion engine's offset pass             -77.8 ps, 914 ps, 18   +107.2 ps, 763 ps, 15
crossbar, out to the bank queues           +7.4 ps, 811 ps, 19    +118.9 ps, 551 ps, 13
crossbar, in from the ingress              +300.8 ps, 475 ps, 7   +425.6 ps, 375 ps, 7
queue room to the ingress, room to the     +612.1 ps and          +608.4 ps and
ready register                             +635.1 ps              +729.5 ps
ready register to ``s_axis_tready``        +273.4 ps, 162 ps, 5   +309.6 ps, 85 ps, 3
========================================== ====================== ======================

The sift-down step's own budget at 850 MHz (section Loop budgets) put the loop at 830 ps of 1,176; the release's
layout measures its worst step at 864 ps of logic after the 240 ps read. The queue fill reaches ``s_axis_tready``
through three registers (``room_q``, ``room_all_q``, ``ready_q``), so it has a cycle at each step and wide margins.

Path classes and their fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The baseline (run record "1.0 GHz baseline") fails at SS in func mode only, by 123.2 ps on sign-off's figures, with
2,370 endpoints failing. Its classes all have one shape: 17 to 27 logic cells inside one unit, about 35 ps a cell,
mostly LVT and RVT, with short wires. The layout's SLVT share is 2.4%, against a cap of 32%. No port path, reset or
enable fan-out, crossbar or streamer path fails, and hold is met at every corner with the 850 MHz margins.

================================================ ==========================================================
Class (failing endpoints, WNS)                   Fix and reason
================================================ ==========================================================
bank: heap macro to sift engine, queue and the   Synthesis at 1.0 ns and the flow's repair at that period,
other macro's address (856, -130.2 ps), the      which size these cells and take SLVT where the slack asks
sift-down level step                             for it. The read is fixed at 240 ps, so only the 24 cells
                                                 behind it can give time. The two macros of each bank
                                                 already face each other across the sift logic, so
                                                 placement has little wire to take out.
bank: queue to sift engine and heap macro        The same. Its worst paths pass the queue's row-select
address (906, -124.3 ps)                         registers, whose nets reach 11 to 35 loads; the repair
                                                 buffers and sizes them at the new target.
bank: sift engine, engine to queue and macro,    The same: logic depth in one bank.
queue internal (654, -121.0 ps)
inversion: offset pass, clock-gate enables,      The same. The enables are ordinary setup paths into the
macro data and read (98, -77.8 ps)               inversion engine's clock gates.
ingress (4, -77.8 ps)                            The same.
================================================ ==========================================================

The physical means come first, as the reasons above weigh them:

* Threshold voltage: the repair's own swaps, within the 32% cap. At 2.4% the layout has 29.6 points of room, and
  an SLVT cell is the fastest of its size.
* Sizing: the repair's, at the 1.0 ns target.
* Placement density and regions: unchanged (0.65 and none). The failing paths lie inside one unit each, with short
  wires, so a region along the data flow would move little time.
* Macro placement: unchanged. The outline, pins and pin order are fixed, and each bank's macros already face each
  other across its logic.
* Clock-tree skew toward the late endpoints: not used. The failing classes start and end in the same bank's tree,
  so borrowing for one stage would take it from the next stage of the same loop.
* RTL: none, unless a class stays short after the above. The cycle budgets leave no stage to add in the sift-down
  loop.

The only setting that the grade changes in the flow is the core, fixed at release 1.0's 260.982 x 163.080 um (die
263.142 x 165.240 um, 43,481.6 um2), since the floorplan would otherwise size the core from the synthesized area.
The period and the port budgets reach synthesis and every repair step through the constraints.

Attempts
~~~~~~~~

Each attempt is judged at placement and global route, and routed only when timing is nearly met there. Up to three
attempts, each from the paths of the last, may be made; a miss after three stays in ``signoff/pending`` with the best
WNS and the highest clock that closed.

Attempt 1 is the plan above: synthesis at 1.0 ns, the flow unchanged but for the fixed core (commits c654993 and
later). Synthesis reported -139.8 ps before placement, on an unbuffered net of 97 loads that repair mends. Placement
read +39.7 ps (ideal clocks), the clock-tree stage +33.7 ps and global route +26.5 ps with no overflow left, so the
layout was routed. The figures of the routed layout are in the run record "1.0 GHz grade". It met, so no second
attempt was made.

Spare cells
-----------

Release 1.2's grade has no spare cells, so any fix after it needs new base layers. Revision B's base is the grade
laid out again with spare cells, placed by a stage of the flow right after global placement (``3_2_spares``), so
that a late fix can be made in metal alone. The rest of the flow, its settings and the grade's limits are unchanged.

Kinds
~~~~~

The kinds come from the approved list, one drive strength each, in RVT. The list has no multiplexer, so a mux is
built from an AOI22 and an inverter, or from NANDs.

======================= ======= ==================================================================================
Kind                    Count   Fix it serves
======================= ======= ==================================================================================
``INVx1``               3       an inverted term, an output polarity, a gate's complement (ECO 1 used 2)
``BUFx2``               1       a long new net, or a load moved off a busy net
``NAND2x1``             3       AND and OR terms, the usual gate of a one-term change (ECO 1 used 1, and 2 AND2s)
``NOR2x1``              3       the same in the other polarity, a gate on a handshake
``AOI21x1``             1       set and clear of a state bit, an AND-OR term (ECO 1 used one AO21)
``OAI21x1``             1       an OR-AND term or a hold term (ECO 1's OA222 and NOR3 were such terms)
``AOI22x1``             1       a two-way mux or select with an inverter
``XOR2x1``, ``XNOR2x1`` 1 each  a compare, a parity, an inverted bit
``SDFHx1``              2       a new state bit or pipeline flop, joined into a scan chain (ECO 1 used 2)
``DFFASRHQNx1``         1       a synchronizer stage or a flop with an asynchronous reset (ECO 1 used 2)
TIELOx1, TIEHIx1         1 each  the cluster's own ties for the spares' inputs, and a constant for a fix
======================= ======= ==================================================================================

ECO 1, a fix in one unit, took 12 cells: 4 flops, 2 inverters, 4 two-input gates and 2 complex gates. One cluster
holds 16 gates and 3 flops, so a fix of that size fits in one cluster and its neighbour. More flops would cost area
for little: a fix that needs more than three new state bits is a redesign, not a metal fix.

Reach
~~~~~

A spare gate on a path adds a detour from the path's cells to the cluster and back, and the plan lets that cost at
most a tenth of the 1.0 ns period, 100 ps, at the slow corner. A ``x1`` RVT output at SS has a drive resistance of
about 6.4 kOhm, and the routed wires of the grade average 32.3 Ohm/um and 0.173 fF/um. The driver
charging the added wire costs 6.4 kOhm x 0.173 fF = 1.11 ps/um, and the wire's own delay (0.5 rcL^2) adds 4.5 ps at
40 um. Two legs of 40 um cost about 2 x 40 x 1.11 + 2 x 4.5 = 98 ps, so the reach is 40 um from every register to
its nearest cluster.

Placement
~~~~~~~~~

The clusters lie on a grid over the core, whose pitch, 37.3 um by 32.7 um, divides the core into 7 columns and 5
rows, with a cluster centre in the middle of each cell of the grid. A register is at most half a pitch each way
from a centre, 18.65 + 16.35 = 35 um, which leaves 5 um for moving a cluster to the nearest free rows. Three more
centres go where late fixes are likeliest, at the mean place of the registers of the register port and file (the
register map and the ID), of the ingress control (ready, batch state, token count and error flags, where ECO 2 falls)
and of the inversion control. The stage finds each cluster's place by query of the database: the nearest spot,
within 20 um of its centre, where three stacked rows are free of fixed cells (taps and earlier clusters) for the
cluster's width. The rows already stop at the macros' halos, so no cluster lands in a halo. A centre whose spot lies
within 12 um of an earlier cluster is dropped. The placed logic over a cluster is moved off it by the detailed
placement that follows. That makes 38 clusters of 18 cells and 2 ties, 760 cells.

Each spare is placed FIRM and named ``spare_NN_kind_I`` (the ties ``spare_NN_tielo_0`` and ``spare_NN_tiehi_0``,
on the nets ``spare_NN_tie_low`` and ``spare_NN_tie_high``). Its
inputs are tied through the cluster's tie cells (a flop's D, SI and SE low, its clock low, an asynchronous flop's
set and reset inactive), its outputs are open, and the spare gates and the tie nets are marked dont_touch, so that
repair, resizing and removal leave them. The flops are left free of dont_touch, since the clock tree builder stops
on a dont_touch flop, and their tied clocks keep them out of the tree. The flow then goes on to detailed placement and
the clock tree as before. With their clocks tied the spare flops are in no scan chain until a fix
uses one; the floorplan and scan chain checks leave them out and count them. A spare's inputs leave their tie
net when a fix takes it, and its dont_touch mark is lifted for the edit.

Figures
~~~~~~~

These are from the own checks of the grade with spares (run record "Spare cells"). The spares are 760 cells, 1.13%
of the 67,435 cells of the design without them (68,195 with them), and 100.84 um2, which raises the core's
utilization from 54.44% to 54.68%. No spare is SLVT, so the SLVT share is 8.8% of the cells without them and 8.7%
with them. The farthest register is 34.6 um from a cluster.

Functional ECO 2: overrun tail
------------------------------

From release 1.0 an overrun (beat 1 of token 1,023 without ``s_axis_tlast``) ends the batch, and the next beat is
taken as token 0 of a new batch, so the tail becomes a batch that a receiver can't tell from a real one. Functional
ECO 2 drops every accepted beat after an overrun up to and including the next beat with ``tlast``, and raises the ID
version to 2, on revision B of the 1.0 GHz grade. The interface's section "Overrun tail (from functional ECO 2)"
gives the rules. The change is made on the routed database of the grade with spares, in metal alone: it only
reconnects pins of existing and spare cells and routes the changed nets.

Mechanism
~~~~~~~~~

One new state bit, ``drop_q`` in the ingress, is set by the ERR_OVERLONG pulse and cleared by a beat with ``tlast``
that the pins hand over (``s_axis_tvalid & ready_q & s_axis_tlast``), and a core reset clears it. While it is set
the ingress takes no beat: ``accept`` is ``s_axis_tvalid & ~drop_q & ready_q``, so a dropped beat counts no token,
opens no batch, enters no register and sets no flag, while ``s_axis_tready`` still follows ``ready_q`` and the tail
is taken from the pins. The ERR_OVERLONG pulse comes two edges after the overrun beat, while ``s_axis_tready`` is
still low for the overrun batch's heap release, so no beat is taken before the drop starts. The ID constant's low byte
becomes 0x02.

The flop's QN is the drop, so its D takes the complement of the next state:

* ``clear_low = NAND(s_axis_tvalid, s_axis_tlast)``
* ``keep_low = OAI21(clear_low, ~ready_q, drop)``, low while the drop holds
* ``next = AOI21(~err_overlong, keep_low, core reset)``, that is ``~rst & (err_overlong | drop & ~clear)``
* ``D = INV(next)``

The handshake's inverter of ``ready_q`` is replaced by a NOR of ``~ready_q`` and the drop, which gives
``ready_q & ~drop`` to the handshake gate; the old inverter stays in place and drives nothing. The ``s_axis_tready``
gate and the clear term keep ``ready_q`` itself, so the pin path from ``s_axis_tvalid`` to the ready register, the
grade's worst input path, gains no gate. For the ID, read data bit 0's ID term is tied inactive at a cluster's tie-high
cell, and bit 1's OR gate gets the ID term through a NAND and an inverter.

Cells
~~~~~

============================================ ============= ===== ===============================
Function                                     Spare kind    Count Cluster (distance from anchor)
============================================ ============= ===== ===============================
``drop_q``                                   ``SDFHx1``    1     ingress control (3.0 um)
``clear_low``                                ``NAND2x1``   1     grid (13.2 um)
``keep_low``                                 ``OAI21x1``   1     ingress control (3.2 um)
next state                                   ``AOI21x1``   1     ingress control (6.5 um)
D input                                      ``INVx1``     1     ingress control (3.8 um)
handshake ``ready_q & ~drop``                ``NOR2x1``    1     grid (14.2 um)
ID bit 1 term                                ``NAND2x1``   1     register port (9.8 um)
the same, inverted                           ``INVx1``     1     register port (10.9 um)
ID bit 0 term tied inactive                  tie-high      (1)   register port, a tie already there
============================================ ============= ===== ===============================

Eight spare cells are used, from three clusters, and 22 nets gain or lose pins and are routed again. The drop flop
is clocked from the ready register's ``clk_core`` leaf net and joins chain 3 right after the ready register, on its
scan enable net, so that chain grows from 2,259 to 2,260 flops and the rule that only the reset synchronizers are
left out of the chains still holds. Scan patterns must be generated on the ECO's netlist. The run record
"Functional ECO 2" gives the layout's figures.

Compact outline
---------------

The next tape-out asks for area back, so release 1.4 lays release 1.1's design out again in a smaller outline. The
design is release 1.1's own: release 1.0's RTL with functional ECO 1's patches, synthesized with the same script, so
its netlist is release 1.1's synthesis and equivalence is proved against that. Every target of the specification
holds at 850 MHz but the 52% starting utilization, which the outline replaces by at least 65%. Only the outline, the
arrangement of the macros and the spare cells change. As for the grade, the
changes are a patch in ``compact/`` that ``make compact-src`` applies after ECO 1's to a copy in
``build/compact/src``, and ``make compact`` runs the flow's rules there with ``build/compact`` as the build folder
and the spare stage on. The earlier layouts keep their own copies and rebuild to their recorded DEFs.

Outline
~~~~~~~

The outline formula of the section "Outline" is used unchanged, at 65% instead of 52%. Synthesis gives 10,109.8 um2
of cells with every flop at its scan twin's size, and the macros take 11,974.4 um2, so 65% needs a core of
33,976 um2, 233.2 x 145.7 um at 1.6:1. The floorplan rounds the height up to whole rows and the width up to whole
sites, which takes about 0.1 point off, so the settings ask for 65.2%. That gives:

=============================== ===================== =====================
Figure                          Release 1.1           Compact outline
=============================== ===================== =====================
core                            260.98 x 163.08 um    232.85 x 145.53 um
core area                       42,561 um2            33,886 um2
die (1.08 um margin)            263.14 x 165.24 um    235.01 x 147.69 um
die area                        43,482 um2            34,708 um2 (-20.2%)
starting utilization, formula   51.9%                 65.2%
the same with the taps          52.3%                 65.6%
=============================== ===================== =====================

The floorplan check measures the start on the floorplan's DEF, taps counted, and with the outline's settings it
fails below 65%. The goal on the die is at most 34,900 um2.

Arrangement
~~~~~~~~~~~

The old arrangement stacks 105.5 um of macro height (slot memory turned, 20.33 um, two heap rows, 43.2 um, and the
token tables, 42.0 um). With 14 um channels above and below each heap row that needs 147.5 um, and the core is
145.5 um tall. The data flow still runs from the north edge down to the banks and back up through the slot memory,
so we keep the order of the bands and take the height out of the one channel that carries the least logic. The lower
heap row now stands on the token tables. Each table is the west neighbour's macro in its column, exactly below the
lower bank's even macro, so the stack meets in a column of macros that the inversion logic and the lower bank's logic
pass on the east side anyway.

========================= ============ ==================================================================
Band (from the north)     Height       Contents
========================= ============ ==================================================================
above the slot memory     0.23 um      what the macro's placement on the M4 grid leaves
slot memory               20.33 um     turned along the north edge, centred, x 34.2 to 200.8 um; 33.1 um
                                       beside it on each side for the input and output registers
streamer channel          14.26 um     the streamer's memory logic, the filter and crossbar registers
upper heap row            21.60 um     banks 0 to 3, one to a column
queue band                25.01 um     the queues of banks g and g+4, the transport registers, the fill
                                       compare
lower heap row            21.60 um     banks 4 to 7
gap                       0.48 um      ten M4 track positions, no row
token tables              42.00 um     one at the west side of each column, with the inversion logic on
                                       their east side (45 x 42 um a column)
below the tables          0.02 um      the tables' own shift onto the M4 grid
========================= ============ ==================================================================

The heights are those of the final layout of run record "Compact outline" and add up to the core's 145.53 um.

Across the core the four columns keep their old pattern at a pitch of 61.73 um: a bank's two macros face each
other across 14.23 um of sift logic, and neighbouring columns meet at the macros' pinless backs across 14.06 um.
The width needs 4 x (2 x 16.72 + 14 + 14) - 14 = 231.8 um at least, and the core has 232.85 um, so the arrangement
has no room for a wider bank gap.

The latencies are fixed in registers, so the smaller outline only shortens their hops. A lane group's pins lie
above its column. A score crosses at most about 70 um down and 60 um across on its way to a queue over four register
hops (input, filter, crossbar and transport registers, then the queue write), under 35 um a hop. A queue's fill
reaches ``s_axis_tready`` in three hops (transport, combine and ready registers), and the farthest queue, bank 4's
at the west end of the queue band, lies about 90 um across and 70 um down from the ready register at the centre of
the north edge, 55 um a hop. At about 1.1 ps/um for a buffered wire at SS each hop costs well under 100 ps of the
1,176 ps period. The sift step's two macros are now 14.23 um apart instead of 21.2 um, so the loop of the section
"Loop budgets" gets shorter wires. The token tables' read-modify-write stays inside the south band. The longest new
hop is the scatter write. A slot entry leaves the inversion engine's write queue (``g_out[k].entry``, placed in
the south band and the queue band) and goes through the queue's head select and the streamer's address and data
select straight into the slot memory, with no register between. That is about 80 um up and up to 100 um across,
and the path also loses the macro clock offset of the section "Clocks and modes", so it is the one to watch in the
sign-off timing run.

The plan's rule that every stream port is registered within about 20 um of its pin (section "Port budgets") can't
hold for the 279 or so north pins that lie above the slot memory, whose registers sit below it or beside it. That
was so in release 1.1 as well, and the port budgets are timed by sign-off in both.

Channels, keep-outs and pin access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channels between macros stay either at least 14 um wide or without rows. The gap between a token table and the
heap macro above it is 0.48 um, which both macros' 0.54 um halos cover, so it holds no row and needs no tap. The
floorplan check passes such a gap and fails any other under 14 um. The upper heap row is placed on the row grid
low enough that the track shift after it can't narrow the streamer channel below 14 um. Keep-outs of 3 um hold the mouths of the 14 um
channels open as before.

Orientations are those of release 1.1: the heap macros and the tables stand upright (even macros and tables
mirrored, so their pins face east), and only the slot memory is turned. No other macro is turned, so the slot
memory remains the one macro reached through M4 stubs, with the routing view and keep-outs of the section
"Floorplan". A heap macro's lowest pin lies 48 nm above its lower edge, beside the macro's own VSS stripe. Standing
directly on a table, with no gap, the router could reach that pin only by running its M4 end past the stripe, and the
first attempt kept 16 violations at the four lower even macros. The gap gives it ten tracks below the pin. The
tables' pins sit on M4 tracks, and their 42 um height and the gap are whole numbers of 48 nm pitches, so the heap
pins above, at the same offset from the macro's edge, land on tracks too. Of the ten track positions in the gap the
lowest touches the table's edge, so nine can carry a wire at the minimum spacing and seven at the wide-metal
spacing.

North edge
~~~~~~~~~~

The north edge carries the same 390 stream pins in the neighbour's order on M5, spread over the core's 232.85 um,
which is a pin every 12 or 13 M5 tracks (0.576 to 0.624 um, 0.597 um on average, against 0.669 um in release 1.1).
That stays well above the two tracks a pin needs. The west edge keeps its 97 pins at about 1.50 um. Ports and their
order on each edge are held against release 1.1's final DEF by sign-off's frozen check, and the pins themselves
move with the shorter edges.

Power grid
~~~~~~~~~~

The power is the same as release 1.1's in 20% less area. The macros draw most of it (62.6 of about 78 mW at
their stated figures), and their power per area does not change with the outline, so the drop does not scale
with the die. What grows is the current of the logic's rails per M9 strap, by at most 43,482 / 34,708, or 1.25
times. Release 1.1's drop was 0.72% on VSS and 0.64% on VDD, so we expected about 0.9% and 0.8%, and the grid keeps
its straps: M9 at 10 um pitch, the thin M8 straps at 5.4 um and the 1.6 um M8 straps over the turned slot memory at
5.4 um.

The first sign-off run read 3.73% on VDD, all of it on one rail, the one at y = 125.55 um under the slot memory. The
macro's south edge stood 0.546 um above that rail, so its 0.54 um halo edge cut the rail's 18 nm width, and the
grid put no via stack on the rail under the macro's 167 um. The rail was then fed from its two ends only. In release
1.1 the same gap was 0.564 um and the rail had its stacks. The floorplan now moves the slot memory down one M4 pitch
when its halo edge would cut a rail, which puts that rail inside the halo. Sign-off then read 0.91% on VDD and 0.70%
on VSS (run record "Compact outline").

Spare cells
~~~~~~~~~~~

The outline carries spare cells as revision B's base does, with the same cluster of 18 cells of 11 kinds and two
ties. Only the reach changes, because the detour is now a tenth of 1,176 ps. With the wire figures of the section
"Reach", two legs of x um cost 2 x 1.11 x + 2 x 0.5 r c x^2, and 117.6 ps gives x = 47 um. The grid's pitch is 46.6
by 36.4 um, five columns and four rows, so a register is at most 23.3 + 18.2 = 41.5 um from a centre, which leaves
5.5 um for moving a cluster to free rows. With the three hot spots that makes 23 clusters, or 460 cells. Macros
cover more of the core here, and a centre that falls on one moves up to about 9 um, so the margin is smaller than
that: the spare stage puts the farthest register 45.8 um from a cluster, against the reach of 47 um. The 460
cells are 0.69% of the 67,021 placed cells, under the 1 to 2% that is usual and the 1.13% of revision B's base,
because the longer period gives a longer reach and so a coarser grid. Every register still has a whole cluster
within the reach, which holds a fix of ECO 1's size, so we keep the grid that the reach gives.

Routing estimate
~~~~~~~~~~~~~~~~

Release 1.1's routed wire is 562,733 um, and the same netlist should need about as much here: the macros' spacing
barely changes and the logic bands shrink. The tracks of the core, less the macros' M1 to M4 obstructions
(11,974 um2 of the 33,886 um2), are:

===== ========= =========== =================== ==================
Layer Direction Pitch       Area for tracks     Track length
===== ========= =========== =================== ==================
M2    east      6 per row   21,912 um2          487,000 um
M3    north     36 nm       21,912 um2          609,000 um
M4    east      48 nm       21,912 um2          457,000 um
M5    north     48 nm       33,886 um2          706,000 um
M6    east      64 nm       33,886 um2          529,000 um
M7    north     64 nm       33,886 um2          529,000 um
total                                           3,317,000 um
===== ========= =========== =================== ==================

M2 has seven tracks a row, but one lies on the rail. With the flow's 25% adjustment the router has about 2.49
million um, so the wire fills about 23% overall and about 28% of M2 to M4. The load is not even. Over the macros only M5 to M7 pass, so east-west traffic across a column of
macros has M6 alone. Congestion is expected in the south band, where the inversion logic, the lower banks' overflow
and every table pin meet in 45 um between columns, and at the mouths of the streamer channel, where the crossbar
fans out from the north pins. The global routes put it in the south band and the lower heap row of the eastern
columns instead, and not at the streamer channel. The run record "Compact outline" gives the global route's map
for each attempt.

Register-file derivative
------------------------

The memory supplier now offers a two-port 128x64 register file, ``fakeregfile_128x64``, with one read port and one
write port with a bit mask, 8.36 x 33.6 um with every pin on its west edge on M4, and the 128x64 SRAM's 218 ps
clock-to-output and 50 ps setup. One of them holds a bank's four heaps (124 of its 128 words), so release 1.5 uses
eight of them in place of the sixteen SRAMs, 13 macros in all, and lays the block out in the smaller outline that
this allows. The function, ports, registers, clocks, budgets and fixed latencies are release 1.1's. The changes are
the heap memory and the logic that touches it: the wrapper ``regfile_128x64``, the sift engine, the bank that joins
them and the inversion engine's drain reads. They are patches in ``rf/`` that ``make rf-src`` applies after ECO 1's
and the compact outline's to a copy in ``build/rf/src``, and ``make rf`` runs the flow's rules there with
``build/rf`` as the build folder, views of its own in ``build/rf/lib`` and the spare stage on. The earlier layouts
keep their own copies and rebuild to their recorded DEFs.

The kit's Verilog for this register file describes a single-port RAM whose ports match neither its LEF nor its
Liberty, so ``sim/fakeregfile_128x64.sv`` is written from the Liberty, like the other macro models. It reads on the
rising edge of ``rclk`` when ``ren_in`` is high, returns X after an edge without a read, and writes the bits of
``wdata_in`` whose ``wmask_in`` bit is 1 on the rising edge of ``wclk``. An unknown write enable or address spoils
the whole array. Both clocks are the bank's gated clock. The Liberty names the mask but gives neither its polarity
nor a function, and the kit's only other masked register file ignores its mask, so the polarity is an assumption.
The model and the engine take a 1 to enable its data bit, as masked memories usually do. If the supplier's mask is
active low, every write of the design fails, and no simulation can show it because the model was written to the same
assumption, so chip integration must confirm the polarity with the supplier (listed as open).

Memory map
~~~~~~~~~~

A word still holds one sibling pair, the left entry in bits 25:0 and the right one in 51:26. The odd-level words of
all four experts come first and the even-level words follow, so that the drain can read the words in address order.

===== ========================== ========================================
Level Words per expert           Word of expert e (local index)
===== ========================== ========================================
1     1                          21e
3     4                          21e+1 to 21e+4
5     16                         21e+5 to 21e+20
2     2                          84+10e to 84+10e+1
4     8                          84+10e+2 to 84+10e+9
===== ========================== ========================================

Words 124 to 127 are never used. The engine's elaboration stops with an error if a bank's experts would need more
than 128 words, which is the case below eight banks, so the derivative is built for ``NUM_BANKS`` = 8 alone.

Sift steps with one read and one write port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The one-cycle level step is release 1.1's: the pair read at the edge before arrives 218 ps into the cycle, the BF16
children are compared with each other and with the moving entry, and the next read address leaves for the read port
before the edge. What changes is where the writes go. A step's write is known only at the end of its compare, so it
waits in a one-entry buffer, and there are two of them, one for each level parity. The write port drains one buffer a
cycle, with the buffer that the current step's level write refills first, and otherwise the one of the next level's
parity. The read port serves one read a cycle, and a new insertion's first read takes the place of the ending
insertion's next-level read, which would be wasted.

A replacement that sinks to level 5 runs like this (the insertion starts in cycle 1, and read data arrives in the
cycle after its address):

===== ======================= =========================== =========================================
Cycle Read port               Write port                  Known at the end of the cycle
===== ======================= =========================== =========================================
1     level 1                                             the head beats the root
2     level 2                                             new root
3     level 3                                             level 1 pair, to the odd buffer
4     level 4                 level 1 (odd buffer)        level 2 pair, to the even buffer
5     level 5                 level 2 (even buffer)       level 3 pair, to the odd buffer
6     next insertion's first  level 3 (odd buffer)        level 4 and level 5 pairs, to both buffers
7     next insertion          level 4 or level 5          the next insertion's first step
8     next insertion          the other one
===== ======================= =========================== =========================================

Only the last step of a sift-down writes two pairs in one cycle, the level of the hole and the level below it. The
buffer of the lower level's parity then holds the write of the step before, which drains in that very cycle, and the
other buffer is empty, because it drained in the cycle before. So the engine never waits for a buffer, where release
1.1 waited about 480 cycles a batch in each bank (plan section "Heap banks"). After such a step both buffers are full,
and they empty over the next cycles while the next insertion adds at most one write a cycle.

A sift-up of a new entry appended at level 5 reads the parent pair in its start cycle and then one level higher each
cycle, and writes its own pair each cycle, so the buffers alternate in the same way:

===== ======================= =========================== =========================================
Cycle Read port               Write port                  Known at the end of the cycle
===== ======================= =========================== =========================================
1     level 4 (parent pair)                               entry starts at level 5
2     level 3                                             level 5 pair, to the odd buffer
3     level 2                 level 5 (odd buffer)        level 4 pair, to the even buffer
4     level 1                 level 4 (even buffer)       level 3 pair, to the odd buffer
5                             level 3 (odd buffer)        level 2 pair, to the even buffer
6     next insertion's first  level 2 (even buffer)       level 1 pair to the odd buffer, root
===== ======================= =========================== =========================================

Release 1.1 read the new entry's own pair in the start cycle too, for the sibling of a right child, from the other
macro. With one read port that would take a second cycle, so the first write of a right child is masked to its own
half (bits 51:26) and the sibling stays as it is in the register file. A left child has no sibling yet and writes the
entry into both halves, so no half of a used word is ever unwritten. Every later write of an insertion writes the
whole pair that the step before read.

Read and write of one word
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit does not say what the register file returns when one word is read and written at the same edge. The design
never does it, and has no bypass. An insertion reads only its own expert's words, and runs ahead of its own writes
(a sift-down reads level L+2 while its buffers hold levels L-1 to L+1) or behind them (a sift-up reads level L-2 while
they hold L to L+1). Buffered words of other experts have other addresses. A sift head therefore waits until its
expert has no insertion running and no word in either buffer. Then no read meets a buffered word, and since the
write port writes only buffered words, no edge reads and writes the same word. The drain reads the heaps only once
the bank reports ``bank_done``, which needs both buffers empty. A drop or a root-only update touches no memory and
keeps release 1.1's rule, waiting only while the same expert's root can still change.

The rule costs the waits of a head whose expert was just inserted, 608 to 715 cycles a batch in each bank in the
bench's workload run. Release 1.1's heads waited 2,966 to 3,173 cycles a batch in each bank in all, the derivative's
2,573 to 2,814, so the rule costs less than release 1.1's buffer waits did. Release 1.1's bypass of a buffered word
is gone. ``make rf-cycles`` runs the workload with counters bound into both engines and prints these figures.

The rule holds once the core has been reset, in functional operation. Before the first reset the flops hold
whatever they woke up in, and while scan shifts patterns through the engine its flops hold arbitrary values, so a
bank could then read and write one word, with data that nothing uses. The engine therefore holds both ports idle
while its reset is high and in the test modes (``scan_en`` or ``scan_mode``), which also keeps scan from writing the
heaps. The model arms its check at the first edge with both ports idle and from then on stops the simulation with an
error on any edge that reads and writes one word. This runs in every bench run of the RTL and in sign-off's
gate-level runs of the synthesized and final netlists from random and all-ones starts, which use the same model.
The bench asserts its reset before the second clock edge, so at most one edge goes unchecked. The engine also stops
a simulation if a step's write would land on a buffer that still holds an undrained word. The run record
"Register-file derivative verification" shows both checks failing on a bad input. Neither check is in sign-off's
mutant runs, which read the RTL without assertions.

A core reset clears the active insertion, both buffers and every size at its first edge, and holds both ports idle
from its assertion, which reaches them through the synchronizer's asynchronous clear. A write still buffered then is
dropped with the heap that the reset empties.

Drain
~~~~~

A drain step now reads one word, so the inversion engine's step s reads word s for s from 0 to 123 and gets its two
entries as entries 0 and 1, while entries 2 and 3 stay empty. The four root steps follow as before. A sweep is 128
reads where it was 88, and in the workload run it took 329 cycles where release 1.1 took 301 (``make rf-cycles``:
11,836 and 10,843 cycles in the heap phase over four batches of nine sweeps), since fewer entries collide with places
still waiting in the step register. The nine sweeps of a batch then take about 2,960 cycles, 250 more than in
release 1.1.

Batch estimate
~~~~~~~~~~~~~~

The bench's workload run (1,024 tokens at C = 63, eight banks) gives 8,842 cycles for its longest batch, against 9,222
for release 1.1 and the bound of 10,000. The drain's 250 extra cycles are more than paid for by the bank phase, which
lost release 1.1's buffer waits. The derivative's function rests on the locked bench at RTL and on sign-off's
gate-level runs, and on the read-and-write rule's check in every run: once the memory map changes there is no
equivalence with release 1.1. Sign-off's ``equiv`` proves the final netlist equal to the derivative's synthesis, and
``make rf-equiv`` proves it equal to the derivative's RTL.

Outline
~~~~~~~

The derivative uses the outline formula of the section "Outline" at 65%, as the compact outline does. Its synthesis
(``build/rf/synth.v``) gives 9,760.9 um2 of cells with every flop at its scan twin's size, and the 13 macros take
8 x 280.9 + 4 x 702.2 + 3,387.0 = 8,443.1 um2. Together that is 18,204.0 um2, so 65% asks for a core of 28,006 um2,
or 211.7 x 132.3 um at 1.6:1. The settings ask for 65.2%, 27,920 um2, because the floorplan then rounds the height up
to whole rows and the width up to whole sites, which gives 28,012 um2 and 65.0%. The floorplan step of the final run
printed these figures:

=============================== ===================== =====================
Figure                          Compact outline       Register-file derivative
=============================== ===================== =====================
cells with scan                 10,109.8 um2          9,760.9 um2
macros                          11,974.4 um2          8,443.1 um2
core                            232.85 x 145.53 um    211.734 x 132.300 um
core area                       33,886 um2            28,012 um2
die (1.08 um margin)            235.01 x 147.69 um    213.894 x 134.460 um
die area                        34,708 um2            28,760 um2
starting utilization, formula   65.2%                 65.0%
the same with the taps          65.6%                 65.4%
=============================== ===================== =====================

The floorplan check measures 65.4% on ``2_floorplan.def`` against its floor of 65%. The die is 4.1% under the goal
of 30,000 um2. The limits file estimated 29,320 um2 from the compact outline's cell area, and the derivative's
synthesis came out 3.5% smaller than that.

Arrangement
~~~~~~~~~~~

The data flow is the same as in the compact outline. Scores enter on the north edge, lane group g feeds banks g and
g+4, the inversion engine reads every bank into the token tables, and the scatter pass writes the slot memory under
the north edge. What changes is the shape of a bank. Its two 16.72 x 21.6 um SRAMs become one register file of
8.36 x 33.6 um with every pin on one edge, so a bank is now a block of logic with a tall, narrow macro at one side.

The core is split into four columns, one per lane group, at a pitch of 52.92 um. Each column holds its token table
at the west side on the south edge and the register files of banks g and g+4 at the east side. Bank g's file stands
under the streamer channel and bank g+4's on the south edge, beside the next column's table. The files face west,
so their pins look into the column's bank logic, and their pinless backs meet the next column's table with no row
between them. The bands from the north are:

========================= ============ ==================================================================
Band                      Height       Contents
========================= ============ ==================================================================
above the slot memory     0.20 um      what the macro's move onto the M4 grid leaves
slot memory               20.33 um     turned along the north edge, x 23.74 to 190.34 um, with 22.7 and
                                       22.5 um beside it for the input and output registers
streamer channel          14.16 um     the streamer's memory logic, the filter and crossbar registers
upper files               33.60 um     banks 0 to 3, one file at the east side of each column
open band                 21.98 um     queues and transport registers. No macro stands in it, so wires
                                       cross from column to column on every layer
tables, lower files       42.00 um     a table at the west side of each column, with the inversion logic
                                       east of it, and the files of banks 4 to 7 (33.6 um) at the east
                                       side
below the tables          0.02 um      the macros' shift onto the M4 grid
========================= ============ ==================================================================

The heights are those of ``build/rf/final.def`` and add up to the core's 132.30 um. Across a column the widths are
the table (16.72 um), the bank logic in front of the files (27.72 um), the file (8.36 um) and a gap of 0.096 to
0.144 um to the next table. The last column's file stands 0.02 um from the core's east edge.

The first arrangement stacked each column's two files into one block, with bank g+4's file right under bank g's
(run record "Register-file derivative", attempt 1). Together with the tables that made a wall of macros from the
south edge up to the streamer channel at every column boundary, and the global route put 176 gcell edges over the
adjusted capacity along the walls, where only M6 can cross a macro going east or west. Moving the lower files to the
south edge opens the 22 um band across the whole core.

The latencies are set by registers, as before, and the hops are shorter than in the compact outline. A score travels
at most about 55 um across and 95 um down from its pin to a lower bank's queue over four register hops. The sift loop
now starts and ends at one macro edge: the read address (``raddr_in``, about 19.2 um above the file's lower edge),
the write address (about 20.5 um) and the read and write data and mask (0 to 30.9 um) all lie within the file's
33.6 um west edge, facing the bank's logic. The scatter write
from the inversion engine's queue to the slot memory is still unregistered, about 90 um up from the south band.

Channels, keep-outs and pin access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channels between macros are either at least 14 um wide or covered by both macros' 0.54 um halos, as in the compact
outline. The floorplan check finds these gaps:

=========================================== ============ ===================================================
Gap                                         Width        Treatment
=========================================== ============ ===================================================
slot memory to upper files 0 to 2           14.16 um     channel, 3 um keep-outs at both ends
table to the lower file in its column       27.72 um     channel, keep-outs at both ends (y 1.1 and 34.7 um)
table to the next table                     36.18 um     counted as a channel though a file stands in its
                                                         east end, keep-outs at both ends
upper file to lower file                    30.38 um     channel, keep-outs at both sides of the files
file back to the next table                 0.096 to     no row, inside both halos
                                            0.144 um
=========================================== ============ ===================================================

Keep-outs are 3 um deep soft blockages at every end of a gap under three channel widths (42 um). Wider gaps are
open logic and get none.

Every macro but the slot memory stands upright. The files are placed R0 and the tables mirrored (MY), so the files'
pins face west and the tables' pins face east, and only the slot memory is turned and reached through its M4 stubs.
The file's pins are 24 nm squares on M4 at a pitch of 0.144 um, every third M4 track. The floorplan puts each pin's
centre on an M4 track and across it on an M5 track, so the router can reach a pin along M4 or by a via from above.

The kit's view of the file stops its M4 obstruction 0.1 um short of the pin edge, but the file's supply stripes
begin 48 nm in from that edge. With the view as it is, the router reached pins through that strip and ran into the
stripes' ends: the second attempt kept 2,416 violations after six rounds, 2,368 of them on M4 at the files' pin
edges. The router therefore sees M4 blocked over the whole file, as the SRAMs' own views have it, and the routed
layout then has no violation. The layout and sign-off keep the kit's view.

A file's lowest pin lies 48 nm above its lower edge. The lower files stand on the south edge of the core, where the
1.08 um margin below gives the router room to reach that pin, and the upper files have logic rows below them.

North edge
~~~~~~~~~~

The north edge carries the 390 stream pins on M5 in the neighbour's order over the core's 211.73 um, which holds
4,411 M5 tracks at 48 nm. That is 11.3 tracks a pin, so the pins lie 11 or 12 tracks apart (0.528 or 0.576 um, in
the final DEF 268 and 121 of the 389 steps), 0.543 um on average against 0.597 um in the compact outline. A pin
needs two tracks, so the edge has room to spare. The west edge carries its 97 pins on M4 at 1.344 or 1.392 um.
Sign-off's frozen check holds the ports and their order to release 1.1's final DEF.

Power grid
~~~~~~~~~~

The grid keeps the plan's layers: rails on M1 and M2, thin M8 straps (0.12 um at 5.4 um) between the rails, 1.6 um M8
straps at 5.4 um over the turned slot memory, and 1.6 um M9 straps that are the block's supply pins. Only the M9
pitch changes. The plan's grid puts a strap every 5 um with the nets alternating, so each net has a strap every
10 um. A file is 8.36 um wide and its stripes 8.26 um long, so at that pitch it can get one net's strap or none, and
the first floorplan gave every file a VDD strap alone.

The M9 straps are therefore laid in pairs, VDD and VSS 4.0 um apart centre to centre, one pair every fifth of the
column pitch (10.584 um), placed so that a pair stands about 2.0 um either side of each file's middle (1.88 to
2.12 um in the final DEF, since the columns stand on the site grid). Every file's stripes of both nets then meet a
strap of their own net with 1.2 to 1.45 um to spare at each end, and each net still has a strap every 10.584 um over
the logic rows.

The drop inside a file at 2.0 mW follows from the kit's resistances that sign-off uses (M4 0.487 ohm a square,
V4 and V5 11.8 ohm, V6 and V7 8.2 ohm, V8 6.3 ohm a cut) and the supply pins on the M9 straps:

=================================================== ===============================================
Item                                                Figure
=================================================== ===============================================
current of one file at 0.7 V                        2.0 mW / 0.7 V = 2.86 mA
stripes of one net in a file                        44, so 65 uA a stripe
via stack from M4 to M9 as built: four cuts at      2.95 + 11.8 + 2.05 + 2.05 + 1.58 = 20.4 ohm,
V4, V6, V7 and V8, one at V5                        1.33 mV at 65 uA
stripe beyond its strap                             5.3 um of 0.096 um M4 (5.07 ohm/um), carrying
                                                    42 uA spread along it: 0.57 mV
drop inside a file                                  1.9 mV, 0.27% of the supply
=================================================== ===============================================

The logic's rails dominate, as they did in the compact outline, which read 0.91% on VDD and 0.90% on VSS. The same
logic power in a die 1.21 times smaller, with each net's straps 1.06 times farther apart, gives about
0.91% x 1.21 x 1.06 = 1.2% per rail. Sign-off of the final layout read 0.85% on VDD, at bank 5's file, and 1.00% on
VSS, at a macro clock buffer beside bank 4's lower file. Its solver puts each macro's whole current in at one point
near the macro's middle, so its drop at a file is larger than the 1.9 mV above.

Spare cells
~~~~~~~~~~~

The reach is the compact outline's, because the period is the same. A detour of two legs of x um costs
2 x 1.11 x + 2 x 0.5 r c x^2 with the routed wires' 32.3 ohm/um and 0.173 fF/um, and a tenth of 1,176 ps gives
x = 47 um. A grid at the reach would need only 5 x 3 centres on this core, about 18 clusters or 0.6% of the cells,
so the grid is set by the share instead. At least 1% of about 63,000 placed cells is 630 cells, or 32 clusters of
20 cells (18 spares and two ties). A grid of 7 x 5 centres at 30.25 x 26.46 um gives 35 clusters, and the three
hot spots (register port and file, ingress control, inversion control) bring it to 38. The spare stage merges a
centre that lands within 12 um of another, so the count follows the placement: 38 in the layout of the first RTL,
37 in the final one.

=================================================== ===============================================
Figure (spare stage and final DEF)                  Value
=================================================== ===============================================
clusters                                            37 (34 on the grid, 3 at the hot spots)
cells                                               666 spares and 74 ties, 740 in all
share of the 62,134 placed logic cells              1.19% (1.07% without the ties)
farthest register from a cluster                    29.5 um, against the reach of 47 um
=================================================== ===============================================

Routing estimate
~~~~~~~~~~~~~~~~

The tracks of the core, less the macros' M1 to M4 obstructions (8,443 um2 of the 28,012 um2), are below, next to
the final layout's wire on each layer. The fill is the wire against the tracks less the flow's 25% adjustment.

===== ========= =========== =================== ================== ============ =======
Layer Direction Pitch       Area for tracks     Track length       Routed wire  Fill
===== ========= =========== =================== ================== ============ =======
M2    east      6 per row   19,569 um2          435,000 um         69,701 um    21.4%
M3    north     36 nm       19,569 um2          544,000 um         122,358 um   30.0%
M4    east      48 nm       19,569 um2          408,000 um         97,974 um    32.0%
M5    north     48 nm       28,012 um2          584,000 um         76,292 um    17.4%
M6    east      64 nm       28,012 um2          438,000 um         54,559 um    16.6%
M7    north     64 nm       28,012 um2          438,000 um         28,365 um    8.6%
total                                           2,845,000 um       449,249 um   21.1%
===== ========= =========== =================== ================== ============ =======

M2 to M4 carry 290,033 um of their 1,040,000 um after the adjustment, 27.9%, about as full as in the compact
outline. Over a macro only M5 to M7 pass, and a wire going east or west across a file or a table has M6 alone, where
each file's supply via stacks also take two or three of every twelve M6 tracks. A bank's logic (about 790 um2, or
1,200 um2 at 65%) does not fit in the 931 um2 in front of its file, so the placer puts part of it beyond the file,
and those nets cross the file on M6. The wire is the signed-off layout's (sign-off's per-layer figures). Its global
route left 2 gcell edges over the adjusted capacity, both in the open band at x = 125 um, and none over the real
one; attempt 4 of the first RTL had 11, beside the upper files of columns 0 and 2. The run record gives the maps of
each attempt.

Functional ECO 3: register-port reset mend
------------------------------------------

Before this ECO the handshake's request left the register port from ``xfer_req``, a flop that the register reset
clears only at its first ``clk_reg`` edge, up to 5 ns after the reset asserts, and ``xfer_we``, ``xfer_addr`` and
``xfer_wdata`` have no reset. A core that leaves its own reset before that edge synchronizes the port's request of
before the reset, at power-up a random one, takes the random address and data with it and carries out an access
that nobody requested, which at power-up can set CONTROL.PAUSE or write CAPACITY or EXPERT_BASE. The core's
``xfer_ack`` left its domain the same way, cleared only at the first ``clk_core`` edge of the core reset. From this
ECO on each signal of the handshake falls as its own domain's reset asserts, as ``s_axis_tready``, ``m_axis_tvalid``
and ``reg_ack`` already did, so a domain in reset sends no request or acknowledge to the other one. The ECO adds no
feature, and the ID register keeps its value.

Mechanism
~~~~~~~~~

At the top, the register file's ``xfer_req`` is the port's request ANDed with the inverted register reset
(``rst_reg``), and the port's ``xfer_ack`` is the register file's acknowledge ANDed with the inverted core reset
(``rst_core``). Each reset rises with its pin, through its synchronizer's asynchronous clear (and follows the pin in
``scan_mode``), so each gate takes its signal low at once. Address, direction and data are read only behind the
synchronized request, and read data only behind the synchronized acknowledge, so they need no gate. In the layouts
each gate feeds only the first stage of the other domain's synchronizer: the flop's other loads in its own domain keep
its output as it was. No other signal crosses between the clocks; ECO 1's copy of the core reset enters ``clk_reg``
through its own two-flop synchronizer.

The port's state is random until its first reset, so one order remains at power-up: ``rst_reg_n`` must fall before
``rst_core_n`` rises (interface, section "Resets").

The new paths fall under the bounds of the constraints as they are: from ``clk_reg`` registers to ``clk_core`` ones
one core period, from ``clk_core`` registers to ``clk_reg`` ones one register period, and from each reset pin one
period of its clock, with no hold relation between the clocks. No constraint changes. Sign-off's crossing check lists
each reset's path into the other domain's synchronizer as a reset crossing, and the synchronizer entry names the two
reset synchronizers as its gates.

Layouts
~~~~~~~

The ECO is made on the routed database of each delivered configuration (``eco/eco3_layout.tcl``, ``make eco3``), with
``eco/eco3_rtl.patch`` on a copy of that configuration's patched sources. Where the layout has spare cells each AND is
a spare NAND and a spare inverter, in metal alone; release 1.1 has none, so there the ECO adds two ``AND2x2`` cells
that the legalizer places in free sites beside the synchronizers, with fill taken out and put back around them.

=============================== ========================= ============================================ ============
Configuration                   Base database             Cells                                        Nets routed
                                                                                                       again
=============================== ========================= ============================================ ============
release 1.1, 850 MHz            functional ECO 1          two ``AND2x2`` added at (7.2, 96.4) and      6
                                                          (7.1, 97.2) um
revision B, 1.0 GHz             functional ECO 2          spares: a NAND2 and an inverter of cluster   10
                                                          35 (21 um from the synchronizer) and of
                                                          cluster 21 (28 um)
compact outline, 850 MHz        the compact outline       spares of cluster 20, 14 to 15 um away       9
register-file derivative        the derivative            spares of cluster 35, 9 to 11 um away        9
=============================== ========================= ============================================ ============

Each configuration keeps its sign-off configuration name. Revision B with the ECO stays metal-only on the grade's base
with spare cells, and the earlier databases keep their folders and rebuild as before.

Estimates
---------

Several figures in this plan are estimates. The SRAM timing, including the loop budgets and the clock offset of the
macro pins, rests on typical-only views with a 10% derate. The cell count and cell area are those of the synthesized
netlist, and the outline and band heights are the floorplan's (the README and the run records give the routed
layout's). The macro powers used for power and IR drop are the stated estimates. In the cycle budget, the bank phase comes from a model run and the whole batch from the
testbench, while the split between the first slice's 200 cycles and the 100 cycles of latency is still an estimate.

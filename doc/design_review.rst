Rosetown-ECR design review
==========================

The plan was reviewed before design work by working concrete cases through it. Every row below is a fault that was
shown with a failing case, and the fix is now part of the plan. Rows R1 to R9 come from that review, and S1 from a
second reading of the plan. Runs named ``test=...`` are testbench runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A replacement sinks past level 2. The level-1 pair is complete only after the level-2 compare, so its write
       falls on the edge that reads level 3 in the same odd macro, and one access is lost at every level from there.
       Sift-up has the same problem.
     - serious
     - A one-entry write buffer per macro, written in the macro's next free cycle, with a bypass for reads of the
       buffered word. The engine waits one cycle when an entry sinks to level 5.
     - ``test=sift``: back-to-back replacements that sink to level 5 on one expert and on different experts of one
       bank, checked entry by entry. The cycle model checks every heap read against a reference heap.
       ``test=workload`` compares ``batch_cycles`` with the model.
   * - R2
     - C = 63. Token 0 scores 5.0 for expert 0 and token 1 scores 1.0. The filter drops token 1 against the 5.0
       shadow, although the heap holds one entry. The same happens at every batch start and after power-up.
     - serious
     - A full bit in each shadow, cleared by reset and by the heap release. While it is clear every score passes.
     - ``test=corners``: decreasing scores over fewer than 63 tokens, every token kept, and again as the second
       batch after a full one. A long random batch hides this fault, so the workload run does not cover it.
   * - R3
     - ``rst_core_n`` falls 0.3 ns after an edge while ``tvalid`` and ``tready`` are high. The ready flop still drives
       1 at the next edge, the neighbour retires the beat, and the same edge clears the ingress. ``m_axis_tvalid``
       and ``reg_ack`` fail alike.
     - serious
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` are the AND of their register and the inverted reset of
       their domain, which asserts asynchronously.
     - ``test=reset_core`` and ``test=reset_reg``: each reset alone at sub-cycle offsets in mid-transfer, with a
       check that no handshake completes from the asserting edge to the end of the reset, and an access in the
       first cycle after. ``test=reset_min`` at the minimum length, alone and together.
   * - R4
     - Gate-level simulation from a random start. A bank's clock gate enable powers up at 0 and the gate stays shut
       through the reset, so the heap sizes never clear and the first batch streams stale entries.
     - serious
     - Every clock gate's enable is forced on while its domain is in reset, and the minimum reset length counts the
       gate's latency.
     - ``test=reset_core`` resets with every unit idle, then checks a batch. Sign-off's gate-level simulation runs
       every bench run on the synthesized and on the final netlist from three random starts and from all ones, and
       all pass (run records "Gate-level simulation of the synthesized netlist" and "Full sign-off run"). The
       four-state reset run of the final netlist finds no control output unknown after reset (run record
       "Gate-level scan shift and reset simulations").
   * - R5
     - The sink holds ``m_axis_tready`` low from batch n's first output beat. Batch n frees its heaps, a short batch
       n+1 arrives, and its passes rewrite the token table and the slots from 0, so batch n's early tokens carry batch
       n+1's data.
     - serious
     - The token table and slot memory belong to one batch at a time. Batch n+1's first count pass waits for batch
       n's last accepted output beat.
     - ``test=stalls``: back-to-back batches with long output stalls and a short second batch, and batches whose
       kept tokens all fall in the last slice, with a ready and a stalled sink.
   * - R6
     - Batch A (1,024 tokens, epoch 0) leaves token 900 with expert 3. Batch B (100 tokens) never touches word 900.
       Batch C (epoch 0 again) finds the word current, keeps expert 3 and shifts every later offset.
     - serious
     - Every batch runs the offset pass over all eight slices and writes back every word with the current epoch.
     - ``test=corners``: batches of 1,024, 100 and 1,024 tokens.
   * - R7
     - EXPERT_BASE is written during batch n. Batch n+1's first beat arrives while slice 7 of batch n streams, and the
       new base relabels batch n's last tokens. BATCH_CYCLES and the epoch are overwritten the same way.
     - minor
     - Each batch latches its configuration at its first beat and carries it, its epoch and its stamp to the end.
     - ``test=config``: EXPERT_BASE and CAPACITY written during a batch and during an overlap of two batches,
       each batch checked with its own values.
   * - R8
     - Six banks with 32-entry queues. A six-expert bank (experts 10 to 15) needs 30 entries for 9 beats of
       survivors, so ready falls at a fill of 2, and the cycle model puts the batch at up to 12,083 cycles, over the
       six-bank limit of 12,000.
     - serious at six banks
     - Queue depth is the headroom plus 12 working entries, 32 at eight banks and 42 at six and seven.
     - The cycle model at 6, 7 and 8 banks: largest fill 30 of 32 and 39 of 42, worst batch 8,990 cycles at eight
       banks and 10,823 at six. ``test=workload`` measures ``batch_cycles`` at eight banks.
   * - R9
     - The slot memory lies turned, so its M4 supply stripes run parallel to the vertical M9 straps. No via joins
       them, and the grid check fails the macro's supply pins.
     - minor
     - M8 straps, 1.6 um wide at 5.4 um pitch, cross the turned macro and join its stripes to the M9 straps (plan,
       section "Power grid"). From the first routing run to the layout of 689b13e the slot memory stood upright, with
       its stripes under the M9 straps. It lies turned again since its pins are reached through M4 stubs (run record
       "Outline at 52%").
     - Sign-off's grid and IR checks on the routed layout (run record "Full sign-off run").
   * - S1
     - C = 63. Expert 0 holds 62 entries whose lowest is 5.0. Token 62 scores 1.0 and is appended, so the heap
       reaches 63 entries while the new entry still sifts up from level 5. A full bit published at the append leaves
       the shadow at 5.0, and a later token scoring 3.0 is dropped, although it beats the settled root of 1.0.
     - serious
     - The full bit is set only once the C-th entry's sift-up has finished, in the same update as the settled root,
       and no root from the middle of an insertion is published.
     - ``test=sift``: the same case on one expert, on all experts and across banks, then with 1 to 24 idle cycles
       before token 63, so that it reaches the filter during token 62's sift-up. The cycle model's directed case
       ``tests/cases/full_bit_sift_up.case``. Random batches never reach this window.

What has been run
-----------------

The twelve testbench runs pass on the RTL (sign-off's bench check, 19 s of simulation), and so does the cycle model.
The cycle model passes its read checks (R1) and kept-entry checks on random batches at 6, 7 and 8 banks, reproduces
R8 with the original six-bank queue and fails as it should, and passes the S1 case, which a copy of the model with
the full bit published at the append fails. A copy of the RTL with the full bit published at the append fails
``test=sift`` (run record "Full bit published at the append"). The workload measures 9,222 cycles against the model's 8,990.

The gate-level simulation of R4 has run on the synthesized and the final netlist and passes, and the four-state reset
run of the final netlist passes. The grid and IR checks of R9 have run on the routed layout and pass (run record
"Full sign-off run"). The layout picture is too small to show the slot memory's via stacks.

Functional ECO 1
----------------

The plan's section on functional ECO 1 (the acknowledge withdrawn by a core reset) was reviewed in the same way,
by a reviewer who had only the requirements and the plan. The reviewer worked a core reset through each cycle of the
handshake and of each synchronizer, both resets together and in either order, a register-port reset and a second
core reset during the retry, reads, and ``scan_mode``. Those cases held, apart from the rows below. Rows E1 to E6
come from that review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``rst_core_n`` falls 1 ns after the edge that starts the acknowledge. The first draft bounded the path from
       ``rst_core_n`` to ``reg_ack`` only to a ``clk_reg`` period less the output's 2.5 ns budget, so ``reg_ack``
       could fall 3.5 ns after the edge, later than the requester's 2.5 ns before the next. The requester takes the
       acknowledge, the port withdraws it and re-arms, ``reg_req`` is already low, and the write is undone as in
       1.0. The draft's rule (every core reset that began before the edge) can't be met by any circuit.
     - serious
     - The path gets a bound of 3 ns with the output's budget, 0.5 ns inside, and the rule counts core resets that
       begin at least 3 ns before the edge. The interface gives the window closer to the edge, in which the 1.0
       outcome remains possible.
     - Sign-off's timing of the ECO's layout with the new bound. The bench's sweep of a core reset through every
       ``clk_core`` cycle of a write (zero-delay RTL, so the pin falls with the reset). A sweep at sub-cycle offsets
       with a delayed netlist and a requester that samples 2.5 ns early was not run.
   * - E2
     - Inside that window the requester takes the acknowledge and holds ``reg_req`` for two more cycles, as the 1.0
       protocol allows. The port has re-armed, runs the access again and acknowledges it, and a requester that has
       raised its next request takes that acknowledge as the new one's.
     - serious for such a requester
     - None in the port, which can't tell what the requester sampled. The interface states the window, and a
       requester that lowers ``reg_req`` in the cycle after ``reg_ack`` gets no second acknowledge.
     - Not covered by a test: the window lies inside one ``clk_reg`` cycle.
   * - E3
     - ``scan_mode`` at 1, ``ack_pulse_q`` loaded with 1 and ``rst_core_n`` pulsed in a capture cycle: 1.0 drives
       ``reg_ack`` high and the ECO low. The draft left ``core_seen_q`` and ``ack_prev_q`` out of the chains, so the
       held-back acknowledge and the withdrawal were not reached by scan, against the plan's rule that only the
       reset synchronizers are left out.
     - minor
     - Both are scan flops at the end of chain 7, which grows from 80 to 82. The plan says that scan patterns must be
       generated on the ECO's netlist.
     - The scan shift simulation through all eight chains of the ECO's netlist, and the floorplan check, which
       failed on the draft's two unscanned flops.
   * - E4
     - The plan's table had ``core_seen_q`` rise after ``ack_prev_q``. Both rise at E+1, and ``armed_q`` is set at
       E+2. A test written from the table would check the wrong edge.
     - cosmetic
     - The row is corrected.
     - The bench's sweep checks the outcome at every offset, not the edge.
   * - E5
     - ``u_core_reset_reg``'s output select is an ``OA222x2``. Since the stage's QN is already 1 whenever
       ``rst_core_n`` is low, an ``AO21x1`` would do.
     - cosmetic
     - None. The ECO keeps the cell that the other two synchronizers' selects use, which synthesis of the patched
       RTL also picks.
     - Equivalence of the ECO's netlist with the patched RTL.
   * - E6
     - The plan's hold-repair count named endpoints without a hold check (the first stage's tied D input and the
       paths from ``rst_core_n``) and left out ``armed_q`` and the state flops, which gain new short paths.
     - cosmetic
     - The plan names the five endpoints. The bound of five buffers stays.
     - Sign-off's hold slack on the ECO's layout and its goal on cells added.

What has been run for ECO 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's core reset sweep (``test=reset_min``) fails on release 1.0's RTL, with writes acknowledged and lost in 9
of its cycles, and passes on the patched RTL, as do the other eleven runs (run record "Functional ECO 1"). Sign-off's
timing of the ECO's layout meets the 3 ns bound of E1 with 143.2 ps to spare at SS in shift, its worst case. The
scan shift simulation of E3 and the equivalence proof behind E5 ran on the ECO's netlist and pass. E2's window and
the sub-cycle timing of E1 were not simulated.

Functional ECO 2
----------------

Functional ECO 2 drops an overrun's tail and raises the ID version to 2. The change was read against the interface's
sections "Malformed input", "Overrun tail (from functional ECO 2)", "Batches and throughput", "Register port" and
"Resets", and cases were worked through the patched ingress cycle by cycle, with the overrun beat taken at edge E. The
cases were tails of 1, 2, 5 and 3,000 beats with the tail's ``tlast`` in the beat-0 and the beat-1 position, a core
reset asserted after each edge from E to E+3 and during the tail, PAUSE set during the tail, a beat in the first cycle
after the tail's ``tlast`` beat, and a second overrun right after a tail. These held, as did the error flags,
BATCH_COUNT and the ID read (0x45430802). The drop flop is set by the ERR_OVERLONG pulse at E+2, and the RTL's
assumption that no beat is taken before then holds with margin. The overrun beat is a last beat, so the ready register
falls at E itself, the batch state waits in drain for the heap release, and four settle cycles follow. Even a release in
the first cycle after E would keep ``s_axis_tready`` low through E+5, and the inversion frees a 1,024-token batch's
heaps only after its eight offset passes, more than 500 cycles later. A core reset seen at E+1 stops the error pulse,
one seen at E+2 or later clears the drop flop, and in each case the first beat after the sweep opens a batch. A short
simulation of the patched ingress alone, with the heap release driven by the testbench, showed the tail and reset cases.
One point concerns the ECO's layout rather than its logic. The new term lands on ``accept``, which lies on the grade's
worst input path (``s_axis_tvalid`` to the ready register, +87.9 ps at SS in func on the grade's sign-off timing), and a
spare gate on that path spends part of the slack. ANDing the drop flop's QN with the ready register's output ahead of
the handshake gate leaves the pin path as it is, while the ``s_axis_tready`` gate and the tail's clear term keep the
ready register itself. The bench's ``malformed`` and ``random`` runs send batches right after an overrun, and the
``registers`` run expects ID version 1, so these runs fail on the patched RTL until the bench and its model carry the
tail rule. Rows G1 to G3 come from this review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - No cell may be added, so ``drop_q`` must be one of the spare ``SDFHx1`` flops. These are placed after the
       chains are stitched, with SI, SE and their clock tied low, so the spare sits in no chain. Take ``scan_mode``
       at 1 and a capture cycle with ``s_axis_tvalid`` at 1 and ``ready_q`` loaded with 1. Whether ``in_valid_q``,
       the batch state and the token counters take the beat then depends on ``drop_q``, which no pattern loads and
       which is set during shift by any 1 that passes through ``err_overlong``. The ingress handshake goes untested,
       and the chains no longer hold every ``clk_core`` flop, against the interface's section "Test mode" and the
       plan's rule that only the reset synchronizers are left out.
     - minor
     - The ECO stitches the spare scan flop into a ``clk_core`` chain in metal, in the link right after the ready
       register (chain 3, which grows from 2,259 to 2,260 flops), with its SE on the ready register's enable net,
       and clocks it from the ready register's ``clk_core`` leaf net. Scan patterns must be generated on the ECO's
       netlist.
     - The scan shift simulation of the ECO's netlist with that chain one flop longer, which fails if the flop is
       left out. Sign-off's clock tree and hold checks for the new clock pin.
   * - G2
     - A sender overruns and stops in the tail without ``tlast``. The overrun batch streams and completes, and STATUS
       then reads ERR_OVERLONG with INPUT, OUTPUT and BUSY at 0. In a second history the sender's next batch was the
       whole tail and has been dropped, and STATUS and the counters read the same. The host can't tell whether the
       block is still dropping. One beat with ``tlast`` sent to end the tail becomes a one-token batch with
       ERR_TLAST_BEAT0 in the second history, and without it the sender's next batch is dropped whole in the first,
       with no flag and no output.
     - minor
     - Not taken. A STATUS bit for the tail would need the drop flop's output carried about 120 um from the ingress
       control to the register file's read data, through two spare buffers. The interface states instead that the
       tail lasts until the sender's next ``tlast`` and that STATUS does not show it, so a sender that stops inside
       a tail must end it with a ``tlast`` beat, or the core must be reset, before the next batch.
     - Not covered by a test, since the behaviour is stated and not changed. The ``malformed`` run ends every tail
       with a ``tlast`` beat or a core reset.
   * - G3
     - The tail rules say that ``s_axis_tready`` is low whenever an insertion queue is nearly full, and that no beat
       is taken between the overrun beat and the start of the drop. The heaps are freed only after the overrun
       batch's insertions have ended, so every queue is empty for the whole tail, and the start of the drop can't be
       seen at the pins. A test written from these sentences, for example one that fills a queue during the tail to
       watch ready fall, can't be built.
     - cosmetic
     - The rule now says that ``s_axis_tready`` is low from the overrun beat until the overrun batch's heaps are
       free, and that after that each tail beat waits only while CONTROL.PAUSE is set, as a batch's first beat
       does.
     - The bench's ``malformed`` run with PAUSE set and cleared during a tail.

What has been run for ECO 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched bench fails on the grade's RTL in ``test=registers`` (ID version 1) and ``test=malformed`` (the tail
taken as a batch) and passes on the patched RTL in all twelve runs, which cover tails of 1, 2, 7, 100, 2,055 and
2,101 beats, PAUSE during a tail, a ``tlast`` on beat 0 of a tail and a beat in the first cycle after one, as G3's
test needs. The bench's malformed run resets the core in 70 chosen cycles of a drop; ``make eco2-reset-sweep`` runs
it once more with a core reset in each of the 1,411 cycles from the overrun beat to the one after the tail's
``tlast`` beat, and passes (run record "Functional ECO 2"). For G1, the chain trace of the ECO's netlist puts the
drop flop in chain 3 right after the ready register, and the gate-level scan shift simulation of all eight chains
passes with that chain at 2,260 flops; the same trace on the base's netlist, where the spare flop is idle, fails.
Sign-off's clock, timing and equivalence checks pass on the ECO's layout. G2 is not covered by a test, as its row
says.

Compact outline
---------------

The plan's section "Compact outline" was read against the requirements and the rest of the plan by a reviewer who
had not written it, who checked its arithmetic and the first layout's floorplan, DEF and sign-off run. The outline,
the stack of bands, the width budget, the pins on tracks and the north pin pitch held. Rows C1 to C6 come from that
review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan expected 0.9% of drop from scaling release 1.1's by the smaller area, and sign-off read 3.73% on
       VDD, all on the rail at y = 125.55 um under the slot memory. The macro's halo edge cut that rail, so the
       grid put no via stack on it for the macro's length. The scaling argument was unsound as well, since the
       macros draw most of the power and their power per area does not change.
     - serious
     - The floorplan moves the slot memory down one M4 pitch when its halo edge would cut a rail. The plan's
       power grid section gives the cause and the figures.
     - Sign-off's ``ir`` check on the final layout (run record "Compact outline"), and on the trial with the move
       alone.
   * - C2
     - The plan's spare figures (46.6 x 36.4 um grid, 23 clusters) described a setting for which no layout had
       been built; the layout that had been signed used a 46.5 x 36.3 um grid, which gives 33 clusters. The
       configuration had no row in the run table, so sign-off's ``record`` check failed.
     - serious
     - The layout was built again with the plan's settings, signed off with ``--record``, and its run record
       written.
     - ``make compact-checks`` (``check-spares``: 23 clusters) and sign-off's ``record`` check in the run record
       "Compact outline".
   * - C3
     - A grid centre that falls on a macro moves up to about 9 um, and the tables block the escape downwards, so
       the farthest register lies about 46 um from a cluster, not within the 41.5 um the grid alone gives. The
       plan's margin of 5.5 um was not there. The plan also called the cluster 18 kinds where it holds 18 cells of
       11 kinds.
     - minor
     - The plan gives the stage's figure, 45.8 um against the reach of 47 um, and the cluster's make-up.
     - ``check-spares`` on the final database: farthest register 45.7 um, reach 47 um.
   * - C4
     - The plan sent the inversion engine's scatter writes through a streamer write register, which the RTL does
       not have. A slot entry goes from the write queue through two selects straight into the slot memory, about
       80 um up and up to 100 um across, and loses the macro clock offset.
     - minor
     - The plan names the real path and marks it as the one to watch.
     - Sign-off's ``slack`` check, which times every path at every corner, on the final layout. No separate
       report of this path was made.
   * - C5
     - The routing estimate counted seven M2 tracks a row, one of which lies on the rail, and expected
       congestion at the streamer channel's mouths, where the global route put none.
     - cosmetic
     - Six tracks a row (2.49 million um after the adjustment), and the congestion as the global routes found it,
       in the south band and the lower heap row of the eastern columns.
     - The global route's congestion report of each attempt (run record "Compact outline").
   * - C6
     - The band table did not add up to the core height; the gap's ten tracks include one at the table's edge;
       the north pins above the slot memory can't have their registers within 20 um, as the section "Port
       budgets" asks of every stream port; and the section said that every target holds, although the 52%
       outline is replaced.
     - cosmetic
     - The table gives every band from the final layout and adds up to 145.53 um. The gap's usable tracks, the
       20 um rule and the outline target are stated as they are. The 20 um rule was not met in release 1.1
       either.
     - Sign-off's port timing (``slack`` and ``clocks``) and the floorplan check on the final layout. The 20 um
       rule itself is not checked by any run.

What has been run for the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four layout attempts, each judged at placement and global route (run record "Compact outline"). The first stacked
the lower heap row on the tables with no gap and kept 16 detailed-route violations at the heap macros' lowest pins,
which the 0.48 um gap removed. The second failed sign-off's IR check (C1), the third mended it in a trial but
narrowed the streamer channel to 13.968 um, and the fourth is the signed-off layout. Its own checks, the floorplan
check's failing case with release 1.1's floorplan, and the equivalence with release 1.1's RTL all ran and passed.

Register-file derivative
------------------------

The plan's section "Register-file derivative" was read against the requirements, the rest of the plan and the
interface by a reviewer who had not written it. The reviewer worked its cases through the patched RTL, the register
file's LEF and Liberty, the derivative's sign-off configuration and limits, the floorplan and final DEF of
``build/rf``, and the run records. The memory map, the drain rules for two writes in one cycle, the read rule for a
buffered word, the outline and band heights against the formula, the north and west pin pitch, the spare-cell reach
and share, the routing arithmetic and the batch bound (8,842 cycles in the current sign-off bench, four workload
batches from 8,792 to 8,842) held. Rows F1 to F10 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The layout in ``build/rf`` is of the RTL before the register-file ports were held idle in reset. Its
       ``synth.v`` and ``final.def`` were written before ``rf/rf_rtl.patch`` gained ``&& !rst`` on both enables,
       and in ``synth.v`` each file's ``wen_in`` is an OR of the two ``buffer_valid`` flops with no reset term.
       ``make rf-equiv`` would compare that netlist with RTL that differs in reset, and it has not been run
       (there is no ``build/rf/final_equiv``). Every layout figure of the section and the sign-off run now in
       progress belong to that older netlist.
     - serious
     - Fixed. The layout was built again from the final RTL (rebuild B in run record "Register-file derivative",
       after a second RTL change that F3's runs brought), and the section's figures come from it.
     - ``make rf-equiv`` (equivalence proved) and sign-off's ``equiv``, ``rtl`` and every other check on the
       rebuilt layout (run with ``--record``, 28 checks passed).
   * - F2
     - Sign-off's ``frozen`` check can't read its start. In the derivative's current sign-off run it ends in
       ERROR with "unknown library cell referenced (fakeram7_128x64) for instance
       g_bank[0].u_bank.u_even.u_macro", because ``build/eco1/final.def`` holds the 16 SRAMs and the derivative's
       views have no 128x64 SRAM. The plan says that this check holds the ports and their order to release 1.1's,
       but nothing checks them, and the error fails sign-off.
     - serious
     - Fixed. The 128x64 SRAM's LEF joins the configuration's view list, so the check reads release 1.1's final
       DEF itself.
     - Sign-off's ``frozen`` check, 2 of 2 items passed.
   * - F3
     - The section says that the derivative's function rests on sign-off's gate-level runs and that the model's
       read-and-write check runs in them. No gate-level run has passed. The run record has 0 of 24, and the
       ``gatesim`` of the current sign-off run read the model from before the arming change. It stops again at
       1,000 ps with "word 127 read and written at one edge" from the all-ones start and on words 1 and 4 from
       seeds 1 and 3. The section also says the model stops on any edge that reads and writes one word, while it
       now stops only after its first edge with both ports idle.
     - serious
     - Fixed. The engine holds both ports idle in reset and in the test modes (the own scan-shift run met the
       same stop during shift), and the model arms its check at the first edge with both ports idle. The section
       says so.
     - Sign-off's ``gatesim`` on the final RTL's netlists, 24 of 24, and the own ``scan-shift`` and ``xprop``
       runs (run record "Register-file derivative verification").
   * - F4
     - The mask polarity has no source. The section takes a mask bit of 1 as enabling its data bit because the
       kit's other masked memories do so, but the only other masked memory in the kit, ``fakeregfile_32x46``,
       declares ``wmask_in`` and ignores it, and the 64x64 and 128x64 models have no mask. The model was written
       to the same assumption, so no simulation can find it wrong. If the supplier's mask is active low, every
       full write (mask all ones) writes nothing and a right child's first write lands in the left half.
     - serious
     - Open. The plan, the integration notes and the README list the polarity as an assumption for chip
       integration to confirm with the supplier. Only the wrapper ``regfile_128x64`` would change.
     - Not covered, and no simulation can cover it.
   * - F5
     - The reset paragraph says that a buffered write of the reset's first cycle may still drain. Since the
       enables are gated with ``rst`` it can't, and a trace of one bank (below) shows expert 0's buffered level-1
       write dropped in that cycle. The enables now follow the reset's asynchronous assertion through
       combinational logic, so at the asserting edge a word can be read or written with an enable that changes
       inside the macro's setup window. That is harmless, since the reset empties every heap, but the
       configuration's reason for the reset crossings names only synchronous resets and clock-gate enables.
     - minor
     - Fixed in the section and in the reset crossing's reason of the derivative's configuration.
     - The bench's ``reset_core`` and ``reset_min`` runs (sign-off ``bench``, pass), sign-off's ``crossings``
       (pass) and the reviewer's trace.
   * - F6
     - Figures without a run behind them. No record gives the head waits of about 600 cycles a batch in each
       bank, or the sweep of 329 cycles against release 1.1's 301 and the nine sweeps' 2,960 cycles. The bench
       prints only each batch's total. The reason given for a sweep growing by 28 cycles while its reads grow
       by 40 (fewer collisions with waiting places) is not shown either.
     - minor
     - Fixed. ``make rf-cycles`` binds counters into both engines for the workload run of release 1.1 and of the
       derivative and prints the figures, which the section now gives with their counts.
     - ``make rf-cycles``.
   * - F7
     - The drop inside a file assumes four cuts at every level from M4 to M9. The final DEF's stacks over the
       files have four V4 cuts, one V5 cut (``via5_6_24_32_1_1``) and four at V6 to V8. That stack is about
       20.4 ohm, or 1.33 mV at 65 uA, so the drop inside a file is about 1.9 mV (0.27%), not 1.3 mV. The strap
       pairs also sit 1.88 to 2.12 um from the file middles, because the column pitch steps by 52.896 to
       53.04 um and not by 52.92 um, so a stripe end has 1.2 to 1.45 um to spare, not 1.4 um.
     - minor
     - Fixed in the section (1.9 mV, 1.2 to 1.45 um to spare).
     - Sign-off's ``ir`` check on the rebuilt layout: 0.85% on VDD, 1.00% on VSS.
   * - F8
     - A bank's logic doesn't fit in front of its file. A bank synthesizes to about 787 um2 of cells besides its
       file (1,062.5 um2 in ``synth_units.rpt`` with the file's 275.2 um2), which at 65% needs about 1,200 um2,
       while the area in front of a file is 27.72 x 33.6 = 931 um2. So the placer puts much of it beyond the
       file (3,010 of bank 0's 4,779 cells), and its nets cross the file on M6, the only east-west layer there.
       The estimate counts M6 over the files as free, but each file carries 88 supply stacks with 1.6 um pads on
       M6 at both strap positions. There a pad every 0.768 um per net takes two or three of every twelve M6
       tracks, so a crossing wire loses about a third of them. Ten of the 11 edges over the adjusted capacity lie
       beside these files.
     - minor
     - Not changed. The rebuilt layout's global route has 2 edges over the adjusted capacity, both in the open
       band, none beside a file, so no bank region was tried again (attempt 3 dropped one at placement).
     - The global route's congestion report and the router's DRC of attempt 4 (run record "Register-file
       derivative"). Sign-off's ``routing`` check passed on the older netlist.
   * - F9
     - The model hides unknown enables. On an X ``wen_in`` it skips the write, and on an X ``ren_in`` it neither
       arms nor checks, where the kit's models corrupt the whole array. In a four-state run an unknown write
       enable after reset would therefore go unseen at the memory.
     - minor
     - Fixed. The model spoils the whole array on an unknown write enable or address, and gives X read data on an
       unknown read enable or address.
     - The four-state reset run (``xprop``) and the unit tests pass with it. No run shows an unknown enable.
   * - F10
     - Small mismatches. The sift loop's pins are not "12 um apart at most", since ``rdata_out`` lies at 0.05 to
       9.1 um, ``raddr_in`` at 19.2 to 20.0 um and ``ren_in`` at 31.5 um, so the loop spans about 31.5 um of the
       edge. The gap from a file to the next table is 0.096 to 0.144 um, not 0.10 um. One of the 11 congested
       edges lies in the open band, not beside a file. ``synth_units.rpt`` counts the files as bank cells (5
       macros in its total).
     - cosmetic
     - Fixed in the section's text, and the units report counts every ``fake*`` macro.
     - The floorplan check on the final layout for the gaps. The rest is text.

What has been run for the register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reviewer ran one short RTL simulation of a single heap bank (bank 0 of eight, patched RTL and the project's
model) that prints both ports every cycle. Experts 0 and 1 were filled to 63 in rising order, so every replacement
sinks to level 5. Two replacements for different experts started 5 cycles apart and followed the section's table,
with level 5 written before level 4 after the last step and no wait. Two for expert 0 on consecutive beats started
8 cycles apart, because the second waited for both buffers to drain. A core reset at a sift-down's level 2 with a
word in the odd buffer cleared it with both ports idle. The model's check never fired. The testbench was not added
to the repository.

Functional ECO 3
----------------

Functional ECO 3 (plan, section "Functional ECO 3: register-port reset mend") was read against the interface's
resets and the requirements' rule that no port accepts a transfer while the logic behind it is in reset, and every
signal that crosses between ``clk_core`` and ``clk_reg`` was listed from the RTL: the request and acknowledge, the
held address, direction, data and read data, and ECO 1's copy of the core reset. No reviewer outside this work read
the change. H1 came with the change request; H2 to H4 were found by reading the RTL and the reset paths.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Power-up from an unknown state. ``clk_reg`` rises 0.6 ns before ``rst_core_n`` rises, and ``rst_reg_n`` falls
       0.3 ns after that edge. The core leaves its reset before the next ``clk_reg`` edge, synchronizes the port's
       ``xfer_req``, which the register reset clears only at that edge, and carries out an access with the port's
       unknown address and data: in four states CONTROL, CAPACITY, EXPERT_BASE and STATUS read unknown and
       ``s_axis_tready`` is unknown after the sweep.
     - serious
     - ``xfer_req`` leaves the port through an AND with the inverted register reset, which rises with its pin.
     - The four-state reset check in the staggered order (``make xprop``, ``+order=staggered``): it fails on each
       configuration's database before the ECO (``eco3-NAME-xprop-fails``, run on every ``make signoff``) and passes
       on the database after it.
   * - H2
     - The same in the other direction: ``xfer_ack`` leaves the register file from a flop that the core reset clears
       only at its first ``clk_core`` edge, so for up to one core period the port can see an acknowledge from a core
       in reset.
     - minor
     - ``xfer_ack`` leaves the register file through an AND with the inverted core reset.
     - Sign-off's equivalence with the patched RTL and its crossing check, which finds the core reset's path into the
       port's synchronizer. No simulation shows a failure without the gate: the port takes no synchronized
       acknowledge while ECO 1's copy of the core reset is seen, which covers the same window.
   * - H3
     - A core reset that ends before the register reset begins at power-up lets the core act on the port's random
       state, whatever the gates do, since the register reset has not yet asserted.
     - serious
     - None in the design: the interface and the integration notes state the power-up order, ``rst_reg_n`` falls
       before ``rst_core_n`` rises.
     - Not covered by a test; the four-state check's orders all keep the stated order.
   * - H4
     - Release 1.0 and release 1.2's grade (and the grade with spare cells that revision B is built on) are not
       delivered configurations and keep the ungated request.
     - minor
     - None; the interface's section "Resets" gives the order that such layouts need.
     - Their own checks run the four-state check in the staggered order as a failing case.

What has been run for ECO 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four-state reset check in the three orders on each configuration's database before and after the ECO, the ECO's
layout on each of the four databases, sign-off's runs and each configuration's own checks (run record "Release 1.6").

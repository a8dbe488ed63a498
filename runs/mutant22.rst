Mutant 22 of the 1.0 GHz grade
==============================

Mutant 22 of the grade's draw survived the bench at the grade's sign-off (run record "1.0 GHz grade") and was left
unanalyzed while the bench was locked. It changes one bit in bank 4's sift engine::

    22,all,survived: rtl/sift_engine.sv:303: g_bank[4].u_bank.u_engine.active_level[0] inverted in
    'active_level != 3'd0', in the logic of g_bank[4].u_bank.u_engine.root_stable

What the mutant changes
-----------------------

``root_stable`` holds back a queue head of the expert that the active insertion works on. For a replacement
(``active_down``) the head may go once the insertion has left the root, at ``active_level`` 1 and below. With bit 0
inverted the term reads ``active_level != 1``, so for bank 4 it differs in two kinds of cycle and nowhere else:

* In the root step (level 0) of a replacement, the head is let through. The root register is written at the end of
  that cycle, so the head is compared with the root from before the replacement.
* In the level-1 step the head is held, which only delays it by a cycle.

Levels 2 to 5 keep their value, and sift-ups are unaffected because the term is gated by ``active_down``.

In the root step a drop decided against the old root is still right, since the new root is never worse than the old
one. A sift start is allowed there only when the replacement's step is its last: at C = 63 that is when the new
entry stays at the root (at C = 2 to 5 also when it sinks into a child that has none of its own). The head is then compared with the old root R, but it replaces the new root A in its own
root step. A head that beats A would have replaced it one cycle later anyway, so nothing changes but the timing. A
head that beats R but not A should be dropped. With the mutant it is kept and A is lost, so the two tokens' output
beats differ. This is a functional fault, visible on ``m_axis_tdata``.

Apart from that the mutant moves insertions by a cycle here and there, which shows only in BATCH_CYCLES. Rosetown-ECR
interface (section Batches and throughput) bounds a batch at 10,000 cycles and states no exact count, and the
workload run checks only that bound, so the timing alone would not be caught. In the new case below the batch took
7,904 cycles on the design and 7,900 with the mutant.

Why the bench missed it
-----------------------

The fault needs three entries of one expert back to back in bank 4's queue: one that keeps the engine busy while the
next two arrive, one that replaces the root and stays there, and one that lies between the two roots. Tokens arrive
every other cycle, so without the first entry the third is still on its way when the second's root step comes. The
``sift`` run's filter cases have a root that stays, but nothing behind it. Its ascending and alternating cases queue
heads behind replacements, but every replacement there sinks, so the next head can't start before the last step.
Random scores almost never line up this way, and the other experts of the bank put their own entries in between.

The case added
--------------

The ``sift`` run gets a 256-token batch at C = 63 ("root kept, every bank"). On the first expert of every bank,
tokens 0 to 62 fill the heap in ascending order and token 200 sinks to level 5. Token 201 replaces the root that
token 200 leaves behind and stays there, and token 202 scores between those two roots. The other experts score 1.0
on every token, so once their heaps are full the filter removes all of their entries, and tokens 200 to 202 meet back
to back in the queue. Before sending the batch, the bench checks that the reference model keeps token 201 and drops
token 202 for each of those experts. The case adds about 8,000 cycles to the run.

To check the case we made a copy of ``build/grade/src``'s RTL and bench outside the project and
inverted the bit for bank 4 only, with a parameter that ``heap_bank`` sets to ``BANK == 4``, and ran the ``sift`` run
there and on the unchanged copy in the simulator at 1.0 ns. The mutated copy fails on expert 16 (0x10), whose entry
moves from token 201 to token 202::

    ERROR 260738000 ps: batch 33 (root kept, every bank, 256 tokens, C 63, base 0) beat 640
        expected token 201 count 4 end 1 last 0 entries 1c3c0c183c0c143c0c103c0c
        seen     token 201 count 3 end 1 last 0 entries 0000001c3c0c183c0c143c0c
    ERROR 260739000 ps: batch 33 (root kept, every bank, 256 tokens, C 63, base 0) beat 641
        expected token 202 count 0 end 1 last 0 entries 000000000000000000000000
        seen     token 202 count 1 end 1 last 0 entries 000000000000000000103c0a
    BENCH FAIL (2 errors)

The unchanged copy passes::

    batch 33 done: root kept, every bank, 256 tokens, C 63, base 0, 695 beats, 7904 cycles
    BENCH PASS

Sign-off runs
-------------

After ``make grade-src``, ``make eco1-src`` and ``make eco2-src`` (ECO 1's bench patch still applies, with line
offsets only), from the project's root::

    signoff run signoff/rosetown_ecr_1ghz.toml --only design,bench --out build/signoff/m22_bench -j 4
    signoff run signoff/rosetown_ecr_1ghz.toml --only mutants --out build/signoff/m22_mutants -j 4
    signoff run signoff/rosetown_ecr.toml --only design,bench --out build/signoff/m22_bench_1_0 -j 4
    signoff run signoff/rosetown_ecr_eco1.toml --only design,bench --out build/signoff/m22_bench_eco1 -j 4

The benches::

    rosetown_ecr_1ghz:  PASS  bench        16 of 16 items passed, 65 s
    rosetown_ecr:       PASS  bench        16 of 16 items passed, 76 s
    rosetown_ecr_eco1:  PASS  bench        16 of 16 items passed, 71 s

All twelve runs together took 21.2 s in the grade's run, 21.1 s in release 1.0's and 19.1 s in ECO 1's, against
the 40 s allowed. The workload's figure is unchanged (9,263 cycles on the grade, 9,222 on release 1.0 and ECO 1).
The mutant check draws the same 30 mutants as before, and the bench now catches 22::

    PASS  mutants      2 of 2 items passed, 500 s
    22,all,caught,"test=sift,seed=11",...sift_engine.sv:303: g_bank[4].u_bank.u_engine.active_level[0] inverted ...

Its run log holds the same two errors as the hand-made copy. Only the ``sift`` run was run on that copy, and only
on bank 4's mutant.

================================ ================================ ================================
Mutant check of the grade        Before                           After
================================ ================================ ================================
all (bar 85%)                    83.3%, 25 of 30, OPEN            86.7%, 26 of 30, pass
control (bar 70%)                75%, 15 of 20                    75%, 15 of 20
mutant 22                        survived                         caught by ``test=sift,seed=11``
survivors of the whole draw      3, 13, 16, 22, 30                3, 13, 16, 30
================================ ================================ ================================

Mutant 7 is still proved equivalent. The other four survivors are the kinds of release 1.0's, and their proofs are
still stopped at the command's CPU limit (run record "Mutant proofs and patience"). Since the item now passes, the
grade's pending row is taken out of the pending list, and the four survivors are listed here as undecided.

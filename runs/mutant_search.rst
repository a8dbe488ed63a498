Mutant search for the five survivors
====================================

A search for a test against each of the five survivors of sign-off's draw over the whole design (2, 8, 13, 16 and
30), on the working tree on top of fa66a87. Only the bench changed: ``tb/rosetown_ecr_tb.sv`` and ``tb/README.rst``.
The RTL, ``sim/``, ``signoff/`` and the draw's settings are as they were, and the draw came out the same.

One mutant alone was run by building the bench against copies of sign-off's mutated netlist from
``build/signoff/full/mutants`` (``mutated.v``, ``nets.v``, ``rtl16.sv`` and ``bench0/models.sv``) with the Verilator
command of ``bench0/compile.log.cmd``, in a scratch folder. ``+signoff_mutant=N`` switches on mutant N, and no
plusarg leaves all off. A build takes about a minute and one run about 20 s. The unmutated netlist passed and
mutant 1 failed the ``sift`` run (20,961 errors), so the selection works.

Survivor 30
-----------

The case to check was C = 3 on one expert: token 0 at 1.0, token 1 at 9.0, token 2 at 2.0, tokens 3 to 511 at 0.5,
token 512 at 2.0, tokens 513 to 599 at 0.5, token 600 at 3.0 and the rest at 0.5. The model
(``ecr_batch::expert_list``) keeps tokens 1, 600 and 2, best first. That follows the tie rule: 9.0 and 3.0 are kept
outright, and of the two 2.0 entries the lower token, 2, is kept over 512.

The case was built for a mutant that inverts bit 9 of the sinking entry's order. The mutant in the draw is
different. Line 22790 of ``mutated.v`` reads ``assign _01778_ = _06530_[9] & ~(_01912_[30]);``, with ``_06530_ =
~active_entry[9:0]``. So bit 9 is stuck at 0, not inverted, and only in the left child's compare ``left_moves`` of
bank 7 (experts 28 to 31). Bit 9 of the order is ~token[9], so a sinking token T of 512 or more is unchanged. A T
below 512 looks like T + 512, and a left child of equal score and token U moves up when U > T + 512, where it
should when U > T. The two differ only for a left child with T < U <= T + 512. That child cannot exist. The bank
queue is one FIFO, so a heap takes its entries in token order, and the heap empties at each release or core reset.
The entry that sinks is the head of the queue, so every entry already in the heap has a lower token. The case above
also misses the mutant for two more reasons: the tied 2.0 is the right child, so ``right_moves`` decides, and it
names no expert in bank 7.

The case went into the ``sift`` run anyway, on every expert so that each bank meets it, with three mirrors. Experts 4k
and 4k + 2 have the tie on the right, as in the case, and 4k + 1 and 4k + 3 on the left (tokens 1 and 2 swapped). The
sinking token LATE is 512 for experts 4k and 4k + 1 and 100 for the others, with the 3.0 at LATE + 88. A second batch
at C = 2 sinks the 2.0 against a lone left child (token 1 at 2.0, token 2 at 0.5). Before sending, the run checks that
the model keeps tokens 1, 2 and LATE + 88 at C = 3 and tokens LATE + 88 and 1 at C = 2. The two batches take 3,624 and
3,630 cycles, and the run grows from 554 to 563 us of simulated time. A scratch copy of the mutated netlist with the
bit inverted instead of stuck at 0 shows that the new cases would catch that mutant:

============================================== ============================================================
Netlist                                        ``+test=sift +seed=11``, with the sinking tie cases
============================================== ============================================================
RTL (Verilator, and the simulator)             BENCH PASS, 115 batches, 39,407 beats
sign-off's netlist, no mutant                  BENCH PASS
sign-off's netlist, mutant 30                  BENCH PASS
copy with bit 9 inverted in place of stuck     BENCH FAIL, 4 errors, in both tie batches
============================================== ============================================================

The inverted copy fails on expert 29, which has the tie on the left and sinks token 512, and at C = 2 on 28 and 29::

    ERROR 299999000 ps: batch 33 (sinking tie, C 3, 1024 tokens, C 3, base 0) beat 8
        expected token 1 count 4 end 1 last 0 entries 1f40001e41101d40001c4110
        seen     token 1 count 3 end 1 last 0 entries 0000001f40001e41101c4110

The exact case that was proposed is expert 28's, and it passes even with the bit inverted. All twelve runs pass on the
RTL, in Verilator and in the simulator.

Survivors 2, 8, 13 and 16
-------------------------

None of these has a test. The argument for each:

* 8, bank 0's ``end_seen`` stuck at 1. Every bank sets ``end_seen`` on ``in_valid && in_end`` and clears it on
  ``rst || heap_release``. The crossbar writes ``end_q`` to all eight banks at once, and ``valid_d`` includes
  ``beat_end``, so the end beat is valid in every bank. Each bank's clock gate opens on ``in_valid``, ``rst`` and
  ``heap_release``, so every edge that changes the flag reaches it. The eight flags are therefore always equal.
  ``bank_done`` is used only in the inversion engine, as ``&bank_done_q``. While the true flags are 0, bank 1's
  ``bank_done`` is 0 and the AND is 0 with or without the mutant. While they are 1, the mutant changes nothing. So
  ``start`` is the same in every cycle, under any inputs after the first reset. The earlier record's proof on
  794a272 agrees.
* 2, bank 7's ``bank_end`` stuck at 1. Bank 7's flag is then set at its first valid beat. It is set at least
  whenever the true flag is set, since the end beat is valid there too, and it clears at the same edges. When the
  true flags are 0, bank 0's term holds the AND at 0. The argument is the same as for 8.
* 13, bank 1's odd macro ``ce`` stuck at 1. The mutant differs only on an open edge with no read request and an
  empty write buffer (``ce = read_request || buffer_valid``, ``we = !read_request``). There it writes
  ``buffer_data`` to ``buffer_address`` and returns that word in place of the model's X. The write changes the macro
  only when the buffer was never drained, after a core reset or at power-up. Heap sizes are 0 then, and every word
  is written in a batch before any of it is read. A left child's append writes both halves, and the read port only
  passes entries whose index is below the heap size. As for the data, every use of ``macro_rdata`` follows a read
  on the edge before: the children pair at the start of a sift-down, the next read ``active_read`` at each step,
  the own and parent pairs at the start of a sift-up, and the read port. ``start_sift`` never takes the port from
  an active read that is still needed (``!left_has_children`` or ``!right_has_children`` going down,
  ``!up_continue`` going up). This is the case that sign-off sets aside as "a RAM's pins while idle", and its
  analysis of it did not finish.
* 16, ``scan_en`` stuck at 0 in ``test_en = scan_en | scan_mode``. It differs only when ``scan_en`` is 1 and
  ``scan_mode`` is 0. The specification requires both at 0 in functional operation, and in the layout ``scan_en`` at 1
  shifts every chain, so nothing defines a functional output there. With ``scan_mode`` at 1 the net is 1 either way.
  In the layout a pulse of ``scan_en`` shifts every flop, so the state after it is defined only once a core reset
  follows, and no bench run crossed such a pulse. The clock gates are also functional: ``published_key`` is clocked
  through a gate on ``publish``. So the unmutated RTL itself leaves the model when the gates open, as the earlier
  search saw. A check with ``scan_en`` high would test behaviour that the layout does not have.

Outcomes
--------

========= ===================================================== ========================================= ==========
Survivor  Mutant                                                Search                                    Outcome
========= ===================================================== ========================================= ==========
2         ``u_crossbar.bank_end[7]`` stuck at 1                 the eight ``end_seen`` flags are equal;   no test
                                                                bank 0's holds the AND
8         ``g_bank[0].u_bank.end_seen`` stuck at 1              the same, with bank 1's flag              no test
13        bank 1 odd macro ``ce`` stuck at 1                    idle rewrite of a drained word; no read   no test
                                                                data used without a read
16        ``scan_en`` stuck at 0 in ``test_en``                 shows only with ``scan_en`` = 1, which    no test
                                                                functional operation rules out
30        bank 7 ``left_moves``, bit 9 of the sinking order     stuck at 0 (not inverted) needs a tied    no test;
          stuck at 0                                            left child with a higher token, which a   tie cases
                                                                FIFO heap never has; the case is added    added
========= ===================================================== ========================================= ==========

Final check
-----------

``signoff run signoff/rosetown_ecr.toml --only bench,coverage,mutants --out build/signoff/mutants_tests -j 4`` on
the working tree on top of fa66a87::

    PASS  bench        16 of 16 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 196 s
            note: 7 points in constant functions, or in code that constants switch off, are not counted
    OPEN  mutants      1 of 2 items passed, 822 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    figures: bench_batch_cycles=9222
    SIGNOFF PARTIAL rosetown_ecr (not signed off): 2 passed; open: mutants; not run: lock, design, gatesim, ...

Coverage is 99.809% of lines (1,047 of 1,049) and 99.259% of branches (402 of 405), the same as before. The control
draw passed with 15 of 20 caught (75%, bar 70%), with the same survivors (97, 99, 100, 101, 104). The draw has the
same 30 mutants, and the outcomes are as in the full run. Sign-off's run of mutant 30 includes the two tie batches
and passes. The score over the whole design stays at 25 of 30. If all five survivors are equivalent in functional
operation, as argued above, no bench test can raise it on this draw. The ``rosetown_ecr:mutants:all`` row in
``signoff/pending`` stays, with the reasons above.

Run record "Mutant proofs and patience" shows why the sign-off command decided none of the five: it stops each
proof at a CPU limit that its patience setting does not reach, and ``make survivor-props`` checks the premises of
the arguments above in the bench's runs.

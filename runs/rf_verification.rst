Register-file derivative verification
=====================================

In the register-file derivative each of the eight heap banks keeps heap levels 1 to 5 of its four experts in one
two-port register file, ``fakeregfile_128x64``, in place of release 1.1's odd and even single-port SRAMs. The register
file has 128 words of 64 bits, a read port and a write port with a bit mask, and both ports run on the bank's gated
clock. The RTL is release 1.1's with ``rf/rf_rtl.patch`` on top, as ``make rf-src`` builds it into
``build/rf/src/rtl``. The first runs below used the RTL of cce0193; the final runs use the RTL of 5317ee0, whose
engine also holds the register file's ports idle in reset and in the test modes (section "Gate-level
simulation").

What the engine does
--------------------

Each word holds one sibling pair, the left entry in bits 25:0 and the right entry in bits 51:26. Bits 63:52 are
written as zero and never read. Expert e (0 to 3) of a bank uses these words, 124 of the 128:

===== ============================ ======================
Level Words of expert e            Heap indices
===== ============================ ======================
1     21e                          1, 2
3     21e+1 to 21e+4               7 to 14
5     21e+5 to 21e+20              31 to 62
2     84+10e, 84+10e+1             3 to 6
4     84+10e+2 to 84+10e+9         15 to 30
===== ============================ ======================

Writes wait in two one-entry buffers, one per level parity, and the write port drains one buffer a cycle. The buffer
that the step's level write refills drains first, then the one that the next step's write will use. A sift head waits
until its expert has no insertion running and no buffered word, so a read never meets a buffered word and the register
file never sees a read and a write of one word at one edge. The kit gives no result for such an edge, so the model
(``sim/fakeregfile_128x64.sv``) stops the run on one, and the engine stops the run (``$fatal``, not in synthesis) when a
step's write lands on a buffer that still holds a word. A right child appended by a sift-up writes only its own half
of the word through the mask. Every other write is a full word.

The inversion engine drains a bank in 128 read steps. Steps 0 to 123 read word s and return its two entries, each
valid below its expert's heap size, and read steps 0 to 3 also return the root of expert s from the flops. The last
four reads repeat steps 0 to 3 for the roots. Entries 2 and 3 of a step are always empty in the derivative.

Sign-off's function checks
--------------------------

::

    signoff run signoff/rosetown_ecr_rf.toml --only coverage,mutants --out build/signoff/rf_verif -j 4

    PASS  coverage     3 of 3 items passed, 114 s
    FAIL  mutants      1 of 2 items passed, 597 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)

================= ========================================== ====== ======
Check             Result                                     Bar    Verdict
================= ========================================== ====== ======
lines             99.80% (993 of 995)                        90%    pass
branches          99.23% (385 of 388)                        90%    pass
mutants, all      76.67% (23 of 30, 3 proved equivalent)     85%    fail
mutants, control  80% (16 of 20, none proved equivalent)     70%    pass
================= ========================================== ====== ======

The points that coverage did not reach are the default arm of the inversion engine's phase case
(``inversion.sv:313``), the register port's else arm at ``reg_port.sv:73`` and the ``scan_mode`` arm of the reset
synchronizer (``reset_sync.sv:23``). Control mutant 105 (``~rst`` stuck at 0 in ``s_axis_tready``) hung its run,
which counts as caught.

Survivors
~~~~~~~~~

Every survivor's sequential proof ended with an empty log. The set-aside analysis decided 15 and
16 against setting them aside in frame 0 and stopped on the others. The unit column refers to the unit tests below,
run with the same change made in a copy of the engine.

======= ======================================================== ============================== ================
Mutant  Change                                                   Why the bench misses it        Unit tests
======= ======================================================== ============================== ================
3       ``u_crossbar.bank_end[7]`` stuck at 1                    no output changes              not in the unit
15      bank 3's ``wmask_in`` bit 53 inverted                    only an unused bit changes     pass (no effect)
16      ``scan_en`` stuck at 0 in ``test_en``                    shows only with ``scan_en`` 1  not in the unit
20      bank 4's ``root_stable``, level bit 0 inverted           changes timing only            caught
23      inversion place 3 always takes the root's score          entry 3 is never valid         not in the unit
27      bank 7's ``left_moves``, bit 9 of the sinking order      needs tokens out of order      caught
        stuck at 0
32      bank 0's ``level_write_at[0]`` stuck at 1                lost write evicted before the  caught
                                                                 batch ends
97      streamer ``take`` without ``building``                   no output changes              not in the unit
99      streamer ``idle`` held at 0                              clock gate stays open          not in the unit
100     inversion ``slice[2]`` toggles in IDLE                   slice is unused in IDLE        not in the unit
103     inversion ``idle`` held at 0                             clock gate stays open          not in the unit
======= ======================================================== ============================== ================

3, 16 and 27 are the survivors of release 1.0's, ECO 1's and the grade's draws, and their arguments in run record
"Mutant search" hold here unchanged. Bank 7's early end mark can't start the inversion, which waits for all eight
``bank_done``. ``scan_en`` is held at 0 in functional operation. A tie with a left child of higher token can't arise
while a heap is fed in token order through one queue.

**15** is new. Synthesis folded the mask into one net per constant group, so the change lands on bit 53 of the
register file's ``wmask_in`` (``mutated.v``, bank 3's ``u_heap.u_macro``). Bits 63:52 are always written as zero and
the engine reads only bits 51:0, so the mutant changes the macro's pins and nothing else. This is the kind that
sign-off sets aside for a kit RAM, but its analysis knows only the pin names of fakeram, OpenRAM and IHP RAMs. It took
the register file's inputs as outputs and stopped at once (``spread15.log``: "Output 0 of miter "spread" was asserted
in frame 0"). The register file's names are not recognized, so this survivor counts against the score.

**20** lets a drop of the active expert leave the queue in its own sift-down's root step, judged against the old root,
and makes one wait through the level-1 step instead. The old root is never above the new one, so such a head is
dropped under either root. A head that would not be dropped is a sift and waits for ``expert_settled`` anyway. Only
the queue's timing moves by a cycle, and the bench compares no cycle count with a reference (``BATCH_CYCLES`` is
checked against its own count of edges). The grade's run record listed the same mutant as not analyzed.

**23** is new, and it is equivalent in the derivative only. The place of entry 3 now carries nothing but roots,
because a step reads one word and entry 3's valid is constant 0. Place 3 is valid only in the root pass, where the
mutant and the design take the same score.

**32** is a real fault that the bench reaches and does not see. With ``level_write_at[0]`` stuck at 1 the even buffer
always drains first when it holds a word. When both buffers are full and the step's write goes to the odd buffer, that
write is lost. One way is a sift-down that ends in its root step by moving its entry into a childless level-1 slot
right after one that ended with two writes, which happens at C = 5. We made the same change for bank 0 alone in a
copy of the engine and ran the bench's twelve runs in the simulator. ``test=config`` and ``test=random`` stop with
``write to level parity 1 lost``. With that ``$fatal`` turned into a message, both pass, with one lost write each (batch
3 of config, C 5, 600 tokens, and batch 10 of random, C 5, 1,024 tokens). The lost entry was evicted before its batch
ended, so the output lists matched. Sign-off's mutant runs have no assertions, so the engine's own check can't help
there. The unit tests catch it with the check and without it.

The control survivors are in units outside the bank and were judged by reading the RTL only. 97 lets the streamer
take a head while not building, but the entry FIFO holds only entries of tokens from ``next_token`` up to the
batch's last, so a valid head implies ``building``. 99 and 103 hold a clock gate open, and 100 changes ``slice`` in
the IDLE phase, which is left only through ``start``, which loads it with 0. No run traced their outputs cycle by
cycle.

Unit tests
----------

``tests/rf_engine_tb.sv`` drives one heap bank (``heap_bank``, bank 0 of eight, with its queue, engine, register file
wrapper and the model) and checks it against a reference heap that mirrors the engine's rules (key and then token, a
drop unless the key is strictly greater than the root's). After every batch it waits for ``bank_done``, compares
``root_key`` and ``root_full``, and drains the bank through the read port in 128 steps. Every valid entry is compared
with the reference word by word and half by half, and every invalid one must be invalid. A monitor on the engine also
counts drops and root updates that leave the queue while their expert's root can still change (any sift-up step, or
a sift-down's root step).

=========== ==========================================================================================
Case        Stimulus
=========== ==========================================================================================
one_expert  200 back-to-back beats into expert 0 at C = 63
two_experts 160 beats into experts 0 and 2, then 120 alternating between 1 alone and 0 with 1
sift_up     falling keys (every append moves to the root), rising keys (none moves), and two zigzags so
            that only right or only left children move, at C = 63
fill_edge   the C-th append becomes the root while its expert's next entries wait behind it, one above
            and one below the new root, at C = 63, 40, 31, 3 and 2
sift_down   replacements chosen to stop at every level from the root to level 5, four rounds, at C = 63,
            40 and 6
reset       a core reset while a sift-down (C = 63), then a sift-up (C = 31), is at level 3 with a
            buffered word, each followed by a refill of 150 beats
ties        two score values and tokens in any order, at C = 63, 7 and 3
full_bank   400 beats into all four experts at C = 63, drained and compared entry by entry
random      random beats and gaps at C = 1, 2, 3, 5, 7, 8, 16, 31, 32, 47 and 62
=========== ==========================================================================================

``make rf-unit`` (``rf/rf_tests.mk``) runs all cases at seeds 1, 2 and 3 through the ``RTL_SIM`` template, in
0.6 s. All three pass, each with 28 drains equal to the reference:

::

    PASS rf unit seed 1: 28 drains match; see build/rf_tests/unit_seed1.log
    RF UNIT 10064 insertions, 4473 drops; replacements stopping at levels 0 to 5: 151 218 281 393 525 440
    RF UNIT appends moving up: 743 right, 1008 left; staying: 965 right, 736 left

``make rf-unit-fails`` shows both project checks failing on a bad input, and passes only if both runs stop with the
expected message:

* ``tests/cases/rf_same_word.sv`` drives the model with a legal edge on two words, then word 9 read and written at one
  edge: ``word 9 read and written at one edge``.
* A copy of the engine in ``build/rf_tests`` with the first two drain rules removed, so the buffer that the level write
  refills no longer drains first: ``write to level parity 0 lost``, in the two_experts case.

Copies of the engine with other changes, run the same way with seed 1:

=============================================================== ======================================================
Change in the copy                                              Result
=============================================================== ======================================================
head may start with its expert's word still buffered            model stops: word 0 read and written at one edge
head may start while its own expert's insertion runs            3 drains differ
drops never wait for the root (``root_stable`` = 1)             5 drains differ (fill_edge first)
drops may go in a sift-down's root step (as mutant 20)          83 early pops reported
tie goes to the higher token                                    15 drains differ
every write full, no mask                                       25 drains differ
mask on every sift-up step, not only the first                  passes: later steps write back the pair they read
mutant 32's change                                              engine stops: write to level parity 1 lost; without
                                                                assertions 11 of 28 drains differ
mutant 27's change                                              3 drains differ (ties); the same without assertions
mutant 15's change (mask bit 53)                                passes: bits 63:52 are never read
=============================================================== ======================================================

Gate-level simulation
---------------------

The first gate-level run, on the first RTL's netlists (``build/rf/synth.v`` and the final netlist of layout attempt
4), failed every item::

    signoff run signoff/rosetown_ecr_rf.toml --only gatesim --out build/signoff/rf_gatesim -j 4

    FAIL  gatesim      0 of 24 items passed, 434 s
            fail synth/test=workload,seed=1: fails from seed1, seed3, ones: %Fatal: fakeregfile_128x64.sv:22:
            ... word 1 read and written at one edge

========= ============================ ========================================
Netlist   Starts that pass (each run)  Starts that stop on the model's check
========= ============================ ========================================
synthesis seed2                        seed1, seed3, ones
final     seed1, seed2, seed3          ones
========= ============================ ========================================

All 48 runs that got past their first clock edge printed BENCH PASS. All 48 others stopped at 1,000 ps (the
simulator's stamp), before the bench asserts the power-on reset at 2 ns. There the flops still hold the start's
values, and a bank can have ``port_read`` high and a buffered write on the same word. In the all-ones start every
address is 127, and bank 2 is the first to read and write that word. A bank alone, started with ``port_read`` and the
even buffer both on word 5 and ``rst`` high from its first edge, stopped the same way (a scratch bench outside the
repository)::

    FATAL: sim/fakeregfile_128x64.sv:22: fakeregfile_128x64 rf_power_up.dut.u_heap.u_macro: word 5 read and
    written at one edge

The read data of such an edge is never used, since heap sizes are zero after the reset and every word is written
before it is read. The RTL and the model were changed in two steps, each built again through the layout (run record
"Register-file derivative", section "Rebuilds on the final RTL"):

* The engine holds both ports idle while its reset is high, and the model arms its check at the first edge with both
  ports idle, which every bank has while its reset is held.
* The own scan-shift check (``make rf-checks``) on the layout of that RTL then stopped on the same model check in
  bank 6, word 86, at 7,725 ns: the shift moves arbitrary values through the engine's flops. The engine now also holds
  both ports idle in the test modes (``scan_en`` or ``scan_mode``).

On the final RTL's netlists, in the derivative's sign-off run with ``--record``::

    PASS  gatesim      24 of 24 items passed, 1247 s

Every run of the bench passes on both netlists from three random starts and from all ones, with the model's check
armed after the reset, and the own scan shift and four-state reset runs pass (``SCAN SHIFT PASS``, ``XPROP PASS``).

Sign-off's function checks on the final RTL
-------------------------------------------

The same sign-off run gave the same coverage (99.80% of lines, 99.23% of branches) and the same mutant score on the
derivative's draw, 23 of 30 (76.7%), with survivors 3, 15, 16, 20, 23, 27 and 32 as above. The control score is 15 of
20 (75%, bar 70%): the test-mode hold added one control survivor, 97 (``test_en`` stuck at 0 in ``memory_quiet`` of
bank 7), which shows only in the test modes, and 98, 100 and 101 are the streamer and inversion survivors above under
new numbers. The mutant score is listed as open in ``signoff/pending``.

Weaknesses and what was not checked
-----------------------------------

* The mutant check fails on this draw (23 of 30 against 26). 15 is lost because sign-off doesn't know the register
  file's pin names, 23 is equivalent in the derivative only, and 32 is a real fault.
* The locked bench checks only the final lists, so a lost heap write whose entry is evicted later in the batch passes.
  It doesn't check cycle counts against a reference either. The unit tests cover both for one bank, but they are not a
  sign-off bench (they have another top), so they don't change the score.
* The unit tests run bank 0 of an eight-bank build only. The six- and seven-bank builds, with up to six experts in a
  bank, were not simulated. The early-pop monitor uses the engine's internal names.
* The control survivors (97, 99, 100, 103) and 3, 16 and 23 were judged by reading the RTL only.
* The model's read-and-write check is off until the first edge with both ports idle. The bench asserts its reset
  before the second clock edge, so at most one edge goes unchecked in each run.
* The write mask's polarity is the model's assumption, and no simulation can show it wrong.

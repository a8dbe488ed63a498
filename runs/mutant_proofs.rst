Mutant proofs and patience
==========================

Why the sign-off command's mutant check leaves the five survivors of the whole-design draw (2, 8, 13, 16 and 30)
undecided, whether its ``patience`` setting changes that, and the project's own premise check that stands in. The
design, the bench, the draw (no ``--seed``) and the layout are those of release 1.0 (0890858, final DEF sha256
693b380577d5...); only ``patience`` in ``signoff/rosetown_ecr.toml`` differed between the two runs, and it is back
at 3.

What the command documents
--------------------------

``signoff help function`` (section mutants): a mutant is replaced when a proof shows that it changes no output;
"one still undecided after about a minute is a survivor". A survivor is also set aside when all it changes is a
RAM's pins while idle, reads that no output uses, or when it shows only when a clock gate's test pin rises where
``[[inserted]]`` holds that input at 0; "on a large design this analysis may not finish". ``signoff help
overview``: ``patience = N`` (top level) multiplies every tool's time-out.

Runs
----

Both from the project's root, each with its own output folder, on the same machine with nothing else running::

    signoff run signoff/rosetown_ecr.toml --only mutants --out build/signoff/mut_p3 -j 8     # patience = 3
    signoff run signoff/rosetown_ecr.toml --only mutants --out build/signoff/mut_p60 -j 8    # patience = 60

Patience 60 was chosen, not swept, as the largest that a landing's time allows if it did reach the proofs: it
would lift the sequential proof's limit from 20 s to 20 minutes and the set-aside analysis's from 30 s to 30
minutes, so the ten undecided proofs and ten analyses of both draws, at eight jobs, would add up to about an hour
to the check. A patience that can't finish in that time would not serve CI or ``make signoff`` either.

Both runs gave the same verdicts for all 50 mutants (only the run that caught two control mutants differed)::

    patience 3:   OPEN  mutants      1 of 2 items passed, 372 s
    patience 60:  OPEN  mutants      1 of 2 items passed, 348 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Each proof's command line is in ``mutants/proofs/proofN.log.cmd`` and each set-aside analysis's in
``spreadN.log.cmd``. At patience 60 they are the same as at 3 but for the output folder, for example::

    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof8.blif; strash; miter proof.aig; scleanup; &get;
        &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
    prlimit --cpu=30 --core=0 yosys-abc -c 'read_blif spread8.blif; strash; scleanup; &get; &lcorr; &scl; &put;
        pdr'

All 66 commands in that folder carry ``--cpu=20`` (the combinational and sequential proofs) or ``--cpu=30`` (the
set-aside analyses) at both settings. **Patience does not reach the proofs' CPU limit**, and the run took no longer.

How each proof ended
--------------------

The same at both settings:

======== ================================================ ========================== ===========================
Mutant   Change                                           Sequential proof (20 s)    Set-aside analysis (30 s)
======== ================================================ ========================== ===========================
2        ``u_crossbar.bank_end[7]`` stuck at 1            log empty: stopped         log empty: stopped
8        ``g_bank[0].u_bank.end_seen`` stuck at 1         log empty: stopped         log empty: stopped
13       bank 1's odd heap macro ``ce_in`` stuck at 1     log empty: stopped         decided in 0.27 s: "Output 0
                                                                                     of miter "spread" was
                                                                                     asserted in frame 0."
16       ``scan_en`` stuck at 0 in ``scan_en |``          log empty: stopped         log empty: stopped
         ``scan_mode``
30       bank 7 ``left_moves``, bit 9 of the sinking      log empty: stopped         log empty: stopped
         order stuck at 0
5        ``u_reg_port.state_q[0]`` stuck at 0 at reset    combinational miter        "Property proved" in 0.01 s:
                                                          satisfiable in 0.42 s      replaced as equivalent
======== ================================================ ========================== ===========================

An empty log means that the CPU limit stopped the prover before it printed any line. The control draw's survivors (97, 99, 100, 101, 104) ended the same way, and the one
analysis that printed progress shows the limit: ``spread100.log`` reached frame 7 at 22.38 s of its 30 and was
stopped there. For 13 the command's analysis decided that the mutant is not of the kind it sets aside, from its
start of zeros in the first frame; the log gives no more. The project's argument for 13 is that the mutant changes
only the macro's pins on idle edges and read data that no output uses (run record "Mutant search"), which is the
kind the command's help describes; the premise check below tests that argument in simulation, and the two do not
agree on whether it is of that kind.

So the command can't decide these proofs on this design at any patience: the score stays 25 of 30 (83.3%) against
26 of 30 (85%), and the ``rosetown_ecr:mutants:all`` row in ``signoff/pending`` now starts with ``tool:``.

Premise check that stands in
----------------------------

``make survivor-props`` runs the bench's twelve runs on the RTL in the project's simulator, with
``tests/survivor_props.sv`` bound into the design (``tests/survivor_props_bind.sv``) and the heap macros replaced by
``tests/fakeram7_128x64_idle.sv``. It checks the premises of the arguments, not the mutants' equivalence, and only
in the cycles that the runs reach:

* 2 and 8: the eight banks' ``end_seen`` flags are equal at every ``clk_core`` cycle after the core reset;
* 16: ``scan_en`` and ``scan_mode`` are 0 in functional operation;
* 30: in every sift-down step of every bank, a left child with the same score as the sinking entry has a lower
  token;
* 13: at every edge of a heap macro without ``ce_in``, the model gives random read data, and where the mutant's
  write would change the addressed word it writes random data there instead; every run must still pass.

A run passes when the simulator exits 0, the bench prints BENCH PASS and no BENCH FAIL, no premise fails and each
premise printed its count. On 0890858's RTL (``make survivor-props``, 5 s on four jobs), all twelve pass, one with
the listed miss below:

======================== ============ ====================== =========================== =====================
Run                      Cycles       Bank 7 sift-down steps  equal-score left children   bank 1 odd macro idle
                         checked      (all banks)             bank 7 (all banks)          rewrites (all macros)
======================== ============ ====================== =========================== =====================
test=workload,seed=1     34,722       13,212 (103,832)        14 (77)                     45 (824)
test=backpressure,seed=2 74,969       16,967 (137,215)        16 (168)                    45 (824)
test=stalls,seed=3       93,872       22,617 (181,864)        18 (142)                    45 (824)
test=reset_core,seed=4   40,887       6,574 (53,481)          1 (19)                      130 (1,869)
test=reset_reg,seed=5    28,934       7,945 (63,381)          9 (52)                      80 (1,384)
test=reset_min,seed=6    68,796       19,849 (156,666)        8 (97)                      57 (959)
test=registers,seed=7    32,022       5,775 (46,100)          5 (25)                      45 (824)
test=config,seed=8       20,980       5,389 (42,961)          1 (40)                      45 (824)
test=malformed,seed=9    73,616       17,300 (137,541)        13 (100)                    45 (824)
test=corners,seed=10     83,331       11,225 (88,737)         189 (1,611)                 201 (3,296)
test=sift,seed=11        478,750      34,585 (294,648)        49 (467)                    45 (824)
test=random,seed=12      67,507       16,333 (131,682)        171 (1,551)                 45 (824)
======================== ============ ====================== =========================== =====================

In the runs without a reset in a batch the idle rewrites are those of power-up, before the first reset; the runs
that reset the core during a batch rewrite stale write-buffer words too.

A fifth premise, ``ram_read``, is stricter than the argument for 13 needs: no word that an idle edge would change
(with the write buffer's address and data) is read before a real write of it. It holds in eleven runs and fails in
``test=reset_core,seed=4``, with 77 reads after core resets of words that the new batch had not yet written. It
stays in as a listed miss (``tests/survivor_props_misses.txt``): the check reports it in that run, and fails if it
stops failing there or fails in another run. The reads were not traced one by one. The argument of run record
"Mutant search" holds that no output uses such data, since the read port passes only entries below the heap's
size, and the idle-rewrite model, which judges the outputs rather than the reads, passes in that run too.

``make survivor-props-fails`` shows each premise failing on a bad input:

* ``tests/cases/survivor_props_cases.sv`` drives the premise modules directly and breaks each of end_seen, scan,
  tie and ram_read once after a reset; each is reported once, and the simulator exits 1;
* a copy of ``rtl/heap_bank.sv`` whose end-seen flag is set by reset in bank 0: ``test=workload,seed=1`` reports
  ``PREMISE FAIL end_seen`` (the bench itself passes on it, as it does on mutant 8);
* the idle-rewrite model with ``IDLE_REWRITE_ALL`` (``tests/cases/idle_rewrite_all.svh``), which also rewrites
  words that the mutant's write would leave as they are: ``test=workload,seed=1`` gives BENCH FAIL (51 errors),
  because the design reads back the words that its write buffer has just drained.

Both targets run in ``make ci`` on every landing and in ``make signoff`` with the own checks.

Full sign-off run on 63c03fa
----------------------------

``make THREADS=8 signoff`` on 63c03fa, whose layout inputs are those of 0890858: the layout was rebuilt on this
machine from an empty build folder with ``make THREADS=8 gds`` to the same final DEF (sha256 693b380577d5...), and
the run took 2,032 s (34 minutes, the machine otherwise idle), sign-off and own checks together. It exited 0::

    OPEN  mutants      1 of 2 items passed, 1876 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN rosetown_ecr (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its report equals that of the release 1.0 runs (setup WNS func SS +52.8 ps, hold +8.7 ps at FF,
mutants 83.333% and 75%, IR 0.718%, power 78.52 mW), so no README figure changed. Every own check passed, the
premise checks among them (12 of 12 runs, with the listed miss), and each failing case failed.

Run again with the command as now installed
-------------------------------------------

The machine's notes asked for every ``tool:`` row to be tried again, so the mutant check of release 1.0's
configuration ran once more with signoff 1.6d, at patience 3, on the same design and build
(``signoff run signoff/rosetown_ecr.toml --only mutants --out build/signoff/mut_retry -j 6``, 451 s). The result is
the same: 25 of 30 (83.3%) and 15 of 20 in the control draw, the same five survivors, 51 proof commands under
``prlimit --cpu=20`` and 12 under ``--cpu=30``, empty proof logs for 2, 8, 13, 16 and 30, and analysis 13 again ending
with its miter asserted in frame 0 (0.30 s). The row stays a ``tool:`` row.

After the bench gained its case for the grade's mutant 22 (a replacement that stays at the root, run record "Mutant
22 of the 1.0 GHz grade"), the machine's notes asked again for every ``tool:`` row to be tried. The check of release
1.0's configuration ran once more with signoff 1.6d on the bench of 085cd1f (``signoff run signoff/rosetown_ecr.toml
--only mutants --out build/signoff/mutants10 -j 6``, 350 s): 25 of 30 again, the same five survivors, and the proof
logs of 2, 8, 13, 16 and 30 empty again. The new case catches none of them, and the row stays a ``tool:`` row.

Functional ECO 1's configuration draws its own sample from the patched RTL. There 26 of 30 were caught (86.7%),
and the survivors were 3 (bank 7's end mark stuck at 1, the same change as 2 here), 13, 16 and 30, so the ECO's
check passes on its draw and not through a new test (run record "Functional ECO 1").

What this does not show
-----------------------

The premise check is simulation on the bench's runs: it does not prove any survivor equivalent, and the command's
score is not changed by it. It does not check the structural halves of the arguments (that ``bank_done`` is used
only through the AND of all eight banks, that every ``end_seen`` change falls on an edge where its bank's clock
gate is open, that a heap is fed in token order through one queue). For 16 it checks only that the bench holds the
test controls at 0; that the mutant shows only with ``scan_en`` high follows from the expression itself. The
idle-rewrite model tests random data in place of the write buffer's, once per seed.

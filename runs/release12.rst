Release 1.2
===========

Release 1.2 adds the 1.0 GHz grade (run record "1.0 GHz grade") to release 1.0 and functional ECO 1, which stay as
they were. Its runs were made on 5e4d9d9, whose RTL, patches, bench, constraints, flow, scripts and sign-off
configurations are those that the tag ``v1.2`` carries. The commits after 5e4d9d9 up to the tag change only the
number of sign-off runs that ``make signoff`` starts at a time (b81422d, below) and a comment on CI's output in the
``Makefile``, one table row of ``doc/interface.rst`` (the grade's core clock), ``README.rst`` and files in
``runs/``. The tag names commit d70ee49.

The 1.0 GHz grade (``signoff/rosetown_ecr_1ghz.toml``) is the delivered design laid out anew from synthesis at 1.0 ns
in the same outline and pins, for the accelerator's 8.0 Gb/s memory grade; its changes are patches in ``grade/``.
Its routed layout is pictured in ``layout_1ghz.png`` in ``runs/``, and the 850 MHz layout, with the same floorplan,
in ``layout.png``.

Clean clone, ``make signoff``
-----------------------------

A fresh clone of the main branch at 5e4d9d9, with an empty ``build/`` folder and an empty environment apart from
``PATH``, ran once::

    git clone <main> release && cd release
    env -i PATH=$PATH HOME=$(mktemp -d) make THREADS=8 signoff

It built the restricted views and the three layouts in 9 minutes (05:24 to 05:33 UTC), then started the three
sign-off runs side by side at five jobs each, as 5e4d9d9's ``make signoff`` did. ECO 1's run was killed by the
kernel for memory after about 20 minutes, while a fourth sign-off run (the grade's ``--release`` run, started by
hand in the project's checkout) shared the machine: the runs' own processes had reached 7 to 13 GB each. Release
1.0's and the grade's runs went on and ended at 06:20, the three configurations' own checks followed and passed by
06:33, and ``make signoff`` exited 2 after 58 minutes because of the killed run. The fourth run was stopped, and
ECO 1's sign-off run was made again alone in the same clone with ``make THREADS=8 SIGNOFF_JOBS=7
signoff-run-eco1`` (31 minutes, exit 0). From b81422d on, ``make signoff`` starts two runs at a time at seven jobs
each (``SIGNOFF_PARALLEL``), and three at a time want about 40 GB.

All three layouts repeated exactly:

===================== =================================================================
Configuration         Final DEF sha256
===================== =================================================================
release 1.0           693b380577d51cb7363bdc656ff5e298b6243d4ac60c9ac6c3dedadcec3fd4f7
functional ECO 1      4716b2b7eb0fce69192e52545e2be1484500e1f376c78a490f44bb5d378b75f7
1.0 GHz grade         fc5add2c3fc5d7ba79060b5e9837f61dd1ac447172d17c3183c56c151a45de40
===================== =================================================================

The first two are the recorded DEFs of releases 1.0 and 1.1; the grade's equals the checkout's.

===================== ============== ===================================================================
Configuration         Verdict        Checks
===================== ============== ===================================================================
release 1.0           SIGNOFF OPEN   27 passed, the mutant score open (its ``tool:`` row); record
                                     compared
functional ECO 1      SIGNOFF PASS   29 passed; record compared (16 of 16)
1.0 GHz grade         SIGNOFF OPEN   28 passed, the mutant score open (its ``tool:`` row); record
                                     compared
===================== ============== ===================================================================

In the clone the lock check has nothing to compare, since the locked files lie outside the repository; in the
project's checkout it passes for all three. Every own check passed on each configuration, and each bad input
failed: the approved list, floorplan and pins, SLVT share, hold buffers, clock tree, scan shift, four-state reset,
the survivor premises (release 1.0) and the final netlist's equivalence with the RTL (ECO 1 and the grade).

The mutant ``tool:`` row was tried again with the command as installed (1.6d): release 1.0's draw gave 25 of 30
again, and the proof logs of its five survivors (2, 8, 13, 16 and 30) are empty, as are those of the grade's five
(3, 13, 16, 22 and 30).

The figures of every configuration equal those of the runs in the project's checkout (run records "1.0 GHz grade",
"Release 1.1" and "Full sign-off run"), and the README's figures are this run's:

====================== ========================= ========================= =========================
Figure                 Release 1.0               ECO 1                     1.0 GHz grade
====================== ========================= ========================= =========================
setup WNS, func SS     +52.8 ps                  +52.8 ps                  +39.9 ps
setup WNS, shift SS    +5,393.8 ps               +142.0 ps                 +253.3 ps
hold WNS, SS / FF      +29.3 / +8.7 ps           +29.3 / +8.4 ps           +18.9 / +6.6 ps
batch cycles           9,222                     9,222                     9,263
cells, synth / placed  56,682 / 67,217           56,716 / 67,228           57,124 / 67,391
IR drop, VSS / VDD     0.72% / 0.64%             0.72% / 0.64%             1.39% / 0.74%
power at TT            78.52 mW                  78.52 mW                  91.83 mW
mutants, all           83.3% (open)              86.7%                     83.3% (open)
SLVT share             2.4%                      2.4%                      10.3%
hold buffers           3.42%                     3.42%                     2.95%
clock skew at SS       62.3 ps                   62.3 ps                   53.7 ps
====================== ========================= ========================= =========================

Release run of the grade
------------------------

``signoff run signoff/rosetown_ecr_1ghz.toml --release`` in the same clone, on four jobs (06:55 to 07:59 UTC, with CI
beside it for its first 20 minutes), gave SIGNOFF FAIL: 28 checks passed (the record compared, 16 of 16, and the
goals met), five had nothing to judge (lock in the clone, antenna, rebuilt, levels and faults),
and the mutant score, which the release bars don't take as pending, failed at 25 of 30. **The 1.0 GHz grade is not
signed off**, on that item alone: its timing, layout, deck and logic checks all pass, and its own checks pass.
Release 1.1 stays the signed-off delivery at 850 MHz.

CI
--

A fresh clone of b81422d (5e4d9d9 with the change of ``make signoff`` above) passed ``.ci/run`` with an empty home
folder and environment in 1,186 s (19.8 minutes), with the grade's release run beside it on four jobs (run record
"CI flow"). Its function lane gave release 1.0 SIGNOFF PARTIAL with the mutant score open and ECO 1's mutant check
passing; its flow lane passed release 1.0's flow checks and early run, the grade's lock, design and bench checks
(``bench_batch_cycles`` 9,263) and the grade's early run, and the patched bench failed on release 1.0's RTL as it
must.

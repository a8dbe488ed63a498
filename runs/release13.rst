Release 1.3
===========

Release 1.3 adds revision B of the 1.0 GHz grade: the grade laid out again with spare cells (run record "Spare
cells") and functional ECO 2 made in metal alone on it (run record "Functional ECO 2"). Release 1.0 and functional
ECO 1 stay as they were, and release 1.2's grade layout, without spares, still rebuilds from these sources. Its runs
were made on 80fb668, whose RTL, patches, bench, constraints, flow, scripts and sign-off configurations are those
that the tag ``v1.3`` carries. The commits after 80fb668 up to the tag change only ``tools/log_excerpts.rst``,
``README.rst`` and files in ``runs/``. The tag names commit ddc0676, which added this record.

Clean clone, ``make signoff``
-----------------------------

A fresh clone of the main branch at 80fb668, with an empty ``build/`` folder and an empty environment apart from
``PATH``, ran once::

    git clone <main> release13 && cd release13
    env -i PATH=$PATH HOME=$(mktemp -d) make THREADS=8 signoff

It built the restricted views and the four layouts in 9 minutes (15:57 to 16:06 UTC), then ran the four sign-off
runs two at a time at seven jobs each: release 1.0's and ECO 1's ended at 16:39, the grade's and ECO 2's at 17:16.
The four configurations' own checks followed (17:16 to 17:25), then the rebuild check of the released layouts,
which built release 1.2's grade layout, and ``make signoff`` exited 0 at 17:30, after 93 minutes.

All four layouts repeated exactly, and the released layouts rebuilt to their recorded DEFs:

===================== =================================================================
Layout                Final DEF sha256
===================== =================================================================
release 1.0           693b380577d51cb7363bdc656ff5e298b6243d4ac60c9ac6c3dedadcec3fd4f7
functional ECO 1      4716b2b7eb0fce69192e52545e2be1484500e1f376c78a490f44bb5d378b75f7
release 1.2's grade   fc5add2c3fc5d7ba79060b5e9837f61dd1ac447172d17c3183c56c151a45de40
grade with spares     e44e9551c142652c63ed4b80e57b6bcd23b7cf7f2794bde7a5d00741ff452a8d
functional ECO 2      32d70e4a551d48fb3c3c36a367f97db0022b0aaeb66ee70087ede50fa85c787d
===================== =================================================================

The first three are the recorded DEFs of releases 1.0, 1.1 and 1.2; the last two equal the checkout's.

===================== ============== ===================================================================
Configuration         Verdict        Checks
===================== ============== ===================================================================
release 1.0           SIGNOFF OPEN   27 passed, the mutant score open (its ``tool:`` row); record
                                     compared
functional ECO 1      SIGNOFF PASS   29 passed; record compared
grade with spares     SIGNOFF PASS   29 passed; record compared
functional ECO 2      SIGNOFF PASS   29 passed; record compared
===================== ============== ===================================================================

In the clone the lock check has nothing to compare, since the locked files lie outside the repository; in the
project's checkout it passes for all four. The verdict lines::

    SIGNOFF OPEN rosetown_ecr (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rosetown_ecr_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS rosetown_ecr_1ghz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS rosetown_ecr_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every own check passed on each configuration, and each bad input failed: the approved list, floorplan and pins,
SLVT share, hold buffers, clock tree, scan shift, four-state reset, the survivor premises (release 1.0), the spare
cells (the grade and ECO 2), the drop flop's scan place, the reset sweep and the equivalence copy's script (ECO 2),
the final netlist's equivalence with the RTL (ECO 1, the grade and ECO 2, each ``equivalence: proved``) and the
rebuild check (a list with one changed digit fails on release 1.0's DEF). From ECO 2's own checks::

    place of spare_36_sdfhx1_1: chain 3, flop 1355 of 2260, after \u_ingress.ready_q$_DFF_P_, before \u_inversion.g_entry[7].token[6]$_DFF_P_
    PASS bench run every_cycle (+test=malformed +seed=9 +drop_reset_stride=1 +time_limit_ns=20000000)
    PASS 38 spare clusters, 8 spare cells in use
    PASS farthest register 34.6 um from a spare cluster (u_core_reset_reg.stage1_n$_DFF_PN0_), reach 40.0 um
    PASS SLVT share 8.7% (5965 of 68195 logic cells, fillers, decaps and taps left out), limit 32%
    PASS hold buffers 3.00% of the logic cell area without the spare and tie cells (100.84 um2)
    PASS clk_core skew at SS 62.3 ps late, 50.8 ps early over 15812 registers, limit 100 ps
    SCAN SHIFT PASS
    XPROP PASS
    equivalence: proved

The figures of every configuration equal those of the runs in the project's checkout (run records "Spare cells",
"Functional ECO 2", "Release 1.2"), and the README's figures are this run's:

====================== =================== =================== =================== ===================
Figure                 Release 1.0         ECO 1               Grade with spares   ECO 2
====================== =================== =================== =================== ===================
setup WNS, func SS     +52.8 ps            +52.8 ps            +40.1 ps            +40.1 ps
setup WNS, func TT/FF  +267.9 / +343.0 ps  +263.6 / +329.4 ps  +218.8 / +286.7 ps  +210.3 / +278.4 ps
setup WNS, shift SS    +5,393.8 ps         +142.0 ps           +324.1 ps           +324.1 ps
hold WNS, SS / FF      +29.3 / +8.7 ps     +29.3 / +8.4 ps     +20.7 / +6.8 ps     +20.7 / +6.8 ps
batch cycles           9,222               9,222               9,263               9,263
cells, synth / placed  56,682 / 67,217     56,716 / 67,228     57,124 / 68,195     57,701 / 68,195
IR drop, VSS / VDD     0.72% / 0.64%       0.72% / 0.64%       1.31% / 0.74%       1.31% / 0.74%
power at TT            78.52 mW            78.52 mW            91.71 mW            91.71 mW
mutants, all           83.3% (open)        86.7%               86.7%               86.7%
====================== =================== =================== =================== ===================

Release 1.2's grade, without spare cells, is no longer signed off by ``make signoff``; its figures stay those of
the run record "Release 1.2" (setup +39.9 ps and hold +6.6 ps worst, SIGNOFF OPEN on the mutant score before the
bench's case for mutant 22), and its layout rebuilds to the same DEF.

Release runs
------------

The grade's and ECO 2's release runs were made in the project's checkout, on the same final DEFs as the clone's
(e44e9551... and 32d70e4a...), at four jobs each, from 17:24 to about 18:25 UTC::

    signoff run signoff/rosetown_ecr_1ghz.toml --release --out build/signoff/grade_release13 -j 4
    signoff run signoff/rosetown_ecr_eco2.toml --release --out build/signoff/eco2_release13 -j 4

Both passed, with the lock compared there:

::

    PASS  lock         2 of 2 items passed
    PASS  frozen       4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS rosetown_ecr_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed
    PASS  frozen       5 of 5 items passed
    PASS  goals        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS rosetown_ecr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's and ECO 1's release runs were not made again: their sources, layouts and verdicts are those of
releases 1.0 and 1.1 (release 1.0's fails its release run on the open mutant score, as before).

CI
--

A fresh clone of 4581584 (the CI files of the tag) passed ``.ci/run`` with an empty home folder and an empty
environment apart from ``PATH`` in 1,077 s (18.0 minutes, against the aim of 20), with the grade's and ECO 2's
release runs on four jobs each sharing the machine for all of that time (run record "CI flow"). ECO 2's bench on the
grade's RTL failed there as it should, on ``test=registers`` (ID version 1) and ``test=malformed``.

Release 1.3
===========

Release 1.3 adds revision B of the 1.0 GHz grade: the grade laid out again with spare cells (run record "Spare
cells") and functional ECO 2 made in metal alone on it (run record "Functional ECO 2"). Release 1.0 and functional
ECO 1 stay as they were, and release 1.2's grade layout, without spares, still rebuilds from these sources. Its runs
were made on 80fb668, whose RTL, patches, bench, constraints, flow, scripts and sign-off configurations are those
that the tag ``v1.3`` carries. The commits after 80fb668 up to the tag change only ``tools/log_excerpts.rst``,
``README.rst`` and files in ``runs/``. The tag names commit ddc0676, which added this record.

The release's configurations, each with its own sign-off configuration in ``signoff/``:

* release 1.0 at 850 MHz (``rosetown_ecr.toml``), the flow's layout of the RTL in ``rtl/``;
* functional ECO 1 at 850 MHz (``rosetown_ecr_eco1.toml``), release 1.0's routed database with twelve cells added
  so that ``reg_ack`` never confirms an access that a core reset undid; its RTL, constraint and bench changes are
  patches in ``eco/``. This is release 1.1, the 850 MHz block as delivered;
* the 1.0 GHz grade with spare cells (``rosetown_ecr_1ghz.toml``), the delivered design laid out anew from synthesis
  at 1.0 ns in the same outline and pins, for the accelerator's 8.0 Gb/s memory grade, with 38 clusters of spare
  cells placed after global placement; its changes are patches in ``grade/``. This is revision B's base;
* functional ECO 2 (``rosetown_ecr_eco2.toml``), made in metal alone on that base's routed database with eight of its
  spare cells: the block drops an overrun's tail up to the sender's next ``tlast`` and reads ID version 2. This is
  revision B of the 1.0 GHz grade, release 1.3's grade as delivered.

Release 1.2's 1.0 GHz grade, without spare cells, still rebuilds from these sources (``make grade``) to its
recorded final DEF, as release 1.0's and ECO 1's layouts do (``make rebuild-check``).

Layout
------

Revision B's routed layout (functional ECO 2 on the grade with spare cells), ``layout_eco2.png`` in ``runs/``: the
2048x39 slot memory turned along the north edge under the stream pins, eight heap banks in four columns of two below
it, each bank's two 128x64 macros facing across its logic, and the four token tables along the south edge. Streams
enter on the north edge; the register port, clocks, resets and scan on the west. The base without the ECO is
``layout_spares.png``, release 1.2's grade ``layout_1ghz.png`` and the 850 MHz layout ``layout.png``.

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

Notes on the figures, as the README gave them at the release: every own check passes on each configuration, and each
fails on its bad input. For the grade and ECO 2 the SLVT and hold-buffer shares in brackets leave the spare and tie
cells out. The views' read-back is not part of ``make signoff``; its figures come from the project's checkout, on the
same final DEFs (run records "Hand-off views" and "Functional ECO 2"): 22 of 23 for release 1.0 and ECO 1, 23 of 23
for ECO 2, and no read-back figure for the grade with spares. The base with spare cells meets timing at 1.0 GHz as
release 1.2's grade did (+39.9 ps at SS there); the spares cost 1.13% of the cells and 0.24 points of utilization, and
no SLVT (run record "Spare cells"). ECO 2 uses eight spare cells within 14.2 um of the logic that they join, reroutes
22 nets and changes no cell, and its timing at 1.0 GHz is that of the base at SS (run record "Functional ECO 2").
Release 1.1, the grade with spares and ECO 2 are signed off; release 1.0's configuration stays open on the mutant
score alone.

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

At this commit ``make ci`` runs two lanes side by side after the restricted views: sign-off's lock, design, bench,
coverage and mutant checks of release 1.0 and of ECO 1, the mutant premise checks, ECO 1's bench sweep failing on
release 1.0's RTL, and ECO 2's lock, design and bench checks with its bench failing on the grade's RTL; and the flow
of release 1.0 through global placement with its checks and their failing cases, equivalence and the early sign-off
run, then the grade's lock, design and bench checks, its flow through global placement and its early run.

Release history
---------------

======= ======= ======== ============================ =========================================================
Version Commit  Tag      Configuration                Verdict
======= ======= ======== ============================ =========================================================
1.0     0890858 ``v1.0`` release 1.0, 850 MHz         SIGNOFF OPEN (mutants); release run FAIL on that item
1.1     c6c77c2 ``v1.1`` functional ECO 1, 850 MHz    SIGNOFF PASS, release run PASS
1.2     d70ee49 ``v1.2`` the 1.0 GHz grade, with 1.0  grade SIGNOFF OPEN (mutants), release run FAIL on that
                         and 1.1 unchanged            item; 1.0 and 1.1 as before
1.3     ddc0676 ``v1.3`` revision B of the grade      grade with spares and ECO 2 SIGNOFF PASS; release runs
                         (spare cells and functional  PASS; 1.0 and 1.1 as before
                         ECO 2), with 1.0 and 1.1
======= ======= ======== ============================ =========================================================

The details, clean-clone runs and release runs are in the run records "Release 1.0", "Release 1.1", "Release
1.2" and this one.

Open items at the release
-------------------------

* Mutant score, release 1.0: 25 of 30 caught (83%) against 85%, listed as a ``tool:`` row in ``signoff/pending``.
  The sign-off command stops every survivor's proof at a CPU limit that its ``patience`` does not reach, so it
  can't decide them (run record "Mutant proofs and patience"), and the row was tried again with the bench's new
  case, with the same result; ``make survivor-props`` checks the premises of the arguments for 1.0's survivors in
  simulation, with one listed miss.
* ECO 1, the grade and ECO 2 pass their mutant checks on their own draws (26 of 30 each); their survivors are of the
  kinds above, so these passes rest on the draws, and for the grade on one new bench case (run record "Mutant 22 of
  the 1.0 GHz grade").
* The bench's malformed run resets the core in 70 chosen cycles of an overrun's drop; every cycle of the drop is
  covered only by the longer run of ``make eco2-reset-sweep`` (1,411 resets), which ``make signoff`` runs and sign-off
  does not.
* ECO 2's own equivalence proof with the patched RTL runs on a copy of its netlist in which the drop flop, a spare
  scan flop that stores the complement of ``drop_q``, is renamed and its stored value inverted (the same function at
  the ports); the netlist as it is ends with no answer (run record "Functional ECO 2"). Sign-off's ``equiv`` proves
  the netlist itself equal to the patched synthesis.
* The slot memory's pins are reached through M4 stubs that cover 11 nm of the macro's edge inside its outline; a
  real SRAM must leave that strip free (run record "Outline at 52%").
* DRC runs on 92 of the die's 459 windows a draw; the kit has no LVS deck (sign-off traces metal) and no antenna
  rules.
* The SRAMs have typical-only timing views and no layout: their timing, power and IR drop are estimates.
* Sign-off's RTL comparison leaves 53 of 15,907 registers of release 1.0 to random simulation; the project's own
  equivalence proofs with the RTL are complete.
* SRAM clock pins arrive less than the planned 50 ps before their branch's mean; their hold is met by buffers.
* The 850 MHz views fail 1 of 23 read-back checks, on the safe side (run record "Hand-off views").
* ECO 1's sub-cycle window for a core reset within 3 ns of a ``clk_reg`` edge is specified but not simulated with
  delays, and scan patterns must be generated on each delivery's own netlist.
* Revision B's STATUS does not show that an overrun's tail is being dropped (design review row G2, not taken).
* Power comes from a zero-delay activity run, without glitch power.

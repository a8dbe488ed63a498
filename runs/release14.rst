Release 1.4
===========

Release 1.4 adds the compact outline: release 1.1's design laid out again at 850 MHz in a die 20% smaller, at 65%
starting utilization, with spare cells (Rosetown-ECR plan, section "Compact outline"; run record "Compact outline").
Its sign-off configuration is ``signoff/rosetown_ecr_compact.toml``. It proves equivalence against release 1.1's
synthesis, keeps release 1.1's ports and their order on each edge, and sets the goal of a die of at most
34,900 um2. Release 1.0, functional ECO 1, the grade with spare cells and functional ECO 2 stay as they were, and
every earlier layout still rebuilds to its recorded final DEF. Its runs were made on dbe2486, whose RTL, patches, bench,
constraints, flow, scripts and sign-off configurations are those that the tag ``v1.4`` carries; the commits after
it change only ``README.rst`` and files in ``runs/``. The tag names the commit that added this record.

Clean clone, ``make signoff``
-----------------------------

A fresh clone of the main branch at dbe2486, with an empty ``build/`` folder (a link to a new folder) and the
project's environment, ran once::

    git clone <main> ciclone14 && cd ciclone14
    make THREADS=8 signoff

It built the restricted views and the five layouts in 20 minutes (22:25 to 22:45 UTC), with the compact outline's
``--release`` run and a CI run sharing the machine, then ran the five sign-off runs two at a time at seven jobs each,
and the own checks and the rebuild check after them. It exited 1 after 6,452 s (107.5 minutes), and the only failure
was functional ECO 1's sign-off run, which the kernel's out-of-memory killer stopped at 22:52, 430 s in, with its
first seven checks passed::

    /bin/bash: line 2: 18140 Killed                  signoff run signoff/rosetown_ecr_eco1.toml --out build/signoff/eco1 -j 7 > build/signoff/eco1.log 2>&1
    make[1]: *** [Makefile:418: signoff-run-eco1] Error 137

At that moment two of the clean clone's sign-off runs, the ``--release`` run and CI's sign-off checks were all
running on the 47 GB machine, and the kernel's log names the killed process and its 10.6 GB. ECO 1's run was then
made again in the same clone with ``make SIGNOFF_JOBS=8 signoff-run-eco1``, with no other run on the machine, and
gave SIGNOFF PASS with 29 checks passed in 1,728 s.

===================== ============== ===================================================================
Configuration         Verdict        Checks
===================== ============== ===================================================================
release 1.0           SIGNOFF OPEN   27 passed; open: mutants (the ``tool:`` row, 25 of 30)
functional ECO 1      SIGNOFF PASS   29 passed, in the run made alone after the out-of-memory stop
grade with spares     SIGNOFF PASS   29 passed
functional ECO 2      SIGNOFF PASS   29 passed
compact outline       SIGNOFF PASS   29 passed (``record`` compared with ``runs/signoff.csv``)
===================== ============== ===================================================================

Release 1.0's mutant row was tried again here, as every ``tool:`` row is: signoff 1.6d gave the same 25 of 30, and
the proof logs of survivors 2, 8, 13, 16 and 30 are empty again under ``prlimit --cpu=20``, with only the analysis
of 13 written (174 bytes). The row stays.

Every own check of the five configurations passed, and each failed on its bad input, including the compact
outline's floorplan check on release 1.1's floorplan. All five layouts repeated exactly, and the earlier layouts
rebuilt to their recorded DEFs (``make rebuild-check``, which failed as it should on a list with one changed digit):

===================== =================================================================
Layout                Final DEF sha256
===================== =================================================================
release 1.0           693b380577d51cb7363bdc656ff5e298b6243d4ac60c9ac6c3dedadcec3fd4f7
functional ECO 1      4716b2b7eb0fce69192e52545e2be1484500e1f376c78a490f44bb5d378b75f7
release 1.2's grade   fc5add2c3fc5d7ba79060b5e9837f61dd1ac447172d17c3183c56c151a45de40
grade with spares     e44e9551c142652c63ed4b80e57b6bcd23b7cf7f2794bde7a5d00741ff452a8d
functional ECO 2      32d70e4a551d48fb3c3c36a367f97db0022b0aaeb66ee70087ede50fa85c787d
compact outline       2279ed24ac51e837bd75779c59f9667ab629b5d47f54b46b6e7163a124c9f319
===================== =================================================================

The compact outline's figures in this run equal those of its ``--record`` run in the checkout (run record "Compact
outline"), which the README gives:

====================== ==========================================================
Figure                 Compact outline
====================== ==========================================================
setup WNS, ``func``    +67.8 ps at SS, +299.3 ps at TT, +371.6 ps at FF
setup WNS, ``shift``   +292.9 ps at SS, +350.0 ps at TT, +380.7 ps at FF
hold WNS               +28.7 ps at SS, +14.6 ps at TT, +6.7 ps at FF (both modes)
batch cycles           9,222
cells, synth / placed  56,716 / 67,021, with 460 spare and tie cells
die area               34,708 um2 (core 33,886 um2)
starting utilization   65.6% (floorplan check, taps counted)
SLVT share             4.0%
hold buffers           2.92% of the cell area
clock skew at SS       48.1 ps late, 42.7 ps early (own check); 45.0 ps (sign-off)
IR drop, VSS / VDD     0.90% / 0.91%
power at TT            78.4 mW
wire                   577,725 um, 0 router violations, no global-route overflow
mutants                26 of 30 (86.7%), control 15 of 20
====================== ==========================================================

Release run
-----------

``signoff run signoff/rosetown_ecr_compact.toml --release`` in the project's checkout, on the build of ad2cd56's
layout files (the same final DEF as the clean clone's, sha256 2279ed24ac51...), compared the lock (9 locked files
unchanged, no pending row off the locked list) and gave SIGNOFF PASS with 30 checks passed and antenna, rebuilt
views, levels and faults not applicable. It took 2,756 s beside the clean clone's ``make signoff`` and a CI run.
Its last lines::

    PASS  drc          3 of 3 items passed, 2393 s
            note: 55410 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2756 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rosetown_ecr_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The deck ran on 72 of the die's 360 windows, as in every run.

CI
--

A clean clone of dbe2486 passed ``.ci/run`` in 1,691 s (28.2 minutes), over the aim of 20 minutes, with this
release's ``make signoff`` and ``--release`` run sharing the machine, and a clean clone of 081f812, the tagged
commit, passed in 1,057 s (17.6 minutes) on the machine alone (run record "CI flow"). The flow lane now ends with
the compact outline's floorplan, global placement, floorplan check and early run.

Open items at the release
-------------------------

The README lists them. For the compact outline they are its spare share under the usual 1 to 2% and the north
pins whose registers stand more than 20 um away (design review row C6), beside the items that it shares with
release 1.1: typical-only SRAM views, DRC on a fifth of the windows, no LVS deck or antenna rules, the stubs' 11 nm
inside the slot memory's outline, zero-delay power, and scan patterns to be generated on its own netlist.

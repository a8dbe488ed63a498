Release 1.5
===========

Release 1.5 adds the register-file derivative: release 1.1's function with one two-port register file per heap bank
in place of the two single-port SRAMs, 13 macros, laid out at 850 MHz in a 1.6:1 outline at 65% starting
utilization with spare cells (Rosetown-ECR plan, section "Register-file derivative"; run records "Register-file
derivative" and "Register-file derivative verification"). Its sign-off configuration is
``signoff/rosetown_ecr_rf.toml``, with the locked limits ``signoff/rosetown_ecr_rf.limits.toml``. It keeps release
1.1's ports and their order on each edge, and its die goal is at most 30,000 um2. The five earlier configurations
stay as they were, and every earlier layout, the compact outline's now included, still rebuilds to its recorded final
DEF. The release is commit 5f9674e, which added this record; its runs were made on 4c172b7, and the commits after it change only
``README.rst`` and files in ``runs/``. A local tag ``v1.5`` was made on the release commit in the checkout where the
release was run.

Clean clone, ``make signoff``
-----------------------------

A fresh clone of the main branch at 4c172b7, with an empty ``build/`` folder (a link to a new folder) and the
project's environment, ran once::

    git clone <main> ciclone15 && cd ciclone15
    make THREADS=8 signoff

A first start of the same command stopped three minutes in, when the machine's disk filled up with the build folders
of earlier releases' clones (``ODB-0172 ... No space left on device`` at release 1.0's detailed route). Those
folders were deleted and the clone was made again from scratch; that second start is the run recorded here. It
built the restricted views and the six layouts, with the derivative's ``--release`` run and a CI run sharing the
machine for part of the time, ran the six sign-off runs two at a time at seven jobs each, and then the own checks
and the rebuild check. It exited 0 after 7,891 s (131.5 minutes).

===================== ============== ===================================================================
Configuration         Verdict        Checks
===================== ============== ===================================================================
release 1.0           SIGNOFF OPEN   27 passed; open: mutants (the ``tool:`` row, 25 of 30)
functional ECO 1      SIGNOFF PASS   29 passed
grade with spares     SIGNOFF PASS   29 passed
functional ECO 2      SIGNOFF PASS   29 passed
compact outline       SIGNOFF PASS   29 passed (``record`` compared with ``runs/signoff.csv``)
register files        SIGNOFF OPEN   28 passed; open: mutants (23 of 30, listed with each survivor's cause)
===================== ============== ===================================================================

Release 1.0's mutant row, a ``tool:`` row, was tried again in this run: signoff 1.6d gave the same 25 of 30, and the
row stays. Its survivors' proof logs were not read again.

Every own check of the six configurations passed, and each failed on its bad input, including the derivative's unit
tests with their two bad inputs and its floorplan check on its own floorplan with a 3% wider die and on the flow's bad
floorplan. Every equivalence proof of a final netlist with its RTL ended ``equivalence: proved``. All six layouts
repeated exactly, and the earlier layouts rebuilt to their recorded DEFs (``make rebuild-check``, which failed as it
should on a list with one changed digit):

===================== =================================================================
Layout                Final DEF sha256
===================== =================================================================
release 1.0           693b380577d51cb7363bdc656ff5e298b6243d4ac60c9ac6c3dedadcec3fd4f7
functional ECO 1      4716b2b7eb0fce69192e52545e2be1484500e1f376c78a490f44bb5d378b75f7
release 1.2's grade   fc5add2c3fc5d7ba79060b5e9837f61dd1ac447172d17c3183c56c151a45de40
grade with spares     e44e9551c142652c63ed4b80e57b6bcd23b7cf7f2794bde7a5d00741ff452a8d
functional ECO 2      32d70e4a551d48fb3c3c36a367f97db0022b0aaeb66ee70087ede50fa85c787d
compact outline       2279ed24ac51e837bd75779c59f9667ab629b5d47f54b46b6e7163a124c9f319
register files        367c059642f344d44162a8df952fb28bcc72434d556e53c26595ff07a3def659
===================== =================================================================

The derivative's figures in this run equal those of its ``--record`` run in the checkout (run record "Register-file
derivative"), which the README gives: setup WNS in ``func`` +57.9, +295.9 and +367.8 ps at SS, TT and FF, in
``shift`` +332.7 ps at SS; hold +23.4 ps at SS and +7.2 ps at FF; 8,842 batch cycles; 53,157 cells synthesized and
62,134 placed with 740 spare and tie cells; a die of 28,760 um2 at 65.4% starting utilization; IR drop 1.00% on VSS
and 0.85% on VDD; 76.9 mW at TT; 449,249 um of wire with no router violation; mutants 23 of 30. The five earlier
configurations' figures equal those of release 1.4's clean clone.

Release run
-----------

``signoff run signoff/rosetown_ecr_rf.toml --release`` in the project's checkout, on the build of 5cca408's layout
files (the same final DEF as the clean clone's, sha256 367c0596...), compared the lock (the locked files unchanged,
the locked pending row and the derivative's own row) and gave SIGNOFF FAIL on the mutant score alone, with 29 checks
passed and antenna, rebuilt views, levels and faults not applicable. A release run allows nothing open, and the
mutant row is open (run record "Register-file derivative verification"). It took 2,083 s beside the clean clone's
``make signoff``. Its last lines::

    PASS  gatesim      24 of 24 items passed, 1637 s
    PASS  drc          3 of 3 items passed, 1714 s
    FAIL  mutants      1 of 2 items passed, 2083 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent); [open: bench: ...]
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL rosetown_ecr_rf (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt,
    levels, faults

The derivative is therefore not signed off: its verdict in ``make signoff`` is SIGNOFF OPEN on the listed mutant
score, and its release run fails on that row.

CI
--

A clean clone of 4c172b7 passed ``.ci/run`` in 1,621 s (27.0 minutes) with this release's ``make signoff`` sharing
the machine, over the aim of 20 minutes, and a clean clone of b2445ed, which names the release commit, passed in 970 s (16.2
minutes) on the machine alone (run record "CI flow"). The function lane now ends with the derivative's
lock, design and bench checks, and the flow lane with its floorplan, global placement, floorplan check and early run.

Open items at the release
-------------------------

The README lists them. For the derivative they are its mutant score (23 of 30 against 26), the write mask's
polarity, which the kit's views do not give (design review row F4), the model's read-and-write check armed only from
the first edge with both ports idle, and the items that it shares with release 1.1: typical-only macro views, DRC on
a fifth of the windows, no LVS deck or antenna rules, the stubs' 11 nm inside the slot memory's outline, zero-delay
power, and scan patterns to be generated on its own netlist.

CI flow
=======

``.ci/run`` installs what is missing of make, Tcl, Python, coreutils and patch, checks that the sign-off command and
Verilator are there, and calls ``make ci``. That builds the restricted views and then runs two lanes side by side,
each step of a lane after the one before:

* the function lane, on six sign-off jobs: ``make function`` (sign-off's lock, design, bench, coverage and mutant
  checks of release 1.0), ``make survivor-props survivor-props-fails`` (the premise checks for the surviving mutants
  and their failing cases, run record "Mutant proofs and patience"), ``make eco1-function eco1-bench-fails``
  (the same sign-off checks of release 1.1's patched design with functional ECO 3, and ECO 1's bench sweep failing
  on release 1.0's RTL), ``make eco2-ci eco2-bench-fails`` (sign-off's lock, design and bench checks of revision B's
  patched design with ECO 3, and ECO 2's bench failing on the grade's RTL), and ``make rf-function`` (sign-off's
  lock, design and bench checks of the register-file derivative's patched design with ECO 3);
* the flow lane, on eight threads: ``make ci-flow`` (release 1.0's restricted views, synthesis, floorplan with the
  power grid and scan swap, stitching, global placement, the approved-list check of every netlist and layout, the
  constraint check of both modes, equivalence of the global placement netlist with the RTL, the early sign-off run
  and the floorplan check, with the failing cases of the approved-list, constraint, supply and floorplan checks),
  then ``make grade-ci`` (the 1.0 GHz grade's lock, design and bench checks, the locked bench at 1.0 ns, its
  synthesis, floorplan and global placement, and its early sign-off run), then ``make compact-ci`` (the compact
  outline's synthesis, floorplan with its power grid and scan swap, stitching and global
  placement, the floorplan check on that database with the 65% floor, and its early sign-off run with the
  constraints of its ECO 3 copy, which are the outline's own), then ``make rf-ci`` (the same for the
  register-file derivative, with its own views).

The rest of the layouts, the own checks on the final netlists and databases and their failing cases run with every
``make signoff``, after the sign-off command, so each is still seen to fail on its bad input on every full run,
though not on every landing. The register-file derivative's coverage and mutant checks, its gate-level runs, its
unit tests with their bad inputs (``make rf-unit rf-unit-fails``, in ``rf-checks`` and ``eco3-rf-checks``) and its floorplan check's bad
inputs (``make rf-floorplan-fails``) run in ``make signoff`` too. The compact outline's sign-off function checks (lock, design, bench, coverage and
mutants) are not run in CI: its design, RTL and bench are functional ECO 1's, whose function checks the function
lane runs, and its own sign-off run in ``make signoff`` runs them on its copy. Its floorplan check's failing case
(release 1.1's floorplan, ``make compact-floorplan-fails``) runs in ``compact-checks``, which ``make signoff`` no
longer calls; ``eco3-compact-checks`` runs the outline's floorplan check on the ECO 3 database. So do the coverage and mutant checks of functional ECO 2's patched design (in its full
sign-off run), the run of its bench with a core reset in every cycle of a drop (``make eco2-reset-sweep``, in
``eco3-eco2-checks`` on the ECO 3 copy), functional ECO 3's layouts and own checks, with the four-state reset in
the staggered order failing on each database before the ECO, and the rebuild check of the earlier layouts. ``make eco2-function`` runs ECO 2's function
checks alone.

Functional ECO 3's copies, 97be1e0
----------------------------------

From a fresh clone of 97be1e0 with an empty home folder and an environment of ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``
and ``PYTHON_EXE`` alone::

    git clone /work/main /var/cache/rosetown/ci16
    cd /var/cache/rosetown/ci16
    env -i PATH=$PATH HOME=$(mktemp -d) FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT PYTHON_EXE=$PYTHON_EXE .ci/run

it passed in 1,145 s (19.1 minutes), within the aim of 20, with the clean clone's ``make signoff`` of the same commit
building its layouts beside it and the checkout's views being written and read back for part of the time. The
function lane's ECO 1, ECO 2 and derivative steps now read the ECO 3 copies (``build/eco3_NAME/src``), which make
builds from the patches in seconds; ``eco1-bench-fails`` and ``eco2-bench-fails`` failed their benches as they should.

The register-file derivative's steps, 4c172b7
---------------------------------------------

From a fresh clone of 4c172b7 with an empty home folder and an empty environment apart from ``PATH``::

    git clone /work/main /var/cache/rosetown/ciclone15ci
    cd /var/cache/rosetown/ciclone15ci
    env -i PATH=$PATH HOME=$(mktemp -d) .ci/run

it passed in 1,621 s (27.0 minutes), over the aim of 20, with the clean clone's ``make signoff`` of the same commit
(two sign-off runs at seven jobs each) sharing the machine for all of that time. The flow lane now ends with ``make
rf-ci``: the derivative's floorplan check passed on its global placement (``PASS starting utilization 65.4% in
2_floorplan.def ... against 65%``, ``check_floorplan: all passed``) and its early run gave SIGNOFF PARTIAL with 4
checks passed. The function lane ends with ``make rf-function`` (SIGNOFF PARTIAL, 2 passed, the lock not applicable
in the clone) and was still the longer lane: its last step's output came after the flow lane's. Per-step times were
not taken.

A fresh clone of b2445ed (release 1.5's commit 5f9674e and the commit naming it, the same checks) passed the same
way in 970 s (16.2 minutes) on the machine with nothing else running, within the aim of 20 minutes.

The compact outline's lane, 081f812 and dbe2486
-----------------------------------------------

From a fresh clone of 081f812 (the tag ``v1.4``) with an empty home folder and an empty environment apart from
``PATH``, on a machine with nothing else running::

    git clone /work/main /var/cache/rosetown/ciclone_c
    cd /var/cache/rosetown/ciclone_c
    env -i PATH=$PATH HOME=$(mktemp -d) .ci/run

it passed in 1,057 s (17.6 minutes), against the aim of 20. The flow lane, with the compact outline's steps at its
end, had finished by the 14th minute, when the log was read; the function lane is still the longer. Per-step times
were not taken.

The same checks on dbe2486, from an earlier clone::

    git clone /work/main /var/cache/rosetown/ciclone_b
    cd /var/cache/rosetown/ciclone_b
    env -i PATH=$PATH HOME=$(mktemp -d) .ci/run

it passed in 1,691 s (28.2 minutes), over the aim of 20, with the clean clone's ``make signoff`` of the same commit
(two sign-off runs at seven jobs each) and the compact outline's ``--release`` run on six jobs sharing the machine
for all of that time, about 27 jobs on 15 cores. The flow lane now ends with ``make compact-ci``: the compact
outline's floorplan check passed on its global placement (``PASS starting utilization 65.6% in 2_floorplan.def ...
against 65%``, ``check_floorplan: all passed``) and its early run gave SIGNOFF PARTIAL with 4 checks passed and the
lock not applicable in the clone. Per-step times were not taken, so how much of the 28 minutes the new steps and
how much the shared machine cost is not known.

Two earlier starts on the same day were stopped and are not counted: the first was stopped by hand, and the second
failed in its function lane because a process of the first still wrote into the reused clone folder.

ECO 2's checks in the function lane, 4581584
--------------------------------------------

From a fresh clone with an empty home folder and an empty environment apart from ``PATH``, as below, ``.ci/run``
passed in 1,077 s (18.0 minutes), against the aim of 20, with two ``--release`` sign-off runs on four jobs each (the
grade's and ECO 2's, run record "Release 1.3") sharing the machine for all of that time. The function lane now ends
with ECO 2's lock, design and bench checks (sign-off PARTIAL, 2 passed, lock not applicable in the clone) and its
bench on the grade's RTL, which failed as it should::

    fail run/test=registers,seed=7: BENCH FAIL (6 errors), after: ERROR 418000 ps: ID reads 45430801, expected 45430802
    fail run/test=malformed,seed=9: BENCH FAIL (23999 errors), after: ERROR 30685000 ps: overrun tail beat 18 held with CONTROL.PAUSE clear

Per-step times were not taken.

Two lanes with the 1.0 GHz grade, b81422d
-----------------------------------------

From a fresh clone with an empty home folder and an empty environment apart from ``PATH``::

    git clone /work/main /var/cache/rosetown/ciclone
    cd /var/cache/rosetown/ciclone
    env -i PATH=$PATH HOME=$(mktemp -d) .ci/run

it passed in 1,186 s (19.8 minutes), against the aim of 20, with the grade's ``--release`` sign-off run on four jobs
sharing the machine for all of that time (run record "Release 1.2"). The function lane is the longer: its two sign-off
runs took 527 s and 532 s to their mutant checks' ends. Before the lanes, the same checks one after another without the grade's took
1,269 s on bcaf20f beside a full sign-off run (run record "Release 1.1"). Per-step times were not taken. Each
step's output is shown together when the step ends, so the two lanes' steps alternate in CI's log.

Clean clone on 23e6326, with the premise checks
-----------------------------------------------

One ``patience`` (3) serves CI and ``make signoff``; a higher one does not reach the mutant proofs (run record
"Mutant proofs and patience"), so it would buy nothing. From a fresh clone with an empty home folder and an empty
environment apart from ``PATH``, on a machine with nothing else running::

    git clone /work/main /var/cache/rosetown/ciclone
    cd /var/cache/rosetown/ciclone
    env -i PATH=$PATH HOME=$(mktemp -d) .ci/run

it passed in 649 s (10.8 minutes). Sign-off's mutant check took 390 s of it, and the premise checks with their
failing cases a few seconds. Earlier CI times below were taken with other runs sharing the machine.

Clean clones on bdd5ba6 and 51b64a9
-----------------------------------

From a fresh clone of the main branch, with an empty home folder and an empty environment apart from ``PATH``::

    git clone /work/main /var/cache/rosetown/ciclone
    cd /var/cache/rosetown/ciclone
    env -i PATH=$PATH HOME=$(mktemp -d) .ci/run

it passed in 995 s (16.6 minutes) on bdd5ba6, with a full sign-off run sharing the machine for all of that time.
The slot memory's routing view changed after bdd5ba6, which changes the floorplan and global placement that CI
builds, and on 51b64a9, the commit of the signed-off layout, CI passed in 1,008 s (16.8 minutes), with two DRC draws
and the hand-off views sharing the machine. Per-step times were not taken.

Clean clones on 5d1e4ea and 689b13e, layout to GDS
---------------------------------------------------

Each run was made from a fresh clone of the main branch, with an empty home folder::

    git clone /work/main /var/cache/rosetown/ciclone
    cd /var/cache/rosetown/ciclone
    HOME=$(mktemp -d) .ci/run

On 5d1e4ea it passed in 1,594 s (26.6 minutes), on 689b13e in 1,582 s (26.4 minutes) and on 9f5a542 (records
since 689b13e) in 1,506 s, each with other runs sharing the machine for part of that time. Each final DEF had the same sha256 as the DEF built in the project's own
checkout from the same layout inputs (ade1615c1b9e... and 3381832df28a..., the latter again on 9f5a542), so the
flow repeats exactly at eight threads. The 689b13e layout is the one signed off (run record "Full sign-off run"). Per-step times were not taken.

Three earlier clean-clone runs failed and were mended before these:

* on a54ac52, the early run's sdc check failed the scan inputs' zero delay in functional mode, which had no port
  budget (run record "Full sign-off run");
* on 549a8a6, the floorplan check's failing case looked for a utilization of 7x% on its square core, which gives
  80.0% since the core grew, so the case failed although the check rejected the core.
* on ee4bba4, after 653 s, the flow's constraint check found the eight chains' first SI pins untimed in functional
  mode, where the new false path from ``scan_in`` leaves them; the check now excepts an endpoint that only inputs
  under that false path reach, and a case with the list cut to one input fails on the other seven.

Earlier runs
------------

Before the layout reached GDS, ``make ci`` stopped after the floorplan check: 577 s on 794a272 and 649 s on
cf555e1, both from clean clones with an empty home folder. The first record of the CI flow, from before those runs, follows.

First CI flow
-------------

``make ci-flow`` then ran, on eight threads: the restricted views, synthesis, the
floorplan with the power grid and scan swap, stitching, global placement, the approved-list check of every
netlist and layout, the constraint check of both modes, equivalence of the global placement netlist with the
RTL, the early sign-off run on its DEF and the floorplan check, and the failing cases of the approved-list,
constraint, supply and floorplan checks. It was timed from a clean clone of the main branch::

    git clone /work/main /var/cache/rosetown/build/ciclone
    cd /var/cache/rosetown/build/ciclone
    make ci-flow

The sign-off configuration and ``design.json`` were not yet committed, so both were copied into the clone.
Without them the early run has no input, and ``make ci-flow`` stops there.

=================================== ============
Step                                Wall time
=================================== ============
restricted views                    22 s
synthesis and cell count            10 s
floorplan, grid, scan swap          2 s
stitching                           3 s
global placement and its checks     12 s
constraint checks and failing cases 2 s
equivalence                         20 s
early sign-off                      2 min 34 s
floorplan check and failing case    2 s
total                               3 min 48 s
=================================== ============

The target is 20 minutes, and the early run is most of it. Its report reads::

    PASS  placement    2 of 2 items passed, 10 s
    PASS  constrained  19 of 19 items passed, 163 s
    PASS  exceptions   3 of 3 items passed, 164 s
    PASS  sdc          21 of 21 items passed, 164 s
    SIGNOFF PARTIAL rosetown_ecr (not signed off): 4 passed; not applicable: lock

In the clone the lock is not applicable, since the locked limits lie outside the repository. The equivalence
proof ends with ``Verdict: EQUIVALENT (exit 0)`` in mode replace with ``scan_en`` and ``scan_mode`` held at 0.
Glitches and crossings are not checked there, because both clocks are named with ``control_rule: off``.

The supply check found a real fault before it landed. The scan swap rebuilt 17,541 flops after the grid's
global connection, so their 35,082 supply pins were on no net. The flow now runs ``global_connect`` after the
swap, and the check stops the floorplan, global placement and detailed placement stages if any supply pin
is unconnected.

=============================== ========================= =========================
Check                           before                    after
=============================== ========================= =========================
unconnected supply pins         35,082 (not checked)      0, and a stage fails on 1
unmatched constraint            not checked               fails the stage (case seen)
untimed endpoint or clock pin   not checked               fails the stage (case seen)
overlapping or outside macro    not checked               fails the floorplan check
=============================== ========================= =========================

Each failing case was seen to fail: ``tests/cases/loose_constraints.sdc`` gives an unmatched port
(STA-0366) and 298 untimed pins once ``clk_reg`` is deleted, ``tests/cases/unconnected_supply.tcl`` one
unconnected VDD pin, and ``tests/cases/bad_floorplan.tcl`` twelve floorplan failures, among them the
overlapping token tables. The early run's own items were seen only passing here. Whether they would catch the
same faults was not tried.

Stages now redo only when the contents of their inputs change. On a new clone with the build folder copied
in, ``make place`` rewrote nothing in one second. After ``touch`` of the RTL and the grid script it again
rewrote nothing, and a changed timing script redid only the two timing reports.

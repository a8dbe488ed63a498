Release 1.1
===========

Release 1.1 is release 1.0 with functional ECO 1. Its runs were made on bcaf20f, whose RTL, patches, bench,
constraints, flow, ECO script and sign-off configurations are those that the tag ``v1.1`` carries. The commits from
bcaf20f to the tag change only ``README.rst``, files in ``runs/`` and ``tools/log_excerpts.rst``. The tag names
commit c6c77c2.

Functional ECO 1 (``signoff/rosetown_ecr_eco1.toml``) is release 1.0's routed database with twelve cells added so that
``reg_ack`` never confirms an access that a core reset undid; its RTL, constraint and bench changes are patches in
``eco/``. Release 1.1 is the 850 MHz block as delivered.

Clean clone, ``make signoff``
-----------------------------

A fresh clone of the main branch at bcaf20f, with an empty ``build/`` folder, ran once::

    git clone <main> release && cd release
    mkdir build
    make THREADS=8 SIGNOFF_JOBS=8 signoff

It built everything from the restricted views on, ran the sign-off command on both configurations with their own
checks, and exited 0 after 71.4 minutes (02:39 to 03:51 UTC, with CI's clean-clone run beside it from 02:43 to
03:04): synthesis to release 1.0's GDS took 3.6 minutes, the ECO with its synthesis reference 0.6, release 1.0's
sign-off run 31 and its own checks 2.3, the ECO's sign-off run 32 and its own checks with the equivalence proof 2.

Both layouts repeated exactly: release 1.0's final DEF is 693b380577d5... as in every earlier build, and the ECO's is
4716b2b7eb0f..., as in the project's checkout.

===================== ===================== ================================================================
Configuration         Verdict               Checks
===================== ===================== ================================================================
release 1.0           SIGNOFF OPEN          27 passed, mutants open (the ``tool:`` row), six with nothing to
                                            judge; record 16 of 16
functional ECO 1      SIGNOFF PASS          29 passed, five with nothing to judge (lock, since the clone has
                                            no lock folder beside it, antenna, rebuilt, levels, faults);
                                            record 16 of 16, goals 6 of 6, frozen 7 of 7
===================== ===================== ================================================================

Every own check passed on both, and each failing case failed. On the ECO: the approved list, the floorplan and scan
check, SLVT share 2.4%, hold buffers, clock latency and skew, scan shift through all eight chains (chain 7 with 82
flops), the four-state reset run, and the equivalence of its final netlist with the patched RTL (proved).

The ECO run's 96 figures equal those of its run in the checkout (run record "Functional ECO 1") but one, the RTL
simulation's run time (23.0 s against 21.7 s). Every figure of release 1.0 that the README gives came out the same
(for example setup +52.8 ps at SS, shift +5,393.8 ps, hold +8.7 ps at FF, IR 0.72%, power 78.52 mW, 67,217 cells).

Release run of the ECO
----------------------

``signoff run signoff/rosetown_ecr_eco1.toml --release --out build/signoff/eco1_release -j 6`` ran on the build in
the project's checkout at aa0f6fe, whose design files equal bcaf20f's and whose final DEFs are the clean clone's
(release 1.0's 693b380577d5..., the ECO's 4716b2b7eb0f...). It took 34.7 minutes beside the clean clone's run and
gave SIGNOFF PASS. The release bars take no pending row, and the record was compared with the figures that the ECO's
first full run had written. Notes are left out::

    signoff 1.6d: rosetown_ecr_eco1 (block, asap7)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 49 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 166 s
    PASS  frozen       7 of 7 items passed, 257 s
    PASS  equiv        6 of 6 items passed, 288 s
    PASS  lvs          7 of 7 items passed, 406 s
    PASS  crossings    9 of 9 items passed, 442 s
    PASS  coverage     3 of 3 items passed, 643 s
    PASS  routing      6 of 6 items passed, 773 s
    PASS  parasitics   3 of 3 items passed, 841 s
    PASS  electrical   13 of 13 items passed, 841 s
    PASS  slack        42 of 42 items passed, 846 s
    PASS  corners      17 of 17 items passed, 846 s
    PASS  macros       15 of 15 items passed, 916 s
    PASS  bench        16 of 16 items passed, 995 s
    PASS  rtl          7 of 7 items passed, 1175 s
    PASS  power        4 of 4 items passed, 1274 s
    PASS  ir           2 of 2 items passed, 1513 s
    PASS  exceptions   3 of 3 items passed, 1516 s
    PASS  constrained  19 of 19 items passed, 1516 s
    PASS  clocks       16 of 16 items passed, 1516 s
    PASS  sdc          21 of 21 items passed, 1517 s
    PASS  gatesim      24 of 24 items passed, 1616 s
    PASS  drc          3 of 3 items passed, 1860 s
    PASS  mutants      2 of 2 items passed, 2067 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rosetown_ecr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's own configuration was not run with ``--release`` again. Its release run fails on the mutant score, as
section Release 1.0 of the README says, and nothing in it has changed.

CI
--

A clean clone of bcaf20f passed CI's command (``env -i PATH=$PATH HOME=$(mktemp -d) .ci/run``) in 1,269 s (21.2
minutes), with the clean clone's ``make signoff`` running beside it on eight jobs. The ECO's function checks and its
failing bench case added about 9 minutes to the 11 of release 1.0's CI.

What was not run
----------------

The ECO's sub-cycle window (design review E1 and E2) was not simulated with delays. DRC ran on the deck's draw of
92 of 459 windows, as for release 1.0.

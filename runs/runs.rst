Runs
====

Every run of the flow that decided something, newest last. Up to cf555e1 the figures are from detailed placement at
the slow corner with estimated wires and ideal clocks. From e6d7972 on they are sign-off's, on the routed and
extracted layout, worst over SS, TT and FF (setup at SS). Area is the core area of the floorplan with the synthesized
cell area in brackets. DRC counts the deck's markers in the rules that sign-off judges.

========================= ========= ================ ================ ============== ======== ======= ===============
Run                       Stage     Setup WNS (func) Setup TNS (func) Hold WNS       Overflow DRC     Area (um2)
========================= ========= ================ ================ ============== ======== ======= ===============
first synthesis, 189d53c  placement +30.3 ps         0                +7.5 / +3.3 ps not run  not run 44,996 (10,094)
smaller units, 1b05a4f    placement +39.5 ps         0                +9.1 / +3.3 ps not run  not run 42,420 (8,871)
packed root keys, 790f66c placement -4.7 ps          -4.7 ps          +7.4 / +4.5 ps not run  not run 42,420 (8,871)
offset pipeline, cf555e1  placement +26.0 ps         0                +8.5 / +4.5 ps not run  not run 42,561 (8,950)
turned macros, e6d7972    routing   not timed        not timed        not timed      none     1,354   42,561 (8,950)
                                                                                              router
upright macros, e6d7972   sign-off  +40.1 ps         0                +6.5 / -9.5 ps none     3,542   45,126 (8,949)
hook-up and stacks,       sign-off  +69.1 ps         0                +6.8 / +6.8 ps none     0       45,126 (8,949)
eb1ec3f
scan input delays,        sign-off  +45.0 ps         0                +6.3 ps        none     1       45,126 (8,949)
5f2d298                                                               (worst)
no M1 wires, 4 ns scan    sign-off  -3,114.7 ps      -21.6 ns         +6.9 ps        none     0       45,126 (8,949)
budget, e7d5eb6                                                       (worst)
zero scan budget,         sign-off  +47.1 ps         0                +6.6 ps        none     0       45,126 (8,949)
702e64d                                                               (worst)
scan false path,          sign-off  +66.5 ps         0                +9.4 / +9.4 ps none     0       45,126 (8,949)
ee4bba4 and 689b13e
slot memory turned north,  routing   +28.0 ps         not read         +6.1 ps        none     182     42,561 (8,949)
router's own access,                (global route)                    (global route)          router
27b2dbd
M4 stubs, a8af8d7         sign-off  +55.0 ps         0                +8.7 ps        none     0       42,561 (8,949)
                                                                      (worst)
stub band, 9d2b576        sign-off  met (run         not read         met            none     0       42,561 (8,949)
                          stopped)  stopped)
stub keep-outs in the     sign-off  met (run         not read         met            none     0       42,561 (8,949)
view, 003e282             stopped)  stopped)
keep-outs in the layout,  sign-off  +52.8 ps         0                +8.7 / +8.7 ps none     0       42,561 (8,949)
51b64a9
clean clone for release,  sign-off  +52.8 ps         0                +8.7 / +8.7 ps none     0       42,561 (8,949)
7b62905
mutant tool: row, 63c03fa sign-off  +52.8 ps         0                +8.7 / +8.7 ps none     0       42,561 (8,949)
ECO 1, 11 cells (not      sign-off  met (run         not read         met            none     not run 42,561 (8,949)
committed)                stopped)  stopped)
ECO 1, 12 cells, f837cbb  sign-off  +52.8 ps         0                +8.4 ps        none     0       42,561 (8,949)
                                                                      (worst)
ECO 1, chain 7 at 82,     sign-off  +52.8 ps         0                +8.4 / +8.4 ps none     0       42,561 (8,949)
bea2e47
clean clone for release   sign-off  +52.8 ps         0                +8.4 / +8.4 ps none     0       42,561 (8,949)
1.1, bcaf20f (ECO)
1.0 GHz baseline:         sign-off  -123.2 ps        -79.77 ns        +8.4 / +8.4 ps not run  not run 42,561 (8,949)
release 1.1's layout at   (timing
1.0 ns, 5d10ef7           only)
1.0 GHz grade, attempt 1, sign-off  +39.9 ps         0                +6.6 / +6.6 ps none     0       42,561 (9,030)
c654993
clean clone for release   sign-off  +39.9 ps         0                +6.6 / +6.6 ps none     0       42,561 (9,030)
1.2, 5e4d9d9 (grade)
grade with spare cells,   sign-off  +40.1 ps         0                +6.8 / +6.8 ps none     0       42,561 (9,030)
2ee4cde
ECO 2 in metal, b1334b2   sign-off  +40.1 ps         0                +6.8 / +6.8 ps none     0       42,561 (9,030)
compact outline, no gap   routing   +31.6 ps         not read         +6.6 ps        none     16      33,886 (8,949)
(not committed)                     (global route)                    (global route)          router
compact outline, gap,     sign-off  +74.5 ps         0                +6.9 ps        none     0       33,886 (8,949)
e9794dc                                                               (worst)
compact outline, slot     sign-off  not run          not run          not run        none     not run 33,886 (8,949)
memory moved, 8b89a9b     (IR only)
compact outline, upper    sign-off  +67.8 ps         0                +6.7 ps        none     0       33,886 (8,949)
row on grid, 422ffd7
clean clone for release   sign-off  +67.8 ps         0                +6.7 ps        none     0       33,886 (8,949)
1.4, dbe2486 (compact)
register files, attempt   routing   +34.1 ps         not read         +5.8 ps        none     not run 28,012 (8,612)
1, files stacked (not               (global route)                    (global route)
committed)
register files, attempt   routing   +44.1 ps         not read         +7.5 ps        none     2,416   28,012 (8,612)
2, lower files south (not           (global route)                    (global route)          router
committed)
register files, attempt   sign-off  +60.3 ps         0                +7.3 ps        none     0       28,012 (8,612)
4, M4 blocked, flow of                                                (worst)
68c3803, RTL of cce0193
register files, rebuild   sign-off  +57.9 ps         0                +7.2 ps        none     0       28,012 (8,601)
B on the final RTL,                                                   (worst)
5cca408
clean clone for release   sign-off  +57.9 ps         0                +7.2 ps        none     0       28,012 (8,601)
1.5, 4c172b7 (register
files)
ECO 3 on release 1.1,     sign-off  +52.8 ps         0                +8.4 ps        none     0       42,561 (8,949)
16a7bae                                                               (worst)
ECO 3 on revision B,      sign-off  +40.1 ps         0                +6.8 ps        none     0       42,561 (9,030)
16a7bae                                                               (worst)
ECO 3 on the compact      sign-off  +67.8 ps         0                +6.7 ps        none     0       33,886 (8,949)
outline, 16a7bae                                                      (worst)
ECO 3 on register files,  sign-off  +57.9 ps         0                +7.2 ps        none     0       28,012 (8,601)
16a7bae                                                               (worst)
clean clone for release   sign-off  +52.8 to +67.8   0                +6.7 to +8.4   none     0       as above
1.6, 97be1e0 (four ECO 3            ps (by                            ps (worst)
configurations)                     configuration)
========================= ========= ================ ================ ============== ======== ======= ===============

Hold is given as func / shift, or as the worst of both where only sign-off's summary figure was kept. Shift setup
has over 5 ns of slack in every run of release 1.0's design. The e7d5eb6 run misses setup only on the seven paths from ``scan_in`` into each
``clk_core`` chain's first SI pin in functional mode (run record "Full sign-off run"). The rows from 27b2dbd on are the three outline attempts and the runs of the
third (run record "Outline at 52%"). The a8af8d7 run failed on an open clock pin and 11 M4 spacings at the stubs,
and the runs of 9d2b576 and 003e282 were stopped once their IR drop had failed (2.63% and 2.61% on VSS), with every
timing check passed. The three rows from 51b64a9 to 63c03fa are the same layout, the second rebuilt from a clean clone for the release (run record "Release 1.0") and the third rebuilt on a new machine after the mutant row became a ``tool:`` row (run record "Mutant proofs and patience"); the README's figures equal all three. The ECO 1 rows are functional ECO 1 on the layout of 51b64a9 (run record "Functional ECO 1"). The first was
stopped at its equivalence failure, the second passed sign-off's logic, timing, layout and deck checks but failed
the own checks on its two flops without scan, and the third gave SIGNOFF PASS, as did the clean clone of bcaf20f that rebuilt it with release 1.0 for release 1.1
(run record "Release 1.1"). Its worst shift setup, +142.0 ps, is
the new bound from ``rst_core_n`` to ``reg_ack``. The 1.0 GHz rows are timed at a 1.0 ns core period: the baseline
is release 1.1's routed database against the grade's constraints (run record "1.0 GHz baseline"), and the grade's
attempt 1 is the design laid out anew from synthesis at 1.0 ns, whose sign-off fails only its mutant score, listed
(run record "1.0 GHz grade"). The clean clone of 5e4d9d9 rebuilt it, release 1.0 and ECO 1 with the same DEFs and
figures (run record "Release 1.2"). The grade with spare cells is the grade laid out again with 38 clusters of
spares after global placement (run record "Spare cells"), and ECO 2 is functional ECO 2 made in metal on it (run
record "Functional ECO 2"); both gave SIGNOFF PASS. The compact outline rows are release 1.1's design laid out again at 65% starting
utilization (run record "Compact outline"). The first stopped at its detailed route's 16 violations, the second
failed only its IR drop (3.73% on VDD) and the record, the third's trial was timed for IR drop alone (0.91%), and the
fourth gave SIGNOFF PASS, as did the clean clone of dbe2486 that rebuilt it with every earlier layout for release 1.4
(run record "Release 1.4"). The register-file rows are the derivative with one register file per heap bank in a
1.6:1 outline at 65% (run record "Register-file derivative"): the first two were judged at global route, the
second routed with 2,416 violations at the files' pin edges, attempt 3 (placement regions) was dropped at global
placement, attempt 4 ran sign-off on the first RTL and failed its gate-level runs, and rebuild B of the final RTL
passed every check but the mutant score, which is listed, as did the clean clone of 4c172b7 that rebuilt it with
every earlier layout for release 1.5 (run record "Release 1.5"). The ECO 3 rows are functional ECO 3 on the four
delivered layouts (run record "Release 1.6"): release 1.1, revision B and the compact outline gave SIGNOFF PASS and
the derivative SIGNOFF OPEN on its mutant score alone. Their areas are their bases', since the ECO adds two cells to
release 1.1 and none to the others. The turned-macro runs
of e6d7972 and 27b2dbd stopped at detailed routing, whose violations are the router's. The first run used the RTL of the
working tree on top of 189d53c, before the bank and inversion engine shrank; the others used their commit's RTL.

Records
-------

* "Placed timing": the worst paths of each placed run, and cells by unit.
* "Core M8 straps": why the core straps on M8 are thin.
* "CI flow": what CI runs and how long it takes.
* "Full bit published at the append": the filter case of the second plan review, and the failing copy of the RTL.
* "Sign-off function checks and early run": CI's sign-off excerpts and the surviving mutants.
* "Gate-level simulation of the synthesized netlist": every bench run from random and all-ones starts.
* "First pass to GDS": upright macros, the SRAM clock hook-up, the power via stacks and the first full sign-off run.
* "Full sign-off run": the sign-off run of the layout that the README's figures come from.
* "Own layout checks": SLVT share, hold-buffer area, and clock latency and skew.
* "Gate-level scan shift and reset simulations": every chain of the final netlist, and the four-state reset run.
* "Outline at 52%": the three attempts at the 52% outline, the stubs at the turned slot memory's pins, and the
  sign-off runs that shaped them.
* "Mutant search": the search for tests against the five surviving mutants.
* "Hand-off views": the views, their read-back, and the models' fix.
* "Release 1.0": the clean-clone sign-off run of 1.0, its comparison with the README, and the release run.
* "Mutant proofs and patience": why the command's proofs leave the five survivors undecided at any patience, and the
  premise check that stands in.
* "Functional ECO 1": the bench sweep failing on 1.0, the ECO's equivalence miss and scan fix, and its sign-off.
* "Release 1.1": the clean-clone sign-off run of both configurations, the ECO's release run and CI.
* "1.0 GHz baseline": release 1.1's database timed against the grade's constraints, and its path classes.
* "1.0 GHz grade": the grade's attempt, its sign-off, mutants, own checks, one-cycle paths and views.
* "Release 1.2": the clean-clone sign-off run of all three configurations, the grade's release run and CI.
* "Mutant 22 of the 1.0 GHz grade": what the grade's surviving mutant changes at the ports, and the bench case that
  catches it.
* "Spare cells": the grade laid out again with spare cells, its stages, own checks with and without the spares, and
  its sign-off.
* "Functional ECO 2": the bench failing on the grade's RTL, the reset sweep, the ECO in metal, and its sign-off and
  own checks.
* "Release 1.3": the clean-clone sign-off run of all four configurations, the release runs and CI.
* "Compact outline": release 1.1's design at 65% starting utilization, its four attempts, sign-off and own checks.
* "Release 1.4": the clean-clone sign-off run of all five configurations, the compact outline's release run and CI.
* "Register-file derivative": the 13-macro layout at 65% starting utilization, its attempts, rebuilds, sign-off
  and own checks.
* "Register-file derivative verification": coverage, mutants and their survivors, the heap bank's unit tests, and
  the gate-level runs with the read-and-write check.
* "Release 1.5": the clean-clone sign-off run of all six configurations, the derivative's release run and CI.
* "Release 1.6": functional ECO 3 on the four delivered configurations, the four-state reset in three orders before
  and after it, their sign-off and own checks, the clean-clone sign-off run of all six configurations, CI, and the
  documents' change for the interface's open figures.

1.0 GHz grade
=============

The delivered design, release 1.0's RTL with functional ECO 1's patches, implemented anew at a 1.0 ns core period in
release 1.0's outline and pins (Rosetown-ECR plan, section "1.0 GHz grade"). ``make grade`` builds it in
``build/grade`` from the patched copy in ``build/grade/src``. ``signoff/rosetown_ecr_1ghz.toml`` is its sign-off
configuration, with the grade's locked limits, the copy's constraints and design description, and a ``[frozen]``
table that holds its ports, pins, pin order and outline to release 1.1's final DEF.

Attempt 1: synthesis at 1.0 ns, the flow unchanged but for the fixed core
-------------------------------------------------------------------------

This is the plan's attempt: every failing class of the baseline (run record "1.0 GHz baseline") is logic depth
inside one unit, so the netlist is synthesized and repaired at the grade's period, with the repair's own sizing and
threshold-voltage swaps, and nothing else of the flow changes but the core, fixed at release 1.0's. The stages, on
eight threads in the project's checkout, with the sources of c654993. A first build, before the grade's top
constraint file read its siblings from its own folder (which sign-off needs, as it reads the constraints from the
project's root), gave the same final DEF:

====================== ========================================================================================
Stage                  Result
====================== ========================================================================================
synthesis              57,124 cells, 15,897 flops, 9,029.5 um2 of cells (release 1.0: 56,682 cells); -139.8 ps
                       before placement, on a net of 97 loads left for the repair to buffer
floorplan              core 260.982 x 163.080 um as fixed, starting utilization 52.5% (52.1% by the floorplan's
                       own estimate with every flop at its scan twin's size)
placement              setup WNS +39.7 ps, hold +12.3 ps (SS, ideal clocks, estimated wires)
clock tree and repair  setup +33.7 ps, hold +5.7 ps; 2,418 hold buffers
global route           setup +26.5 ps, hold +6.8 ps; no overflow left after the repair's incremental route;
                       1,642 more hold buffers
detailed route         0 violations
final stage            the router's extraction: +61.1 ps setup and -13.0 ps hold before its timing ECO, +27.4 ps
                       and +6.1 ps after it; the ECO added no hold buffer
====================== ========================================================================================

The layout from an empty build folder took about 3.5 minutes, most of it in the clock-tree stage. Final DEF sha256
fc5add2c3fc5d7ba79060b5e9837f61dd1ac447172d17c3183c56c151a45de40.

Timing was met at global route, so the layout was routed, and sign-off met it too. No second attempt was made.

Sign-off
--------

``signoff run signoff/rosetown_ecr_1ghz.toml --record`` on the checkout's build of c654993's design files gave
SIGNOFF FAIL with 28 checks passed and one failed, the mutant score, before that item was listed; with it listed in
``signoff/pending`` the verdict is SIGNOFF OPEN. The figures were recorded in ``runs/signoff.csv``.

===== ====== ========== ======== =================
Mode  Corner Setup WNS  Hold WNS Output setup
===== ====== ========== ======== =================
func  SS     +39.9 ps   +18.9 ps +193.5 ps
func  TT     +220.5 ps  +12.6 ps +295.1 ps
func  FF     +290.7 ps  +6.6 ps  +351.9 ps
shift SS     +253.3 ps  +18.9 ps +253.3 ps
shift TT     +332.7 ps  +12.6 ps +332.7 ps
shift FF     +375.6 ps  +6.6 ps  +375.6 ps
===== ====== ========== ======== =================

TNS is 0 everywhere. The other figures of the run:

=============================== ======================================================================
Figure                          Grade
=============================== ======================================================================
batch, 1,024 tokens at C = 63   9,263 cycles (limit 10,000)
bench, coverage                 12 of 12 at a 1.0 ns core clock; 99.8% lines, 99.3% branches
gate-level simulation           12 of 12 runs on the synthesized and the final netlist, 4 starts each
mutants, all / control          83.3% (25 of 30, one more proved equivalent) / 75%; the first is listed
cells                           57,124 synthesized, 67,391 placed, 11,194.2 um2 of cells, 54.8% of the
                                core
die                             263.142 x 165.240 um, 43,481.6 um2 (goal at most 43,800)
frozen against release 1.1      ports, pins, pin order and outline: 0 changes
clocks                          ``clk_core`` mean latency 309.2 ps at SS, skew 47.6 ps; port registers
                                within 27.7 ps of the mean
routing                         M2 to M7, 555,601 um, 0 router violations
DRC                             0 in the deck's draw
IR drop                         0.74% (VDD), 1.39% (VSS), limit 2%
power                           91.83 mW at TT on ``test=workload``, 73.06 mW of it in the macros
                                (their Liberty power and the stated powers scaled to 1.0 GHz)
equivalence                     final = synthesized, proved; RTL comparison passes
=============================== ======================================================================

Mutants
~~~~~~~

The grade's draw differs from release 1.0's and ECO 1's, although the grade's RTL is ECO 1's. Five survive:

====== ==================================================================== ==================================
Mutant Change                                                               Also in
====== ==================================================================== ==================================
3      ``u_crossbar.bank_end[7]`` stuck at 1                                1.0's draw (2), ECO 1's draw (3)
13     bank 1's odd heap macro enable stuck at 1                            1.0's and ECO 1's draws
16     ``scan_en`` stuck at 0 at the clock gates' test pin                  1.0's and ECO 1's draws
22     bit 0 of bank 4's ``active_level`` inverted in ``root_stable``       new
30     bit 9 of the sinking entry's order in bank 7's left-child compare    1.0's and ECO 1's draws
====== ==================================================================== ==================================

Every survivor's proof log is empty: the command stops each proof at its CPU limit (``prlimit --cpu=20``), as on
release 1.0 (run record "Mutant proofs and patience"). The first four are the kinds whose premises ``make
survivor-props`` checks on release 1.0's RTL, whose bank logic the grade's patches leave as it is. Mutant 22 lets a
queue head of the expert whose root is being replaced start in the root step's cycle (and makes one wait through
the level-1 step). It was not analyzed further. The bench is locked for the grade, so no test can be added for it,
and it is listed as a weakness of the bench. The score is listed in ``signoff/pending`` as a ``tool:`` row, like
release 1.0's.

Own checks
----------

``make grade-checks`` runs the release's own checks in the grade's copy, on its final netlist and database, with
their bad inputs, then the final netlist's equivalence with the grade's RTL. All passed, and every bad input failed:

=========================== ===========================================================================
Check                       Grade
=========================== ===========================================================================
approved list               every instance of the final DEF and netlist listed
floorplan, macros, pins     core 260.982 x 163.080 um at 1.6:1, starting utilization 52.5%, every macro
                            fixed with its pins on tracks, pins in order
SLVT share                  10.3% (6,955 of 67,391 logic cells), limit 32%
hold buffers                2.95% of the logic cell area (4,060 buffers, 329.68 of 11,194.16 um2),
                            limit 10%
clock tree                  ``clk_core`` late latency at SS 311.3 to 365.0 ps (skew 53.7 ps), at FF
                            186.0 to 217.0 ps (31.0 ps); port registers within 11.7 ps of the mean; every
                            macro clock pin no later than its branch's mean (least margin 2.9 ps)
scan shift                  chains of 2,260, 2,259 (five) and 2,254 flops on ``clk_core`` and 82 on
                            ``clk_reg``, each pattern back after its length
four-state reset            no unknown control output
equivalence with the RTL    proved
=========================== ===========================================================================

SLVT rose from 2.4% to 10.3% of the cells, and the hold-buffer share fell from 3.42% to 2.95%.

One-cycle paths
---------------

The plan's one-cycle paths at SS, func, from ``grade/baseline_timing.tcl`` with ``BASE_NAMED=1`` on the grade's
final database and sign-off's SPEF of it, against the same on release 1.1's (run record "1.0 GHz baseline"):

================================================= ===================== =====================
Path                                              Release 1.1 at 1.0 ns The grade
================================================= ===================== =====================
sift-down level step                              -130.2 ps (864 ps)    +32.3 ps (686 ps)
queue read into the heap macro address            -123.9 ps (938 ps)    +46.0 ps (770 ps)
inversion offset pass                             -77.8 ps (914 ps)     +107.2 ps (763 ps)
out of the crossbar                               +7.4 ps (811 ps)      +118.9 ps (551 ps)
ready register to ``s_axis_tready``               +273.4 ps (162 ps)    +309.6 ps (85 ps)
================================================= ===================== =====================

The data paths (in brackets) are 151 to 260 ps shorter: the logic is mapped for 1.0 ns and carries more SLVT cells,
with the same number of cells on the sift-down step (24 and 25).

Views
-----

``make grade-views`` wrote GDS, LEF, Liberty for ``func`` at SS, TT and FF and for ``shift`` at SS, netlist, SPEF
and SDC into ``build/grade/views``, and ``make grade-views-check`` passed all 23 of its read-back checks. The SS
model's hold on ``m_axis_tready`` equals the grade's own path (229.80 ps), so the 850 MHz views' miss is absent here.
The boundary against the 850 MHz block is in the integration notes, section "1.0 GHz grade".

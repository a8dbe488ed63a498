Spare cells
===========

Revision B's base: the 1.0 GHz grade laid out again with spare cells (Rosetown-ECR plan, section "Spare cells").
``make grade-spares`` builds it in ``build/grade_spares`` from a copy of the grade's sources with the spare stage's
settings (``grade/spares_flow.patch``), and runs the flow's rules there with ``SPARES=1``, which puts the stage
``3_2_spares`` (``flow/spares.tcl``) between global and detailed placement. Synthesis, the floorplan, scan and global
placement are those of the grade. ``signoff/rosetown_ecr_1ghz.toml`` signs this layout off (``layout =
"grade_spares"``), and release 1.2's layout stays in ``build/grade``, built by ``make grade`` as before.

Stages
------

On eight threads in the project's checkout, with the sources of 2ee4cde:

====================== ========================================================================================
Stage                  Result
====================== ========================================================================================
spares                 38 clusters (35 on the grid, 3 at the hot spots: register port at (7.8, 86.9), ingress
                       control at (127.8, 96.1), inversion control at (122.1, 53.7)); 684 spare cells and 76 tie
                       cells; farthest register 34.7 um from a cluster, reach 40 um
clock tree and repair  setup +25.9 ps, hold +6.0 ps; 2,423 hold buffers (release 1.2: 2,418)
global route           setup +21.2 ps, hold +7.0 ps; 2 congested gcells at 11 of 10 tracks, no overflow left
                       after the repair's incremental route; 1,687 more hold buffers (release 1.2: 1,642)
detailed route         0 violations
final stage            the router's extraction: +66.5 ps setup and -10.9 ps hold before its timing ECO, +33.0 ps
                       and +6.9 ps after it
====================== ========================================================================================

Final DEF sha256 e44e9551c142652c63ed4b80e57b6bcd23b7cf7f2794bde7a5d00741ff452a8d. Release 1.2's layout still
rebuilds from main to its final DEF, fc5add2c3fc5d7ba79060b5e9837f61dd1ac447172d17c3183c56c151a45de40
(``make rebuild-check``, which also holds the 850 MHz layouts to 693b380577d5... and 4716b2b7eb0f...).

Own checks
----------

``make grade-spares-checks`` runs the grade's own checks in the base's copy, with ``check-spares``. The figures with
and without the spares (the checks count both):

=============================== ======================== ========================
Figure                          Without the spare cells  With them
=============================== ======================== ========================
cells (fillers, decaps and      67,435                   68,195 (760 spare and tie
taps left out)                                           cells, 1.13%)
utilization of the core, logic  54.44%                   54.68% (spare area 100.84
and macros                                               um2)
SLVT share (limit 32%)          8.8% (5,965 of 67,435)   8.7% (5,965 of 68,195); no
                                                         spare is SLVT
hold buffers (limit 10% of the  3.00%                    2.98% (4,110 buffers,
cell area)                                               336.27 um2)
=============================== ======================== ========================

``check-spares`` passes on all 38 clusters: each has the plan's 18 kinds and counts and its two ties, every cell
fixed and RVT, and every spare that no fix uses tied and kept from repair (the flops, which the clock tree builder
must be free to read, are not dont_touch). The farthest register is 34.6 um from a cluster's corner
(``u_core_reset_reg.stage1_n``), against the reach of 40 um. Its bad input, a copy with the first cluster's first
cell moved off its site, made SLVT and unconnected, fails with ``FAIL spare_00: ... not fixed ... SLVT ...
unconnected``. The floorplan and scan check leaves the 76 spare scan flops out of the chains, and the chain trace the 114
spare flops (the 38 with an asynchronous set and reset among them), and both count them; every other check passes as on release 1.2's layout, and the final netlist is proved equivalent to the grade's
RTL (``make grade-spares-equiv``).

Sign-off
--------

``signoff run signoff/rosetown_ecr_1ghz.toml --record`` on the checkout's build of the sources of 2ee4cde gave
SIGNOFF PASS with 29 checks passed (antenna, rebuilt, levels and faults not applicable, and record not compared
while recording), and its figures were recorded in ``runs/signoff.csv``. WNS by mode and corner, without the spares
(release 1.2's grade, run record "1.0 GHz grade") and with them:

===== ====== =============== =============== =============== ===============
Mode  Corner Setup WNS,      Setup WNS,      Hold WNS,       Hold WNS,
             without spares  with spares     without spares  with spares
===== ====== =============== =============== =============== ===============
func  SS     +39.9 ps        +40.1 ps        +18.9 ps        +20.7 ps
func  TT     +220.5 ps       +218.8 ps       +12.6 ps        +13.4 ps
func  FF     +290.7 ps       +286.7 ps       +6.6 ps         +6.8 ps
shift SS     +253.3 ps       +324.1 ps       +18.9 ps        +20.7 ps
shift TT     +332.7 ps       +374.6 ps       +12.6 ps        +13.4 ps
shift FF     +375.6 ps       +402.7 ps       +6.6 ps         +6.8 ps
===== ====== =============== =============== =============== ===============

TNS is 0 everywhere. The worst setup path at SS in func is still a bank's macro read into its queue's room flag
(+40.1 ps, against +39.9 ps without spares), and hold at FF is still the register port's write data (+6.8 ps against
+6.6 ps). The other figures of the run:

=============================== ======================================================================
Figure                          Grade with spares
=============================== ======================================================================
batch, 1,024 tokens at C = 63   9,263 cycles (limit 10,000)
bench, coverage                 12 of 12 at a 1.0 ns core clock; 99.8% lines, 99.3% branches
mutants, all / control          86.7% (26 of 30, one more proved equivalent) / 75%; mutant 22 is caught
                                by the bench's new sift case (run record "Mutant 22 of the 1.0 GHz grade")
cells                           57,124 synthesized, 68,195 placed (760 spare and tie cells among them),
                                11,296.9 um2 of cells
frozen against release 1.1      ports, pins, pin order and outline: 0 changes
clocks                          ``clk_core`` mean latency 285.3 ps at SS, skew 56.8 ps; port registers
                                within 22.7 ps of the mean
routing                         M2 to M7, 556,136 um, 0 router violations
DRC                             0 in the deck's draw
IR drop                         0.74% (VDD), 1.31% (VSS), limit 2%
power                           91.71 mW at TT on ``test=workload``
equivalence                     final = synthesized, proved; RTL comparison passes
=============================== ======================================================================

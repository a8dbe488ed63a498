Functional ECO 2
================

Functional ECO 2 drops an overrun's tail and raises the ID version to 2, for revision B of the 1.0 GHz grade
(Rosetown-ECR plan, section "Functional ECO 2: overrun tail"; interface, section "Overrun tail (from functional ECO
2)"). It is made in metal alone on the routed database of the grade with spare cells (run record "Spare cells"),
``build/grade_spares/final.odb``. The RTL and bench changes are the patches ``eco/eco2_rtl.patch`` and
``eco/eco2_bench.patch``, which ``make eco2-src`` applies after ECO 1's and the grade's to a copy in
``build/eco2/src``; ``eco/eco2_layout.tcl`` is the ECO itself, and ``signoff/rosetown_ecr_eco2.toml`` its sign-off
configuration.

Bench first
-----------

The bench patch expects ID 0x45430802 in ``test=registers`` and gives ``test=malformed`` the tail rule: overruns
with tails of 1, 2, 7, 100, 2,101 and 2,055 beats, each followed by a batch that must start in step; PAUSE set and
cleared during a tail; the W1C error flags after a tail; a tail whose ``tlast`` comes on what would be beat 0 of a
token, which must end the tail without ERR_TLAST_BEAT0; a beat in the first cycle after the tail's ``tlast`` beat,
which must open a batch; and a core reset in chosen cycles of a drop, each followed by a batch. ``make
eco2-bench-fails`` runs the patched bench on the grade's RTL, where it must fail:

::

  FAIL  bench        14 of 16 items passed, 70 s
        fail run/test=registers,seed=7: BENCH FAIL (6 errors), after: ERROR 418000 ps: ID reads 45430801, expected 45430802
        fail run/test=malformed,seed=9: BENCH FAIL (23999 errors), after: ERROR 30685000 ps: overrun tail beat 18 held with CONTROL.PAUSE clear

On the patched RTL all twelve runs pass (sign-off's ``bench``, 16 of 16 items). The malformed run's summary there:
77 overruns, 4,275 tail beats dropped, 70 core resets in cycles 0 to 1,409 after an overrun beat, 3 of them after a
tail beat, each followed by a batch.

Core resets in the drop
~~~~~~~~~~~~~~~~~~~~~~~

A drop lasts from the overrun beat through the wait for the overrun batch's heaps (about 1,400 cycles at C = 1) to the
cycle after the tail's ``tlast`` beat. A reset in every one of those cycles would take about 1,400 overruns, so the
bench's run takes every cycle of the first 16 (the error pulse, the drop flop's set and the ready register's fall),
every cycle from 8 before the tail's first beat to the one after its ``tlast`` beat, and every 32nd cycle of the wait
between them, where the drop flop holds and ``s_axis_tready`` is low. ``make eco2-reset-sweep`` runs the malformed
run once more outside sign-off's list with ``+drop_reset_stride=1``, a core reset in every cycle of the drop:

::

  PASS bench run every_cycle (+test=malformed +seed=9 +drop_reset_stride=1 +time_limit_ns=20000000)
  1411 core resets in cycles 0 to 1410 after an overrun beat, 3 of them after a tail beat, each followed by a batch

The run takes about half a minute. The bench's own time limit of 2 ms stopped the first try after 610 resets, so the
bench gained ``+time_limit_ns`` for longer runs; its twelve runs keep the 2 ms limit. The same runner fails the
malformed run on the grade's RTL (``make eco2-reset-sweep-fails``).

Layout
------

``make eco2`` runs the script on the base's ``final.odb`` in eight threads, in the patched copy so that it reads the
grade's constraints. It finds the base's nets by pins, not names (the ready register's QN and its three loads, the
ERR_OVERLONG register, the input buffers of ``s_axis_tvalid`` and ``s_axis_tlast``, and the register file's read
data gates for bits 0 and 1), takes the nearest free spare of each kind, and ends the run if any of these is not as
the plan reads it. It used eight spare cells from three clusters:

=========================== ============ ==============================================
Spare                       Kind         Function (distance from its anchor)
=========================== ============ ==============================================
``spare_36_sdfhx1_1``       SDFHx1       the drop flop (3.0 um from the ready register)
``spare_24_nand2x1_0``      NAND2x1      ``clear_low`` (13.2 um)
``spare_36_oai21x1_0``      OAI21x1      ``keep_low`` (3.2 um)
``spare_36_aoi21x1_0``      AOI21x1      next state (6.5 um)
``spare_36_invx1_0``        INVx1        D input (3.8 um)
``spare_24_nor2x1_0``       NOR2x1       ``ready_q & ~drop`` to the handshake gate (14.2 um)
``spare_35_nand2x1_2``      NAND2x1      ID bit 1 term (9.8 um)
``spare_35_invx1_2``        INVx1        the same, inverted (10.9 um)
=========================== ============ ==============================================

Read data bit 0's ID term moved to cluster 35's tie-high net. The handshake's old inverter of the ready register
(``u_ingress._2407_``) stays in place and drives nothing. The drop flop is clocked from the ready register's leaf net
``clknet_leaf_100_clk_core`` and joins chain 3 after the ready register, on its scan enable. The 22 nets whose pins
changed were unrouted and routed again: the 6 new ones (``eco2_*``), the ready register's QN, ERR_OVERLONG's QN,
the clock leaf, the two stream inputs, the core reset, the scan enable, the handshake gate's old input, four tie
nets and the register file's two read data terms. The detailed router left 2 violations after its first two passes
and 0 after the third. No cell was added, removed, moved or resized, fill included.

Final DEF sha256 32d70e4a551d48fb3c3c36a367f97db0022b0aaeb66ee70087ede50fa85c787d.

Sign-off
--------

``signoff run signoff/rosetown_ecr_eco2.toml --record`` on the checkout's build of b1334b2's ECO gave SIGNOFF PASS
with 29 checks passed (antenna, rebuilt, levels and faults not applicable, and record not compared while
recording), and its figures were recorded in ``runs/signoff.csv``. An earlier full run on the same build had failed
only ``record``, since the file had no row for the configuration yet. The ``[frozen]`` table and the goals:

::

  PASS  frozen       5 of 5 items passed
          base_layers 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
  PASS  goals        6 of 6 items passed
          cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0)
  PASS  equiv        6 of 6 items passed
          15908 of 15908 registers' next states proved equal to the synthesised netlist

WNS by mode and corner, on the base (run record "Spare cells") and after the ECO:

===== ====== =============== =============== =============== ===============
Mode  Corner Setup WNS, base Setup WNS, ECO  Hold WNS, base  Hold WNS, ECO
===== ====== =============== =============== =============== ===============
func  SS     +40.1 ps        +40.1 ps        +20.7 ps        +20.7 ps
func  TT     +218.8 ps       +210.3 ps       +13.4 ps        +13.4 ps
func  FF     +286.7 ps       +278.4 ps       +6.8 ps         +6.8 ps
shift SS     +324.1 ps       +324.1 ps       +20.7 ps        +20.7 ps
shift TT     +374.6 ps       +374.6 ps       +13.4 ps        +13.4 ps
shift FF     +402.7 ps       +402.7 ps       +6.8 ps         +6.8 ps
===== ====== =============== =============== =============== ===============

TNS is 0 everywhere. At SS the worst paths are those of the base. At TT and FF in func the worst setup path, on the
base as after the ECO, is ``s_axis_tvalid`` to the ready register; it loses 8.5 ps and 8.3 ps, since the clear
term's NAND loads the input buffer's net. At SS that path is not the worst. The other figures: batch of
1,024 tokens at C = 63 in 9,263 cycles; bench 12 of 12 at 1.0 ns, coverage 99.8% of lines and 99.3% of branches;
mutants 86.7% (26 of 30) and 75% in the control draw; 57,701 cells synthesized from the patched RTL and 68,195
placed; routing on M2 to M7, 556,286 um, 0 router violations, 22 nets rerouted; DRC 0 in the deck's draw; LVS's
metal trace clean; IR drop 0.74% (VDD) and 1.31% (VSS); 91.71 mW at TT.

Own checks
----------

``make eco2-checks`` runs the grade's own checks in the base's copy on the ECO's netlist and database, with the
patched gate-level benches (ID version 2), each with its bad input, then the drop flop's scan place, the reset sweep
and equivalence with the patched RTL:

=============================== ======================================================================
Check                           Result on the ECO
=============================== ======================================================================
approved list                   183,966 instances of the final DEF and netlist, all approved
floorplan, macros, pins         core, macros, channels, 390 north and 97 west pins in order: pass
scan chains                     15,892 of 15,892 scan flops on the eight chains; chain 3 has 2,260 flops
                                with the drop flop at place 1,355, after the ready register and before
                                ``u_inversion.g_entry[7].token[6]``; 75 idle spare scan flops left out
SLVT share                      8.7% (8.8% without the spares), limit 32%
hold buffers                    2.98% of the cell area (3.00% without the spares), limit 10%
clock tree                      ``clk_core`` skew at SS 62.3 ps late, 50.8 ps early over 15,812 registers
                                (one more than the base); port registers within 20.4 ps of the mean; macro
                                clock pins no later than their branch's mean, least margin 4.6 ps
gate-level scan shift           SCAN SHIFT PASS on all eight chains
four-state reset                XPROP PASS, ID reads 0x45430802
spare cells                     38 clusters pass, 8 spare cells in use, farthest register 34.6 um
reset sweep                     1,411 core resets, PASS
equivalence with the patched    proved, on the copy with the drop flop renamed and its stored value
RTL                             inverted
=============================== ======================================================================

The first run of the checks failed the four-state reset on the ID read (0x45430802 against the bench's 0x45430801),
since the gate-level benches were the grade's; the bench patch now sets the ID there too, and the checks read the
patched copy's benches. The scan place check fails on the base's netlist, where the spare flop is idle, and every
other bad input fails as on the base.

Equivalence needed one step more. The drop flop is a spare scan flop named ``spare_36_sdfhx1_1`` that stores the
complement of ``drop_q`` (its QN is the drop). Compared as it is, the equivalence run paired no register with
``drop_q`` and ended with no answer after its 900 s budget, twice (at two and six threads), which counts as a
failure. Given the RTL register's name, it still ended with no answer, since it pairs registers of the same polarity
only; a run that would allow the complement needs registers paired one to one, which this netlist's synthesis
does not give. ``scripts/equiv_flip_flop.py`` therefore writes the compared copy with the flop renamed to
``u_ingress.drop_q$_DFFE_PP_`` and inverters on its D, SI and QN, which stores ``drop_q`` itself and has the same
function at the ports from every start state. That copy was proved equal to the patched RTL. Its failing cases are a
missing instance and one that is not a scan flop. Sign-off's own ``equiv`` proves the ECO's netlist itself equal to
the patched synthesis.

Own layout checks
=================

Three of the block's targets are not measured by the sign-off run: the SLVT share of the cells, the area that
hold repair adds, and clock latency and skew over every register. Sign-off's own latency and skew figures count the
registers of one tree level only, so we measure these ourselves with three scripts, run by the router as the flow
stages are. Their make targets are in ``checks.mk`` and take ``DB``, ``NETLIST`` and ``STAGE`` (by default the final
database, the final netlist and ``final``).

====================== ================================== =========================================== =========
Target                 Reads                              Judges                                      Limit
====================== ================================== =========================================== =========
``check-vt-share``     netlist (Verilog), linked to LEF   ``_SL`` logic cells over all logic cells    32%
``check-hold-buffers`` database, every ``hold_buffers*``  area of the listed instances still present  10%
                       list                               over the logic cell area
``check-clock-tree``   database, SS and FF views, func    latency at every register clock pin, by     see below
                       constraints, parasitics            clock and clock-gate branch
====================== ================================== =========================================== =========

Fillers, decaps and taps carry no logic, so both area and count shares leave them out. The SLVT check prints the
share with them as well, and macros are counted in neither. The hold-buffer check also fails when
``hold_buffers.txt`` or ``hold_buffers_route.txt`` is missing, or when any list names nothing. A later stage that
adds no hold buffer must therefore write no list rather than an empty one.

The clock report times the layout at SS and FF in func mode with propagated clocks. It estimates wires on a placed
database, extracts them on a routed one with the kit's RC rules, or reads ``SPEF_SS`` and ``SPEF_FF`` when both are
given. The latency of every rising-edge register clock pin is read early and late, and the registers are grouped by
the nearest clock gate above them, or as ungated. Early figures are compared only with early ones and late with late,
so the derates do not show up as skew. The checks are:

* every register after a clocked input port or before a clocked output port lies within 5% of the period or 30 ps,
  whichever is larger, of its clock's mean (58.8 ps on ``clk_core``, 250 ps on ``clk_reg``),
* each clock's skew over its registers, macros left out, is at most ``clock_skew_limit`` (100 ps, in the flow
  settings),
* every SRAM clock pin arrives no later than the mean of its branch.

Port registers are found by walking the netlist from each port through combinational cells. Ports that carry only a
maximum-delay bound in func mode (resets, scan) have none, and neither have the tied outputs
``m_axis_tdata[127:110]`` or the unused ``reg_addr[1:0]``. The report goes to
``build/rosetown_ecr/reports/clock_tree_<stage>.rpt``.

Run on e6d7972
--------------

We ran the checks on copies of the databases of the flow run that e6d7972 records (routed with no violations, setup
+19.7 ps and hold +5.9 ps on extracted wires). The final database and the routed one were extracted with the kit's
rules, and the tree stage's database was timed on estimated wires.

========================= ================================ ================================================ =======
Check                     Input                            Figure                                           Result
========================= ================================ ================================================ =======
SLVT share                final netlist                    2.7% (1,789 of 66,625 logic cells), 2.0% with    pass
                                                           124,500 fillers, decaps and taps
hold buffers              final database                   3.30% (4,498 buffers, 366.5 of 11,114.8 um2)     pass
hold buffer lists         final database                   ``hold_buffers_eco.txt`` names nothing           FAIL
clock skew, both clocks   final database, extracted        33.1 ps at most (``clk_core`` at SS, late)       pass
port registers            final database, extracted        542 on ``clk_core``, worst -11.7 ps (SS)         pass
                                                           77 on ``clk_reg``, worst -2.7 ps (SS)
macro clock pins          final database, extracted        8 of 21 arrive after their branch's mean         FAIL
========================= ================================ ================================================ =======

Latency in ps, late, as min / mean / max (skew). The early figures are in the report.

=================================== ============================= ============================= =====================
Database and wires                  ``clk_core`` SS               ``clk_core`` FF               ``clk_reg`` SS
=================================== ============================= ============================= =====================
clock tree, estimated               337.9 / 351.5 / 373.0 (35.1)  206.6 / 218.7 / 236.9 (30.2)  118.2 / 119.6 / 120.8
                                                                                                (2.5)
final, extracted                    292.5 / 312.4 / 325.6 (33.1)  175.4 / 188.4 / 200.9 (25.5)  98.8 / 101.6 / 102.5
                                                                                                (3.6)
=================================== ============================= ============================= =====================

The routed database gives the same clock figures as the final one, since the timing ECO changed nothing. Of the
352 ``clk_core`` branches the widest spreads by 21.5 ps at SS.

The ECO stage found nothing to repair and wrote an empty ``hold_buffers_eco.txt``. The check takes an empty list as
a failed listing, so ``check-hold-buffers`` fails on the final database although the share is 3.30%. Either the ECO
stage writes no list when it adds no buffer, or the rule is relaxed for later stages' lists. We leave that choice
open, and the check fails until it is made.

The macro check fails. The tree stage hangs each SRAM's buffer on the net of its gate's tree that gives the best
slack, and for eight macros that net is later than the branch's registers (final database, SS, late)::

    FAIL macro u_streamer.u_slots.u_macro arrives after its branch's mean: SS early +41.4 ps, SS late +48.4 ps, ...
    FAIL macro u_inversion.g_table\[3\].u_table.u_macro arrives after its branch's mean: SS early +33.2 ps, SS late +36.7 ps, ...
    FAIL macro u_inversion.g_table\[0\].u_table.u_macro arrives after its branch's mean: SS early +15.1 ps, SS late +15.6 ps, ...

The others are both macros of banks 0 and 4 (+12.9 to +13.9 ps) and token table 1 (+8.6 ps). These macros miss the
early clock that the plan uses to meet the macros' 50 ps input hold. This is left open for the tree stage.

An earlier run, on the working tree of d2b28ea before the routing stages were committed, gave a similar picture at
the tree stage (42.8 ps of ``clk_core`` skew at SS, 5 of 21 macros late), and showed that extraction refuses a
layout with shorts (RCX-0577 on our own detailed route of its global route database, 24 nets touching another
net's metal). The clock report then fails, as it should for a layout that is not routed clean.

Bad inputs
----------

Each check rejects a bad input made from the final files, and its ``*-fails`` target passes only on the FAIL line
named.

============================= ==================================================== ======================================
Target                        Bad input                                            Output
============================= ==================================================== ======================================
``check-vt-share-fails``      final netlist with every combinational cell that     ``FAIL SLVT share 76.0% (50658 of
                              has an SLVT twin swapped to it                       66625 logic cells ...), limit 32%``
``check-hold-buffers-fails``  final database with 26,906 more listed ``BUFx2``     ``FAIL hold buffers 17.80% of the
                              buffers                                              logic cell area (31404 buffers,
                                                                                   2327.93 of 13076.28 um2), limit 10%``
``check-clock-tree-fails``    final database with ``s_axis_tdata[0]``'s input      ``FAIL port register
                              register clocked through ten more buffers, wires     u_ingress.in_data_q\[0\]$_DFF_P_ ...
                              taken off                                            SS late +264.3 ps ...``
============================= ==================================================== ======================================

The clock case also fails the skew check (278.0 ps at SS). Its added buffers have no wires, and extraction refuses
open nets, so the case takes every wire off and the report estimates them. A list folder with the route list
removed and an empty ``hold_buffers_eco.txt`` gave::

    FAIL hold_buffers_eco.txt: 0 listed, 0 still in the database, 0.00 um2
    FAIL hold buffer list build/own_checks/list_faults/hold_buffers_route.txt is missing

On four threads the SLVT and hold-buffer checks take under a second each, and the clock report 10 s on the final
database (5.5 s on the tree stage's). The three ``*-fails`` targets take 0.8, 0.6 and 9 s.

Not checked
-----------

* One RC model serves both corners, so SS and FF differ by their cells only.
* The SPEF inputs were tried once, in the earlier run, with the SPEF of our routed copy read back for both corners.
  They gave the same figures as the extraction that wrote it.
* The clock report's bad input is timed on estimated wires, not extracted ones.

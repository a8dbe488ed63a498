Own layout checks
=================

Three of the block's targets are not measured by the sign-off run: the SLVT share of the cells, the area that
hold repair adds, and clock latency and skew over every register. Sign-off's own latency and skew figures count the
registers of one tree level only, so the project measures these with three scripts of its own, run by the router as the flow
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
``hold_buffers.txt`` or ``hold_buffers_route.txt`` is missing or names nothing. A later stage's list, the ECO's,
may be empty, since that stage adds hold buffers only where extraction shows a miss.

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

Run on the final layout, 689b13e
--------------------------------

``make signoff`` ran the checks on the layout that the README's figures come from, right after its sign-off run
(run record "Full sign-off run", which has the lines). All passed:

========================= ================================ ================================================ =======
Check                     Input                            Figure                                           Result
========================= ================================ ================================================ =======
SLVT share                final netlist                    3.6% (2,435 of 67,308 logic cells)               pass
hold buffers              final database                   3.89% (5,376 buffers, 434.2 of 11,172.1 um2)     pass
hold buffer lists         final database                   tree 2,609, global route 1,650, ECO 1,117        pass
clock skew, ``clk_core``  final database, extracted        53.2 ps at SS, 29.0 ps at FF (late)              pass
clock skew, ``clk_reg``   final database, extracted        3.5 ps at SS, 1.9 ps at FF                       pass
port registers            final database, extracted        542 on ``clk_core``, worst -19.3 ps (SS)         pass
                                                           77 on ``clk_reg``, worst -2.4 ps (SS)
macro clock pins          final database, extracted        21 of 21 at or before their branch's mean,       pass
                                                           least margin 5.2 ps
========================= ================================ ================================================ =======

The mean late insertion delay is 280.6 ps on ``clk_core`` at SS (252.7 to 305.9 ps) and 105.3 ps on ``clk_reg``.
The failing cases ran in CI's clean clone of 689b13e and failed as they should.

Run on eb1ec3f
--------------

The layout of eb1ec3f has every SRAM clock hung at or before its branch's mean, limited power via stacks, and scan
ports timed for hold in the flow. Its final database was extracted with the kit's rules.

========================= ================================ ================================================ =======
Check                     Input                            Figure                                           Result
========================= ================================ ================================================ =======
SLVT share                final netlist                    3.6% (2,435 of 67,359 logic cells)               pass
hold buffers              final database                   3.92% (5,427 buffers, 438.4 of 11,176.4 um2)     pass
hold buffer lists         final database                   tree 2,609, global route 1,650, ECO 1,168        pass
clock skew, ``clk_core``  final database, extracted        52.8 ps at SS, 29.3 ps at FF (late)              pass
clock skew, ``clk_reg``   final database, extracted        3.3 ps at SS, 1.9 ps at FF                       pass
port registers            final database, extracted        542 on ``clk_core``, worst -18.6 ps (SS)         pass
                                                           77 on ``clk_reg``, worst -2.2 ps (SS)
macro clock pins          final database, extracted        21 of 21 at or before their branch's mean,       pass
                                                           least margin 5.4 ps
========================= ================================ ================================================ =======

The macros come no more than a few picoseconds ahead of their branch's registers, against the 50 ps the plan asks
for, because the gate output is the earliest point of a gated tree and most gates sit far from their macros. The
rest of the macros' input hold is met by hold buffers. The whole run of the five checks takes 31 s on four threads.

Run on e6d7972
--------------

The first routed layout gave 2.7% SLVT, 3.30% hold-buffer area and 33.1 ps of ``clk_core`` skew at SS, but 8 of its
21 SRAM clock pins arrived after their branch's mean (the slot memory by 48.4 ps), and its empty ECO list failed the
listing rule of that time. Both were changed in the flow and in the check, as above.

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

On the final files of eb1ec3f the three cases fail again, with 76.3% SLVT, 18.33% hold-buffer area and the port
register 258.9 ps late at SS. The clock case also fails the skew check (278.0 ps at SS). Its added buffers have no wires, and extraction refuses
open nets, so the case takes every wire off and the report estimates them. A list folder with the route list
removed and an empty ``hold_buffers_eco.txt`` gave::

    FAIL hold_buffers_eco.txt: 0 listed, 0 still in the database, 0.00 um2
    FAIL hold buffer list build/own_checks/list_faults/hold_buffers_route.txt is missing

On four threads the SLVT and hold-buffer checks take under a second each, and the clock report 10 s on the final
database (5.5 s on the tree stage's). The three ``*-fails`` targets take 0.8, 0.6 and 9 s.

Not checked
-----------

* One RC model serves both corners, so SS and FF differ by their cells only.
* The SPEF inputs were tried once, in the earlier run, with the SPEF of a routed copy read back for both corners.
  They gave the same figures as the extraction that wrote it.
* The clock report's bad input is timed on estimated wires, not extracted ones.

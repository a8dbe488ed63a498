Rosetown-ECR integration notes
==============================

Rosetown-ECR (``rosetown_ecr``) is the expert-choice routing engine of one compute cluster, delivered as one hard
block for ASAP7 on the restricted cell list. The chip places four of them, one per cluster, each abutting on its
north edge the neighbour that sends its scores and takes its lists. The ports, stream formats, registers and reset
behaviour are specified in the Rosetown-ECR interface, and the block's own design in the Rosetown-ECR plan. These
notes give what the chip needs around the block.

Unless a figure names another run, the layout figures below come from the full sign-off run of the layout of
51b64a9 (run record "Full sign-off run"), and the views' figures from the views of that layout (run record
"Hand-off views"). The release's clean-clone run of 7b62905 rebuilt the same layout and views and gave the same
figures (run record "Release 1.0").

The block is now delivered with functional ECO 1, made on the routed database of release 1.0 (section Functional
ECO 1 below). The ECO keeps the outline, pins, pin order, placement and clock tree of release 1.0, so the figures of
the outline, pins and clocks hold for it unchanged, and those of the scan section but for chain 7's two new flops.

A 1.0 GHz grade of the same design, with its own layout in the same outline and pins, can take the 850 MHz block's
place (section 1.0 GHz grade below). The sections before it describe the 850 MHz block.

Outline and pins
----------------

================== ====================================================================================
Item               Layout of 51b64a9
================== ====================================================================================
die                263.142 x 165.240 um (43,482 um2), the north edge the long one
core               260.982 x 163.080 um (42,561 um2), starting utilization 52.3% in the floorplan
macros             eight heap banks in four columns of two, four token tables along the south edge, the
                   2048x39 slot memory turned along the north edge under the stream pins, its pins facing
                   south
signal pins        390 on the north edge on M5, 97 on the west edge on M4, none on the south and east
                   edges
routing            signal wires on M2 to M7, supply straps on M8 and M9, an M4 stub at each slot memory pin
================== ====================================================================================

The starting utilization is the floorplan check's figure on the floorplan's DEF, from the own checks that ran in the
same ``make signoff`` call as the full sign-off run. The finished layout fills 54.8% of the core.

The slot memory is 166.6 um long, more than the core is tall, so it lies turned along the north edge from x = 48.32
to 214.92 um, with its south edge at y = 143.664 um and its 92 pins facing south to the streamer. Its pins then run
along M4, where the SRAM view's obstruction would touch any wire or via landing on them. The final stage therefore
draws an M4 stub at each pin as special wiring of the pin's net, 46 nm across and 120 nm deep, 96 nm of it outside
the macro, with a V4 via to M5 near its outer end. During routing, M4 obstructions around each stub keep other wires
the wide-metal spacing from it, and the final stage takes them out again, so neither the final database nor the
views carry them. In the layout of 51b64a9 the final stage drew 92 stubs and took out 276 keep-outs. The floorplan is
described in the Rosetown-ECR plan, section "Floorplan", and the attempts that led to the stubs in the run record
"Outline at 52%".

The pin order is ``flow/pin_order.txt``, which the floorplan reads. The north edge carries both streams in the
neighbour's expert order, from west to east:

1. ``s_axis_tdata`` 0 to 63 (lanes 0 to 3), then ``m_axis_tdata`` 31 down to 0
2. ``s_axis_tdata`` 64 to 127 (lanes 4 to 7), then ``m_axis_tdata`` 63 down to 32
3. ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
4. ``s_axis_tdata`` 128 to 191 (lanes 8 to 11), then ``m_axis_tdata`` 95 down to 64
5. ``s_axis_tdata`` 192 to 255 (lanes 12 to 15), then ``m_axis_tdata`` 127 down to 96

The neighbour's pins must follow the same order so that the connections run straight across the abutment. The west
edge carries, from north to south, ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_mode``, ``scan_in`` 0 to 7,
``scan_out`` 0 to 7, ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_we``, ``reg_addr`` 7 down to 0, ``reg_wdata``
31 down to 0, ``reg_ack`` and ``reg_rdata`` 31 down to 0.

Clocks
------

============ ========== ========== ========== =============================== ==========================
Clock        Pin        ``func``   ``shift``  Uncertainty in the block's SDC  Mean arrival at registers
============ ========== ========== ========== =============================== ==========================
``clk_core`` clk_core   850 MHz    100 MHz    35 ps setup, 8 ps hold          298.1 ps SS, 224.6 TT,
                                                                              183.7 FF
``clk_reg``  clk_reg    200 MHz    100 MHz    150 ps setup, 8 ps hold         69.2 ps SS, 50.0 TT,
                                                                              39.8 FF
============ ========== ========== ========== =============================== ==========================

The two clocks are asynchronous, and the block needs no phase relation between them. Every crossing inside is
synchronized and bounded by the block's own constraints. ``clk_reg`` may stop while ``clk_core`` runs. The stream is
not affected, and an access in progress completes once ``clk_reg`` runs again. In scan shift both pins carry the 100 MHz shift clock. The
block has no clock outputs. The mean arrival is sign-off's figure over the registers of each tree, and the port
registers of ``clk_core`` lie within 19.9 ps of it at SS. The block's ``clk_core`` skew is 62.3 ps at SS over all
15,811 registers in the own checks of the same ``make signoff`` call (run record "Full sign-off run").

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in the block. The
chip must hold each low for at least four cycles of its clock: 4.704 ns for ``rst_core_n`` and 20 ns for
``rst_reg_n``. At power-up ``rst_reg_n`` must fall before ``rst_core_n`` rises. After that the two resets need no
order, and together they end in the same state as each alone (interface, section "Resets", which also gives the order
that layouts without functional ECO 3 need).

================================ =================================================== ==============================
Item                             ``rst_core_n`` alone                                ``rst_reg_n`` alone
================================ =================================================== ==============================
``s_axis_tready``,               low at once, ready held low through the table       not affected
``m_axis_tvalid``                sweep after release (interface, section "Resets")
``reg_ack``                      low at once (from ECO 1), and a pending request     low at once, and low
                                 waits until the release                             through the reset
batches and streams              every batch in flight is dropped, and a streaming   not affected
                                 batch ends without ``m_axis_tlast``
registers                        reset values                                        not affected
register request in progress     served after the release, and again if its access   dropped without
                                 was done but its ``reg_ack`` not yet sampled (from  ``reg_ack``; held high
                                 ECO 1)                                              through the reset, it is
                                                                                     served again once
request to the core              not affected                                        falls at once (from ECO 3),
                                                                                     so the core starts no access
================================ =================================================== ==============================

With ``scan_mode`` at 1 the synchronizers are bypassed and the reset pins act on the flops directly.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers, not from the clock pin. At SS, for example,
a stream input must reach its pin within 530 ps of the ``clk_core`` edge at the block's registers, which is
298.1 + 530 = 828.1 ps after the edge at the block's clock pin. The chip's tree must deliver ``clk_core`` to the
neighbour and the block with a skew that these budgets can take.

===================================================== ======================= ===========================
Ports                                                 ``func``                ``shift``
===================================================== ======================= ===========================
stream inputs (``s_axis_tdata``, ``s_axis_tvalid``,   530 ps, hold 0,         as in ``func``
``s_axis_tlast``, ``m_axis_tready``)                  on ``clk_core``
stream outputs (``m_axis_tdata``, ``m_axis_tvalid``,  470 ps, hold 0,         as in ``func``
``m_axis_tlast``, ``s_axis_tready``)                  on ``clk_core``
register inputs (``reg_req``, ``reg_we``,             2.5 ns, hold 0,         as in ``func``
``reg_addr``, ``reg_wdata``)                          on ``clk_reg``
register outputs (``reg_ack``, ``reg_rdata``)         2.5 ns, hold 0          as in ``func``
``scan_in`` 0 to 6, ``scan_out`` 0 to 6               inputs a false path,    4.0 ns, hold 0, on
                                                      outputs held at 0       ``clk_core``
``scan_in[7]``, ``scan_out[7]``                       as above                4.0 ns, hold 0, on
                                                                              ``clk_reg``
``rst_core_n``                                        at most 1.176 ns, no    at most 10 ns, no hold
                                                      hold check              check
``rst_reg_n``                                         at most 5 ns, no hold   at most 10 ns, no hold
                                                      check                   check
``scan_en``, ``scan_mode``                            held at 0               held at 1
===================================================== ======================= ===========================

The block's constraints assume every input driven by ``BUFx4_ASAP7_75t_R``, 5 fF on each stream output and 10 fF
on every other output. In functional mode no scan input reaches a flop, because ``scan_en`` at 0 makes every scan
flop take D, and sign-off's equivalence check of the final netlist with ``scan_en`` and ``scan_mode`` at 0 shows it.
The chip's functional constraints can therefore treat the scan inputs as a false path too.

Scan
----

``scan_en`` shifts the chains, and ``scan_mode`` opens every clock gate, bypasses the reset synchronizers and
enables the ``scan_out`` pins. Both must be tied or driven to 0 in functional operation. Chain i runs from
``scan_in[i]`` to ``scan_out[i]`` and shifts on its domain's clock pin. Each chain's last flop reaches its pin
through an AND gate with ``scan_mode``, so the outputs are 0 in functional mode. The four flops of the two reset
synchronizers are the only flops outside the chains. The lengths and parities are those of the final netlist of
51b64a9 in the scan shift simulation of the own checks in the same ``make signoff`` call, where every chain passed
(run record "Full sign-off run"):

===== ============ ===== =================================
Chain Clock        Flops Pattern at ``scan_out``
===== ============ ===== =================================
0     ``clk_core`` 2,260 true
1     ``clk_core`` 2,259 inverted
2     ``clk_core`` 2,259 inverted
3     ``clk_core`` 2,259 inverted
4     ``clk_core`` 2,259 inverted
5     ``clk_core`` 2,259 inverted
6     ``clk_core`` 2,254 true
7     ``clk_reg``  80    true
===== ============ ===== =================================

Supply and power
----------------

The supply pins are the block's M9 straps, 1.6 um wide with VDD and VSS alternating, each net at a 10 um pitch: 26
VDD and 26 VSS shapes in the abstract LEF. The chip grid connects to the block on M9. Inside, thin M8 straps join the
M9 straps, the M1 and M2 rails reach M9 through via stacks, and the upright macros' M4 stripes reach every M9 strap
that crosses them. The turned slot memory's M4 stripes run north-south beside the M9 straps, so 1.6 um M8 straps
at a 5.4 um pitch cross it and join its stripes to M9.

Sign-off's power at TT on the workload run (``test=workload``, seed 1, ``func``) is 78.5 mW, of which 62.6 mW is in
the macros. The kit's SRAM views state a power of their own, and sign-off adds the stated estimates (1.0 mW per
128x64, 1.5 mW per 256x64, 2.5 mW for the 2048x39, 24.5 mW in all) to each macro's Liberty power, so the 62.6 mW is
the sum of both. The split comes from the per-instance table of that run's power check:

==================================== ===== ============= ================= =================
Macros                               Count Liberty power Stated estimates  Sign-off's figure
==================================== ===== ============= ================= =================
``fakeram7_128x64`` (heap levels)    16    32.74 mW      16.0 mW           48.74 mW
``fakeram_256x64`` (token table)     4     4.06 mW       6.0 mW            10.06 mW
``fakeram7_2048x39`` (slot memory)   1     1.30 mW       2.5 mW            3.80 mW
all macros                           21    38.10 mW      24.5 mW           62.60 mW
==================================== ===== ============= ================= =================

The cells take the other 15.9 mW, 5.00 mW of it in the clock tree. The static IR drop was computed with the larger
figure, each macro at its Liberty power plus its estimate, and with ideal supplies at the M9 pins. It is 0.72% on VSS
(5.0 mV) and 0.64% on VDD (4.5 mV) against the block's own limit of 2% per rail. The worst VSS drop lies among
bank 2's registers and the worst VDD drop at a heap macro of bank 4, not in the row below the slot memory, which
was the weak spot of earlier runs of the turned layout (run record "Outline at 52%"). The chip grid's drop down to
the M9 straps comes on top.

Views
-----

``make views`` builds the hand-off views of the four delivered configurations, each from its routed database with
functional ECO 3, into ``build/eco3_eco1/views`` (release 1.1), ``build/eco3_eco2/views`` (revision B),
``build/eco3_compact/views`` and ``build/eco3_rf/views``, and ``make views-check`` reads them back. ``make
views-release`` and ``make views-check-release`` do the same for release 1.0's database. The views are not committed. Each
model is written in a session of its own, with one corner's libraries loaded, because a session with several corners
gives the fast view slow delays.

===================== ============================================ =================================================
View                  Files                                        Contents
===================== ============================================ =================================================
GDS                   ``final.gds``                                routed block merged with the cells, with the
                                                                   SRAMs as their LEF outline and pins, since the
                                                                   kit has no layout for them
abstract LEF          ``rosetown_ecr.lef``                         outline, pins, blockages and supply straps
Liberty, ``func``     ``rosetown_ecr_SS.lib``, ``_TT``, ``_FF``    the block as one cell at each corner
Liberty, ``shift``    ``rosetown_ecr_shift_SS.lib``                the block in scan shift at SS
netlist               ``final.v``                                  final Verilog netlist, scan stitched
SPEF                  ``rosetown_ecr_SS.spef``, ``_TT``, ``_FF``   the router's extraction of the routed block
SDC                   ``rosetown_ecr.sdc``,                        the constraints of each mode as read for the
                      ``rosetown_ecr_shift.sdc``                   models
===================== ============================================ =================================================

The models and the SDC views carry no input driving cell, so that the top's own drivers count. The committed
constraints, which pick the mode from ``SIGNOFF_MODE``, name ``BUFx4_ASAP7_75t_R`` for the block's own sign-off. The functional model has no timing on the scan
ports, so scan wiring at the top is timed with the shift model. The models give each check at the block's clock pin,
with the tree inside the arc. For example, at zero slew the SS model asks for 170.35 ps of setup on
``m_axis_tready``, and the FF model for 137.24 ps of hold on ``s_axis_tdata[98]``. The SS model's ``clk_core``
tree path is 224.6 to 336.6 ps. In the read-back the pins of the LEF and of every model matched the netlist's 487
port bits, and the checks compared equalled the block's own paths on its netlist and SPEF to within 0.01 ps, except
one. The SS model asks for 216.48 ps of hold on ``m_axis_tready``, where the block's worst path from that port needs
207.84 ps, so a top timed with it pads that input by up to 8.64 ps more than it must (run record "Hand-off views").

The views' timing rests on the router's extraction, which gives +36.1 ps of setup at SS where sign-off's own
extraction gives +52.8 ps. Paths through the SRAMs rest on their typical-only timing views with a 10% derate, so
those arcs are estimates.

Functional ECO 1
----------------

The ECO makes ``reg_ack`` fall at once with ``rst_core_n`` and carries out again an access whose acknowledge a core
reset may have undone (Rosetown-ECR interface, section Resets). It was made on the routed database of release 1.0
by a script, and adds twelve cells and removes one next to the register port, near the west edge. Nothing else in
the layout moved.

=================================== ================================================================================
Item                                What changed at the boundary
=================================== ================================================================================
ports, pins, pin order, outline     nothing
``reg_ack``                         a new arc from ``rst_core_n``, bounded to 3 ns with the output's 2.5 ns budget
                                    (0.5 ns inside), and the core reset's new effect above
registers                           none added or moved, and their reset values are those of release 1.0
constraints                         one line: the bound from ``rst_core_n`` to ``reg_ack``
scan                                the same eight chains, with two new flops at the end of chain 7 (82 flops).
                                    ``reg_ack`` now also falls when ``rst_core_n`` is pulsed in ``scan_mode``, so scan
                                    patterns must be generated on the ECO's netlist
views                               ``make views`` builds them from the ECO's database into ``build/eco1/views``.
                                    Release 1.0's are still built by ``make views-release`` into
                                    ``build/rosetown_ecr/views``
=================================== ================================================================================

1.0 GHz grade
-------------

The 1.0 GHz grade is the delivered design (release 1.0's RTL with functional ECO 1's patches) implemented anew at a
1.0 ns core period for the accelerator's 8.0 Gb/s memory grade, to take the 850 MHz block's place in the chip. It
has its own layout, with the same outline and the same pins in the same places and order: sign-off's ``frozen``
check holds its ports, pins, pin order and outline to release 1.1's final DEF. ``make grade-views`` builds its views
into ``build/grade/views`` and ``make grade-views-check`` reads them back. Its figures below come from those views
and the grade's own checks (run record "1.0 GHz grade").

=================================== ================================================================================
Item                                What differs from the 850 MHz block at the boundary
=================================== ================================================================================
outline, pins, pin order            nothing
``clk_core``                        1.0 ns; uncertainty, OCV and the register and shift clocks as before
stream port budgets                 450 ps outside for scores and 400 ps for lists, the neighbour's 45% and 40% of
                                    the cycle (530 ps and 470 ps at 850 MHz)
other port budgets                  as before
clock tree                          a new tree: ``clk_core`` at SS 311.3 to 365.0 ps late (mean 334.2 ps, skew
                                    53.7 ps), at FF 186.0 to 217.0 ps; ``clk_reg`` at SS 71.5 to 73.5 ps
registers, resets, behaviour        those of functional ECO 1
scan                                eight chains of the same lengths as functional ECO 1's (2,254 to 2,260 flops on
                                    ``clk_core``, 82 on ``clk_reg``), stitched anew, so patterns must be generated
                                    on the grade's netlist
views                               GDS, LEF, Liberty for ``func`` at SS, TT and FF and ``shift`` at SS, netlist,
                                    SPEF and SDC, from the grade's own database; all 23 read-back checks pass
=================================== ================================================================================

The models' port figures, each the worst at the first point of its table (smallest slew and load), from
``grade/port_timing.py`` on the views of functional ECO 1 and of the grade:

============ ============= ================ ================ ================ ================
Model        Ports         Setup, ECO 1 and Hold, ECO 1 and  Clock to output, Clock to output,
                           grade            grade            least            most
============ ============= ================ ================ ================ ================
``func`` SS  streams       170.3, 92.3 ps   216.5, 229.8 ps  423.8, 437.2 ps  768.2, 664.8 ps
``func`` SS  register port 296.7, 400.5 ps  9.6, 12.6 ps     180.9, 181.4 ps  305.8, 389.8 ps
``func`` FF  streams       76.0, 26.9 ps    137.8, 145.4 ps  238.7, 247.6 ps  453.8, 388.7 ps
``func`` FF  register port 134.5, 182.2 ps  14.0, 15.8 ps    95.4, 95.7 ps    156.1, 202.3 ps
``shift`` SS scan          74.2, 91.8 ps    178.3, 188.2 ps  189.6, 185.6 ps  817.5, 777.8 ps
============ ============= ================ ================ ================ ================

The grade's stream inputs ask less setup and its stream outputs come out earlier, as the shorter cycle needs; a top
that times the grade should use its own models, since the stream figures moved by up to 103 ps. The register port,
whose budget did not change, asks up to 104 ps more setup at SS, well inside its 2.35 ns. Hold at the stream inputs
rose by 13.3 ps at SS and 7.6 ps at FF. The SS model's hold on ``m_axis_tready`` equals the grade's own path
(229.8 ps), so the read-back miss of the 850 MHz views does not appear here.

Revision B of the 1.0 GHz grade (functional ECO 2)
--------------------------------------------------

Revision B is functional ECO 2, made in metal alone on the grade laid out again with spare cells (Rosetown-ECR plan,
sections "Spare cells" and "Functional ECO 2: overrun tail"). The base carries 38 clusters of spare cells named
``spare_*``; the ECO uses eight of them, and every other spare stays tied, with its outputs open. Revision B drops an
overrun's tail up to the sender's next ``tlast`` and reads ID version 2 (0x45430802); the interface's section "Overrun
tail (from functional ECO 2)" gives the rules. Sign-off's ``frozen`` check holds its base layers, ports, pins, pin
order and outline to the grade with spares, and that layout's own ``frozen`` check holds ports, pins, pin order and
outline to release 1.1. ``make views`` builds its views into ``build/eco2/views`` and ``make views-check`` reads them
back; all 23 read-back checks pass (run record "Functional ECO 2").

=================================== ================================================================================
Item                                What differs from release 1.2's grade at the boundary
=================================== ================================================================================
outline, pins, pin order            nothing
behaviour                           an overrun's tail is dropped; ID version 2
registers                           one more ``clk_core`` flop, the drop flop, reset by the core reset
clock tree                          laid out anew with the spares (``clk_core`` skew at SS 62.3 ps late, 50.8 ps
                                    early, port registers within 20.4 ps of the mean)
scan                                eight chains; chain 3 is one flop longer (2,260), with the drop flop right after
                                    the ready register, so patterns must be generated on revision B's netlist
views                               GDS, LEF, Liberty for ``func`` at SS, TT and FF and ``shift`` at SS, netlist,
                                    SPEF and SDC, from the ECO's own database
=================================== ================================================================================

The models' port figures, each the worst at the first point of its table, from ``grade/port_timing.py`` on the
views of release 1.2's grade and of revision B:

============ ============= ================ ================ ================ ================
Model        Ports         Setup, 1.2 and   Hold, 1.2 and    Clock to output, Clock to output,
                           revision B       revision B       least            most
============ ============= ================ ================ ================ ================
``func`` SS  streams       92.3, 130.4 ps   229.8, 198.2 ps  437.2, 397.1 ps  664.8, 621.0 ps
``func`` SS  register port 400.5, 417.8 ps  12.6, 12.2 ps    181.4, 182.7 ps  389.8, 358.4 ps
``func`` FF  streams       26.9, 50.9 ps    145.4, 134.5 ps  247.6, 224.8 ps  388.7, 374.1 ps
``func`` FF  register port 182.2, 189.2 ps  15.8, 15.3 ps    95.7, 96.2 ps    202.3, 182.0 ps
``shift`` SS scan          91.8, 102.9 ps   188.2, 160.1 ps  185.6, 189.3 ps  777.8, 723.5 ps
============ ============= ================ ================ ================ ================

The new layout's stream inputs ask up to 38.1 ps more setup at SS and its outputs come out up to 43.8 ps earlier,
from the new clock tree; sign-off times both layouts against the same port budgets, and both pass. A top built on release 1.2's grade models should be
timed again with revision B's.

Compact outline (release 1.4)
-----------------------------

Release 1.4 is release 1.1's design laid out again in a smaller outline, for a chip floorplan that needs the area
back (Rosetown-ECR plan, section "Compact outline"). Its function, registers, ports, clocks, port budgets and scan
chains are release 1.1's, and so is its netlist's logic: the final netlist is proved equivalent to release 1.1's
synthesis. Like revision B's base it carries spare cells (23 clusters named ``spare_*``, all tied). ``make compact``
builds it in ``build/compact``, ``make compact-views`` writes its views to ``build/compact/views``, and ``make
views-check`` reads them back with the other deliveries' views.

=================== ==================================================================================
Item                Compact outline (run record "Compact outline")
=================== ==================================================================================
die                 235.008 x 147.690 um (34,708 um2, 20.2% less than release 1.1's 43,482 um2), the north
                    edge the long one
core                232.848 x 145.530 um (33,886 um2), starting utilization 65.6% in the floorplan, taps
                    counted (65.2% by the plan's formula)
macros              as in release 1.1, but the lower heap row stands on the token tables, 0.48 um above
                    them, and the slot memory lies turned along the north edge from x = 34.208 to 200.808 um,
                    its south edge at y = 126.048 um
signal pins         390 on the north edge on M5, 97 on the west edge on M4, none on the south and east
                    edges, in release 1.1's order
supply pins         the M9 straps, 23 for each rail at 10 um pitch, as in release 1.1
=================== ==================================================================================

Sign-off's ``frozen`` check holds the ports and their order on each edge to release 1.1's final DEF. The pins
themselves move, because both edges are shorter: the north pins are spread over the core's width at 0.576 to
0.624 um (0.669 um in release 1.1) and the west pins at about 1.50 um. The table below is printed by
``scripts/pin_groups.py`` from ``flow/pin_order.txt`` and the final DEF; it gives each group's first and last pin
centre along its edge (x on the north edge at y = 147.690 um, y on the west edge at x = 0).

===== ===================== ===== ========== ========= =====
Edge  Pins, in order        Layer First (um) Last (um) Count
===== ===================== ===== ========== ========= =====
north s_axis_tdata[0:63]    M5    1.356      38.940    64
north m_axis_tdata[31:0]    M5    39.564     58.044    32
north s_axis_tdata[64:127]  M5    58.668     96.252    64
north m_axis_tdata[63:32]   M5    96.876     115.356   32
north s_axis_tvalid         M5    115.980    115.980   1
north s_axis_tlast          M5    116.556    116.556   1
north s_axis_tready         M5    117.180    117.180   1
north m_axis_tvalid         M5    117.756    117.756   1
north m_axis_tlast          M5    118.380    118.380   1
north m_axis_tready         M5    118.956    118.956   1
north s_axis_tdata[128:191] M5    119.580    157.164   64
north m_axis_tdata[95:64]   M5    157.788    176.268   32
north s_axis_tdata[192:255] M5    176.892    214.476   64
north m_axis_tdata[127:96]  M5    215.100    233.580   32
west  clk_core              M4    145.836    145.836   1
west  rst_core_n            M4    144.348    144.348   1
west  scan_en               M4    142.812    142.812   1
west  scan_mode             M4    141.324    141.324   1
west  scan_in[0:7]          M4    139.836    129.324   8
west  scan_out[0:7]         M4    127.836    117.324   8
west  clk_reg               M4    115.836    115.836   1
west  rst_reg_n             M4    114.300    114.300   1
west  reg_req               M4    112.812    112.812   1
west  reg_we                M4    111.324    111.324   1
west  reg_addr[7:0]         M4    109.836    99.324    8
west  reg_wdata[31:0]       M4    97.836     51.324    32
west  reg_ack               M4    49.788     49.788    1
west  reg_rdata[31:0]       M4    48.300     1.788     32
===== ===================== ===== ========== ========= =====

What changes for the chip's floorplan:

* The block's slot is 28.134 um narrower and 17.550 um shorter. The pin order is the same, so the north neighbour's
  pins line up with ours only if it moves them to the positions above; otherwise the top routes a jog at the
  abutment. The west pins keep their order at the tighter pitch.
* The supply straps keep release 1.1's 10 um pitch and offset, so a top grid built for release 1.1 joins them at
  the same pitch over the smaller width.
* The block's timing models, abstract and SPEF are its own and must replace release 1.1's. Port budgets and the
  clock definitions are unchanged.
* The register map, ID (version 1), behaviour and reset rules are release 1.1's. Functional ECO 2's overrun tail is
  not in this release.

Register-file derivative (release 1.5)
--------------------------------------

Release 1.5 keeps release 1.1's function with one two-port register file per heap bank in place of the two
single-port SRAMs, which leaves 13 macros and a smaller outline (Rosetown-ECR plan, section "Register-file
derivative"). Its ports, register map (ID version 1), clocks, port budgets, reset rules and behaviour at the ports
are release 1.1's. Only the number of cycles that a batch takes differs, within the same bound: 8,842 against 9,222
in the bench's workload run. It carries spare cells (38 clusters named ``spare_*``, all tied). ``make rf`` builds it
in ``build/rf``, ``make rf-views`` writes its views to ``build/rf/views``, and ``make views-check`` reads them back
with the other deliveries' views.

=================== ==================================================================================
Item                Register-file derivative (run record "Register-file derivative")
=================== ==================================================================================
die                 213.894 x 134.460 um (28,760 um2, 33.9% less than release 1.1's 43,482 um2 and 17.1%
                    less than the compact outline's), the north edge the long one
core                211.734 x 132.300 um (28,012 um2), starting utilization 65.4% in the floorplan, taps
                    counted (65.0% by the plan's formula)
macros              eight ``fakeregfile_128x64`` (R0, pins west) at the east side of four columns, banks 0
                    to 3 with their lower edge at y = 65.088 um and banks 4 to 7 on the core's south edge;
                    four ``fakeram_256x64`` token tables (MY) on the south edge; the slot memory
                    ``fakeram7_2048x39`` turned (R90) along the north edge from x = 23.744 um, its south
                    edge at y = 112.848 um
signal pins         390 on the north edge on M5, 97 on the west edge on M4, none on the south and east
                    edges, in release 1.1's order
supply pins         the M9 straps, 20 for each rail, laid in VDD and VSS pairs 4.0 um apart, a pair every
                    10.584 um from x = 5.396 um
=================== ==================================================================================

Sign-off's ``frozen`` check holds the ports and their order on each edge to release 1.1's final DEF. The north pins
are spread over the core's width at 0.528 or 0.576 um and the west pins at 1.344 or 1.392 um. The table below is
printed by ``scripts/pin_groups.py`` from ``flow/pin_order.txt`` and the final DEF; it gives each group's first and
last pin centre along its edge (x on the north edge at y = 134.460 um, y on the west edge at x = 0).

===== ===================== ===== ========== ========= =====
Edge  Pins, in order        Layer First (um) Last (um) Count
===== ===================== ===== ========== ========= =====
north s_axis_tdata[0:63]    M5    1.308      35.532    64
north m_axis_tdata[31:0]    M5    36.060     52.908    32
north s_axis_tdata[64:127]  M5    53.436     87.612    64
north m_axis_tdata[63:32]   M5    88.188     104.988   32
north s_axis_tvalid         M5    105.564    105.564   1
north s_axis_tlast          M5    106.092    106.092   1
north s_axis_tready         M5    106.620    106.620   1
north m_axis_tvalid         M5    107.196    107.196   1
north m_axis_tlast          M5    107.724    107.724   1
north m_axis_tready         M5    108.252    108.252   1
north s_axis_tdata[128:191] M5    108.828    143.004   64
north m_axis_tdata[95:64]   M5    143.532    160.380   32
north s_axis_tdata[192:255] M5    160.908    195.132   64
north m_axis_tdata[127:96]  M5    195.660    212.508   32
west  clk_core              M4    132.636    132.636   1
west  rst_core_n            M4    131.292    131.292   1
west  scan_en               M4    129.900    129.900   1
west  scan_mode             M4    128.556    128.556   1
west  scan_in[0:7]          M4    127.212    117.660   8
west  scan_out[0:7]         M4    116.268    106.716   8
west  clk_reg               M4    105.372    105.372   1
west  rst_reg_n             M4    104.028    104.028   1
west  reg_req               M4    102.636    102.636   1
west  reg_we                M4    101.292    101.292   1
west  reg_addr[7:0]         M4    99.900     90.396    8
west  reg_wdata[31:0]       M4    89.004     46.716    32
west  reg_ack               M4    45.372     45.372    1
west  reg_rdata[31:0]       M4    43.980     1.740     32
===== ===================== ===== ========== ========= =====

What changes for the chip:

* The block's slot is 49.248 um narrower and 30.780 um shorter than release 1.1's. The pin order is the same, so the
  north neighbour's pins line up with ours only if it moves them to the positions above; otherwise the top routes
  a jog at the abutment.
* The supply straps come in pairs at 10.584 um, not at release 1.1's 10 um pitch with alternating nets, so a top
  grid must be laid out again to join them.
* The block needs the register file's views (``fakeregfile_128x64`` LEF and Liberty) in place of the 128x64 SRAM's.
  The kit's Verilog model of the register file has other ports than its LEF and Liberty; the block's own model is
  ``sim/fakeregfile_128x64.sv``, written from the Liberty.
* The register file's write mask is taken as active high (a 1 writes its data bit). The Liberty does not say, so the
  polarity must be confirmed with the memory supplier before the block is built with real views.
* The block's timing models, abstract and SPEF are its own and must replace release 1.1's. Port budgets and the
  clock definitions are unchanged.

Functional ECO 3
----------------

The ECO takes the register port's request to the core low as soon as the register reset asserts, and the core's
acknowledge to the port low as soon as the core reset asserts (Rosetown-ECR plan, section "Functional ECO 3:
register-port reset mend"). It is made on the routed database of each delivered configuration: in metal alone on
four spare cells in revision B, the compact outline and the register-file derivative, and with two added cells in
free sites beside the register port in release 1.1, which has no spares.

=================================== ================================================================================
Item                                What changed at the boundary
=================================== ================================================================================
ports, pins, pin order, outline     nothing
resets                              the overlapping orders of the two resets end in the reset state; at power-up
                                    ``rst_reg_n`` must fall before ``rst_core_n`` rises (interface, section
                                    "Resets")
registers, ID                       none added or moved; the ID keeps its value
constraints                         none changed
scan                                the same chains and flops; the new gates lie between a flop and the other
                                    domain's synchronizer, so scan patterns must be generated on each delivery's
                                    own netlist
views                               ``make views`` builds them from the ECO 3 databases
=================================== ================================================================================

Known behaviours
----------------

* ``s_axis_tready`` comes from a register and may fall on any edge, for example when a bank queue fills. The sender
  must not assume a ready latency. The output skid buffer lets the sink lower ``m_axis_tready`` on any edge.
* After a core reset ``s_axis_tready`` stays low while the token table is swept, for the number of cycles that the
  interface gives in section "Resets", and STATUS.SWEEP reads 1 meanwhile.
* From functional ECO 1, an access that ``reg_ack`` confirms took effect after every core reset that began at least
  3 ns before the ``clk_reg`` edge at which ``reg_ack`` is sampled. Release 1.0 could confirm a write that a core
  reset then undid, up to three ``clk_reg`` cycles (15 ns) after the reset ended. Configuration written before a
  core reset must still be written again after it.
* STATUS.OUTPUT stays 1 after a short batch's last output beat while the offset pass covers all eight slices, for at
  most the number of cycles that the interface gives in section "Register port".
* From functional ECO 2 (revision B of the 1.0 GHz grade), the beats after an overrun up to and including the
  sender's next ``tlast`` beat are taken and dropped. STATUS does not show that a tail is being dropped, so a sender
  that stops inside a tail must end it with a ``tlast`` beat, or the core must be reset, before its next batch.
  Releases 1.0 to 1.2 take the tail as a new batch.
* ``m_axis_tdata`` bits 110 to 127 are always 0, ``reg_addr[1:0]`` is not read, and ``scan_out`` is 0 in functional
  mode.

Open items
----------

* Each M4 stub at the turned slot memory covers 11 nm of the macro's edge on either side of its pin, inside the
  macro's outline. The fakeram views can't show whether a real SRAM keeps that strip free of its own M4. A real
  SRAM for this block needs its pins on an edge that runs across M4, or a pin access keep-out of at least 11 nm, and
  chip integration should confirm this before the block is built with other SRAM views (run record "Outline at
  52%").
* The SS model's hold on ``m_axis_tready`` is 8.64 ps above the block's own path, and ``make views-check`` fails on
  it. The router's model writer counts two inputs of one gate that carry this signal as switching together, which
  its own hold paths from that port do not show (run record "Hand-off views").
* The macros have typical-only timing views and no layout. Their timing, power and IR drop are estimates, and the
  GDS holds their LEF outline and pins only.
* The shift model exists at SS only, so the top has no view for scan hold at FF. The block's own hold in shift at FF
  passes at +8.7 ps.
* The models leave out exceptions with ``-through`` or ``-to``. In these constraints those are the bounds between
  the two clocks, which lie inside the block.
* Sign-off's DRC deck ran on 92 of the die's 459 windows, and the rest of the die has not been checked by it. The
  kit has no LVS deck, so sign-off's LVS traced metal and vias only, and it has no antenna rules.
* Sign-off's RTL comparison leaves 53 of 49,370 compare points of the synthesized netlist to 20,000 random cycles.
  The project's own equivalence proof of the global placement netlist with the RTL is complete.
* The SRAM clock pins arrive 5.0 ps or more before their branch's mean, not the 50 ps ahead that the plan asks for,
  and their input hold is met by hold buffers. The margin is from the own checks of the same ``make signoff`` call.
* Power is read from an activity run without cell delays, so glitch power is left out.
* The mutant score of the whole design is 83% (25 of 30) against 85%, listed as open in ``signoff/pending``.
* Register-file derivative: the register file's write mask is taken as active high, an assumption that the kit's
  views can't confirm, and the register file has a typical-only timing view and no layout. Its read-and-write check
  in simulation is armed only from the first edge with both ports idle. Its mutant score is 77% (23 of 30) against
  85%, listed as open in ``signoff/pending``.

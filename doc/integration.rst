Rosetown-ECR integration notes
==============================

Rosetown-ECR (``rosetown_ecr``) is the expert-choice routing engine of one compute cluster, delivered as one hard
block for ASAP7 on the restricted cell list. The chip places four of them, one per cluster, each abutting on its
north edge the neighbour that sends its scores and takes its lists. The ports, stream formats, registers and reset
behaviour are specified in the Rosetown-ECR interface, and the block's own design in the Rosetown-ECR plan. These
notes give what the chip needs around the block.

Unless a figure names another run, the layout figures below come from the full sign-off run of the layout of
689b13e (run record "Full sign-off run"), and the views' figures from the views of that layout (run record
"Hand-off views").

Outline and pins
----------------

================== ====================================================================================
Item               Layout of 689b13e
================== ====================================================================================
die                270.864 x 170.100 um (46,074 um2), the north edge the long one
core               268.704 x 167.940 um (45,126 um2), starting utilization 49.3% against the planned 52%
macros             eight heap banks in four columns of two, four token tables along the south edge, the
                   2048x39 slot memory upright along the east edge
signal pins        390 on the north edge on M5, 97 on the west edge on M4, none on the south and east
                   edges
routing            signal wires on M2 to M7, supply straps on M8 and M9
================== ====================================================================================

The outline will change. The design now holds a 1.6:1 outline at 52% with a die of 263.14 x 165.24 um
(43,482 um2), in which the slot memory lies turned along the north edge (run record "Outline at 52%"). Its figures
will replace those of this section once its full sign-off run is recorded. The pin order is the same in both.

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
``clk_core`` clk_core   850 MHz    100 MHz    35 ps setup, 8 ps hold          258.8 ps SS, 194.5 TT,
                                                                              159.0 FF
``clk_reg``  clk_reg    200 MHz    100 MHz    150 ps setup, 8 ps hold         98.3 ps SS, 73.7 TT,
                                                                              60.3 FF
============ ========== ========== ========== =============================== ==========================

The two clocks are asynchronous, and the block needs no phase relation between them. Every crossing inside is
synchronized and bounded by the block's own constraints. In scan shift both pins carry the 100 MHz shift clock. The
block has no clock outputs. The mean arrival is sign-off's figure over the registers of each tree. The port
registers of ``clk_core`` lie within 19.7 ps of it, and the block's ``clk_core`` skew is 53.2 ps at SS over all
15,811 registers (run record "Own layout checks").

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in the block. The
chip must hold each low for at least four cycles of its clock: 4.704 ns for ``rst_core_n`` and 20 ns for
``rst_reg_n``. The two need no order between them, and together they end in the same state as each alone.

================================ =================================================== ==============================
Item                             ``rst_core_n`` alone                                ``rst_reg_n`` alone
================================ =================================================== ==============================
``s_axis_tready``,               low at once, ready held low through the table       not affected
``m_axis_tvalid``                sweep of about 260 cycles after release
``reg_ack``                      not gated, and a pending request waits until the    low at once, and low
                                 release                                             through the reset
batches and streams              every batch in flight is dropped, and a streaming   not affected
                                 batch ends without ``m_axis_tlast``
registers                        reset values                                        not affected
register request in progress     served after the release                            dropped without
                                                                                     ``reg_ack``; held high
                                                                                     through the reset, it is
                                                                                     served again once
================================ =================================================== ==============================

With ``scan_mode`` at 1 the synchronizers are bypassed and the reset pins act on the flops directly.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers, not from the clock pin. At SS, for example,
a stream input must reach its pin within 530 ps of the ``clk_core`` edge at the block's registers, which is
258.8 + 530 = 788.8 ps after the edge at the block's clock pin. The chip's tree must deliver ``clk_core`` to the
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
689b13e in the scan shift simulation of ``make signoff``, where every chain passed (run record "Full sign-off run"):

===== ============ ===== =================================
Chain Clock        Flops Pattern at ``scan_out``
===== ============ ===== =================================
0     ``clk_core`` 2,259 inverted
1     ``clk_core`` 2,260 true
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
VDD and 27 VSS shapes in the abstract LEF. The chip grid connects to the block on M9. Inside, thin M8 straps join the
M9 straps, the M1 and M2 rails reach M9 through via stacks, and the macros' M4 stripes reach every M9 strap that
crosses them.

Sign-off's power at TT on the workload run (``test=workload``, seed 1, ``func``) is 78.2 mW, of which 62.6 mW is in
the macros. The kit's SRAM views state a power of their own, and sign-off adds the stated estimates (1.0 mW per
128x64, 1.5 mW per 256x64, 2.5 mW for the 2048x39, 24.5 mW in all) to each macro's Liberty power, so the 62.6 mW is
the sum of both. The split comes from the per-instance table of that run's power check:

==================================== ===== ============= ================= =================
Macros                               Count Liberty power Stated estimates  Sign-off's figure
==================================== ===== ============= ================= =================
``fakeram7_128x64`` (heap levels)    16    32.75 mW      16.0 mW           48.75 mW
``fakeram_256x64`` (token table)     4     4.06 mW       6.0 mW            10.06 mW
``fakeram7_2048x39`` (slot memory)   1     1.30 mW       2.5 mW            3.80 mW
all macros                           21    38.11 mW      24.5 mW           62.61 mW
==================================== ===== ============= ================= =================

The cells take the other 15.6 mW, 4.66 mW of it in the clock tree. The static IR drop was computed with the larger
figure, each macro at its Liberty power plus its estimate, and with ideal supplies at the M9 pins. It is 0.74% on VSS
(5.2 mV) and 0.69% on VDD (4.8 mV) against the block's own limit of 2% per rail. The chip grid's drop down to the M9
straps comes on top.

Views
-----

``make views`` builds the hand-off views from the routed database into ``build/rosetown_ecr/views`` in about a
minute on four threads, and ``make views-check`` reads them back in about 10 s. The views are not committed. Each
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
with the tree inside the arc. For example, at zero slew the SS model asks for 183.07 ps of hold on
``s_axis_tdata[245]`` and 179.47 ps of setup on ``m_axis_tready``, and the FF model for 122.12 ps of hold on
``s_axis_tdata[198]``. The SS model's ``clk_core`` tree path is 185.9 to 272.6 ps. In the read-back these checks
equalled the block's own paths on its netlist and SPEF to within 0.01 ps, and the pins of the LEF and of every model
matched the netlist's 487 port bits (run record "Hand-off views").

The views' timing rests on the router's extraction, which gives +54.3 ps of setup at SS where sign-off's own
extraction gives +66.5 ps. Paths through the SRAMs rest on their typical-only timing views with a 10% derate, so
those arcs are estimates.

Known behaviours
----------------

* ``s_axis_tready`` comes from a register and may fall on any edge, for example when a bank queue fills. The sender
  must not assume a ready latency. The output skid buffer lets the sink lower ``m_axis_tready`` on any edge.
* After a core reset ``s_axis_tready`` stays low for about 260 cycles while the token table is swept, and
  STATUS.SWEEP reads 1 meanwhile.
* A register write acknowledged before a core reset ends, or up to three ``clk_reg`` cycles (15 ns) after, may have
  been undone by it, so the configuration must be written again after a core reset.
* STATUS.OUTPUT stays 1 for a few hundred cycles after a short batch, while the offset pass covers all eight slices.
* ``m_axis_tdata`` bits 110 to 127 are always 0, ``reg_addr[1:0]`` is not read, and ``scan_out`` is 0 in functional
  mode.

Open items
----------

* The 52% outline is not yet signed off, and its views have not been built. This section's outline, pin layers,
  supply shapes, IR and power figures follow the layout of 689b13e.
* The 52% outline turns the slot memory, and each of its pins is reached by an M4 stub that enters the macro's
  outline by 11 nm. The fakeram views can't show whether a real SRAM keeps that strip free of its own M4. A real
  SRAM for this block needs its pins on an edge that runs across M4, or a pin access keep-out of at least 11 nm, and
  chip integration should confirm this before that outline is built with other views (run record "Outline at
  52%").
* The macros have typical-only timing views and no layout. Their timing, power and IR drop are estimates, and the
  GDS holds their LEF outline and pins only.
* The shift model exists at SS only, so the top has no view for scan hold at FF. The block's own hold in shift at FF
  passes at +9.4 ps.
* The models leave out exceptions with ``-through`` or ``-to``. In these constraints those are the bounds between
  the two clocks, which lie inside the block.
* Sign-off's DRC deck ran on 101 of the die's 504 windows, and a second draw also passed, but the rest of the die
  has not been checked by it. The kit has no LVS deck, so sign-off's LVS traced metal and vias only, and it has no
  antenna rules.
* Sign-off's RTL comparison leaves 53 of 15,907 registers of the synthesized netlist to 20,000 random cycles. The
  project's own equivalence proof of the global placement netlist with the RTL is complete.
* The SRAM clock pins arrive at or a few picoseconds before their branch's mean, not the 50 ps ahead that the
  plan asks for, and their input hold is met by hold buffers.
* Power is read from an activity run without cell delays, so glitch power is left out.
* The mutant score of the whole design is 83% (25 of 30) against 85%, listed as open in ``signoff/pending``.

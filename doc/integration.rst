Rosetown-ECR integration notes
==============================

Rosetown-ECR (``rosetown_ecr``) is delivered as one hard block for ASAP7 on the restricted cell list. The chip places
four of them, one per compute cluster, each abutting on its north edge the neighbour that sends its scores and takes
its lists. The ports, formats, registers and reset behaviour are specified in the Rosetown-ECR interface, and the
block's own design in the Rosetown-ECR plan. These notes collect what the chip needs around the block.

Clocks and resets
-----------------

``clk_core`` runs at 850 MHz and ``clk_reg`` at 200 MHz, and the two are asynchronous. In scan shift both pins carry
the 100 MHz shift clock. The block has no clock outputs and needs no phase relation between its two clocks.

Each reset is active low and may be asserted at any time. The block synchronizes the release itself, so the chip only
has to hold each reset low for the minimum time given in the Rosetown-ECR interface, section Resets. The two resets
need no order between them. A core reset leaves the register port alone, and a register-port reset leaves the streams
and registers alone. After a core reset ``s_axis_tready`` stays low for about 260 cycles while the token table is
swept, and STATUS.SWEEP reads 1 during that time.

``scan_en`` and ``scan_mode`` must be tied or driven to 0 in functional operation. In test mode the reset pins act
directly on the flops, because ``scan_mode`` bypasses the reset synchronizers.

Register port
-------------

The register master must follow the four-phase rules of the Rosetown-ECR interface, section Register port. In short, it
holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` until it sees ``reg_ack``, lowers ``reg_req`` for at
least one ``clk_reg`` cycle before the next request, and takes read data in the ``reg_ack`` cycle. An access takes
about ten ``clk_reg`` cycles, and longer while the core is in reset, because the request then waits. A request lost to a
register-port reset gets no acknowledge and must be repeated by the master. A write acknowledged before a core reset
ends, or within three ``clk_reg`` cycles after, may have been undone by it, so the master writes the configuration
again after a core reset.

The ID register reads 0x45430801 at eight banks, and its bits 11:8 give the bank count that was built.

Streams
-------

Both streams follow AXI4-Stream at the pins. A beat transfers on any ``clk_core`` edge where ``tvalid`` and ``tready``
are both high, and the block assumes nothing else. ``s_axis_tready`` comes from a register and may fall on any edge,
for example when a bank queue fills, so the sender must not assume a ready latency and must absorb its own pipeline
behind ready (the neighbour's skid buffer holds eight beats). On the output side ``m_axis_tready`` is taken into a skid
buffer next to the pins, so the sink may lower it on any edge without losing a beat.

The streams are timed against the abutting neighbour with 530 ps of input delay and 470 ps of output delay, counted
from the mean clock arrival at the block's port registers. The chip's clock tree must deliver ``clk_core`` to the
neighbour and the block with a skew that these budgets can take. Inputs are assumed to be driven by
``BUFx4_ASAP7_75t_R``, and each output sees 5 fF on the streams and 10 fF elsewhere.

Pins
----

The north edge carries the two streams, in four groups from west to east, one per lane group g (0 to 3). Group g holds
``s_axis_tdata`` 64g to 64g+63 (lanes 4g to 4g+3) followed by ``m_axis_tdata`` 32g+31 down to 32g. The six stream
control pins (``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and
``m_axis_tready``) sit between groups 1 and 2, in the middle of the edge. The neighbour's pins must follow the same
order so that the connections run straight across the abutment.

The west edge carries the clocks, the resets, the register port and the scan pins. The south and east edges have no
signal pins. Signal wires use M2 to M7 (M1 only inside the cells) and the supply pins are the block's M9 straps, so the chip grid connects to the block
on M9.

The block's static IR drop limit of 2% per rail is the block's own share. The chip's grid down to the M9 straps adds
its own drop on top.

Test
----

The block has eight scan chains, with ``scan_in`` and ``scan_out`` bit i as chain i. Chains 0 to 6 shift on
``clk_core`` and chain 7 on ``clk_reg``. In the final netlist the ``clk_core`` chains hold 2,254 to 2,260 flops each
and chain 7 holds 80. Each chain inverts or not by its count of scan flops and inverters, as the chain trace of
``make scan-shift`` reports it. Each chain's last flop reaches its ``scan_out`` pin through an AND gate with
``scan_mode``, so the outputs are 0 in functional mode. Shift runs at 100 MHz with 4.0 ns allowed outside the block on
each scan port. The two reset synchronizers are the only flops outside the chains. In functional mode, with
``scan_en`` and ``scan_mode`` at 0, the block's constraints give ``scan_in`` a zero delay and a false path, since no
scan input reaches a flop there; the chip's functional constraints can treat these pins the same way.

Hand-off views
--------------

================== ===================================================== =====================================
View               Contents                                              Built as
================== ===================================================== =====================================
GDS                routed block merged with the cells; the SRAMs keep    ``build/rosetown_ecr/views/final.gds``
                   their LEF outline and pins, since the kit has no
                   layout for them
LEF                abstract with pins, blockages and supply straps       ``views/rosetown_ecr.lef``
Liberty            block timing at SS, TT and FF in ``func`` mode        ``views/rosetown_ecr_SS.lib`` and so on
netlist            final Verilog netlist with scan stitched              ``views/final.v``
SPEF               extracted parasitics of the routed block, per corner  ``views/rosetown_ecr_SS.spef`` and so on
SDC                the constraints as the views were written             ``views/rosetown_ecr.sdc``
                   (``func``); the sources by mode are committed
pin order          north and west edge order as above                    ``flow/pin_order.txt`` (committed)
================== ===================================================== =====================================

``make views`` builds the layout views from the routed database, and they are not committed. Each corner's Liberty
model is written in a session of its own, with the inputs' driving cell taken off, so that the top level's own drivers
count. The models leave out path exceptions with ``-through`` or ``-to``, as the router's warning says, so they may be
tighter than the block. The macros have typical-only timing views, so the block's arcs through the SRAMs are
estimates.
First pass to GDS
=================

The placed trial netlist was taken through the clock tree, repair, routing, an ECO stage on extracted wires and the
GDS merge, and the whole sign-off was run on it. Every stage of the flow takes its database from the one before, and
the whole flow from synthesis to GDS took about four minutes on four threads at first, and six minutes on eight
threads from an empty build folder, restricted views included, on 5f2d298.

Upright macros
--------------

The first detailed route, with the slot memory and the four token tables turned by 90 degrees as the plan had them,
ended with violations that no further round removed::

    Violations left: 586 Short on M4, 511 Metal Spacing on M4, 82 Corner Spacing on M4, 77 Lef58SpacingEndOfLine on M4,
    22 Lef58EolKeepOut on M2, 18 Lef58EolKeepOut on M4, 16 Metal Spacing on M5, 10 Lef58SpacingEndOfLine on M2.
    [WARNING DRT-9910] 1354 violations are left after 5 rounds; this layout does not close.

Nearly all of them sat at the turned macros' pins. The SRAM views cover the whole macro with M1 to M4 obstructions
and put 24 nm square pins on M4 at one edge. Upright, a wire runs into each pin along its M4 track. Turned, that edge
runs along M4, so a wire into a pin runs along its neighbours and a via onto it needs more M4 than the pin has.

All macros now stand upright, and the floorplan moves each one by less than a track so that every signal pin's centre
lies on an M4 track and on an M5 track across it (the floorplan check tests this in place of the placement grid). The
slot memory, 166.6 um tall, stands along the east edge with its pins facing west. The core grows to 167.94 um, the
slot memory plus one row, since the M9 straps over the slot memory meet no core M8 strap and reached the grid only
through the rails of that row. The first try, flush with the core's top and bottom, left the slot memory's supply
as a grid of its own::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 0 cell and 1 block pins.

With the outline held at 1.6:1, the core is 268.70 x 167.94 um, and the starting utilization was 48.9% in that run instead of 52%.
That miss is listed in ``signoff/pending`` (``own:utilization``). Detailed routing of the upright floorplan ended with
no violation.

SRAM clocks
-----------

The SRAM clock pins are taken off their nets before the tree is built and hung back afterwards, each bank's pair and
each other macro through a BUFx12f of its own beside the pins. The first hook-up tried only the nets of the gate's tree
within 40 um and kept the one with the best of setup at SS and hold at FF on the macro pins. A BUFx4 could not drive a
bank's two clock pins (53.7 fF, 176 ps of slew), so the buffer became a BUFx12f. The clock tree check then found 8 of
21 macros clocked after their branch's registers, up to 48.4 ps for the slot memory, because the nets near the macros
are the late ones. The hook-up now also tries the gate's output and its first buffer level wherever they lie, and
keeps the best net among those that clock the macro no later than the branch's mean:

=============================== ======================= =======================
Figure                          first hook-up (e6d7972) eb1ec3f
=============================== ======================= =======================
macros at or before branch mean 13 of 21                21 of 21
hold buffers, tree stage        2,837                   2,609
setup WNS after the tree        +26.3 ps                +27.8 ps
=============================== ======================= =======================

The gate output is the earliest point of a gated tree, so most macros come only a few picoseconds ahead of their
branch, not the 50 ps the plan asked for. The remaining input hold of the macros is met by hold buffers.

Power via stacks
----------------

The first full sign-off run found 3,542 markers of the deck's maximum M7 width (0.64 um) at the M2-to-M9 and
M4-to-M9 via stacks, whose M7 pads took the full 1.6 um of the M9 straps. Four cuts a row keep the pads at 0.37 um.
IR drop was 0.78% with the full stacks (first run).

First full sign-off run
-----------------------

On the layout of e6d7972 (``signoff run signoff/rosetown_ecr.toml``, 26 min on eight jobs) the verdict was SIGNOFF
FAIL, with 21 checks passed::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 18 constant outputs not listed ... m_axis_tdata[110] ...
            fail unread_input: 2 unread inputs not listed ... reg_addr[0], reg_addr[1]
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 1082 crossings with no [[crossing]] entry
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ...
    FAIL  slack        39 of 42 items passed
            fail hold/shift/FF: -0.009491 ns (at least 0), scan_in[7] to u_reg_port.reg_rdata[0]$_DFFE_PP_/SI
    FAIL  drc          3 of 4 items passed
            fail rule/M7.W.2: 3542 of 'Max. horizontal width of M7 : 640nm'
    FAIL  exceptions   2 of 3 items passed
            fail paths: 6 of 20 exceptions match no path in any mode
    OPEN  mutants      1 of 2 items passed

Each was mended before the next run: the tied bits of the list beat and the ignored address bits are listed with
their reasons, the crossings of the register port and the resets are listed, ``scan_out`` gets a port buffer after
its gate, the layout flow times the scan ports for hold, the via stacks were limited as above, and the functional-mode
scan exceptions were dropped, since with ``scan_out`` gated no path reaches them. Setup at SS was +40.1 ps in
``func``, power 78.6 mW and IR drop 0.78%. The record check had no row yet.

Outline at 52%
==============

The specification asks for a 1.6:1 outline at 52% starting utilization, which for the frozen design is a core of
260.98 x 163.08 um and a die of 263.14 x 165.24 um (43,482 um2, within the 43,800 um2 goal). The 2048x39 slot memory
is 166.6 um long and has its 92 signal pins on M4 along that side. Upright it doesn't fit in a 163.08 um core, and
turned its pin edge runs along M4. The SRAM views cover the whole macro with M1 to M4 obstructions, and each pin is a
24 nm square at the edge, so on a turned edge a wire or via landing on a pin always touches the obstruction. The
deck also rules out the obvious wrong-way M4 stub of pin width: M4.W.5 asks for 44 nm of M4 width across a vertical
run, so any M4 that reaches the pin from outside the macro must be at least 44 nm wide where it meets it.

Three attempts were made, each a run of the full design through detailed routing.

Attempts
--------

1. Slot memory and the four token tables turned, as the first plan had them (e6d7972, run record "First pass to
   GDS"). The router left 1,354 violations at the turned pins, and the design went upright, with the core 167.94 um
   tall and a starting utilization of 49.3%.

2. Only the slot memory turned, along the north edge and centred under the stream pins, with its pins facing south
   to the streamer (27b2dbd). The token tables and heap macros stay upright, the bank columns span the whole core,
   and M8 straps cross the turned macro to reach its north-south M4 supply stripes. Its pins are 1.776 um apart, so
   each has room, and the router was left to reach them on its own. Global routing had no overflow (2 gcell edges
   over the adjusted capacity, with free tracks), and the estimated setup slack after it was +28.0 ps. Detailed
   routing stopped after 4 rounds with 182 violations, every one on M4 along the slot memory's south edge::

       Violations left: 85 Short on M4, 74 Metal Spacing on M4, 11 Corner Spacing on M4, 11 Lef58SpacingEndOfLine on M4,
       1 Lef58EolKeepOut on M4.
       [WARNING DRT-9910] 182 violations are left after 4 rounds; this layout does not close.

   86 were against the macro's obstruction and 96 against its own M4 supply stripes, which end 48 nm inside the
   edge. The pin access itself is the miss, not congestion.

3. As attempt 2, with each pin reached by an M4 stub drawn outside the macro and a via up to M5 at the stub's end
   (a8af8d7 first, 51b64a9 as signed off). The stub is 46 nm across, which is the M4 width of the V4
   via (11 nm of enclosure on each side, V4.M4.EN.1) and above the 44 nm of M4.W.5. It is 120 nm deep, 96 nm of it
   outside the macro. The depth is an odd multiple of 24 nm (M4.W.3) and below 480 nm (M4.W.2), and the floorplan
   puts the macro so that both ends of every stub lie on the 24 nm grid (M4.AUX.1) and an M4 track crosses the stub
   24 nm clear of the macro. The router works on a routing view of the macro in which each pin is its stub, built at
   make time from the kit's view by ``scripts/extend_pins.tcl``. The final stage then draws each stub as special
   wiring of the pin's net, and the layout and the GDS keep the kit's own view of the macro. Detailed routing ended
   with 0 violations. Three sign-off runs on this layout line each found one more fault, mended before the next:

   * On a8af8d7 the clock pin was open, because the stubs were drawn only at pins of type signal, and the clock
     pin's net is typed clock. Its via also broke the M4 minimum area without the stub. Stubs are now drawn at
     every connected pin (9dfeff3)::

         FAIL  lvs          6 of 7 items passed, 410 s
                 fail opens: 1 of 69168 nets open: macro_clock_126134 (u_streamer.u_slots.u_macro/clk on M4 at 50.220
                 143.676 um does not reach macro_clock_buffer_126134/Y)

   * The same run's routing check found 11 M4 wires 24 nm below a stub. A stub is wide metal in the router's rules
     (over 25 nm), which ask 72 nm to other M4, but the router had taken it for a narrow pin::

         fail rules/Metal_Spacing/M4: 11 in .../routing/violations.txt: _0275_ and u_streamer.u_slots._031_ at
         63.603 143.544 um, _0276_ and net3883 at 51.996 143.520 um, _0276_ and net5184 at 53.772 143.520 um and 8 more

     The routing view then carried the macro's M4 obstruction 72 nm past the stubs along the whole edge (9d2b576).
     LVS, routing and parasitics passed on that layout, but IR drop did not::

         FAIL  ir           1 of 2 items passed, 2156 s
                 fail drop/VSS: 2.6323 % (at most 2), 18.4 mV at _4261_ (120.285, 143.1)

     Keep-outs of their own around each stub, in place of the band, gave the same miss (003e282, VSS 2.61% at
     (122.661, 143.1)). The cause was not the keep-outs' metal but the macro's outline as the supply grid sees it:
     any obstruction in the routing view outside the macro widens it, and the grid keeps its via stacks 0.54 um
     from that outline. The rail at 143.10 um, the top of the last row of cells below the macro, then had no via
     stack under the macro's 166.6 um (65 before), and that row was fed from its ends. The run before the band had
     0.71%. The routing view is back to the stubs alone, and the keep-outs are M4 obstructions of the design, laid
     around each stub after the grid is built, 24 nm to 72 nm from it, and taken out again in the final stage once
     the ECO has rerouted.

   Attempt 3 meets the outline and is the design from here on (run record "Full sign-off run").

=============================== =========== ================ ========== ============== =====================
Attempt                         Die (um2)   Start util.      Overflow   Router DRC     Setup WNS
=============================== =========== ================ ========== ============== =====================
1, five macros turned, e6d7972  42,561 core 51.9% (plan)     none       1,354          not timed
upright (held to 689b13e)       46,074      49.3%            none       0              +66.5 ps (sign-off)
2, slot memory turned, 27b2dbd  43,482      52.3%            none       182            +28.0 ps (global route)
3, with M4 stubs, 51b64a9       43,482      52.3%            none       0              +52.8 ps (sign-off)
=============================== =========== ================ ========== ============== =====================

The starting utilization is the floorplan check's figure on the floorplan's DEF (cells and taps with the scan flops
swapped in, and macros, over the core). The first attempt's figure is the floorplan step's own estimate.

What is left open
-----------------

The stubs lie outside the macro except for 11 nm on each side of each pin, inside the macro's outline along its edge,
where the SRAM view's obstruction covers everything. The deck sees the macro as its LEF pins only, so it can't tell
whether a real macro keeps that strip free of its own M4. The fakeram views have no layout to settle it. A real SRAM
for this block should have its pins on an edge that runs across M4, or a pin access keep-out of at least 11 nm, and
chip integration should confirm that before this outline is built with other views.

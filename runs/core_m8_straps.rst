Core M8 straps
==============

The plan puts the core's power on M8 (horizontal) and M9 (vertical) straps above the M1 and M2 rails. The first
grid left the core's M8 straps out. The rails reach M9 through via stacks where an M9 strap crosses them, and
those stacks pass through M8. An M8 strap of the other net over a rail blocks every one of that rail's stacks,
because strap and rail both run east-west, so the rail has no way up anywhere along the row.

The grid was tried on the floorplan database with the power wires removed and rebuilt, one variant at a time.
Each takes about a second.

========================================= ================================================ ==========
Variant                                   Grid generator                                   Rails' V2
========================================= ================================================ ==========
no core M8 (before)                       built, both nets connected                       11,564
1.6 um straps at 10.8 um, M8-M9 joined    PDN-0179 after 115 channel warnings (PDN-0178)   none
0.36 um straps over a rail of their net   PDN-0179 after 93 channels (the rail below and   none
                                          its same-net neighbours lose their stacks)
as above, with M2-M8 joined               builds above the token tables, but each strap    (see text)
                                          gets a 268 um bar of vias on M3 to M7
0.12 um straps midway between two rails   built, both nets connected                       11,564
========================================= ================================================ ==========

A strap over a rail only works if the rail below joins it directly. The generator then draws that via along
the whole overlap (``VIA23_1_2354``, one row of 2,354 cuts on each layer from M2 to M8), which would close
every vertical track on M3, M5 and M7 under each strap, so it was dropped.

Between two rails there is a band of 0.27 um less the stacks' M8 landing pads (0.054 um each), and M8 wants
0.04 um of space, so a strap of up to about 0.136 um fits without touching either rail's stacks. The flow now
draws 0.12 um straps at a pitch of 5.4 um, VSS half a row above a VSS rail and VDD 2.7 um higher, joined to the
M9 straps only. The rails keep all 11,564 of their stacks, and every crossing with an M9 strap of the same
net gets one row of 14 V8 cuts. The floorplan log of the trial netlist reads::

    Supply: every supply pin connected, VDD and VSS grids joined
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Two side effects remain. At one end of each turned macro (the slot memory and the four token tables) the
generator drops the M4-M8 via of the first VDD stripe under each macro strap (14 PDN-0195 warnings on the
trial netlist, 43 cuts each). The macro keeps its other stripes' vias. Where a strap ends at a bank macro's
halo, 9 straps overlap an M9 strap edge by 0.018 um and get no via there (PDN-0110). The four PDN-0257
warnings on the VSS rail beside the token tables were there before.

Not checked: the deck's spacing between the thin straps and the stacks' pads (0.058 um by construction), and
the static IR drop, which needs the routed layout. The straps are thin, so they add little to the grid's
conductance. Their width and pitch should be revisited once the IR analysis exists.

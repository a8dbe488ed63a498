Compact outline
===============

Release 1.1's design laid out again at 65% starting utilization (Rosetown-ECR plan, section "Compact outline").
``make compact`` builds it in ``build/compact`` from a copy of the sources with ECO 1's patches and
``compact/compact_flow.patch``, with the spare stage on. Every attempt below ran on eight threads in the project's
checkout, from synthesis to the final stage in about three minutes, and was judged at placement and global route
before its detailed route was read. Synthesis is release 1.1's: the copy's netlist has the same sha256 as
``build/eco1/synth.v``.

Attempts
--------

Attempt 1 (working tree on e07bb43, not committed) put the lower heap row directly on the token tables, with no gap.
Placement read +4.5 ps setup and +9.4 ps hold at SS in ``func``, global route +31.6 ps and +6.6 ps, with 48 gcell
edges over the adjusted capacity and none over the real one. Timing and congestion were fine, so it was routed, and
the detailed route kept 16 violations after six rounds, all at the four lower even macros::

    violation type: Short
        srcs: net:_2295_ inst:g_bank\[4\].u_bank.u_even.u_macro
        bbox = (17.7970, 43.1520) - (17.8320, 43.1760) on Layer M4
    violation type: Lef58SpacingEndOfLine
        srcs: net:_2295_ net:VSS
        bbox = (17.7840, 43.1120) - (17.7970, 43.2000) on Layer M4

Each is the macro's lowest pin, 48 nm above its lower edge and beside its own VSS stripe. With the table's
obstruction right below, the router could reach the pin only by running its M4 end into the stripe's end. The fix is
a gap of 0.48 um (ten M4 pitches) between the tables and the row above. It keeps the heap pins on their tracks and
holds no row, since the macros' halos cover it.

Attempt 2 (e9794dc) has the gap, and the spare grid at 46.5 x 36.3 um. The spare stage's ceiling rule made that
6 x 5 centres, 33 clusters and 660 cells, more than the plan wants. Placement read +5.4 ps and +8.3 ps (``shift``
+266.6 ps), global route +42.3 ps and +6.6 ps, with 112 gcell edges over the adjusted capacity and none over the
real one: 107 of them horizontal, 67 in the south band and 40 in the lower heap row. The detailed route ended with no
violation. Sign-off (``signoff run signoff/rosetown_ecr_compact.toml``, 28 checks passed) failed the IR drop on VDD
and the record, which had no row yet::

    FAIL  ir           1 of 2 items passed, 1349 s
            fail drop/VDD: 3.7276 % (at most 2), 26.1 mV at hold8629 (134.811, 125.55)

All 498 supply points over 2% lay on one rail, y = 125.55 um, from x = 57.0 to 186.9 um, under the slot memory.
The macro's south edge stood 0.546 um above that rail, so the edge of its 0.54 um halo cut the rail's 18 nm width and
the grid put no via stack on the rail under the macro. In release 1.1 the gap was 0.564 um and the rail had its
stacks. Every row around it read at most 0.8%.

Attempt 3 (8b89a9b) moves the slot memory down one M4 pitch when its halo edge would cut a rail, and sets the spare
grid to 46.6 x 36.4 um (5 x 4 centres). On a trial build, ``signoff run ... -D layout=compact_try --only ir`` read
0.91% on VDD and 0.70% on VSS. The move also took 48 nm off the streamer channel, because the upper heap row is
rounded back onto the row grid, which left 13.968 um, under the 14 um the floorplan check wants.

Attempt 4 (422ffd7) places the upper heap row on the row grid below the channel, leaving room for the track shift.
This is the layout signed off:

====================== ========================================================================================
Stage                  Result
====================== ========================================================================================
floorplan              core 232.848 x 145.530 um, 65.2% by the formula, 65.6% with the taps; slot memory at
                       y = 126.048 um; streamer channel 14.26 um, queue band 25.01 um
spares                 23 clusters (20 on the grid, 3 at the hot spots), 414 spare cells and 46 tie cells;
                       farthest register 45.8 um from a cluster, reach 47 um
placement              setup +13.0 ps, hold +7.6 ps at SS in ``func`` (``shift`` +254.6 ps), estimated wires
clock tree and repair  setup +57.2 ps, hold +6.7 ps; 2,359 hold buffers
global route           setup +40.8 ps, hold +7.2 ps; 52 gcell edges over the adjusted capacity, none over the
                       real one, all horizontal, 36 in the south band and 16 in the lower heap row, between
                       x = 125 and 201 um; 1,687 more hold buffers
detailed route         0 violations, 577,725 um of wire
final stage            the router's extraction: +56.5 ps setup, +8.6 ps hold
====================== ========================================================================================

Final DEF sha256 2279ed24ac51e837bd75779c59f9667ab629b5d47f54b46b6e7163a124c9f319. The clean-clone ``make signoff`` of dbe2486 rebuilt
it to the same sha256 and signed it off with the same figures (run record "Release 1.4").

========================== ============= ============= ============= ============= =============
Figure                     Attempt 1     Attempt 2     Attempt 3     Attempt 4     Release 1.1
========================== ============= ============= ============= ============= =============
placed setup, ``func`` SS  +4.5 ps       +5.4 ps       not read      +13.0 ps      not comparable
global route setup / hold  +31.6 / +6.6  +42.3 / +6.6  not read      +40.8 / +7.2
edges over adjusted cap.   48            112           not read      52            2
detailed route violations  16            0             0             0             0
sign-off setup / hold      not run       +74.5 / +6.9  not run       +67.8 / +6.7  +52.8 / +8.4
wire                       not read      573,301 um    not read      577,725 um    562,733 um
IR drop VDD / VSS          not run       3.73 / 0.99%  0.91 / 0.70%  0.91 / 0.90%          0.64 / 0.72%
spare clusters             33            33            22            23            none
========================== ============= ============= ============= ============= =============

Attempt 3's figures come from a trial build with its settings, whose floorplan check would fail on the channel.
Release 1.1's column is its own layout's: its global route left 2 edges over the adjusted capacity, and its placement
figures came from another flow stage, so they are not compared.

.. image:: layout_compact.png
   :width: 800

The picture shows attempt 4's routed layout. The slot memory lies along the north edge, the two heap rows sit in
four columns, and the token tables stand under the lower row at the west side of each column.

Sign-off
--------

``signoff run signoff/rosetown_ecr_compact.toml --record`` on the checkout's build of ad2cd56's layout files gave
SIGNOFF PASS with 29 checks passed (antenna, rebuilt views, levels and faults not applicable) and wrote the
configuration's 14 figures to ``runs/signoff.csv``. Its main items::

    PASS  frozen       2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.908 % (at most 2), 6.36 mV at clkbuf_leaf_0_g_bank_5__u_bank__1308_ (111.618, 45.63)
            drop/VSS: 0.90329 % (at most 2), 6.32 mV at clkbuf_leaf_137_clk_core (216.054, 96.66)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
            die_area_um2: 34708 (at most 34900)
    SIGNOFF PASS rosetown_ecr_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================== ============== ============== ============== ==============
Worst slack                 ``func``       ``func``       ``func``       ``shift``
                            SS             TT             FF             SS
=========================== ============== ============== ============== ==============
setup                       +67.8 ps       +299.3 ps      +371.6 ps      +292.9 ps
hold                        +28.7 ps       +14.6 ps       +6.7 ps        +28.7 ps
=========================== ============== ============== ============== ==============

The worst setup path at SS runs from bank 0's queue read row to its odd macro's address, inside the bank as in
release 1.1 (+52.8 ps there). The worst ``shift`` setup figure is the output bound from ``rst_core_n`` to
``reg_ack``. Other figures of the run: die 34,708 um2, core 33,886 um2, 67,021 placed cells, 11,174 um2 of cells,
68.8% of the core filled once placed, 577,725 um of wire, power 78.4 mW at TT on the workload run, clock skew 45.0 ps
and port skew 9.2 ps at SS, clock slew 30.9 ps at TT, batch 9,222 cycles, coverage 99.8% of lines and 99.3% of
branches, mutants 26 of 30 (86.7%) and control 15 of 20 (75%). The frozen check holds the ports and their order
to release 1.1's final DEF with no change. The deck's 258 rules left no marker in the rules that sign-off judges, in
72 of the die's 360 windows.

Hand-off views
--------------

``make compact-views-check`` wrote the GDS, netlist, abstract LEF, Liberty models for ``func`` at SS, TT and FF
and ``shift`` at SS, SPEF and SDC into ``build/compact/views``, each model in a session of its own, and read them
back: 23 of 23 checks pass. The LEF is 235.008 x 147.69 um with 487 signal pins, and each model's worst setup and
hold at its ports equal the block's own paths at the clock pin (``func`` SS: setup 142.46 ps on ``m_axis_tready``,
hold 227.47 ps on ``s_axis_tdata[198]``).

Own checks
----------

``make compact-checks`` runs the release's own checks in the copy, each with its bad input, then the floorplan check
with release 1.1's floorplan as the bad input, and the final netlist's equivalence with release 1.1's RTL:

============================== ==============================================================================
Check                          Result
============================== ==============================================================================
approved list                  156,959 instances of the final DEF and netlist, all on the list
floorplan and scan             starting utilization 65.6% against the floor of 65%; every channel 14 um or
                               more but the four rowless gaps; pins in order; 15,891 scan flops on eight
                               chains; 46 spare scan flops left out
SLVT share                     4.0% (2,673 of 67,021 logic cells), limit 32%
hold buffers                   2.92% of the logic cell area (4,046 buffers, 326.59 um2), limit 10%
clock tree                     ``clk_core`` skew at SS 48.1 ps late and 42.7 ps early; port registers within
                               11.5 ps of the mean at SS; 21 macro clock pins no later than their branch's
                               mean
scan shift, four-state reset   every chain shifts at gate level; no x at any output after the reset
spares                         23 clusters, none in use, farthest register 45.7 um, reach 47 um
equivalence                    proved, the final netlist against release 1.1's RTL
============================== ==============================================================================

Each bad input failed as it should: the floorplan check with release 1.1's floorplan read ``FAIL starting
utilization 52.3% ... against 65%``, and the SLVT, hold-buffer, clock-tree, scan, reset and spare checks failed on
theirs, as in the run record "Spare cells".

Register-file derivative
========================

Release 1.1's function with one two-port register file per heap bank, 13 macros, laid out at 850 MHz in a 1.6:1
outline at 65% starting utilization with spare cells (Rosetown-ECR plan, section "Register-file derivative").
``make rf`` builds it in ``build/rf`` from the patched copy ``build/rf/src``, whose flow changes are
``rf/rf_flow.patch``. The netlist is the derivative's own synthesis (``build/rf/synth.v``, 53,690 cells). Every
attempt ran on eight threads, one run at a time, and was judged at placement and global route before any detailed
route. A run from the floorplan to the global route takes about 2.5 minutes and the detailed route about one more.

Attempts
--------

All attempts share the outline that the floorplan computes from the synthesized area: core 211.734 x 132.300 um,
die 213.894 x 134.460 um (28,760 um2), 65.4% at the start with the taps. They also share the column pitch of
52.92 um, the tables on the south edge, the files facing west at the east side of each column, the M9 strap pairs
over the files' middles and the 7 x 5 spare grid. The first floorplan warned that a VSS rail under the slot memory
(y = 112.32 um) had no via stack over the macro's length, the fault that cost the compact outline 3.7% on VDD. The
macro's halo edge stood 36 nm above that rail, outside the old rule's 18 nm, so the floorplan now moves the macro
down one M4 pitch whenever its halo edge lies less than a quarter row above a rail, and the warning is gone.

Attempt 1 stacked each column's two register files into one block under the streamer channel, bank g+4's file
0.48 um below bank g's (y 31.0 to 98.7 um). Placement read +50.2 ps setup and +9.2 ps hold at SS in ``func``
(``shift`` +219.5 ps). The global route gave +34.1 ps and +5.8 ps, with 176 gcell edges over the adjusted capacity
and none over the real one, all horizontal and all at the file stacks of columns 0 and 1::

    violation type: Horizontal congestion
        srcs: net:g_bank\[0\].u_bank._1453_ net:g_bank\[0\].u_bank._1736_ net:g_bank\[0\].u_bank.u_engine._0088_ ...
        comment: capacity:3 usage:5 congestion:2
        bbox = (46.7400, 84.9300) - (47.3100, 85.5000) on Layer -

The picture shows the cause. The file stack of each column and the next column's table form a wall of macros from
the south edge up to the streamer channel, so every wire from one column to the next crosses a macro on M6 or goes
round through the channel. The fix is to put the lower files on the south edge, which leaves a band of 22 um across
the whole core with no macro in it. It was not routed.

.. image:: layout_rf_attempt1.png
   :width: 600

Attempt 2 has the lower files on the south edge. Placement read +51.7 ps and +8.6 ps (``shift`` +224.3 ps), the
global route +44.1 ps and +7.5 ps with 82 edges over the adjusted capacity, again none over the real one. Of these,
68 lay beside bank 0's upper file (x 40 to 60 um, y 70 to 100 um), most of them on bank 0's nets, and 14 beside
bank 2's. The placement explains it: 4,073 of bank 0's 4,830 cells lay east of its file, across the file from its
pins. That is over the real capacity nowhere, so the layout was routed. The detailed route ended with 2,416
violations after six rounds::

    Violations left: 1392 Metal Spacing on M4, 592 Short on M4, 384 Lef58EolKeepOut on M4, 22 DeadEnd, 15 Cut
    Spacing on V5, 6 Lef58EolKeepOut on M5, 3 Min Area on M2, 1 Min Area on M7.

    violation type: Metal Spacing
        srcs: net:_2281_ net:VSS
        bbox = (45.5870, 1.9680) - (45.6000, 2.0160) on Layer M4

All but four (three M2 and one M7 minimum-area markers) lay within 0.6 um of a file's pin edge, 124 of them with
each file named as a source. The kit's view of the register file
stops its M4 obstruction at x = 0.1 um, while its supply stripes begin at 0.048 um and its pins end at 0.024 um. The
router took the open strip for pin access and put its vias' M4 beside the pins against the stripes' ends. The SRAMs'
views block M4 over the whole macro, and their pins at the same 0.144 um pitch routed cleanly in the compact
outline. The fix is a routing view: ``read_physical_views`` adds an M4 obstruction over the whole file, while the
final DEF, the GDS and sign-off keep the kit's view.

Attempt 3 tried to keep each bank's logic in front of its file with placement regions, made in the floorplan and
filled after the scan swap. The placer keeps other logic out of a region, so with a region for each of the eight
banks the rest of the logic had 3,791 um2 left, and the global placement's routing estimate put its top 1% at 8.95
times the target (HPWL 542,451 um against 370,474 um). With regions for the four upper banks alone it read 3.16
times the target and 424,960 um. Both were dropped at global placement, and no region is used.

Attempt 4 is attempt 2 with the routing view of the file, and it is the layout signed off:

====================== ========================================================================================
Stage                  Result
====================== ========================================================================================
floorplan              core 211.734 x 132.300 um, 65.0% by the formula, 65.4% with the taps; slot memory at
                       y = 112.848 um (moved down one M4 pitch to clear the rail at 112.32 um); streamer
                       channel 14.16 um, open band 21.98 um; M9 strap pairs every 10.584 um
spares                 38 clusters (35 on the grid, 3 at the hot spots), 684 spare cells and 76 tie cells;
                       farthest register 29.5 um from a cluster, reach 47 um
placement              setup +46.7 ps, hold +8.7 ps at SS in ``func`` (``shift`` +265.8 ps), estimated wires
clock tree and repair  setup +36.6 ps, hold +5.5 ps
global route           setup +31.3 ps, hold +6.9 ps; 11 gcell edges over the adjusted capacity, none over the
                       real one, all horizontal: 8 beside bank 2's upper file, 2 beside bank 0's, 1 in the band
detailed route         0 violations, 456,384 um of wire, 702,062 vias
final stage            the router's extraction: +38.3 ps setup, +7.0 ps hold
====================== ========================================================================================

The worst placed paths end at a file's read address inside one bank. In attempt 1 it was the sift step of bank 5,
from the file's read clock through 25 cells back to its ``raddr_in`` (+50.2 ps), with the 240 ps read and the
50 ps setup of the view. In attempt 4 it is bank 6's queue read row into its file's ``raddr_in`` (+46.7 ps). The banks whose
logic lies partly beyond their file keep that shape in attempt 4 (bank 0 with 3,010 of 4,779 cells east of its
file, bank 2 with 2,031, bank 4 with 2,331), and their nets cross the file on M6 without a violation.

Attempt 4's final DEF had sha256 b85a973fd24293510c5a73d7c431ffe920506f48d1509505199aab3abe9da047; the signed-off
layout is its rebuild on the final RTL below.

========================== ============= ============= ============= ============= =============
Figure                     Attempt 1     Attempt 2     Attempt 3     Attempt 4     Compact
========================== ============= ============= ============= ============= =============
placed setup, ``func`` SS  +50.2 ps      +51.7 ps      not read      +46.7 ps      +13.0 ps
placed setup, ``shift`` SS +219.5 ps     +224.3 ps     not read      +265.8 ps     +254.6 ps
global route setup / hold  +34.1 / +5.8  +44.1 / +7.5  not run       +31.3 / +6.9  +40.8 / +7.2
edges over adjusted cap.   176           82            not run       11            52
detailed route violations  not run       2,416         not run       0             0
wire                       not run       449,029 um    not run       456,384 um    577,725 um
spare clusters             37            38            not run       38            23
========================== ============= ============= ============= ============= =============

.. image:: layout_rf.png
   :width: 800

The picture shows attempt 4's routed layout. The slot memory lies along the north edge, the upper files stand under
it at the east side of each column, and the tables and lower files share the south edge, back to back at each
column boundary.

Rebuilds on the final RTL
-------------------------

Attempt 4 was built from the first RTL of the derivative. Two changes of the RTL followed, each found by a check,
and each was built again with attempt 4's flow, unchanged. Neither moved a macro or a setting.

* Gate-level runs from sign-off's random and all-ones starts stopped at the first clock edge on the model's
  read-and-write check, before the bench's reset (sign-off section below, and run record "Register-file derivative
  verification"). The engine now holds both ports idle while its reset is high, and the model arms its check at the
  first edge with both ports idle. Rebuild A of that RTL (54,116 cells) placed at +58.2 / +10.2 ps (``shift``
  +257.3 ps), routed globally at +28.2 / +7.6 ps with one edge over the adjusted capacity, and routed with 0
  violations.
* The own scan-shift check of rebuild A then stopped on the same model check: the shift moves arbitrary patterns
  through the engine's flops, and bank 6 read and wrote word 86 at one edge. The engine now holds both ports idle in
  the test modes too. Rebuild B of that RTL is the signed-off layout.

====================== ========================================================================================
Stage (rebuild B)      Result
====================== ========================================================================================
synthesis              53,157 cells, 8,600.5 um2 of logic and 8,443.1 um2 of macros
floorplan              9,760.9 um2 of cells with scan, core 211.734 x 132.300 um, 65.0% by the formula, 65.4%
                       with the taps (floorplan check)
spares                 37 clusters (34 on the grid, 3 at the hot spots), 666 spare cells and 74 tie cells;
                       farthest register 29.5 um from a cluster (own check), reach 47 um
placement              setup +55.5 ps, hold +9.8 ps at SS in ``func`` (``shift`` +255.8 ps), estimated wires
global route           setup +37.4 ps, hold +8.1 ps; 2 gcell edges over the adjusted capacity, none over the real
                       one, both at x = 125 um, y = 48.5 um in the open band
detailed route         0 violations, 449,248 um of wire, 698,096 vias
final stage            the router's extraction: +38.5 ps setup, +7.7 ps hold
====================== ========================================================================================

Sign-off of attempt 4
---------------------

``make signoff-run-rf SIGNOFF_JOBS=4`` on attempt 4's layout ran once, in 41 minutes, and ended with SIGNOFF FAIL.
26 checks passed, and mutants, gatesim, frozen and record did not. The configuration and the RTL were changed after
it (the rebuilds above and the sign-off of rebuild B below); this section is kept as it was read then. Every layout check passed::

    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
    PASS  goals        2 of 2 items passed
    figures: ... die_area_um2=28760 core_area_um2=28012 cell_area_um2=10745 wire_length_um=4.5638e+05
    power_mw=77.126 period_ns=1.176 setup_slack_ns=0.060316 hold_slack_ns=0.007324 ...

=========================== ============== ============== ============== ============== ============== ==============
Worst slack                 ``func`` SS    ``func`` TT    ``func`` FF    ``shift`` SS   ``shift`` TT   ``shift`` FF
=========================== ============== ============== ============== ============== ============== ==============
setup                       +60.3 ps       +312.6 ps      +387.3 ps      +309.7 ps      +366.5 ps      +398.3 ps
hold                        +26.6 ps       +13.5 ps       +7.6 ps        +26.6 ps       +13.5 ps       +7.3 ps
=========================== ============== ============== ============== ============== ============== ==============

The worst setup path at SS runs inside bank 4, from its engine's ``port_step`` register to ``output_entry_valid``.
The worst hold is the register port's input ``reg_wdata`` into ``xfer_wdata`` at FF. The static drop, read from the
IR check's voltage files, is 0.852% on VDD at bank 5's register file and 1.029% on VSS at a macro clock buffer
beside bank 7's file, against 2%.

The four checks that did not pass are not the layout's:

* ``frozen`` could not run. It reads release 1.1's final DEF with the configuration's views, and those have no
  ``fakeram7_128x64``, so the DEF reader stops (``unknown library cell referenced (fakeram7_128x64)``). The
  configuration must also list that macro's LEF, for example ``build/lib/fakeram7_128x64.lef`` in ``[platform]``
  ``lef``. A script of ours compared the two DEFs' pins instead and found the same 487 ports with the same
  directions and layers, in the same order on the north and west edges.
* ``gatesim`` failed all 24 runs, on the synthesized and on the final netlist alike, in the runs whose flops start
  random or at one. The register file model's read-and-write check fires at the start of the run (``[1000] %Fatal
  ... word 1 read and written at one edge`` in bank 7). The RTL bench passes (``bench`` 16 of 16), and its flops
  start unknown, so the bank most likely drives both enables at one address before its reset has taken effect.
  That belongs to the RTL patch or to the model's check, not to the layout.
* ``mutants`` caught 23 of 30 (76.7%, at least 85% wanted), a matter of the bench.
* ``record`` wants a row in ``runs/signoff.csv``, written by a run with ``--record``.

Not run or not checked here: the own checks (``make rf-checks``), the hand-off views, and a DRC run on other
windows than sign-off's 62.

Sign-off of rebuild B
---------------------

``make signoff-run-rf SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` on rebuild B (final DEF sha256
367c059642f344d44162a8df952fb28bcc72434d556e53c26595ff07a3def659) passed 28 checks and failed the mutant score
alone, which ``signoff/pending`` lists (run record "Register-file derivative verification"); ``record`` wrote the
figures to ``runs/signoff.csv``::

    PASS  frozen       2 of 2 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 302 s
    PASS  slack        42 of 42 items passed, 297 s
    PASS  ir           2 of 2 items passed, 1112 s
    PASS  gatesim      24 of 24 items passed, 1247 s
    PASS  drc          3 of 3 items passed, 1275 s
    FAIL  mutants      1 of 2 items passed, 1539 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL rosetown_ecr_rf (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt,
    levels, faults, record

=========================== ============== ============== ============== ============== ============== ==============
Worst slack                 ``func`` SS    ``func`` TT    ``func`` FF    ``shift`` SS   ``shift`` TT   ``shift`` FF
=========================== ============== ============== ============== ============== ============== ==============
setup                       +57.9 ps       +295.9 ps      +367.8 ps      +332.7 ps      +378.8 ps      +404.7 ps
hold                        +23.4 ps       +14.2 ps       +7.2 ps        +23.4 ps       +14.2 ps       +7.2 ps
=========================== ============== ============== ============== ============== ============== ==============

================================ ===========================================================================
Figure                           Rebuild B
================================ ===========================================================================
die, core                        213.894 x 134.460 um (28,760 um2), core 211.734 x 132.300 um (28,012 um2)
starting utilization             65.4% with the taps (floorplan check), 65.0% by the formula
cells, synth / placed            53,157 / 62,134, with 740 spare and tie cells (1.19%)
IR drop, VDD / VSS               0.85% at bank 5's file / 1.00% at a macro clock buffer beside bank 4's file
wire, vias                       449,249 um, 698,096 vias, 0 router violations
DRC                              0 in the judged rules, on 62 of the die's 308 windows
power at TT                      76.9 mW, 62.0 mW of it in the macros
clock skew                       36.6 ps (sign-off); own check at SS 39.1 ps late, 35.8 ps early
SLVT share (own check)           3.0% (1,891 of 62,134)
hold buffers (own check)         2.79% of the cell area (2.81% without the spares), 3,665 buffers
batch cycles                     8,842
coverage, lines / branches       99.80% / 99.23%
mutants, all / control           23 of 30 (76.7%, open) / 15 of 20 (75%)
views                            23 of 23 read back (``make rf-views-check``)
================================ ===========================================================================

``make rf-checks`` passed on the same layout: the approved list, the floorplan check (65.4%, 13 macros in their
orientations, the files one a bank with their pins west), SLVT, hold buffers, clock tree, scan shift over eight
chains (15,925 flops), the four-state reset, the spares (37 clusters, farthest register 29.5 um), the unit tests and
their bad inputs, and the equivalence of the final netlist with the derivative's RTL. Each own check failed on its
bad input, the floorplan check on the derivative's floorplan with a 3% wider die (``FAIL starting utilization 63.6%``)
and on the flow's bad floorplan (``FAIL fakeram7_2048x39: 1 of 1, orientations R0 (R90 wanted)``).
